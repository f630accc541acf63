.. ===========================================================================
.. pnr_38_release_3_3.rst : release 3.3, held arrival by functional ECO
.. ===========================================================================

==============================================
Runs pnr-38 to pnr-39: Release 3.3
==============================================

Release 3.3 makes a double-ended computation that waits when the block is
armed use the arrival of its own fault (twfl Interface Specification,
section 10.1), on both products of release 3.2. The RTL and test change is
``eco/held_arrival.patch``, applied after ``eco/port_faults.patch``, and the
layout change is stage ``16_held_arrival``, a functional ECO on the routed
layout of release 3.2 (twfl Floorplan, section 16). Six stage trials and
the sign-off trials pnr-38a to pnr-38c built the stage, the record run
pnr-38 signed off both products, and section 5 gives the release run
pnr-39.

1. Cause
========

In release 3.2, ``twfl_distance.v`` read ``local_tod`` and ``local_frac``,
the trigger mode's arrival, in state DELTA, when a computation starts. A
computation that waits starts only after the record ahead of it has been
queued. Arming in between sets ``trigger_mode_q`` to alpha and clears each
detector's ``arrival_frac_q``, and a new capture may take a new trigger and
arrival, so the waiting computation read an arrival of no fault or of the
next one. The refusal of release 3.2 keeps the operand registers still, but
not the arrival.

The mend holds the arrival in ``held_tod_q`` (56 bits) and ``held_frac_q``
(9 bits), loaded through the gate ``u_gate_arrival`` while ``de_start`` is
high, the cycle after the ``REMOTE_HI`` acknowledge. An arming takes effect
at the earliest at the edge that ends that cycle, and a second request
cannot be taken before the first has passed DELTA, because ``REMOTE_HI`` is
refused while a request waits or is in DELTA. The model computes each
double-ended record from the arrival of its own capture and needed no
change. The registers have no reset, as the accumulator they feed, and the
reset scramble lists of both products were generated again from the RTL.

2. Tests
========

The test stands in the backpressure run of the patched testbench, which
keeps twelve runs. ``run_arm_while_waiting`` takes a case to its last
crossing, disarms, fills the FIFO with nine records with the sink stopped,
writes a tenth request 150 us before the local arrival on a 100 km line, and
arms again. The arming must be answered with OKAY, and the ten records must
follow once the sink is released, the tenth with 72,125 m and delta
38,400,000, then no other. It runs three times: ``scaled_tie`` (beta trigger,
frac 128), ``pretrig_8`` (alpha trigger, frac 31), and ``scaled_tie`` again
with ``bc_fault`` captured to its own beta crossing while the request
waits, whose own record then follows. No case file holds the sample sets
of the failing case. The remote time is set from each case's arrival, so the
tenth record is the one that the failing case expects. On the RTL of release 3.2 all three
failed, with the same lines on both products:

.. code-block:: text

   double-ended of scaled_tie waiting at the arming word 0: expected 0x02000000000119bd, seen 0x0201800100000000
   double-ended of pretrig_8 waiting at the arming word 0: expected 0x02000000000119bd, seen 0x02018a00000119b9
   double-ended of scaled_tie waiting at the arming for bc_fault word 0: expected 0x02000000000119bd, seen 0x02019401000186a0

The beta case came out of line at 0 m, the alpha case 4 m short with the
frac read as 0, and the third took the new fault's arrival and clamped to
the line length. On the mended RTL all twelve runs pass on both products.
The backpressure run grew from 172,110 to 190,320 cycles. The sign-off fault
``arrival_read_at_start`` plants the read at the start again, and the bench
must fail on it (section 4).

3. Trials
=========

The stage trials ran stage 16 alone with 8 threads and were judged on the
stage's own timing of the extracted layout, ``twfl`` first where two
figures stand.

===== ============================================== ==================================================
Trial Change                                         Result and cause
===== ============================================== ==================================================
1     flip-flops in the nearest window of 100 um,    setup -0.270 ns, ``scan_en`` to the gate's test
      loaded straight from the mux outputs, one      enable through three levels below a deep net; 111
      branch of three levels for the scan enables    slew violations, the mux cells drove 0.5 mm
2     each flip-flop on the free site nearest its    held bits spread over 530 x 600 um, clk spread
      own place, a tap buffer on each mux output,    0.344 ns against 0.285; setup -0.703 ns at the
      two branches of one level                      gate's test enable, its clock taken at 0.70 ns
3     the window again, the gate's test enable five  setup +0.088 ns; 37 slew violations, the taps
      levels up the ``scan_en`` tree                 stood halfway to the flip-flops
4     taps beside the mux outputs and the request    ``twfl`` +0.091 ns, clean; ``twfl_compact``: no
                                                     tap early enough within 450 um, held bits at
                                                     2.08 ns against 1.40 to 1.59 ns, hold -0.096 ns
5     two ``buf_16`` below the gate, one level less, +0.046 and +0.432 ns; 4 slew violations on held Q
      taps within 900 um                             nets of ``twfl``
6     slew margin 30% before routing, repair of the  +0.048 and +0.438 ns, hold +0.093 and +0.074 ns,
      new logic after routing while a limit fails    clean
===== ============================================== ==================================================

The sign-off trials ran ``make signoff-product`` for both products side by
side on the working tree, without the release rebuilds, so the pin order
check, which reads the layout of release 2.1, could not run, and the record
check failed on the new wire length as expected.

======= ============================================ ==================================================
Trial   Change                                       Result and cause
======= ============================================ ==================================================
pnr-38a stage trial 6                                both pass but for the record; power 6.327 and
                                                     6.279 mW, of 6.34 and 6.29
pnr-38b the gate and a trunk ``buf_16`` beside the   ``twfl`` passes, 6.313 mW. ``twfl_compact``
        gate's tap, no tap on a macro buffer's       fails equiv, rtl, gatesim and the power goal
        branch                                       (6.773 mW): the gate's test enable came from a
                                                     ``scan_en`` tree net after an odd number of
                                                     inverters, so the gate stood open
pnr-38c test enables only from nets after an even    both pass but for the record: +0.118 and +0.504
        number of inverters, the four shortest       ns, 6.316 and 6.269 mW; clk chains 1,019 to
        chains, a buffer at each chain entry, no     1,020 and 991
        reset synchronizer beside a share
======= ============================================ ==================================================

Against the layout of release 3.2, measured by the sign-off power run on
stage 15 of the working tree (6.303 mW, as run pnr-36), the workload power
of pnr-38c rose by 12.9 uW on ``twfl``. The stage's cells take 2.1 uW. The
remaining 10.8 uW lie in ``clk`` tree buffers whose nets the router took
again around the new cells or that drive the gate
(``clkbuf_5_3__f_clk`` 1.6 uW, ``clkbuf_leaf_17_clk`` 1.3 uW).

4. Record Run pnr-38
====================

``make signoff TOOL_THREADS=8 SIGNOFF_FLAGS=--record`` ran from a clean
clone of commit 49ecb30 beside the locked files, with an empty ``build/``,
in 38 minutes. It rebuilt releases 1.0 to 3.2 with the DEF md5 of their
release runs, among them release 3.2 (f121b27e and 38d85fd3), ran stage 16
on each layout of release 3.2 and gave the DEF md5 04ab331d
(``twfl_crossings``) and 150e0a54 (``twfl_compact_crossings``), the same as
the build of the working tree. A first record run from commit 68b05f7 was
stopped: its plan, written with another hash seed, listed the rewires in
another order, and stage 16 routed a few wires differently from the working
tree (section 3). Stage 16 reported the figures below.

=============================== ================== ==========================
Figure                          ``twfl_crossings`` ``twfl_compact_crossings``
=============================== ================== ==========================
cells added                     225                238
pins rewired, terms rebuilt     187, 0             196, 1
nets routed again               345                378
router violations               0                  0
setup, hold (flow, slow, fast)  +0.070, +0.093 ns  +0.422, +0.077 ns
limit violations                0                  0
clk at the held bits            1.785 to 1.801 ns  1.607 to 1.627 ns
clk chains 0 to 6               1,019 to 1,020     991
=============================== ================== ==========================

The two sign-offs ran side by side on 6 threads each and gave the
following.

.. code-block:: text

   SIGNOFF PASS twfl_crossings: 31 passed; not applicable: rebuilt, levels, record
   SIGNOFF PASS twfl_compact_crossings: 31 passed; not applicable: rebuilt, levels, record
   PASS  frozen  pins : 0 changes / pin_order : 0 changes / outline : 0 changes / placement : 0 changes
   PASS  goals   power_mw : 6.3163 (at most 6.34)            (twfl_crossings)
   PASS  goals   power_mw : 6.2685 (at most 6.29)            (twfl_compact_crossings)
   PASS  equiv   7223 of 7223 registers' next states proved equal to the synthesised netlist
   PASS  equiv   7023 of 7023 registers' next states proved equal to the synthesised netlist
   PASS  faults  20 of 20 items passed                        (twfl_crossings)
   PASS  faults  14 of 14 items passed                        (twfl_compact_crossings)
   setup/func/slow_1p08V_125C  0.11871 ns (at least 0), u_axi.req_addr_q[4]$_SDFF_PP0_/Q to u_regs.rdata_q[3]$_DFF_PN0_/D
   setup/func/slow_1p08V_125C  0.50396 ns (at least 0), u_axi.req_addr_q[11]$_SDFF_PP0_/Q to u_regs.rdata_q[7]$_DFF_PN0_/D
   arrival_read_at_start  caught by bench:run/test=backpressure,seed=1,period_ns=7.69: BENCH FAIL at 1357882000 ps,
                          cycle 176577: double-ended of scaled_tie waiting at the arming record of case scaled_tie differs

The worst setup paths are those of release 3.2, 16 ps longer of slack on
``twfl`` and 30 ps shorter on ``twfl_compact``. Equivalence compared 65
registers more than in release 3.2, the held bits. The frozen check counts
819 and 825 added cells (594 and 587 in release 3.2) and 1,270 and 1,306
nets with changed wires. Every own check passed on both, among them:

.. code-block:: text

   twfl_crossings
   clk       7138    1.695    1.865    1.935    0.240   1.599-1.715        0   (slow)
   Worst data  transition 0.852 ns at rebuffer3845/A, margin 0.950 ns: met
   Worst clock transition 0.220 ns at u_ring_alpha_u_sram_0_u_macro_clock1/A, margin 0.285 ns: met
   Hold cells take 1.90 % of the standard cell area, limit 8.0 %.
   SCAN SHIFT PASS: 8 chains, 1084 cycles
   twfl_compact_crossings
   clk       6937    1.488    1.631    1.734    0.246   1.481-1.557        0   (slow)
   Worst data  transition 0.884 ns at u_ring_alpha.u_gate_hold.u_cell/GATE, margin 0.950 ns: met
   Worst clock transition 0.245 ns at clkbuf_leaf_1__00312_/A, margin 0.285 ns: met
   Hold cells take 1.95 % of the standard cell area, limit 8.0 %.
   SCAN SHIFT PASS: 8 chains, 1055 cycles

The timing and power run at 8.51 and 17.02 ns passed on both layouts, with
setup +0.939 and +1.324 ns and 5.710 and 5.667 mW on the workload. The
hand-off views of both were built from the layouts and read back. Mutants
were drawn on the RTL of release 3.3, and the survivors are those of release
3.2 (26 of 30 and 19 of 20 caught on each). The bench took 31.2 and 29.0 s
of simulation (``rtl_simulation_s``), against 23.5 s in run pnr-36, with the
backpressure run 10.6% longer. The sign-off warns at 40 s.

The pictures show the cells that stage 16 added (green) on each layout, the
held bits in the window at the north band and the taps beside the mux
outputs, with a detail of 600 um around their median place.

.. image:: pnr_38_twfl_crossings_held.png
   :width: 420

.. image:: pnr_38_twfl_compact_crossings_held.png
   :width: 420

The kit's extra DRC rules ran on the GDS of each layout of release 3.3, by
``make drc-extra`` on the build of the working tree, whose DEF md5 are those
of the record run (runs pnr-38d and pnr-38e, 862 rules each, 35 and 33
minutes). Both were clean.

5. Release Run pnr-39
=====================

``make signoff TOOL_THREADS=8 SIGNOFF_FLAGS=--release`` ran from a fresh
clone of the release commit b48d5df beside the locked files, with an empty
``build/``, in 42 minutes. It rebuilt releases 1.0 to 3.2 with their DEF
md5, and both layouts of release 3.3 came out as 04ab331d and 150e0a54,
those of the record run.

.. code-block:: text

   SIGNOFF PASS twfl_crossings: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS twfl_compact_crossings: 32 passed; not applicable: rebuilt, levels
   PASS  lock    0 of 147 locked files are missing or changed / 0 pending rows are not on the locked list
   PASS  record  19 of 19 items passed                        (twfl_crossings)
   PASS  record  20 of 20 items passed                        (twfl_compact_crossings)

Every figure equals that of the record run. Every own check passed on both,
the runs at 8.51 and 17.02 ns passed with the same figures, and the hand-off
views were built and read back ("All views read and consistent"). The bench
took 39.0 and 34.8 s of simulation, against 31.2 and 29.0 s in the record
run on the same commit content, close to the sign-off's warning at 40 s.
``.ci/run`` then passed on a clean clone of commit 8c63de7 with ``env -i``,
an empty HOME and a bare PATH, in 5 min 40 s.

6. Open
=======

* The arming test arms while a computation waits behind a record with no
  room. Arming while it waits behind a running computation, a window of
  about 15 cycles, is not tested.
* The test uses the bench's case files with the remote time set from each
  case's arrival, which gives the expected record of the failing case that
  release 3.3 mends. The twenty sample sets of that case are not a case
  file.
* The power goal is met with 24 uW to spare on ``twfl_crossings`` and 21 uW
  on ``twfl_compact_crossings``, of 50 uW over release 2.1 and 3.0.
* The bench time of the release run came within 1 s of the sign-off's
  warning at 40 s on ``twfl_crossings``.
* The outcome of a disarm acknowledged at the edge at which the records
  freeze, now in interface section 5, is stated from the RTL and not tested
  by the bench.
* The open points of release 3.2 stand (README, section 2).
