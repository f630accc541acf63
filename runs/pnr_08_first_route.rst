.. ===========================================================================
.. pnr_08_first_route.rst : first routed layout and its port buffers
.. ===========================================================================

=============================================
Run pnr-08: First Routed Layout
=============================================

Netlist: synthesis of commit 9693a77, 8 lanes, 42,986 cells. Stage reached:
GDS, with the hand-off views. The whole build from synthesis took 2 min 11 s
of wall time on 8 threads.

1. Flow
=======

The back end follows detailed placement in four stages, each saved as a
checkpoint. The stage times of the run are listed below.

================== ======= ========================================================
Stage              Time s  Work
================== ======= ========================================================
8_clock_tree       41      clock trees of ``clk`` and ``aclk``, setup and hold repair
9_global_route     20      global routes, repair in an incremental route, antennas
10_detail_route    14      fill, detailed routing, extraction
11_eco             7       repair on extracted wires where needed, final views
================== ======= ========================================================

2. Results
==========

The results read from the flow's own extraction are listed below. Slack is
given at the slow corner for setup and at the fast corner for hold.

=============================== ===================================================
Figure                          Value
=============================== ===================================================
Setup WNS, slow                 +0.592 ns
Hold WNS, fast                  +0.054 ns
Hold cells                      510, 0.66% of the cell area
Global route                    no edge over its real capacity, 100% at the tightest
Router violations               0
Antenna violations              0 after detailed routing
=============================== ===================================================

3. Sign-off Timing
==================

The sign-off groups ``slack``, ``electrical`` and ``clocks`` were run on the
routed DEF. Slack and clocks passed (setup +0.482 ns, hold +0.032 ns), and
electrical failed:

.. code-block:: text

    FAIL  electrical   18 of 19 items passed, 112 s
            fail port_buffers: 102 ports meet logic with no buffer or pad
            between: evt_data[0], evt_data[10], evt_data[11], evt_data[12],
            evt_data[13] and 97 more

Placement repair had buffered every input, but the outputs left their
registers straight to the pins. The clock tree stage now puts a buffer of
its own on every switching port before the trees are built, and legalizes
it beside its pin.

4. After the Fix
================

The same netlist routed with port buffers needed the ECO stage for the
first time. Detailed routing left hold at the fast corner at -0.008 ns on
15 endpoints, and the ECO stage added 384 hold cells and routed them with no
violation. The netlist of commit ff85c86 (run pnr-09) then passed all three
groups. The figures are compared below.

=============================== =============== =============== ===============
Figure                          pnr-08          with buffers    pnr-09
=============================== =============== =============== ===============
Ports without a buffer          102             0               0
Sign-off electrical             18 of 19        not run         19 of 19
Sign-off setup slack            +0.482 ns       not run         +0.050 ns
Sign-off hold slack             +0.032 ns       not run         +0.048 ns
Hold cells                      0.66%           0.86%           0.34%
=============================== =============== =============== ===============

5. Not Checked
==============

Only the three timing groups of the sign-off ran on these layouts. The
thin setup slack of the last column is the subject of run pnr-09.
