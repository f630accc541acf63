.. ===========================================================================
.. pnr_36_release_3_2.rst : release 3.2, four mends on the spares
.. ===========================================================================

==============================================
Runs pnr-36 to pnr-37: Release 3.2
==============================================

Release 3.2 mends four outcomes at the ports of both products of release
3.1 (twfl Interface Specification, section 10) by a metal-only change of
their routed layouts (twfl Floorplan, section 15). The RTL and test change
is ``eco/port_faults.patch``, applied after ``eco/crossings.patch``, and the
layout change is stage ``15_port_faults``, ``flow/metal_eco.tcl`` with the
spare patch of each product. The trials pnr-36a to pnr-36d built the stage
and a first whole sign-off, the record run pnr-36 signed off both products,
and section 7 gives the release run pnr-37.

1. Causes
=========

Each fault was reproduced by a test of the patched testbench that fails on
the RTL of release 3.1 (section 4). The causes and mends are listed below.

=============================== ================================================ ===============================================
Fault at the ports              Cause in the RTL of release 3.1                  Mend
=============================== ================================================ ===============================================
a second ``REMOTE_HI`` while    ``twfl_distance.v`` held a waiting request in    the unit reports ``de_waiting`` (a request
one waits merged with it, and   ``de_pending_q`` alone, and the job read the     waits, or the job is in DELTA) and
the waiting job used later      remote time, ``LINE_LENGTH`` and ``VELOCITY``    ``twfl_regs.v`` answers writes of the four
register values                 when it started                                  operand registers with SLVERR while it is set
DE_BUSY and DE_DONE both clear  ``de_busy`` left out ``de_valid_q``, the result  ``de_busy`` includes ``de_valid_q``
while a record waited           that waits until its last word is queued
a double-ended record ahead of  ``start_double`` was held back by                ``start_double`` needs ``fault_rec_valid``
a waiting fault record          ``start_fault`` only, which needs four free      clear
                                words
a write half held through a     ``refuse_write`` was decided only with both      ``write_stale_q`` marks a half held while the
core reset passed on after it   halves present, and ``core_ready`` had risen     core is not ready, and the write is refused
                                again by then                                    when its other half comes
=============================== ================================================ ===============================================

The first version of the first mend refused the operand writes only while
``de_pending_q`` was set. A directed simulation, run while the interface
text was checked against the RTL, showed that the job reads ``LINE_LENGTH``
and ``VELOCITY`` one cycle after the refusal ended, so a write acknowledged
in that cycle was answered with OKAY and used by the job (``DE_DISTANCE``
3000 in place of 1000 at 2 of 16 offsets). ``de_waiting`` therefore also
holds in state DELTA.

2. Trials
=========

Each trial ran stage 15 on the routed layout of release 3.1 with 8 threads
and was judged on the stage's own timing of the extracted layout.

======= ============================================== ==================================================
Trial   Change                                         Result and cause
======= ============================================== ==================================================
pnr-36a first patch of ``twfl``, the error mux ahead   setup -0.847 ns at ``u_regs.error_q``, transition
        of the hold cells of ``error_q``, driven from  1.44 ns at the mux: the ``a22oi`` drove 0.9 mm of
        the decode                                     wire to ``error_q``
pnr-36b a ``buf_4`` on the long wire, the mux at       setup +0.005 ns: the old error path now passed
        ``error_q/D``                                  the hold cells and the mux
pnr-36c the mux in place of the two hold buffers       ``twfl`` +0.118 ns, ``twfl_compact`` +0.471 ns
        after ``hold10723`` (one after ``hold12994``   (one buffer bypassed); hold at fast +0.093 and
        on ``twfl_compact``), both products            +0.072 ns, no limit violated
pnr-36d whole sign-off of both pnr-36c layouts with    SIGNOFF PASS for both, 32 checks, faults 14 of 14
        the RTL mends and the testbench of release     and 8 of 8
        3.1
======= ============================================== ==================================================

The refusal in state DELTA then took one ``nor2`` more on each product,
and the stage gave the same setup and hold.

3. First Record Run pnr-36e
===========================

``make signoff TOOL_THREADS=8 SIGNOFF_FLAGS=--record`` ran from a clean
clone of commit bd3bbaa. It rebuilt releases 1.0 to 3.1 with their DEF md5
and both layouts of release 3.2, and every own check passed. Both
sign-offs failed only in the faults check, because the patch
``de_busy_without_record`` had been made before ``de_waiting`` took state
DELTA and no longer applied:

.. code-block:: text

   ERROR faults       17 of 18 items passed, 166 s
           error de_busy_without_record: the fault's build failed, which is no catch (...):
           1 out of 1 hunk FAILED -- saving rejects to file rtl/twfl_distance.v.rej

The run also left a new control mutant alive on both products, ``'~req_q'
stuck at 1 in '~req_q & ~core_open'`` in ``refuse_write``, a slave that
refuses a write already passed to the core. Commit 4c4752f makes the fault
patches from the final copy, adds the fault ``operand_writes_at_job_start``
(the refusal held only while the computation waits), and adds two tests
(section 4).

4. Tests
========

The tests of release 3.2 stand in existing runs of the patched testbench,
which keeps twelve runs. Each was seen to fail on the RTL that it guards.

=============== ==================================================== =========================================================
Run             Test                                                 Failure on the RTL that it guards
=============== ==================================================== =========================================================
backpressure    nine ``REMOTE_HI`` writes with the sink stopped,     release 3.1: ``write of 0x00219246 to REMOTE_LO (strobes
                then request A waits; the operand writes of request  1111): response 0, expected 2``, and A's record at 359 m
                B are refused and A's record carries 967 m           for 967 m
backpressure    ``STATUS`` after each of the nine writes; DE_BUSY    release 3.1: ``STATUS DE_BUSY and DE_DONE 60 cycles after
                stays set while the ninth record waits               REMOTE_HI write 8: expected 0x3, seen 0x1``
backpressure    a fault record and a double-ended record wait        release 3.1: ``STATUS SEARCHING and DONE with 4 words
                behind a full FIFO, the sink takes a word every 60   taken from a full FIFO: expected 0x1, seen 0x2``
                cycles, the fault record goes first
backpressure    ``LINE_LENGTH`` and ``VELOCITY`` written at 16       refusal only while waiting: ``request A's, LINE_LENGTH
                offsets around the start of a waiting computation    write at offset 2 record of case pretrig_8 differs``
faults          one ``STATUS`` read per capture, 10 to 36 cycles     release 3.1: ``STATUS 0x2883 18 cycles after REMOTE_HI:
                after ``REMOTE_HI``; exactly one of DE_BUSY and      DE_BUSY and DE_DONE both clear``
                DE_DONE shows
reset_core      a ring write with one half taken before a 4-cycle    release 3.1: ``response of a record write with its
                core reset and the other 30 ``aclk`` cycles after    address taken before a core reset: expected 0x2, seen
                it, address first and data first                     0x0``
reset_core      ``rst_n`` falls at 20 offsets around a ring write;   mutant of ``refuse_write``: ``write responses to a record
                one response each, OKAY with the new word or SLVERR  write with rst_n low from edge T+1: expected 0x1, seen
                with the old one                                     0x2``
=============== ==================================================== =========================================================

Every run of the patched testbench passes on the RTL of release 3.2. The
bench took 23.5 s of simulation in the record run (``rtl_simulation_s``),
against 45 to 59 s of release 3.1 on slower machines.

5. Record Run pnr-36
====================

``make signoff TOOL_THREADS=8 SIGNOFF_FLAGS=--record`` ran from a clean
clone of commit 4c4752f beside the locked files, with an empty ``build/``,
in 31 minutes. It rebuilt releases 1.0 to 3.1 with the DEF md5 of their
release runs, rebuilt both start layouts and both layouts of release 3.1
(860e7e58 and 6c28f50e), ran stage 15 on each and gave the DEF md5
f121b27e (``twfl_crossings``) and 38d85fd3 (``twfl_compact_crossings``),
the same as the build of the working tree. Stage 15 reported the figures
below.

=============================== ================== ==========================
Figure                          ``twfl_crossings`` ``twfl_compact_crossings``
=============================== ================== ==========================
spare cells used                20                 19
pins connected                  65                 62
of them taken off tie cells     35                 34
cells added, removed, moved,    0                  0
resized
nets routed again               51                 51
router violations, fill added   0, 0               0, 0
setup, hold (flow, slow, fast)  +0.118, +0.093 ns  +0.470, +0.072 ns
limit violations                0                  0
scan chains                     unchanged          unchanged
=============================== ================== ==========================

The spare flip-flop that becomes ``write_stale_q`` keeps its chain place
and its free-running ``aclk`` leaf (``clknet_leaf_6_aclk`` and
``clknet_leaf_9_aclk``), so the chain lengths are those of release 3.1.
The two sign-offs ran side by side on 6 threads each and gave the
following.

.. code-block:: text

   SIGNOFF PASS twfl_crossings: 31 passed; not applicable: rebuilt, levels, record
   SIGNOFF PASS twfl_compact_crossings: 31 passed; not applicable: rebuilt, levels, record
   PASS  frozen  pins : 0 changes / pin_order : 0 changes / outline : 0 changes / placement : 0 changes
   PASS  goals   power_mw : 6.3034 (at most 6.34)            (twfl_crossings)
   PASS  goals   power_mw : 6.254 (at most 6.29)             (twfl_compact_crossings)
   PASS  equiv   7158 of 7158 registers' next states proved equal to the synthesised netlist
   PASS  equiv   6958 of 6958 registers' next states proved equal to the synthesised netlist
   PASS  faults  19 of 19 items passed                        (twfl_crossings)
   PASS  faults  13 of 13 items passed                        (twfl_compact_crossings)
   setup/func/slow_1p08V_125C  0.10305 ns (at least 0), u_axi.req_addr_q[4]$_SDFF_PP0_/Q to u_regs.rdata_q[3]$_DFF_PN0_/D
   setup/func/slow_1p08V_125C  0.53425 ns (at least 0), u_axi.req_addr_q[11]$_SDFF_PP0_/Q to u_regs.rdata_q[7]$_DFF_PN0_/D
   hold/func/fast_1p32V_m40C   0.066759 ns (at least 0), u_axi.req_addr_q[1]$_SDFF_PP0_/Q to u_regs.error_q$_DFFE_PN0P_/D

The worst setup paths are those of release 3.1, 4 ps and 0.3 ps shorter of
slack. The frozen check's count of added cells rose from 591 to 594 and
from 585 to 587, by the number of tie-high spares that the patches connect
(3 and 2), and it counts 891 and 897 nets with changed wires against 837
and 845. The equivalence compared one register more than in release 3.1,
``write_stale_q``. Every own check passed on both, among them:

.. code-block:: text

   twfl_crossings
   clk       7073    1.681    1.851    1.923    0.242   1.589-1.691        0   (slow)
   Worst data  transition 0.852 ns at rebuffer3845/A, margin 0.950 ns: met
   Worst clock transition 0.216 ns at clkbuf_leaf_3__00475_/A, margin 0.285 ns: met
   Hold cells take 1.91 % of the standard cell area, limit 8.0 %.
   SCAN SHIFT PASS: 8 chains, 1084 cycles
   twfl_compact_crossings
   clk       6872    1.483    1.625    1.734    0.251   1.480-1.556        0   (slow)
   Worst data  transition 0.884 ns at u_ring_alpha.u_gate_hold.u_cell/GATE, margin 0.950 ns: met
   Worst clock transition 0.245 ns at clkbuf_leaf_1__00312_/A, margin 0.285 ns: met
   Hold cells take 1.96 % of the standard cell area, limit 8.0 %.
   SCAN SHIFT PASS: 8 chains, 1055 cycles

The timing and power run at 8.51 and 17.02 ns passed on both layouts, with
setup +0.923 and +1.354 ns and 5.698 and 5.654 mW on the workload. The
hand-off views of both were built from the layouts and read back. Mutants
were drawn on the RTL of release 3.2. The survivors are the four of the
start products on each (two of the peak unit, ``tag_1_valid_q`` never
reset, ``lane_time[0]`` against ``LOAD_FIRST``), with the zero ring's host
half select on ``twfl`` and the derivative's template read count on
``twfl_compact`` among the control mutants (19 of 20 caught on each).

The kit's extra DRC rules ran on the GDS of each layout of release 3.2, by
``make drc-extra`` on the build of the working tree, whose DEF md5 are
those of the record run. Both were clean.

.. code-block:: text

   run pnr-36f, twfl_crossings          PASS  drc  3 of 3 items passed, 1645 s
                                        deck : ran 862 KLayout rules
   run pnr-36g, twfl_compact_crossings  PASS  drc  3 of 3 items passed, 1527 s
                                        deck : ran 862 KLayout rules

6. Before and After
===================

The sign-off figures of release 3.1 (record run pnr-34) and release 3.2
(record run pnr-36) are compared below.

=============================== ===================== ===================== ===================== =====================
Figure                          ``twfl_crossings``    ``twfl_crossings``    ``twfl_compact_``     ``twfl_compact_``
                                3.1                   3.2                   ``crossings`` 3.1     ``crossings`` 3.2
=============================== ===================== ===================== ===================== =====================
DEF md5                         860e7e58              f121b27e              6c28f50e              38d85fd3
setup at slow, 7.69, 8.51 ns    +0.107, +0.927 ns     +0.103, +0.923 ns     +0.535, +1.355 ns     +0.534, +1.354 ns
hold, worst of all modes        +0.042 ns             +0.042 ns             +0.056 ns             +0.056 ns
power, workload                 6.303 mW              6.303 mW              6.253 mW              6.254 mW
power at 8.51 ns                5.698 mW              5.698 mW              5.653 mW              5.654 mW
``clk`` spread at slow          0.243 ns              0.242 ns              0.251 ns              0.251 ns
registers (equivalence)         7,157                 7,158                 6,957                 6,958
spares used                     0 of 896              20                    0 of 896              19
faults of the sign-off          14                    19                    8                     13
control mutants caught          19 of 20              19 of 20              19 of 20              19 of 20
=============================== ===================== ===================== ===================== =====================

7. Release Run pnr-37
=====================

``make signoff TOOL_THREADS=8 SIGNOFF_FLAGS=--release`` ran from a fresh
clone of the release commit 2f6f2a7 with an empty ``build/``, beside the
locked files, in 28 minutes. It rebuilt releases 1.0 to 3.1 and both start
layouts with the DEF md5 of their release runs, and stage 15 gave
f121b27e and 38d85fd3 again.

.. code-block:: text

   SIGNOFF PASS twfl_crossings: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS twfl_compact_crossings: 32 passed; not applicable: rebuilt, levels
   PASS  lock     files : 0 of 147 locked files are missing or changed
   PASS  faults   19 of 19 items passed                       (twfl_crossings)
   PASS  faults   13 of 13 items passed                       (twfl_compact_crossings)
   PASS  record   19 of 19 items passed                       (twfl_crossings)

Every own check passed on both, the runs at 8.51 and 17.02 ns passed with
the figures of run pnr-36, and the hand-off views of both were built and
read back (``All views read and consistent``). Every sign-off figure equals
that of the record run pnr-36.

CI (``.ci/run``) then passed on a clean clone of commit 1476b3d, started
with ``env -i`` and an empty ``HOME``, in 4 min 43 s with exit code 0, its
three parts side by side.

8. Pictures
===========

The pictures show each layout of release 3.2 with the used spares and the
wires of the touched nets in red, and the other spares in cyan. The long
wire of each picture is the refusal term from the write decode to
``error_q``. They were made by ``make patch-image`` on the build of the
working tree, whose DEF md5 are those of the record run.

.. image:: pnr_36_twfl_crossings_patch.png
   :width: 600

.. image:: pnr_36_twfl_compact_crossings_patch.png
   :width: 600

9. Not Run or Not Checked
=========================

The interface specification gives the time of a double-ended computation
(17 cycles from the acknowledge of ``REMOTE_HI`` to its record), which the
bench checks only through the order of DE_BUSY and DE_DONE in its reads,
not as a count. A computation that waits behind a running computation,
rather than behind a record that waits for room, is not tested, nor are
``REMOTE_LO`` and ``REMOTE_HI`` writes swept across the start of a
computation. A computation that still waits to start when the block is
armed reads the new capture's arrival, and its result was unknown in a
directed simulation run while the interface text was checked. The interface tells the host to arm
only while DE_BUSY is clear, and no run tests it. The power and drop over
a search were not measured on the changed layouts, and density rules were
not run.
