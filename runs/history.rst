.. ===========================================================================
.. history.rst : releases of twfl, their runs and figures
.. ===========================================================================

==========================================
twfl Release History
==========================================

1. Releases
===========

Every release of ``twfl`` keeps the outline of 3,112,569 um2, the pins and
their order of release 1.0, and ``twfl_compact`` keeps the pins and their
order on an outline of its own. Each release was signed off twice, in a
record run and a release run. The record run is ``make signoff`` with
``SIGNOFF_FLAGS=--record`` from a clean clone, and it writes
``runs/signoff.csv``. The release run uses ``SIGNOFF_FLAGS=--release`` from
a fresh clone of the release commit with an empty ``build/``. The releases
are listed below. ``make releases`` rebuilds releases 1.0 to 3.1
from their commits and checks each DEF against the md5 below.

======= =========== ============================ ============ ============ ===========================
Release Commit      Record run, commit           Release run  DEF md5      Change
======= =========== ============================ ============ ============ ===========================
1.0     75f2eb9     pnr-16, be23089              pnr-17       25a70267     first release, 117.5 MHz
1.1     c2f5131     pnr-19, 4f32fc0              pnr-20       414cce43     base layers: spares, decap,
                                                                           transition limits
1.2     5a7cbeb     pnr-21, 8508bc6              pnr-22       4ee81932     metal-only change,
                                                                           ``FLAG_MASK``
2.0     ca91397     pnr-23, 945c6dd              pnr-24       8c184f7b     130 MHz grade, new layout
2.1     f4bedb4     pnr-27, 0d589f7              pnr-28       40aefe4a     power recovery at 130 MHz
3.0     7b28a9b     pnr-30, bd6bf13              pnr-31       40aefe4a,    derivative ``twfl_compact``
                                                              1bc38992
3.1     e183146     pnr-34, 9ff7b76              pnr-35       860e7e58,    crossing counters by
                                                              6c28f50e     functional ECO on both
3.2     2f6f2a7     pnr-36, 4c4752f              pnr-37       f121b27e,    four mends at the ports,
                                                              38d85fd3     metal-only on both
======= =========== ============================ ============ ============ ===========================

Release 3.1 adds the threshold crossing counters to both products by a
functional ECO (twfl Specification, section 12), as ``twfl_crossings`` and
``twfl_compact_crossings``, whose DEF md5 the table gives in that order.
Release 3.2 mends four outcomes at the ports of the same products by a
metal-only change on their spares.

The status of a release as it was shipped, with every point then left open,
stands in ``README.rst`` at its release commit. The sections below keep the
figures and the changes of each release.

2. Release 1.0
==============

Release 1.0 is the first full-size layout at 117.5 MHz, with the RTL frozen
at commit 2e64563 and the outline (die 2,231.52 x 1,394.82 um, core
2,221.92 x 1,379.70 um) and pin order frozen with it. The release run pnr-17
gave SIGNOFF PASS with the release bars, 29 checks with none open, every own
check passed and every hand-off view built and read back. Its figures equal
those of the record run pnr-16. The earlier passes pnr-11 to pnr-14 are
described in their run records.

The figures of run pnr-17 are given below.

=============================== ===================== ====================
Target                          Limit                 Release 1.0
=============================== ===================== ====================
Setup, slow corner, 5% OCV      0 ns                  +0.159 ns
Hold, slow and fast corners     0 ns                  +0.227, +0.058 ns
Trigger latency                 9 cycles at most      7 cycles
Search time                     98,304/LANES + 208    12,402 of 12,496
Lane count                      8 to 16               8
Starting utilization            52%                   52.0%
Static IR drop, each rail       3% (36 mV)            0.03% (0.39 mV)
Hold buffers                    under 8% of cell area 1.65%
Sliced registers after routing  in slice, bit order   520 of 520
Coverage, lines and branches    90%                   99.7%, 99.5%
Mutants, all and control        85%, 70%              90%, 90%
DRC, LVS                        clean                 clean
Placed cells                    62,000 (ceiling)      51,662
=============================== ===================== ====================

Closed in release 1.0: the AXI readies and response valids fall within 3 ns
of ``aresetn`` falling (1.72 ns at slow, design review R19 to R25), every
input has an antenna diode, ``make handoff`` builds and reads back every
view, the kit's 862 extra DRC rules ran clean on the closed layout, and the
specification gives the measured size of about 51,000 placed cells at 8
lanes in place of the first estimate of 31,000.

3. Release 1.1
==============

Release 1.1 keeps the RTL, logic, pins, pin order and outline of release
1.0. Stages 1 to 11 rebuild the layout of release 1.0 exactly, and two
stages of its own change it. The release run pnr-20 gave SIGNOFF PASS with
the release bars, 30 checks, and its DEF equals that of the record run
pnr-19. The changes are the following (twfl Floorplan, section 11).

* 768 spare cells in 64 clusters, with 256 tie cells, spread by logic
  density and kept out of the lane slices.
* Decap before detailed routing, 10,879 cells and about 340 pF of the
  430 pF target.
* Transition limits of 1.0 ns on data and 0.30 ns on clock nets in every
  mode, which 700 pins of release 1.0 exceeded.
* Arcs through clear pins timed in the flow, which repaired the event and
  trip outputs after a core reset (1.30 ns late on release 1.0, design
  review R34).
* A timing model of the test mode at each corner.

The figures of run pnr-20 that differ from release 1.0 are given below.

=============================== ===================== ====================
Target                          Limit                 Release 1.1
=============================== ===================== ====================
Setup, slow corner, 5% OCV      0 ns                  +0.284 ns
Hold, slow and fast corners     0 ns                  +0.226, +0.058 ns
Starting utilization            52%                   52.0%, 52.5% with
                                                      spares, 56.5% with
                                                      decap
Static IR drop, each rail       3% (36 mV)            0.04% (0.43 mV)
Hold buffers                    under 8% of cell area 1.77%
Transition, data and clock      1.0 and 0.30 ns       met
Mutants, all and control        26 of 30, 14 of 20    27 of 30, 18 of 20
Placed cells                    62,000 (ceiling)      53,028
=============================== ===================== ====================

Hold at fast lost 0.3 ps against release 1.0 on the same path (``rst_n``
into the first stage of the core reset synchronizer in the shift mode),
because that leaf net gained 0.3 fF in the new routing. Findings R28 to R44
were closed, all but R37, and the extra DRC rules ran clean on the GDS of
run pnr-20. Left open were spares on gated leaves and out of the chains,
decap short of its target, and a ``clk`` spread of 0.290 ns against the
bound of 0.30 ns, all taken up in release 2.0. ``runs/routed.png`` shows
the wires of this layout (run pnr-19).

4. Release 1.2
==============

Release 1.2 is a metal-only change of release 1.1 that adds ``FLAG_MASK``
(twfl Specification, section 8). Every cell, fill included, stays where it
was, and stage 14 applies the patch ``eco/flag_mask.tcl`` to the rebuilt
layout of release 1.1. The release run pnr-22 gave SIGNOFF PASS with the
release bars, 31 checks with ``lock`` and ``record``, in 27 minutes. The
changes are the following (twfl Floorplan, section 12.1).

* ``FLAG_MASK`` at 0x0030 masks each mode's ``trig_flag`` at the port, with
  the trigger latency kept at 7 cycles. The RTL freeze was lifted for this
  change (design review R45).
* 49 spares of 16 clusters carry it, and 128 nets are routed again on
  Metal1 to Metal5. The frozen check kept the base layers, pins, pin order,
  outline and TopMetal1 grid.
* ``check-reset-scramble`` runs the reset runs with every register without
  reset scrambled (R46) and passed without an RTL change.

The figures of run pnr-22 that differ from release 1.1 are given below.

=============================== ===================== ====================
Target                          Limit                 Release 1.2
=============================== ===================== ====================
Setup, slow corner, 5% OCV      0 ns                  +0.281 ns
Hold, slow and fast corners     0 ns                  +0.224, +0.057 ns
Static IR drop, each rail       3% (36 mV)            0.035% (0.43 mV)
Transition, data and clock      1.0 and 0.30 ns       met (0.996 ns worst)
Coverage, lines and branches    90%                   99.7%, 99.6%
Base layers, pins, outline,     as release 1.1        kept, 0 changes
TopMetal1 grid
=============================== ===================== ====================

The worst path through the patch is the core reset into ``trig_flag[0]``
(+0.10 ns in the flow's timing), and the worst through a spare flip-flop
``spare_50_sdfrbp_1_0`` to ``trig_flag[1]`` (+2.63 ns at slow). 17 of the
49 spares serve hold on the crossing from ``aclk``. The extra DRC rules ran
clean on the layout in 47 minutes. Findings R45 to R50 were closed.
``runs/patch.png`` shows the spares used and their nets.

5. Release 2.0
==============

Release 2.0 is the 130 MHz grade (7.69 and 15.38 ns), with the function,
register map, macros, outline, pins and supply pins of release 1.2 and a new
layout from synthesis on. The record run pnr-23 gave SIGNOFF PASS, 31
checks, and rebuilt releases 1.0 to 1.2 with their DEF md5. The release run
pnr-24 gave SIGNOFF PASS with the release bars, 32 checks, in 46 minutes.
CI passed in 6 min 39 s. The changes are the following (twfl
Specification, section 9, and design review S1 to S4 and R51 to R53).

* Every period at 7.69 and 15.38 ns, held by ``check-periods``.
* Read data registers placed by script beside their macro, each macro and
  its bank gates below one buffer (S1).
* Early reset branches and clear-pin arcs timed from global placement on
  (S2).
* The ``aclk`` tree delayed to the mean insertion delay of ``clk`` (S4),
  1.778 against 1.877 ns at slow.
* Spare clusters with a delay cell and a tie-high cell, spare flip-flops on
  free-running leaves and in the chains, decap at 431 pF.
* The reset scramble check also on the synthesized netlist.

The figures of run pnr-23 are given below.

=============================== ===================== ====================
Target                          Limit                 Release 2.0
=============================== ===================== ====================
Setup, slow corner, 5% OCV      0 ns                  +0.380 ns
Setup at 8.51 ns, same layout   0 ns                  +1.200 ns
Hold, slow and fast corners     0 ns                  +0.203, +0.054 ns
Trigger latency                 exactly 7 cycles      7 cycles (53.8 ns)
Static IR drop, each rail       3% (36 mV)            0.030% (0.36 mV)
Power, workload                 none                  8.73 mW
Hold buffers                    under 8% of cell area 1.95%
Transition, data and clock      1.0 and 0.30 ns       0.882, 0.281 ns
Clock spread (own check)        0.30 ns               0.215 ns
SRAM read data registers        beside their macro    576, 34.4 um at most
Coverage, lines and branches    90%                   99.7%, 99.6%
Mutants, all and control        26 of 30, 14 of 20    27 of 30, 18 of 20
=============================== ===================== ====================

Setup was worst on the read of the second zero-ring macro into
``u_ring_zero.host_bank_high_q[51]``, and hold at fast in the shift mode on
``aresetn`` into the AXI port reset. ``runs/pnr_23_routed.png`` shows the
wires.

6. Release 2.1
==============

Release 2.1 is the 130 MHz grade at lower power, with every port, register
and figure of release 2.0 kept (twfl Specification, section 10, and design
review P1 to P4, G1 to G7 and R54). The record run pnr-27 gave SIGNOFF PASS
with the power goal met, and rebuilt releases 1.0 to 2.0. The release run
pnr-28 gave SIGNOFF PASS with the release bars, 32 checks, in 41 minutes.
CI passed in 9 min 20 s. The changes are the following.

* Seven clock gates in the RTL take 374 flip-flops off free-running leaves
  (G1 to G7), and ten power rules are checked by ``check-power-rules``.
* The clock tree aims at 0.24 ns with no tree wire over 700 um (P1). The
  tree above the gates takes 2.14 mW with 189 cells, against 2.89 mW with
  297.
* The reset trees are built by script, 4 levels and 181 buffers for the
  core reset, with recovery at +5.23 ns (R54).
* Sizing down after routing was tried, saved 0.0008 mW and was not taken
  (P2, P3).

The figures of run pnr-27 that differ from release 2.0 are given below.

=============================== ===================== ====================
Target                          Limit                 Release 2.1
=============================== ===================== ====================
Power, workload, typical        7.85 mW (goal)        6.29 mW
Power at 8.51 ns, same layout   none                  5.69 mW
Setup, slow corner, 5% OCV      0 ns                  +0.372 ns
Setup at 8.51 ns, same layout   0 ns                  +1.192 ns
Hold, slow and fast corners     0 ns                  +0.178, +0.041 ns
Data transition, routed         0.95 ns (own margin)  0.850 ns
Clock transition, routed        0.285 ns (own margin) 0.216 ns
Clock spread (own check)        0.285 ns (own margin) 0.244 ns
Standard cell area              907,822 um2 (2.0)     904,415 um2
Hold buffers                    under 8% of cell area 1.91%
Static IR drop, each rail       3% (36 mV)            0.031% (0.37 mV)
Coverage, lines and branches    90%                   99.7%, 98.9%
Mutants, all and control        26 of 30, 14 of 20    27 of 30, 19 of 20
=============================== ===================== ====================

The clock network takes 2.83 mW of the 6.29 mW. The kit's 862 extra DRC
rules ran clean on the new layout in 66 minutes. ``runs/floorplan.png`` shows the
placed cells of this layout (run pnr-27), ``runs/spares.png`` its spare
clusters, decap and lane slices, and ``runs/pnr_27_routed.png`` its wires.

7. Release 3.0
==============

Release 3.0 adds the derivative ``twfl_compact`` (twfl Specification,
section 11, twfl Floorplan, section 13, twfl Interface Specification,
section 8, and design review D1 to D6) and keeps ``twfl`` at release 2.1:
``twfl`` built from the tree of release 3.0 gives the DEF md5 of release
2.1. The testbench and its cases are locked and judge both products.

7.1 Runs
--------

The record run pnr-30, from a clean clone of commit bd6bf13 beside the
locked files, rebuilt releases 1.0 to 2.1 with their DEF md5 and built both
products to GDS and their hand-off views. ``twfl`` gave SIGNOFF PASS with 31
checks. The derivative passed 29 checks and failed the faults check on one
message: its planted fault ``capture_hold_dropped`` was caught, but the
check cut the expected text from its output. Commit 7b84acf prints every
failing read, and the faults check alone then passed 5 of 5 (run pnr-30c).
Every own check of both products passed, and so did the timing and power
runs at 8.51 and 17.02 ns. The run wrote the derivative's rows of
``runs/signoff.csv``, and ``twfl``'s rows again unchanged from run pnr-27.

The release run pnr-31, from a fresh clone of 7b28a9b with an empty
``build/``, set beside the locked files so that ``lock`` was judged with the
testbench in it, gave SIGNOFF PASS with the release bars for both products,
``twfl`` with 32 checks and ``twfl_compact`` with 31, ``lock``, ``goals``,
``record`` and ``faults`` among them and none open. In the same run every
own check passed, the runs at 8.51 and 17.02 ns passed, and releases 1.0 to
2.1 rebuilt with the DEF md5 of their release runs. Both layouts and every
figure equal those of run pnr-30. The run took 63 minutes. CI, ``.ci/run``
on a clean clone of 7b28a9b with an empty ``HOME`` and the system's default
path, passed in 13 min 10 s, with the derivative's bench, read assertions,
directed runs, flow through placement, equivalence and early sign-off. The
extra DRC rules ran clean on the derivative's layout (run pnr-31d, 862
rules, 72 minutes).

The figures of both products stand in the table of targets of
``README.rst``. Setup of ``twfl`` is worst on the ``aclk`` to ``clk`` path
from ``u_axi.wdata_q[7]`` into ``u_regs.error_q``, as in release 2.1. The
derivative's worst setup path runs from ``evt_ready`` into the event output
register, and its reads, two-cycle paths, keep +7.19 ns and more at slow.
Hold of both products is worst at the fast corner in the shift mode on
``aresetn``. The power in a search is measured
over each search window of the workload (runs pnr-28a, pnr-28b, pnr-30a and
pnr-30b, twfl Integration Notes, section 4.3). The static drop is 0.031%
(0.37 mV) of the supply in ``twfl`` and 0.035% (0.42 mV) in the derivative
on the workload, and 0.036% (0.43 mV) and 0.052% (0.62 mV) in a search. The
utilization by the project's own measure is the cells and macros over the
core, from the synthesized netlist (twfl Floorplan, sections 1 and 13.1)
and from the placed design of the floorplan check. The power by unit and
kind of both products stands in the run record of release 3.0.
``runs/compact_floorplan.png`` shows the derivative's placed cells (run
pnr-30), with alpha and beta at the south corners, zero above alpha and the
lane column between them, and ``runs/pnr_30_compact_routed.png`` its wires.

7.2 Changes
-----------

The changes of release 3.0 are the following.

* ``twfl_compact`` holds each ring in one ``RM_IHPSG13_1P_1024x64_c2_bm_bist``
  (``rtl/twfl_ring_compact.v``), selected by the define ``TWFL_COMPACT`` of
  ``designs/twfl_compact.json``. Every read is a two-cycle path: no access
  at the edge after a read, and each read data register loads at the second
  edge. The stream reads a run's first word a cycle early where the run
  starts on a word's last sample (D1), the template reads leave a host slot
  (D3), and a capture write that meets the cycle after a record read waits
  in a holding register (D5). The search takes 12,407 cycles against
  12,402, and a record read one core cycle more.
* The derivative's functional constraints give each macro's ``A_CLK`` a
  multicycle of 2 for setup and 1 for hold to its read data registers,
  found by query. The written reason names the assertions
  ``no_access_after_read``, ``host_bank_at_second_edge`` and
  ``search_bank_at_second_edge`` (``tb/twfl_read_rules.sv``), which run in
  all 12 bench runs of ``check-power-rules``. Each fails on a patch, and the
  sign-off ``faults`` check of the derivative plants both and three more.
* Own directed runs: ``check-stream-cases`` (searches with ``T`` mod 4 from
  0 to 3, bit-exact) and ``check-ring-access`` (record reads against every
  capture phase of each ring, and the host read wait during five searches,
  at most 12 cycles). D6, the wait of 12 against the 11 first specified, was
  found by the latter, and the specification now gives 12.
* ``make`` builds the derivative with ``PRODUCT=twfl_compact`` in
  ``build/twfl_compact/``. ``make signoff`` signs off both products side by
  side, and ``make releases`` also rebuilds release 2.1. CI runs the
  derivative's bench, read assertions, directed runs, flow through
  placement, equivalence and early sign-off.
* The derivative's floorplan is built by the scripts of ``twfl`` with its
  own values: alpha and beta at the south corners, zero above alpha, 288
  read data registers facing their pins, spare clusters of six rows between
  the narrower slices, and a clock tree aim of 0.07 ns. Its outline is
  frozen in the flow settings, and ``check-pin-order`` holds the pins of
  both products to the rebuilt layout of release 2.1.
* Power and static drop over each search window of the workload
  (``make power-search``), and the branch arms that no bench run reaches,
  with their reasons (twfl Testbench, section 11), for both products.

8. Release 3.1
==============

Release 3.1 adds a 16-bit saturating count of threshold crossings for each
mode at 0x0034 to 0x003C (twfl Interface Specification, section 3.4) to
both products, by one scripted stage on the routed layouts of ``twfl``
release 2.1 and ``twfl_compact`` release 3.0. The RTL, the flow and the
scripts of those releases are unchanged, and make rebuilds each start
layout and checks its DEF md5 before the stage runs. The record run pnr-34
gave SIGNOFF PASS for both changed products, and the release run pnr-35,
from a fresh clone of the release commit e183146, repeated it with the
release bars and the same figures, in 64 minutes. CI passed in 20 min 24 s
on the release commit, and in 11 min 53 s once its parts ran side by side
(commit fe670c6). The figures are given below, and
``runs/pnr_34_release_3_1.rst`` gives the rest.

=============================== ===================== ===================== ==========================
Target                          Limit                 ``twfl_crossings``    ``twfl_compact_crossings``
=============================== ===================== ===================== ==========================
Setup at slow, 7.69 and 8.51 ns 0 ns                  +0.107, +0.927 ns     +0.535, +1.355 ns
Hold, worst of all modes        0 ns                  +0.042 ns             +0.056 ns
Power, workload                 start + 0.05 mW       6.303 mW              6.253 mW
Cells added, removed, resized,  fill the only removed 591, 0, 0, 0          585, 0, 0, 0
moved
Clock spread, transition        0.285 ns              0.243, 0.216 ns       0.251, 0.245 ns
Trigger latency, search         7, unchanged          7, 12,402 cycles      7, 12,407 cycles
Decap                           430 pF                431 pF                431 pF
=============================== ===================== ===================== ==========================

The changes of release 3.1 are the following.

* ``eco/crossings.patch`` changes the RTL, model and testbench in a copy
  under ``build/crossings/tree``: the counters in ``rtl/twfl_crossings.v``
  behind a clock gate of their own, the detectors' level outputs, the
  register decode of the three addresses, the model's counters, and the
  counter tests in the register run. ``tb/`` keeps judging the start
  products.
* ``eco/crossings.tcl`` is stage 14 of each changed product. It places the
  counters synthesized alone on plain fill, taps the detectors, thresholds
  and request by query, joins the clock tree where the counters arrive at
  the middle of the start arrivals, builds its own reset and ``scan_en``
  branches, splices the counters into three ``clk`` chains, routes the
  changed nets incrementally, and repairs only what it added.
* ``signoff/twfl_crossings.toml`` and ``signoff/twfl_compact_crossings.toml``
  include the locked limits of the start product and add the frozen table
  against its layout, the power goal, and the faults ``crossings_wrap``,
  ``crossings_clear_loses`` and ``crossings_threshold_late``. ``check-crossings-saturation`` sends 65,536
  sample sets with every threshold 0.
* ``make signoff`` signs off the two changed products, and ``make
  releases`` also rebuilds release 3.0. CI adds the bench of both.

9. Release 3.2
==============

Release 3.2 mends four outcomes at the ports of both products of release
3.1 (twfl Interface Specification, section 10), by a metal-only stage on
the spares of each layout of release 3.1, which adds, removes, moves and
resizes no cell. The record run pnr-36 gave SIGNOFF PASS for both, and the
release run pnr-37, from a fresh clone of the release commit 2f6f2a7,
repeated it with the release bars and the same figures, in 28 minutes. CI
passed in 4 min 43 s on a clean clone of commit 1476b3d. The figures are
given below, and ``runs/pnr_36_release_3_2.rst`` gives the rest.

=============================== ===================== ===================== ==========================
Target                          Limit                 ``twfl_crossings``    ``twfl_compact_crossings``
=============================== ===================== ===================== ==========================
Setup at slow, 7.69 and 8.51 ns 0 ns                  +0.103, +0.923 ns     +0.534, +1.354 ns
Hold, worst of all modes        0 ns                  +0.042 ns             +0.056 ns
Power, workload                 start + 0.05 mW       6.303 mW              6.254 mW
Spares used, cells added by the none                  20, 0                 19, 0
stage
Clock spread, transition        0.285 ns              0.242, 0.216 ns       0.251, 0.245 ns
Trigger latency, search         7, unchanged          7, 12,402 cycles      7, 12,407 cycles
Faults of the sign-off          all caught            19 of 19              13 of 13
=============================== ===================== ===================== ==========================

The changes of release 3.2 are the following.

* ``eco/port_faults.patch`` changes the RTL and testbench in the same copy
  as ``eco/crossings.patch``, after it: the operand writes refused while a
  double-ended computation waits or is in its first cycle, DE_BUSY with the
  waiting record, the fault record ahead of a waiting double-ended record,
  and ``write_stale_q`` in the AXI slave, with a test of each in the
  faults, backpressure and reset_core runs.
* ``eco/port_faults_twfl.tcl`` and ``eco/port_faults_twfl_compact.tcl`` are
  the spare patches of stage 15 (twfl Floorplan, section 15).
* Both sign-off configurations add the faults
  ``operand_writes_while_waiting``, ``operand_writes_at_job_start``,
  ``de_busy_without_record``, ``double_ahead_of_fault`` and
  ``stale_write_issued``.
* ``make releases`` also rebuilds release 3.1.

10. Release 3.3
===============

Release 3.3 makes a double-ended computation that waits when the block is
armed use the arrival held at its own ``REMOTE_HI`` write (twfl Interface
Specification, section 10.1), on both products of release 3.2, by a
functional ECO on each layout of release 3.2 that adds 65 flip-flops, their
gate and buffers on plain fill. The record run pnr-38 gave SIGNOFF PASS for
both, and the release run pnr-39, from a fresh clone of the release commit
b48d5df, repeated it with the release bars and the same figures, in 42
minutes. CI passed in 5 min 40 s on a clean clone of commit 8c63de7, with
``env -i`` and an empty HOME. The figures are given below, and
``runs/pnr_38_release_3_3.rst`` gives the rest.

=============================== ===================== ===================== ==========================
Target                          Limit                 ``twfl_crossings``    ``twfl_compact_crossings``
=============================== ===================== ===================== ==========================
Setup at slow, 7.69 and 8.51 ns 0 ns                  +0.119, +0.939 ns     +0.504, +1.324 ns
Hold, worst of all modes        0 ns                  +0.042 ns             +0.056 ns
Power, workload                 start + 0.05 mW       6.316 mW              6.269 mW
Cells added by the stage,       none moved or         225, 0                238, 0
start cells changed             resized
Clock spread, transition        0.285 ns              0.240, 0.220 ns       0.246, 0.245 ns
Trigger latency, search         7, unchanged          7, 12,402 cycles      7, 12,407 cycles
Faults of the sign-off          all caught            20 of 20              14 of 14
=============================== ===================== ===================== ==========================

The changes of release 3.3 are the following.

* ``eco/held_arrival.patch`` changes the RTL and testbench in the same copy,
  after ``eco/port_faults.patch``: ``held_tod_q`` and ``held_frac_q`` in the
  distance unit behind the gate ``u_gate_arrival``, the reset scramble lists
  generated again, and the arming test in the backpressure run.
* ``eco/held_arrival_plan.py`` and ``eco/held_arrival.tcl`` are stage 16
  (twfl Floorplan, section 16).
* Both sign-off configurations add the fault ``arrival_read_at_start``.
* ``make releases`` also rebuilds release 3.2.
