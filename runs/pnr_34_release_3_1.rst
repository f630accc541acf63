.. ===========================================================================
.. pnr_34_release_3_1.rst : release 3.1, the crossing counters by ECO
.. ===========================================================================

==============================================
Runs pnr-33 to pnr-35: Release 3.1
==============================================

Release 3.1 adds the threshold crossing counters (twfl Specification,
section 12, and twfl Interface Specification, section 3.4) to both products
as a functional ECO on their routed layouts: ``twfl`` release 2.1 (DEF md5
40aefe4a) becomes ``twfl_crossings`` and ``twfl_compact`` release 3.0 (DEF
md5 1bc38992) becomes ``twfl_compact_crossings``. The change of the RTL,
model and testbench is ``eco/crossings.patch``, and the layout change is the
stage ``14_crossings`` of ``eco/crossings.tcl`` (twfl Floorplan, section
14). The trials pnr-33a to pnr-33f built the stage, the whole sign-off
pnr-33g found five faults of the first version, and the record run pnr-34
signed off both products. Section 8 gives the release run pnr-35.

1. Trials
=========

Each trial ran the stage on both start layouts with 8 threads and was
judged on the flow's own timing of the routed and extracted stage at the
slow corner, and on the clock spread of ``clk`` that the stage reports.

======= ============================================== ==================================================
Trial   Change                                         Result and cause
======= ============================================== ==================================================
pnr-33a first stage, counters synthesized for    setup -2.90 ns; the flip-flops were scattered
        area                                           between the detectors and ``u_regs``, and the
                                                       gate drove the six leaves with a transition of
                                                       0.61 ns against 0.30 ns
pnr-33b block synthesized against the budgets of       setup -0.34 ns after routing, gate transition
        ``eco/crossings.sdc``, repair of the new logic  still 0.61 ns, spread 0.369 ns
        only
pnr-33c one ``sg13g2_buf_16`` below the gate           spread 0.240 ns, setup -0.50 ns after routing
pnr-33d error decode joined by an AND beside           ``twfl`` +0.07 ns, ``twfl_compact`` -0.09 ns;
        ``error_q``, rounds of repair after routing    taps had left nets at fanout 9 and a
                                                       transition of 1.08 ns
pnr-33e taps on the net of a buffer tree with room,    ``twfl_compact`` +0.46 ns and spread 0.251 ns;
        counters in the nearest window of free sites   ``twfl`` spread 0.324 ns, since its counters
        wide enough for a flip-flop                    fell outside the span of the start arrivals
pnr-33f gate clock taken among the nets of the main    ``twfl`` +0.10 ns and spread 0.243 ns,
        tree that bring the counters to the middle of  ``twfl_compact`` +0.38 ns and spread 0.251 ns
        the start arrivals
======= ============================================== ==================================================

The tap by room of pnr-33e keeps every tapped net within the fanout limit of
8: where the register's output net has no free load, the tap goes to the net
of a buffer below it that has, and else through a buffer of its own. The
window of pnr-33e is needed because a flip-flop is 16.8 um wide and few runs
of free sites near ``u_regs`` are that wide.

2. First Whole Sign-off pnr-33g
===============================

``make signoff`` ran in a clean clone at commit fd76063. Each of the two
products passed 26 checks and failed the following, each with its fix.

======================================== ================================================== ==========
Failure                                  Cause and fix                                      Commit
======================================== ================================================== ==========
gatesim of the register run, RTL         registers that reset to 1 are built from           7522103
comparison of the 48 counters            flip-flops with a clear pin that hold the
                                         complement, so the tapped threshold bits were
                                         inverted; they are now taken through inverters,
                                         and equivalence passes 6 of 6
size, equivalence                        the patched RTL was not synthesized again before   103e2cf
                                         the hand-off; ``make signoff`` now does it
faults                                   a fault planted in the tree did not reach the      bbfd83b
                                         patched copy; the copy is made again before every
                                         check that simulates it (13 of 13 and 7 of 7)
``check-floorplan``                      the routed DEF has no placement stage of its own;  b5fe1d1
                                         the check reads the start's placed layout
``check-reset-arcs-tree``                estimates gave -0.333 ns on a clear arc that the   bbfd83b
                                         routed check gave +0.149 ns; the ECO is checked on
                                         the routed layout only
======================================== ================================================== ==========

3. The ECO in Record Run pnr-34
===============================

``make signoff TOOL_THREADS=8 SIGNOFF_FLAGS=--record`` ran from a clean
clone of commit 9ff7b76 beside the locked files, with an empty ``build/``.
It rebuilt releases 1.0 to 3.0 with the DEF md5 of their release runs,
rebuilt both start layouts with 40aefe4a and 1bc38992, ran the stage on
each, and gave the DEF md5 860e7e58 (``twfl_crossings``) and 6c28f50e
(``twfl_compact_crossings``). The stage's own report gives the figures
below.

=============================== ================== ==========================
Figure                          ``twfl_crossings`` ``twfl_compact_crossings``
=============================== ================== ==========================
cells added                     591                585
cells removed, plain fill aside 0                  0
cells resized                   0                  0
cells moved                     0                  0
nets routed again               744                738
router violations               0                  0
setup, hold (flow, slow, fast)  +0.118, +0.093 ns  +0.471, +0.072 ns
limit violations                0                  0
=============================== ================== ==========================

The added cells fall into the groups below. The block is the counters,
compares, read decode and gate synthesized alone from the patched RTL.

=============================== ================== ==========================
Group                           ``twfl_crossings`` ``twfl_compact_crossings``
=============================== ================== ==========================
block ``u_regs.u_crossings``    465                465
taps (address, strobes, write,  69                 73
thresholds through inverters)
read and error joins            17                 17
request and ``taken`` logic     3                  3
clock (buffer and six leaves)   7                  7
reset branch                    8                  8
``scan_en`` branch              8                  8
hold repair                     8                  0
other repair                    6                  4
=============================== ================== ==========================

3.1 Placement
-------------

Every plain fill cell was taken out, every start cell locked, and the new
cells placed by the centres of their nets. The counters went to the window
of free sites nearest their centre: on ``twfl`` between (1544, 1259) and
(1675, 1338) um, about 160 um from the median of ``u_regs.rdata_q``, and on
``twfl_compact`` between (1079, 756) and (1217, 835) um, about 300 um below
it, between ``u_regs`` and the detectors. Legalization moved only new
cells (at most 54 um on ``twfl``), and plain fill closed the gaps after
routing. The frozen placement item of the sign-off passed on both.

3.2 Clock
---------

The gate's clock was taken from ``clknet_leaf_21_clk`` on ``twfl`` (1.080
ns at slow, 365 um from the gate) and ``clknet_leaf_9_clk`` on
``twfl_compact`` (0.854 ns, 293 um), each chosen among the main-tree nets
within 450 um to bring the counters to the middle of the start arrivals.
The stage's log gives the choice.

.. code-block:: text

   twfl_crossings
   Gate clock try 0: clknet_leaf_21_clk at 1.080 ns, counters 1.664 ns against the middle 1.701 ns
   Gate clock try 1: clknet_4_2_0_clk at 1.275 ns, counters 1.862 ns against the middle 1.701 ns
   Gate clock: clknet_leaf_21_clk at 1.080 ns, 365 um from the gate; counters 1.660 to 1.669 ns against 1.590 to 1.813 ns
   twfl_compact_crossings
   Gate clock try 0: clknet_leaf_9_clk at 0.854 ns, counters 1.454 ns against the middle 1.489 ns
   Gate clock try 1: clknet_leaf_21_clk at 0.978 ns, counters 1.564 ns against the middle 1.489 ns
   Gate clock: clknet_leaf_9_clk at 0.854 ns, 293 um from the gate; counters 1.450 to 1.458 ns against 1.393 to 1.585 ns

The placed figures were checked before routing and the routed ones after,
against the margins of 0.285 ns, as follows.

=============================== ================== ==========================
Figure                          ``twfl_crossings`` ``twfl_compact_crossings``
=============================== ================== ==========================
``clk`` spread, placed          0.245 ns           0.219 ns
clock transition, placed        0.123 ns           0.134 ns
hold at fast, placed            +0.105 ns          +0.111 ns
``clk`` at the flip-flops,      1.681 to 1.924 ns  1.483 to 1.734 ns
routed, slow
counters, routed, slow          1.737 to 1.750 ns  1.562 to 1.577 ns
``clk`` spread, routed          0.243 ns           0.251 ns
clock transition at the new     0.122 ns           0.136 ns
clock pins, routed
=============================== ================== ==========================

The counters arrive inside the span of the start flip-flops, so the spread
of each product is that of its start layout (0.244 and 0.251 ns).

3.3 Reset and Scan Enable
-------------------------

The reset branch hangs from ``reset_tree_clk_3_2_net`` on ``twfl`` and
``reset_tree_clk_3_1_net`` on ``twfl_compact``, level-3 nets of the core
reset tree with six loads before, and drives seven leaves for the 48 clear
pins and the gate's enable term (49 loads). The ``scan_en`` branch drives
seven leaves for the 48 scan enables and the gate's test enable, from a net
of the ``scan_en`` tree with two loads (``twfl``, level 19 of 22) or three
(``twfl_compact``, level 16 of 19). The stage's timing report gives the
recovery of the new clear pins at slow as +5.347 ns (``twfl``) and
+5.322 ns, and removal at fast as +0.651 and +0.639 ns.

3.4 Scan Chains
---------------

The counters were spliced 16 each into the three ``clk`` chains nearest
their rows. The chain lengths after the ECO are given below.

===== ===== =================== ==========================
Chain Clock ``twfl_crossings``  ``twfl_compact_crossings``
===== ===== =================== ==========================
0     clk   1,003               974
1     clk   1,004               975
2     clk   1,003               991 (16 counters)
3     clk   1,004               991 (16 counters)
4     clk   1,019 (16 counters) 991 (16 counters)
5     clk   1,020 (16 counters) 975
6     clk   1,020 (16 counters) 975
7     aclk  148                 149
===== ===== =================== ==========================

The longest chain is 1.7% longer than the shortest ``clk`` chain on each
product, against 4.8% with all 48 in one chain.

3.5 Read Path
-------------

Every ``aclk`` bit of the read decode is taken after the hold delay cells of
the existing decode. The stage lists, for each, how many of those cells
stand ahead of the tap: 0 to 2 on ``twfl`` and 0 to 5 on
``twfl_compact``.

4. New Paths
============

The worst paths through the new cells, from the stage's timing report of
the routed and extracted layout, are the following.

.. code-block:: text

   twfl_crossings
   max slow  scan_en -> u_regs.u_crossings.u_gate_counters.u_cell                       0.118
   max slow  u_axi.req_addr_q[4]$_SDFF_PP0_ -> u_regs.rdata_q[3]$_DFF_PN0_              0.133
   min slow  u_regs.u_crossings.alpha_q[14]$_DFFE_PN0P_ -> u_search.u_peak.mult_gen[0].sum_q[67]$_DFF_P_  0.551
   min fast  u_axi.req_addr_q[9]$_SDFF_PP0_ -> u_regs.rdata_q[7]$_DFF_PN0_              0.102
   twfl_compact_crossings
   max slow  u_axi.req_addr_q[11]$_SDFF_PP0_ -> u_regs.rdata_q[7]$_DFF_PN0_             0.471
   max slow  u_detector_beta.level_q[1]$_DFF_PN0_ -> u_regs.u_crossings.beta_q[13]$_DFFE_PN0P_  0.583
   min slow  u_regs.u_crossings.zero_q[7]$_DFFE_PN0P_ -> u_search.u_peak.best_corr_q[14]$_DFF_PN0_  0.488
   min fast  u_axi.req_addr_q[1]$_SDFF_PP0_ -> u_regs.error_q$_DFFE_PN0P_               0.072

The min slow paths into ``u_search`` are the scan paths of the splices. The
reset branch of ``twfl_crossings`` reads as follows at slow.

.. code-block:: text

     3    0.169    0.083    0.190    2.765 ^ reset_tree_clk_4_0/X (sg13g2_buf_16)
     7    0.225    0.109    0.222    2.987 ^ reset_tree_clk_3_2/X (sg13g2_buf_16)
     7    0.070    0.133    0.309    3.296 ^ eco_crossings_reset_top/X (sg13g2_buf_4)
     7    0.050    0.103    0.250    3.546 ^ eco_crossings_reset_1_3/X (sg13g2_buf_4)
                   0.103    0.003    3.550 ^ u_regs.u_crossings.beta_q[1]$_DFFE_PN0P_/RESET_B (sg13g2_sdfrbpq_1)

and the counters' clock as follows.

.. code-block:: text

     8    0.110    0.106    0.184    8.714 ^ clkbuf_leaf_21_clk/X (sg13g2_buf_8)
     1    0.017    0.122    0.242    8.956 ^ u_regs.u_crossings.u_gate_counters.u_cell/GCLK (sg13g2_slgcp_1)
     6    0.050    0.044    0.145    9.101 ^ eco_crossings_clock_drive/X (sg13g2_buf_16)
     8    0.034    0.077    0.160    9.261 ^ eco_crossings_clock_1_1/X (sg13g2_buf_4)
                   0.077    0.001    9.262 ^ u_regs.u_crossings.beta_q[1]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)

5. Sign-off in Record Run pnr-34
================================

The two sign-offs ran side by side on 6 threads each and gave the
following.

.. code-block:: text

   SIGNOFF PASS twfl_crossings: 31 passed; not applicable: rebuilt, levels, record
   SIGNOFF PASS twfl_compact_crossings: 31 passed; not applicable: rebuilt, levels, record
   PASS  frozen  pins : 0 changes / pin_order : 0 changes / outline : 0 changes / placement : 0 changes
   PASS  goals   power_mw : 6.3027 (at most 6.34)            (twfl_crossings)
   PASS  goals   power_mw : 6.2533 (at most 6.29)            (twfl_compact_crossings)
   PASS  faults  crossings_wrap : the command exited with 2 and printed 'CROSSINGS FAIL'
   PASS  faults  crossings_clear_loses : caught by bench:run/test=registers,period_ns=7.69: BENCH FAIL
         at 160357000 ps, cycle 20852: CROSSINGS_ALPHA after CROSSINGS_ALPHA cleared 4 cycles before
         the count shows: expected 0x0, seen 0x2

The faults check passed 13 of 13 on ``twfl_crossings`` and 7 of 7 on
``twfl_compact_crossings``. The frozen check counts the cells added,
removed, resized and moved as the stage does (591, 0, 0, 0 and 585, 0, 0,
0), and 837 and 845 nets with changed wires, against the 744 and 738 that
the stage routed, since the router also moved wires of neighbouring nets to
make room. Each product's decap cells were counted in its start and changed
DEF: 13,434 and 13,364, the same in both, so decap stays at 431 pF.

The worst setup path of ``twfl_crossings`` is now a read of a counter, from
the ``aclk`` address register through its tap, the counters' read decode
and the OR join into ``u_regs.rdata_q``.

.. code-block:: text

   setup/func/slow_1p08V_125C  0.10685 ns (at least 0), u_axi.req_addr_q[4]$_SDFF_PP0_/Q to u_regs.rdata_q[3]$_DFF_PN0_/D
   hold/func/fast_1p32V_m40C   0.084438 ns (at least 0), s_axi_araddr[0] to u_axi.araddr_q[0]$_DFF_PN0_/D
   setup/func/slow_1p08V_125C  0.53451 ns (at least 0), u_axi.req_addr_q[11]$_SDFF_PP0_/Q to u_regs.rdata_q[7]$_DFF_PN0_/D
   hold/func/fast_1p32V_m40C   0.06677 ns (at least 0), u_axi.req_addr_q[1]$_SDFF_PP0_/Q to u_regs.error_q$_DFFE_PN0P_/D

The first two lines are ``twfl_crossings`` and the last two
``twfl_compact_crossings``. The own checks reported the following.

.. code-block:: text

   twfl_crossings
   clk       7073    1.681    1.851    1.923    0.243   1.589-1.691        0   (slow)
   Worst data  transition 0.852 ns at rebuffer3845/A, margin 0.950 ns: met
   Worst clock transition 0.216 ns at clkbuf_leaf_3__00475_/A, margin 0.285 ns: met
   Hold cells take 1.91 % of the standard cell area, limit 8.0 %.
   SCAN SHIFT PASS: 8 chains, 1084 cycles
   CROSSINGS PASS
   twfl_compact_crossings
   clk       6872    1.483    1.625    1.734    0.251   1.480-1.556        0   (slow)
   Worst data  transition 0.884 ns at u_ring_alpha.u_gate_hold.u_cell/GATE, margin 0.950 ns: met
   Worst clock transition 0.245 ns at clkbuf_leaf_1__00312_/A, margin 0.285 ns: met
   Hold cells take 1.96 % of the standard cell area, limit 8.0 %.
   SCAN SHIFT PASS: 8 chains, 1055 cycles
   CROSSINGS PASS

Every own check of ``twfl_compact_crossings`` passed. On
``twfl_crossings`` every one passed except ``check-periods``, which failed
before it ran: the two products' sign-offs checked the stamps of the shared
patched copy at once, and one found the other's new checksum file gone.

.. code-block:: text

   mv: cannot stat 'build/crossings/stamps/eco/crossings.patch.md5.new': No such file or directory
   make[3]: *** [Makefile:212: build/crossings/stamps/eco/crossings.patch.md5] Error 1

Commit 601b40b writes each checksum to a file of the process's own. The
check passed when run again alone on the same build. Mutants were drawn on
the patched RTL. One on each product fell on the counters (the count step
of ``alpha_q`` inverted) and the register run caught it. The survivors are
those of the start products. No mutant of the saturation compare was
drawn, and the bench could not catch one, so the fault ``crossings_wrap``
shows that the directed run does.

The kit's extra DRC rules ran on the GDS of each changed layout of the
record run, by the DRC check alone from a copy of the product's
configuration with ``extra_rules = true``, as ``make drc-extra`` makes it.
Both were clean.

.. code-block:: text

   run pnr-34d, twfl_crossings          PASS  drc  3 of 3 items passed, 3070 s
                                        deck : ran 862 KLayout rules (0 violations)
   run pnr-34e, twfl_compact_crossings  PASS  drc  3 of 3 items passed, 2857 s
                                        deck : ran 862 KLayout rules (0 violations)

The hand-off views of both changed products were built from their layouts
and read back, each with the result ``All views read and consistent``.

6. Power
========

The power of the workload rose by 0.011 mW on ``twfl_crossings`` (6.292 to
6.303 mW) and by 0.015 mW on ``twfl_compact_crossings`` (6.238 to 6.253
mW), within the allowance of 0.05 mW. At 8.51 ns it is 5.698 and 5.653 mW.
``make power-sums`` gives the added cells as follows, in microwatts.

============================= ===== ================== ==========================
Kind                          Cells ``twfl_crossings`` ``twfl_compact_crossings``
============================= ===== ================== ==========================
clock gate                    1     1.92               1.92
tree below the gate           7     0.02               0.02
counter flip-flops            48    0.11               0.08
logic                         521,  0.31               0.35
                              525
hold and repair buffers       14, 4 0.00               0.00
total                         591,  2.36               2.37
                              585
============================= ===== ================== ==========================

The counters' gate opens only on a counted sample set, which is rare in
the workload, so the new cells draw about 2 uW. Most of
the rise is in the tree above the gates (2.139 to 2.147 mW on ``twfl`` and
2.107 to 2.119 mW on the derivative), whose leaf now also drives the gate's
clock pin, and the rest in the existing nets that the taps load.

7. Threshold Writes Against a Compare
=====================================

After run pnr-34 the register run of the patched bench gained placed writes
of ``THRESHOLD_ALPHA`` from 0xFFFF to 0 on the counting edge of a set, a
cycle before it and a cycle after it (commit cf2097d). The interface
specification gives that a write applies from the first compare after the
edge at which the core takes it, and the bench found the following on both
products.

.. code-block:: text

   THRESHOLD_ALPHA written 4 cycles before the count shows: CROSSINGS_ALPHA 0
   THRESHOLD_ALPHA written 5 cycles before the count shows: CROSSINGS_ALPHA 1
   THRESHOLD_ALPHA written 3 cycles before the count shows: CROSSINGS_ALPHA 0

The fault ``crossings_threshold_late``, whose alpha compare takes its
threshold one cycle late, fails the register run alone and joined both
sign-off configurations. The faults check of ``twfl_crossings`` then
passed 14 of 14 (run pnr-34f, ``--only faults`` at commit cf2097d).

.. code-block:: text

   crossings_threshold_late caught by bench:run/test=registers,period_ns=7.69: BENCH FAIL at
   165970000 ps, cycle 21582: CROSSINGS_ALPHA after THRESHOLD_ALPHA written 5 cycles before the
   count shows: expected 0x1, seen 0x0

A first release run from commit 695b91f was stopped 20 minutes in, during
its sign-off, since the bench had changed. It decided nothing.

8. Release Run pnr-35
=====================

``make signoff TOOL_THREADS=8 SIGNOFF_FLAGS=--release`` ran from a fresh
clone of the release commit e183146 beside the locked files, with an empty
``build/``, in 64 minutes.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 2 s
   PASS  faults       14 of 14 items passed, 334 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS twfl_crossings: 32 passed; not applicable: rebuilt, levels
   figures: power_mw=5.6976 period_ns=8.51 setup_slack_ns=0.92685 hold_slack_ns=0.042249
   Own checks: all passed.
   PASS  lock         2 of 2 items passed, 2 s
   PASS  faults       8 of 8 items passed, 305 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS twfl_compact_crossings: 32 passed; not applicable: rebuilt, levels
   figures: power_mw=5.653 period_ns=8.51 setup_slack_ns=1.3545 hold_slack_ns=0.055505
   Own checks: all passed.

Both start layouts rebuilt with the DEF md5 of their releases (40aefe4a and
1bc38992) before the ECO ran, and releases 1.0 to 3.0 rebuilt from their
commits with 25a70267, 414cce43, 4ee81932, 8c184f7b, 40aefe4a, and
40aefe4a and 1bc38992. The changed layouts have the DEF md5 of run pnr-34
(860e7e58 and 6c28f50e), and every figure of both sign-offs, of both runs
at 8.51 ns and of the own checks' clock, margin, hold cell, scan and
saturation lines equals that of run pnr-34. Its own checks include
``check-periods``, which passed in this run with the stamps written per
process. The hand-off views of both products were built and read back. The
bench runs took 59 s in all on each product, with both sign-offs side by
side, against the sign-off's warning at 40 s.

CI, ``.ci/run`` on a clean clone with an empty ``HOME``, passed on the
release commit e183146 in 20 min 24 s, its three parts in sequence. Commit
fe670c6 runs the derivative's part and the bench of both products with the
counters beside the part of ``twfl``, and CI then passed on a clean clone of
fe670c6 in 11 min 53 s.

9. Before and After
===================

The next table compares each start layout (run pnr-30) with the changed
layout (run pnr-34).

=============================== ================== ================== ================== ==================
Figure                          ``twfl`` 2.1       ``twfl_crossings`` ``twfl_compact``   ``twfl_compact_
                                                                      3.0                crossings``
=============================== ================== ================== ================== ==================
standard cell area              904,415 um2        912,280 um2        888,757 um2        896,520 um2
wire                            2.735 m            2.776 m            2.484 m            2.528 m
power, workload, 7.69 ns        6.292 mW           6.303 mW           6.238 mW           6.253 mW
power, workload, 8.51 ns        5.69 mW            5.70 mW            5.64 mW            5.65 mW
setup at slow, 7.69 ns          +0.372 ns          +0.107 ns          +0.727 ns          +0.535 ns
setup at slow, 8.51 ns          +1.192 ns          +0.927 ns          +1.547 ns          +1.355 ns
hold, worst of all modes        +0.041 ns          +0.042 ns          +0.055 ns          +0.056 ns
data and clock transition       0.852, 0.216 ns    0.852, 0.216 ns    0.884, 0.245 ns    0.884, 0.245 ns
clock spread at slow            0.244 ns           0.243 ns           0.251 ns           0.251 ns
hold cells                      1.91%              1.91%              1.98%              1.96%
static drop, worst rail         0.031%             0.031%             0.035%             0.035%
coverage, lines and branches    99.7%, 98.9%       99.9%, 99.1%       99.4%, 98.5%       99.6%, 98.7%
=============================== ================== ================== ================== ==================



10. Pictures
============

The new cells are marked in green on each routed layout, with the start
cells hidden, and a square of 600 um around their median place with the
start cells shown.

.. image:: pnr_34_twfl_crossings.png
   :width: 420

.. image:: pnr_34_twfl_crossings_detail.png
   :width: 300

.. image:: pnr_34_twfl_compact_crossings.png
   :width: 420

.. image:: pnr_34_twfl_compact_crossings_detail.png
   :width: 300

The compares stand near the detectors at the west of the north band, and
the counters and the read joins near ``u_regs``. The cells between are the
tap buffers and the repair buffers of the long nets.

11. Not Run or Not Checked
==========================

The bench places threshold writes against a counted compare for alpha only
(section 7), and does not test a clear in flight when the core reset
asserts, whose outcome the interface specification gives. The power and drop over a search were not measured on
the changed layouts. The placed figures of section 3.2 come from the
stage's own timing with estimated wires, and only the routed ones from
extracted parasitics. The reset arc check of the changed layouts ran on the
routed layout only, and the floorplan check on the start's placed layout.
