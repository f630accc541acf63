.. ===========================================================================
.. pnr_17_release.rst : release 1.0 sign-off run
.. ===========================================================================

=============================================
Run pnr-17: Release 1.0
=============================================

Commit 75f2eb9, a fresh clone with an empty ``build/``. ``make signoff
TOOL_THREADS=8 SIGNOFF_FLAGS=--release`` rebuilt the design from synthesis to
GDS, built every hand-off view and read it back, ran the own checks and then
the sign-off command with its release bars, in 33 minutes in all. The last
lines of its output:

.. code-block:: text

    All views read and consistent
    Own checks: all passed.
    PASS  mutants      2 of 2 items passed, 1383 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS twfl: 29 passed; not applicable: lock, frozen, rebuilt,
    levels, faults

``report.json`` gives the verdict PASS with ``release`` true and no check
left out. Nothing stands in ``signoff/pending``. ``lock`` was not applicable
because a clone has no locked files beside it; ``signoff run --only lock``
passed in the working copy. The record check held every main figure within
2% of run pnr-16, and the routed DEF equals that of run pnr-16 byte for byte.

1. Exit Criteria
================

Each exit criterion of the requirements was met in this one run, as listed
below.

=================================== ==================================================
Criterion                           Result in run pnr-17
=================================== ==================================================
SIGNOFF PASS from a clean checkout  29 checks passed with the release bars, none open
Sliced registers on the routed      ``check-slices-routed``: 8 lanes, 520 registers,
database                            every one in its slice in bit order
Trigger latency within 9 cycles     bench ``test=workload``: 7 cycles
Search within 98,304/LANES + 208    12,402 of 12,496 cycles at 8 lanes
Hand-off views and run records      GDS, LEF, Liberty and SPEF at slow, typical and
                                    fast, netlist with scan, SDC of both modes, all
                                    read back; records in ``runs/``
=================================== ==================================================

The own checks that passed are the floorplan and pin order, the slices on the
routed database, the scan shift through all eight chains, the four-state runs
of the RTL, the synthesized and the routed netlist, the hold cell area, the
clock tree and the reset arcs.

2. Figures Before and After Milestone 3
=======================================

The figures below are those of run pnr-14, the last pass before the RTL
freeze work, and of this run. Run pnr-16 gave the same figures.

=============================== ======================= =======================
Figure                          pnr-14                  pnr-17
=============================== ======================= =======================
Setup slack, slow               +0.328 ns               +0.159 ns
Hold slack, fast                +0.047 ns               +0.058 ns
Clock skew, port skew           0.255 ns, 0.062 ns      0.177 ns, 0.077 ns
Clock slew at typical           69 ps                   66 ps
Placed cells                    51,108                  51,662
Utilization                     57.8%                   57.8%
Power, sustained workload       7.78 mW                 7.28 mW
Static drop, worst rail         0.08%                   0.03%
Coverage, lines and branches    99.7%, 99.5%            99.7%, 99.5%
Mutants, all and control        90%, 90%                90%, 90%
AXI valids after ``aresetn``    up to two ``aclk``      within 3 ns (1.72 ns at
falls                           edges                   the slow corner)
Hand-off corners                slow and fast           slow, typical and fast
Input port antenna diodes       none                    201
=============================== ======================= =======================

3. Extra DRC Rules
==================

The kit's extra rules ran once with the main deck on the layout built from
commit 371070a, whose routed DEF equals that of runs pnr-16 and pnr-17 byte
for byte (the same flow and RTL), by the recipe of ``make drc-extra``. They
ran beside the sign-off runs for 62 minutes and passed:

.. code-block:: text

    PASS  drc          3 of 3 items passed, 3734 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
            note: density was not checked

The deck item reports 862 KLayout rules, against 590 without the extra ones
in run pnr-16, and no marker.

4. Not Checked
==============

* The SRAM macros are black boxes to DRC and LVS.
* Density rules were not run, and the GDS holds no metal fill, which is left
  to the chip.
* The static drop feeds each rail over all of its TopMetal1 pins, so it is
  the block's own share of the 3%.
* The rtl check rests 456 of 23,132 compare points on 20,000 random cycles.
* Five mutants survive, argued unreachable in ``tb/README.rst``, section 7.
* The bench took 51 s in all, over the 40 s beyond which the command warns
  that gate simulation and mutants slow down.
