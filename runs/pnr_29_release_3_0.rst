.. ===========================================================================
.. pnr_29_release_3_0.rst : release 3.0, the derivative twfl_compact
.. ===========================================================================

==============================================
Runs pnr-29 to pnr-31: Release 3.0
==============================================

Release 3.0 adds the derivative ``twfl_compact``, which holds each ring in
one 1024x64 macro and reads it in two cycles (twfl Specification, section
11), beside ``twfl`` at release 2.1. The specification, the interface and
review rows D1 to D5 were committed before the RTL (commit 61853f8), and
the RTL of commit 765628e left the synthesized netlist of ``twfl`` unchanged
(md5 91b05c60). The trials pnr-29a to pnr-29g built the derivative's
floorplan, the record run pnr-30 signed off both products, and the release
run pnr-31 repeated it from a fresh clone with the release bars (section 6).

1. Trials
=========

Each trial built the derivative with 8 threads from the netlist of its first
synthesis (42,490 cells) and was judged at placement and global route before
it was routed. The floorplan notes, section 13, give the figures in full.

======= ============================================== ==================================================
Trial   Change                                         Result and cause
======= ============================================== ==================================================
pnr-29a first floorplan: outline by the 52% rule,      outline 2,147.04 x 1,341.90 um; stopped at the
        macros as planned, spare clusters of four rows spare stage, since a cluster with 16 um of
                                                       clearance no longer fits between the derivative's
                                                       narrower slices (68.7 um)
pnr-29b zero macro above alpha, clusters of six rows   global route 3,347,592 um, 16 edges over the
        with 12 um of clearance                        adjusted capacity; setup +0.416 ns after the tree
pnr-29c zero macro above beta                          3,436,956 um (2.7% more) and +0.068 ns after the
                                                       tree, so zero stays above alpha
pnr-29d routed layout                                  the first balance cell of aclk drove nine branches
                                                       against the fanout limit of 8; the balance stage
                                                       now splits the root into groups of at most eight
pnr-29e clock tree aim 0.10 ns, as in twfl             routed spread 0.288 ns at slow against 0.285 ns,
                                                       read banks and ring input registers latest, since
                                                       the main tree is 0.1 ns shallower
pnr-29f aims 0.09 and 0.08 ns, and 0.10 ns with the    spread 0.292, 0.241 (6.37 mW) and 0.283 ns (6.19
        shared buffers fed by the largest buffer       mW)
pnr-29g aim 0.07 ns                                    spread 0.251 ns, 6.24 mW; a whole sign-off in the
                                                       working tree passed 29 checks
======= ============================================== ==================================================

The outline of pnr-29a was frozen in the flow settings at the derivative's
RTL freeze (commit f616f2f), and the floorplan check holds the core of each
product to its frozen size. The frozen table of the sign-off could not read
the layout of release 2.1 with the derivative's views (unknown library cell
``RM_IHPSG13_1P_512x64_c2_bm_bist``), so the own check ``check-pin-order``
compares the edge and order of every pin with the rebuilt layout of release
2.1 for both products.

2. Record Run pnr-30
====================

``make signoff TOOL_THREADS=8 SIGNOFF_FLAGS=--record`` ran from a clean
clone of commit bd6bf13 beside the locked files, with an empty ``build/``.
It rebuilt releases 1.0 to 2.1 with the DEF md5 of their release runs, built
both products to GDS and their hand-off views, and ran the two sign-offs side
by side on 6 threads each. The ``twfl`` layout has the DEF md5 40aefe4a of
release 2.1 and the derivative's 1bc38992, the same as trial pnr-29g.

.. code-block:: text

   SIGNOFF PASS twfl: 31 passed; not applicable: rebuilt, levels, record
   FAIL  faults       4 of 5 items passed, 67 s
           fail capture_hold_dropped: the command exited with 2 and did not print 'RING FAIL ag_fault ring'
   SIGNOFF FAIL twfl_compact (not signed off): 29 passed; failed: faults; not applicable: frozen, rebuilt, levels, record

The planted fault ``capture_hold_dropped`` did fail ``check-ring-access``,
with the frozen word 314 of each ring wrong, but the simulator stopped on
the first error and the check printed only the last 20 lines of its log,
which held the fourth failure and not the expected text. The expected text
was also not the form of the bench's message (``RING FAIL at cycle 162338:
ag_fault ring 0 word 314 half 0``). Commit 7b84acf makes the check print
every failing read whatever the simulator's exit status, and the fault now
expects ``ag_fault ring 0 word 314 half 0``. The faults check alone at that
commit (run pnr-30c, a clean clone) passed 5 of 5 in 58 s. Every other check
of both products passed, and every own check of both passed.

The run wrote the derivative's 18 figures to ``runs/signoff.csv``, and the
rows of ``twfl`` came out unchanged. The trials' record of commit c378aeb
on the flow branch was not taken.

Runs pnr-30a and pnr-30b measured the derivative's power and drop over each
search of the workload on the layout of pnr-30
(``runs/pnr_28a_search_power.rst``).

3. Power by Unit and Kind
=========================

The power lists of the record run were summed by ``make power-sums``. The
derivative draws 0.05 mW less than ``twfl`` on the workload, against a goal
of 6.60 mW. Three macros leak and switch less than six (0.168 against
0.249 mW), and its tree below the gates takes 0.08 mW more, from the
tighter clock aim of trial pnr-29g.

========================== ======== ========== ================ ============
Kind                       ``twfl`` cells      ``twfl_compact`` cells
========================== ======== ========== ================ ============
tree above the clock gates 2.139 mW 189        2.107 mW         176
clock gates                0.248 mW 119        0.246 mW         117
tree below the clock gates 0.446 mW 1,511      0.521 mW         1,530
registers                  2.382 mW 7,109      2.383 mW         6,909
logic                      0.357 mW 35,181     0.362 mW         34,274
hold buffers               0.015 mW 1,600      0.014 mW         1,583
repair buffers             0.101 mW 7,344      0.086 mW         6,979
macros                     0.249 mW 6          0.168 mW         3
spares                     0.345 mW 1,152      0.343 mW         1,152
decap and fill             0.010 mW 112,194    0.010 mW         105,833
total                      6.292 mW            6.238 mW
========================== ======== ========== ================ ============

The same lists by unit are given below. Top level holds the cells of no
unit: most of the clock tree, port and repair buffers and the spares.

====================== ============ ================ ==========
Unit                   ``twfl``     ``twfl_compact`` Change
====================== ============ ================ ==========
``u_search``           2.180 mW     2.136 mW         -0.044 mW
top level              1.727 mW     1.797 mW         +0.070 mW
``u_axi``              0.340 mW     0.333 mW         -0.007 mW
``u_ring_alpha``       0.301 mW     0.255 mW         -0.046 mW
``u_ring_beta``        0.293 mW     0.294 mW         +0.001 mW
``u_ring_zero``        0.286 mW     0.212 mW         -0.074 mW
``u_regs``             0.244 mW     0.287 mW         +0.043 mW
``u_frontend``         0.193 mW     0.183 mW         -0.010 mW
``u_detector_alpha``   0.178 mW     0.180 mW         +0.002 mW
``u_detector_beta``    0.152 mW     0.145 mW         -0.007 mW
``u_detector_zero``    0.108 mW     0.134 mW         +0.026 mW
``u_event``            0.111 mW     0.139 mW         +0.028 mW
``u_distance``         0.106 mW     0.066 mW         -0.040 mW
``u_core_reset``       0.060 mW     0.057 mW         -0.003 mW
``u_reset_sync_axi``   0.006 mW     0.010 mW         +0.004 mW
``u_reset_async_axi``  0.006 mW     0.010 mW         +0.004 mW
====================== ============ ================ ==========

The units of the rings take 0.880 mW in ``twfl`` and 0.761 mW in the
derivative. Each macro is enabled in 3.1% (zero) to 4.4% (alpha) of the
workload's cycles, its capture writes in 3.1%.

4. Report Excerpts
==================

The worst items of the derivative's sign-off in run pnr-30 are the
following.

.. code-block:: text

   setup/func/slow_1p08V_125C   0.72712 ns (at least 0), evt_ready to u_event.output_q[41]$_DFF_PN0_/D
   hold/func/slow_1p08V_125C    0.35004 ns (at least 0), u_regs.thr_beta_q[6]$_DFF_PN1_/Q to u_detector_zero.filter_tag_q$_DFF_PN0_/SCD
   recovery/func/slow_1p08V_125C 5.2791 ns (at least 0), u_core_reset.internal_n_q$_DFF_P_/Q to u_distance.de_pending_q$_DFF_PN0_/RESET_B
   drop/VDD                     0.021667 % (at most 3), 0.26 mV at clkbuf_leaf_0_clk (1530.48, 820.767)
   drop/VSS                     0.03525 % (at most 3), 0.423 mV at clkbuf_4_5__f_clk (817.397, 521.942)
   exceptions: not proved here, and so in need of the project's proof or assertion: the multicycle
   paths ... at constraints/twfl_compact.sdc:28 ..., constraints/twfl_compact.sdc:30 ...

The two multicycles are those of the two-cycle read, covered by the
assertions of ``tb/twfl_read_rules.sv`` in every bench run. The own clock
tree check gives the reads of the three macros between +7.19 and +7.23 ns
for setup at slow with the multicycle, and +2.45 ns and more for hold at
fast, against the launch edge. The own checks of the derivative report the
following.

.. code-block:: text

   clk       6824    1.481    1.621    1.732    0.251   1.478-1.554        0   (slow)
   Worst data  transition 0.884 ns at u_ring_alpha.u_gate_hold.u_cell/GATE, margin 0.950 ns: met
   Worst clock transition 0.245 ns at clkbuf_leaf_1__00312_/A, margin 0.285 ns: met
   Hold cells take 1.98 % of the standard cell area, limit 8.0 %.
   SRAM read data registers 288, furthest 34.8 um from its pin (limit 40), longest A_DOUT wire 43.6 um (limit 100).
   Decap: 13364 cells, 156300 um2, 431 pF of a target of 430 pF

5. Before and After
===================

The next table compares the two products in run pnr-30.

=============================================== ================== ==================
Figure                                          ``twfl`` 2.1       ``twfl_compact``
=============================================== ================== ==================
die                                             3,112,569 um2      2,881,113 um2
standard cell area                              904,415 um2        888,757 um2
placed cells                                    54,406             52,921
wire                                            2.735 m            2.484 m
power, workload, 7.69 ns                        6.29 mW            6.24 mW
power, workload, 8.51 ns                        5.69 mW            5.64 mW
setup at slow, 7.69 ns and 8.51 ns              +0.372, +1.192 ns  +0.727, +1.547 ns
hold at fast, functional and shift              +0.083, +0.041 ns  +0.118, +0.055 ns
data and clock transition, routed               0.852, 0.216 ns    0.884, 0.245 ns
clock spread at slow                            0.244 ns           0.251 ns
hold cells                                      1.91%              1.98%
static drop, worst rail                         0.031%             0.035%
search                                          12,402 cycles      12,407 cycles
coverage, lines and branches                    99.7%, 98.9%       99.4%, 98.5%
mutants, all and control                        26 of 30, 19 of 20 26 of 30, 19 of 20
=============================================== ================== ==================

The setup of ``twfl`` stays on the ``aclk`` to ``clk`` crossing of release
2.1. The derivative's reads no longer bind, and its worst path runs from
``evt_ready`` into the event output register.

6. Release Run pnr-31
=====================

``make signoff TOOL_THREADS=8 SIGNOFF_FLAGS=--release`` ran from a fresh
clone of the release commit 7b28a9b beside the locked files, with an empty
``build/``, in 63 minutes.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 2 s
   PASS  faults       11 of 11 items passed, 38 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS twfl: 32 passed; not applicable: rebuilt, levels
   Own checks: all passed.
   PASS  lock         3 of 3 items passed, 2 s
   PASS  faults       5 of 5 items passed, 54 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS twfl_compact: 31 passed; not applicable: frozen, rebuilt, levels
   Own checks: all passed.

Releases 1.0 to 2.1 rebuilt with the DEF md5 of their release runs, the
layouts of ``twfl`` (40aefe4a) and ``twfl_compact`` (1bc38992) equal those
of run pnr-30, and every figure of both sign-offs and of both timing and
power runs at 8.51 ns equals that of run pnr-30. CI, ``.ci/run`` on a
clean clone of 7b28a9b with an empty ``HOME``, passed in 13 min 10 s.

7. Not Checked
==============

The routine sign-off leaves out the kit's extra DRC rules. ``make drc-extra
PRODUCT=twfl_compact`` ran them alone on the derivative's layout, whose DEF
md5 1bc38992 equals that of runs pnr-30 and pnr-31 (run pnr-31d, 72 minutes):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4318 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_1024x64_c2_bm_bist (the kit's)
           note: density was not checked
   deck: ran 862 KLayout rules

The layout of ``twfl`` is that of release 2.1, whose extra rules ran clean
in release 2.1. Density rules were not run. The SRAMs are black boxes to DRC and LVS, and
their read paths rest on the kit's timing views. The mutant draws of both
products now include ``lane_time[0]`` stuck at 1 in the compare with
``LOAD_FIRST``, which is equivalent, since ``LOAD_FIRST`` is even. The
derivative's control survivor (``count_q <= 5'd18`` stuck at 1, template
reads past count 18) is killed by ``check-ring-access``, which fails with 25
failures on it, but not by the locked bench.
