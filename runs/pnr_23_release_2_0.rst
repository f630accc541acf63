.. ===========================================================================
.. pnr_23_release_2_0.rst : release 2.0 record and release runs
.. ===========================================================================

=============================================
Runs pnr-23 and pnr-24: Release 2.0
=============================================

Run pnr-23 is ``make signoff TOOL_THREADS=8 SIGNOFF_FLAGS=--record`` from a
clean clone at commit 945c6dd, set beside the locked files. It rebuilt
releases 1.0, 1.1 and 1.2 from their commits, each with the DEF md5 of its
release run (25a70267, 414cce43, 4ee81932), synthesized the RTL at 7.69 ns,
built the layout of release 2.0 through stage 13, built and read back the
hand-off views, ran the own checks beside the sign-off command, timed the
layout at the periods of release 1.2, and wrote ``runs/signoff.csv``, in
46 minutes. The last lines of its output:

.. code-block:: text

    Own checks: all passed.
    PASS  faults       1 of 1 items passed, 21 s
    SIGNOFF PASS twfl: 31 passed; not applicable: rebuilt, levels, record
    PASS  slack        42 of 42 items passed, 121 s
    SIGNOFF PARTIAL twfl_grade_117 (not signed off): 1 passed; not run: ...

Run pnr-24 is the release run, ``make signoff TOOL_THREADS=8
SIGNOFF_FLAGS=--release`` from a fresh clone with an empty ``build/``, set
beside the locked files. Section 6 gives its result.

1. What Changed
===============

Release 2.0 clocks ``clk`` at 7.69 ns and ``aclk`` at 15.38 ns (twfl
Specification, section 9). The RTL, the testbench and its cases are those of
release 1.2; the bench runs only gain ``+period_ns=7.69``. Synthesis at the
new period gave 42,918 cells (42,924 in its first run, before the
constraints gained the variables of the timing run at the old periods), with
its own estimate of 0.22 ns to spare. Every change that closed the grade is
physical. None of the RTL changed, so the review table has no row for an RTL
change, and no mutant of new RTL exists.

2. How the Grade Was Closed
===========================

The flow of release 1.2 (stages 1 to 11 of release 1.0) was first run
unchanged on the netlist at 7.69 ns, and the worst paths were read after
detailed placement and global routing, with the clear-pin arcs timed by
hand. Three causes stood out.

* After detailed placement the worst paths were SRAM reads: 
  ``u_ring_alpha.host_bank_high_q[32]`` at -0.32 ns, with its register far
  from the macro (design review S1).
* With the clear-pin arcs timed, the core reset reached ``trig_flag[1]`` at
  -1.61 ns and ``evt_data[15]`` at -0.85 ns after global routing. The path
  ran through 13 buffers of the wide reset tree to the mask and output
  registers (S2). The flow did not see it, since it timed no such arc
  before the base-layer stage.
* After the tree the ``clk`` tree was 1.61 ns deep and ``aclk`` 0.84 ns
  (S4).

The worst paths of the flows are compared below. Setup is at the slow corner
in the flow's timing, the arcs through clear pins included in the second
flow.

================================ ======================= =======================
Stage                            Flow of release 1.2     Flow of release 2.0
================================ ======================= =======================
detailed placement               -0.317 ns (SRAM read)   +0.333 ns
after the tree and its repair    +0.132 ns (no arcs)     +0.301 ns
global route                     -0.056 ns, -1.612 ns    +0.299 ns
                                 with the arcs
global route overflow            1,899 tracks            12 tracks
routed and repaired (stage 13)   not run                 +0.333 ns, hold +0.111
================================ ======================= =======================

The read data registers are placed by script beside their macros (stage 5),
which also took the logic that global placement had crowded into the ring
channels out of them, and the overflow of global routing fell from 1,899 to
12 tracks. The flag, mask and event output registers and the AXI request
register take early reset branches (stage 6), and every stage from global
placement on times the clear-pin arcs. The ``aclk`` tree is delayed at its
root by eleven buffers to the mean insertion delay of ``clk``.

Four faults were found and mended on the way.

* The routed layout had three clock pins over 0.30 ns (0.33 ns at
  ``clkbuf_leaf_1_clk/A``), on a net of the largest buffer driving five leaf
  buffers 1,100 um apart. The tree builder had taken the 0.30 ns limit of the
  constraints as its aim. Aimed at 0.20 ns it built no such net. A longest
  wire of 200 um between tree cells instead doubled the tree's depth to 3.3
  ns and was dropped.
* The tree builder copied the shared buffer of each macro, which left the
  macro on the copy and its read data registers on the original. The routed
  check of the read data registers found it, and the tree may now copy no
  cell of the clock network (design review R53).
* The ECO stage removed all fill by class, decap included, so the first
  routed layout had none. It now removes plain fill by name.
* Decap reached 423 pF of its 430 pF target in one pass, because short gaps
  take the smaller cell with less capacitance per area. A second pass over a
  larger area reached 431 pF.

3. Figures
==========

The figures of run pnr-23 are given below against those of release 1.2
(run pnr-21).

================================= ====================== ======================
Figure                            Release 2.0, pnr-23    Release 1.2, pnr-21
================================= ====================== ======================
Periods of ``clk`` and ``aclk``   7.69 and 15.38 ns      8.51 and 17.02 ns
Setup, slow corner                +0.380 ns              +0.281 ns
Setup at 8.51 ns, same layout     +1.200 ns              as above
Hold, fast corner (shift, func)   +0.054, +0.105 ns      +0.057 ns (shift)
Hold, slow corner                 +0.203 ns              +0.224 ns
Synthesized cells                 42,918                 42,721 (reference)
Placed cells                      55,077                 as release 1.1
Cell area                         907,822 um2            896,110 um2
Utilization, decap left out       59.0%                  58.6%
Wire                              2.75 m                 2.84 m
Power, workload, typical          8.73 mW                7.32 mW
Static drop, VDD and VSS          0.030%, 0.029%         0.035%
Hold cells (own check)            1.95%                  1.77%
Worst data transition, slow       0.882 ns               0.996 ns
Clock spread, slow (own check)    0.215 ns               0.290 ns
Worst clock transition, slow      0.281 ns               not recorded
Clock slew at registers, typical  98.6 ps                not recorded
Port register skew, slow          0.077 ns (clk)         not recorded
Decap                             431 pF                 340 pF
Spare cells                       896 in 64 clusters     768 in 64 clusters
Coverage, lines and branches      99.7%, 99.6%           99.7%, 99.6%
Mutants, all and control          27 of 30, 18 of 20     27 of 30, 18 of 20
Trigger latency, search           7, 12,402 cycles       7, 12,402 cycles
================================= ====================== ======================

The power rose 1.19 times for 1.106 times the clock (8.73 mW at 130 MHz
against 7.32 mW at 117.5 MHz), 3.52 mW of it in the clock network. The
layout and its clock tree are new, so the rise beyond the clock was not
split by cause. The release 1.2 column is the layout of release 1.1 with
its patch.

4. Report Excerpts
==================

The worst setup path at the slow corner is the read of the second
zero-ring macro (sign-off, ``timing/func/slow_1p08V_125C/setup.rpt``). The
macro and the gate of its read data registers hang below
``u_ring_zero_u_sram_1_u_macro_clock6``, the macro's own buffer, so the
pessimism removal covers the tree down to that buffer:

.. code-block:: text

    Startpoint: u_ring_zero.u_sram_1.u_macro
    Endpoint: u_ring_zero.host_bank_high_q[51]$_DFF_P_
     2    8.1724    0.0352    0.2555    1.2838 ^ u_ring_zero_u_sram_1_u_macro_clock6/X (sg13g2_buf_8)
                    0.0609    0.0005    1.8395 ^ u_ring_zero.u_sram_1.u_macro/A_CLK
     1    7.6027    0.0732    6.7763    8.6158 ^ u_ring_zero.u_sram_1.u_macro/A_DOUT[51]
                    0.0549    0.0004    8.6162 ^ u_ring_zero.host_bank_high_q[51]$_DFF_P_/D (sg13g2_sdfrbpq_1)
     2    8.1724    0.0352    0.2311    8.8516 ^ u_ring_zero_u_sram_1_u_macro_clock6/X (sg13g2_buf_8)
     1   10.0154    0.0810    0.1566    9.0081 ^ u_ring_zero.u_gate_host_high.u_cell/GCLK (sg13g2_slgcp_1)
                    0.0485    0.0016    9.4484 ^ u_ring_zero.host_bank_high_q[51]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                             -0.2500    9.1984   clock uncertainty
                              0.1223    9.3206   clock reconvergence pessimism
                             -0.3246    8.9960   library setup time
                                        0.3798   slack (MET)

The worst hold paths at the fast corner are ``aresetn`` into the AXI port
reset in the shift mode (+0.054 ns) and the AXI write address inputs in the
functional mode (+0.105 ns, ``s_axi_awaddr[3]`` into ``u_axi.awaddr_q[3]``).

The SRAM reads of each macro, from the own clock tree check on the DEF of
run pnr-23 (the check gained this list at commit 1b76212, after the run).
The macro clock arrives ahead of the register clock at every macro:

.. code-block:: text

    macro                            check    slack    macro register  endpoint
    u_ring_alpha.u_sram_0.u_macro    max      0.483    1.675    1.880  u_ring_alpha.host_bank_low_q[5]$_DFF_P_/D
    u_ring_alpha.u_sram_1.u_macro    max      0.394    1.683    1.822  u_ring_alpha.host_bank_high_q[47]$_DFF_P_/D
    u_ring_beta.u_sram_0.u_macro     max      0.440    1.728    1.898  u_ring_beta.search_gen.search_bank_low_q[37]$_DFF_P_/D
    u_ring_beta.u_sram_1.u_macro     max      0.429    1.731    1.893  u_ring_beta.search_gen.search_bank_high_q[37]$_DFF_P_/D
    u_ring_zero.u_sram_0.u_macro     max      0.443    1.762    1.941  u_ring_zero.host_bank_low_q[15]$_DFF_P_/D
    u_ring_zero.u_sram_1.u_macro     max      0.380    1.842    1.947  u_ring_zero.host_bank_high_q[51]$_DFF_P_/D
    (fast corner, hold: +2.135 to +2.189 ns at every macro)

The reset arcs at the slow corner, after the clock tree and after routing
(``check-reset-arcs-tree`` and ``check-reset-arcs``):

.. code-block:: text

    path                     check      slack      paths  endpoint
    AXI reset into the core  max        1.086         78  u_regs.rdata_q[5]$_DFF_PN0_/D
    core reset into AXI      max        1.026         67  u_axi.rdata_q[16]$_DFF_PN0_/D
    core reset into outputs  max        0.288         69  trig_flag[0]
    core reset into macros   max        0.147         18  u_ring_alpha.u_sram_0.u_macro/A_WEN

    AXI reset into the core  max        0.670         78  u_regs.rdata_q[17]$_DFF_PN0_/D
    AXI reset into the core  min        2.168         78  u_regs.ack_q$_DFFE_PN0P_/D
    core reset into AXI      max        1.342         67  u_axi.rdata_q[5]$_DFF_PN0_/D
    core reset into outputs  max        0.524         69  trig_flag[0]
    core reset into macros   max        0.553         18  u_ring_beta.u_sram_0.u_macro/A_REN

At the fast corner after routing the worst hold through a clear pin is
+0.498 ns (AXI reset into ``u_regs.ack_q``). After the tree, with wires
estimated, the same path read -0.145 ns, which the check lists and does not
judge (design review R51).

Both trees and the worst crossings, at the slow and the fast corner
(``check-clock-tree``, flip-flops only):

.. code-block:: text

    clock     pins      min     mean      max     skew        macros
    clk       7024    1.751    1.877    1.967    0.215   1.675-1.842   (slow)
    aclk       149    1.745    1.778    1.808    0.064          none
    clk       7024    0.755    0.823    0.909    0.153   0.743-0.863   (fast)
    aclk       149    0.721    0.746    0.763    0.042          none

    crossing     check    slack   launch  capture  endpoint
    clk>aclk     max      1.761    1.913    1.777  u_axi.rdata_q[5]$_DFF_PN0_/D        (slow)
    aclk>clk     max      0.445    1.803    1.848  u_regs.frozen_q$_DFFE_PN0P_/D
    clk>aclk     min      0.163    0.855    0.755  u_axi.rdata_q[20]$_DFF_PN0_/D       (fast)
    aclk>clk     min      0.200    0.757    0.794  u_regs.remote_lo_q[20]$_DFF_PN0_/D

The frozen items against the rebuilt layout of release 1.0 (sign-off
``frozen``):

.. code-block:: text

    pass pins 0 changes
    pass pin_order 0 changes
    pass outline 0 changes
    pass layer/TopMetal1 0 changes

5. Checks
=========

Every own check passed in run pnr-23 (``make checks`` beside the sign-off
command, 38 minutes, most of it in the reset scramble of the netlist):

.. code-block:: text

    PASS  check-periods
    PASS  check-floorplan
    PASS  check-slices-routed    576 read data registers, furthest 34.4 um, longest A_DOUT wire 45.8 um
    PASS  check-scan-shift       8 chains, 7173 flops, 0 errors
    PASS  check-xstate-rtl, check-xstate-synth, check-xstate-layout
    PASS  check-reset-scramble   RTL, 4 runs, 5856 and 53 bits
    PASS  check-reset-scramble-synth   netlist, 4 runs of 6 to 11 minutes, 5792 and 53 bits
    PASS  check-hold-area        1.95 % of the standard cell area
    PASS  check-clock-tree
    PASS  check-reset-arcs-tree
    PASS  check-reset-arcs

The new checks were each seen to fail on a bad input:

* ``check-periods`` on the constraints and design file of release 1.2
  (16 settings longer), and in the sign-off's ``faults`` check on the patch
  ``tests/cases/faults/periods_release_1_2.patch`` ("the command exited with
  2 and printed 'settings longer than the periods of release 2.0'").
* The read data register part of ``check-slices-routed`` on a copy of the
  routed DEF with one register moved 100 um ("lies 108.9 um from
  u_ring_alpha.u_sram_0.u_macro/A_DOUT[26], limit 40"), and on the first
  layout of release 2.0, whose macros the tree builder had put on a copy of
  their buffer (R53).
* ``check-reset-arcs-tree`` reads the same script as ``check-reset-arcs``,
  which failed on release 1.0 (R34).
* ``check-reset-scramble-synth`` on a copy of the synthesized netlist whose
  register ``u_distance.state_q[0]`` had its clear pin tied high. The
  register list reported the mismatch with the RTL, and both runs with
  unknown values failed ("SCRAMBLE FAIL at 218000 ps: unknown value on
  evt_valid"; "Reset scramble of the netlist failed: list reset_core_x
  reset_axi_x"). The two runs with random values passed on that copy, so
  the unknown-value runs are the ones that catch a lost reset.

Not run: the kit's extra DRC rules, density, and the reset scramble on the
routed netlist.

6. Release Run
==============

Run pnr-24 is ``make signoff TOOL_THREADS=8 SIGNOFF_FLAGS=--release`` from
a fresh clone at commit ca91397, with an empty ``build/``, set beside the
locked files. It rebuilt releases 1.0, 1.1 and 1.2 with the same DEF md5
sums, built release 2.0 with a DEF equal to that of run pnr-23 (md5
8c184f7b), and gave SIGNOFF PASS with the release bars in 46 minutes:

.. code-block:: text

    PASS  lock         3 of 3 items passed, 1 s
    PASS  faults       1 of 1 items passed, 24 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS twfl: 32 passed; not applicable: rebuilt, levels
    PASS  slack        42 of 42 items passed
    SIGNOFF PARTIAL twfl_grade_117 (not signed off): 1 passed; not run: ...
    Own checks: all passed.

``lock`` was judged with the locked testbench, and ``tb/pending`` and
``signoff/pending`` are empty. Its figures equal those of run pnr-23. The
commit differs from that of run pnr-23 in documents, run records, two
own-check benches, which now clock ``clk`` at 7.69 ns, and the clock tree
check, which also lists the SRAM reads. The timing run at 8.51 and 17.02 ns
is the one that section 3 gives (``SIGNOFF PARTIAL`` names the checks that
``--only slack`` leaves out, and the make target fails on a miss).
