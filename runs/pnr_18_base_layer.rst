.. ===========================================================================
.. pnr_18_base_layer.rst : base-layer changes of release 1.1, first pass
.. ===========================================================================

=============================================
Run pnr-18: Base-Layer Changes, First Pass
=============================================

Release 1.1 adds spare cells, decap and transition limits to release 1.0,
times the clear-pin arcs in the flow, and must keep the logic, pins, pin
order and outline of release 1.0 under the sign-off command's frozen check.
This record covers the partial runs that shaped the flow and run pnr-18,
``make signoff TOOL_THREADS=8 SIGNOFF_FLAGS=--record`` from a clean clone at
commit c16fd9d, which gave SIGNOFF PASS in 35 minutes.

1. Full Rerun Against the Frozen Check
======================================

The first version put the spare cells into a stage after scan stitching and
the decap into detailed routing, and read the transition limits in every
stage. ``signoff run --only frozen`` against the rebuilt layout of release
1.0 failed.

.. code-block:: text

    FAIL  frozen       4 of 5 items passed, 114 s
            fail logic: 5899 changes: scan_out[0] (its cell or an input differs), ...

The limits moved global placement, so the chains, which are stitched by
location, took another order. With the chain order of release 1.0 forced,
1,480 register cones still differed. A comparison of the netlists found gates
that repair had rebuilt in another form (a ``sg13g2_nor3_1`` became an
``sg13g2_or3_1`` with an inverter), which the frozen check does not allow.
Release 1.0 itself differs from its synthesized netlist in such rebuilt
cones, so no new run of placement and repair can reproduce its logic.

The flow was therefore turned around. Stages 1 to 11 are again those of
release 1.0, and rebuild its routed layout with a DEF identical to the one
of ``make release-1.0`` (md5 ``25a70267``). Stage 12 adds the spare cells on
free sites of that layout with every other cell locked, and stage 13 repairs
by sizing and buffering only (``repair_timing -skip_pin_swap``), inserts the
decap and routes. The frozen check then passed.

2. Transition Limits on Constant Nets
=====================================

The flow reported no limit miss after stage 13, but ``signoff run --only
timing,layout`` failed.

.. code-block:: text

    FAIL  electrical   17 of 19 items passed, 492 s
            fail slew/func/slow_1p08V_125C: 383 pins over; worst
            u_ring_beta.search_gen.search_bank_high_q[56]$_DFF_P_/RESET_B 1.608 ns (at most 1)

Every pin over the limit lay on a tie cell's net, which the repair of
release 1.0 had buffered with cells of drive 1. The router's timer checks no
transition on constant nets, and sign-off does. Stage 13 now sizes the 1,062
buffers and inverters of drive 1 and 2 on those nets up to drive 4. A timing
run of the routed layout in the open timer then found no pin over a limit,
against 1,065 on release 1.0.

3. Figures
==========

The figures of the sign-off command in run pnr-18 are given below against
those of release 1.0 (run pnr-17).

=================================== ==================== ====================
Figure                              Run pnr-17           Run pnr-18
=================================== ==================== ====================
Setup slack, slow                   +0.159 ns            +0.284 ns
Hold slack, fast (shift, func)      +0.058, +0.099 ns    +0.058, +0.099 ns
Hold slack, slow                    +0.227 ns            +0.227 ns
Placed cells                        51,662               53,005
Cell area, decap aside              871,324 um2          895,918 um2
Utilization, decap aside            57.8%                58.6%
Clock skew, slew at typical         0.177 ns, 66 ps      0.179 ns, 89 ps
Port skew                           0.077 ns             0.076 ns
Power, workload                     7.28 mW              7.32 mW
Static drop                         0.03%                0.035% (0.43 mV)
DRC, LVS, router                    0, clean, 0          0, clean, 0
Frozen check (logic, pins, order,   not run              passed; 1,343 cells
outline)                                                 added, 1,223 resized
=================================== ==================== ====================

The bench, coverage, mutants (27 of 30 and 18 of 20, with the five known
survivors), gate simulation, equivalence and the rtl check (457 of 23,132
points on random cycles) passed as in release 1.0, since the RTL is
unchanged.

4. Review
=========

A review of the changes at commit c16fd9d, by a reviewer who read only the
requirements and the change, found ten faults (design review R35 to R44).
The worst: the flow-only exception for reset assertion paths also removed the
recovery and removal checks of every clear pin of both internal resets, and
the paths of the core reset into the ring macros' enables. Sign-off times
recovery and removal and passed them in run pnr-18, but the flow's repair no
longer saw them, and nothing timed the paths into the macros. The fixes are
in commit 0a40905, so the figures of run pnr-18 are not those of the
release. Run pnr-19 records the release's figures.
