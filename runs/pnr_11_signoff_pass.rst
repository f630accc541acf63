.. ===========================================================================
.. pnr_11_signoff_pass.rst : whole sign-off run that passed
.. ===========================================================================

=============================================
Run pnr-11: Sign-off Pass
=============================================

Commit abf33d3, 8 lanes, 42,927 synthesized cells. ``make signoff
SIGNOFF_FLAGS=--record`` rebuilt everything from synthesis to the hand-off
views in about 2 minutes, ran the own checks, and then the sign-off command
in 23 minutes on 8 cores. The verdict was:

.. code-block:: text

    SIGNOFF PASS twfl: 29 passed; not applicable: frozen, rebuilt, levels,
    faults, record

.. image:: routed.png

1. Changes Since Run pnr-10
===========================

Run pnr-10 failed on three items of configuration and left the mutants
open. The fixes were these.

============== ==================================== ==========================================
Item           Cause                                Fix
============== ==================================== ==========================================
structure      ``s_axi_bresp[0]`` and               listed under ``[[allow]]``: OKAY and
               ``s_axi_rresp[0]`` are constant      SLVERR both have a low bit of 0
crossings      3,034 paths between ``aclk`` and     ``related_clocks``: ``aclk`` is divided
               ``clk`` taken as crossings           2:1 from the source of ``clk``
record         no ``runs/signoff.csv``              this run, with ``--record``
mutants        24 of 30 caught                      better tests, 27 of 30 caught
============== ==================================== ==========================================

Synthesis now also reads the kit's own SRAM timing view, as the layout
already did, and the outline is fixed in the flow settings at the size that
the floorplan stage derived before. The extra rules of the kit's DRC deck,
clean in run pnr-10, were left out, as a release of over 10,000 cells does.

2. Figures
==========

The figures below are the sign-off command's, from ``report.json`` of this
run, and the own checks' from the same build.

=============================== ==========================================
Figure                          Value
=============================== ==========================================
Setup slack                     +0.777 ns (slow, ``func``)
Hold slack                      +0.045 ns (fast, ``shift``), +0.053 ns
                                (fast, ``func``)
Clock skew, port skew           0.139 ns, 0.082 ns
``clk`` insertion delay         1.71 ns mean at slow
Clock slew at typical           64 ps
Placed cells                    50,609 and 6 macros, utilization 57.5%
Hold cells                      393, 0.46% of the cell area
Wire                            2.82 m, 386,196 vias, Metal2 to Metal5
Router and DRC violations       0, 0
Power                           7.35 mW on the sustained workload
Static IR drop                  0.33 mV, 0.03% of 1.2 V
Coverage, lines and branches    99.7%, 99.5%
Mutants, all and control        27 of 30, 17 of 20
Trigger latency, search time    7 cycles, 12,402 cycles (limit 12,496)
=============================== ==========================================

3. Not Checked
==============

The DRC run left out the kit's extra rules and the density rules, and both
decks took the SRAM macros as black boxes. The static drop was computed with
each rail fed over all of its TopMetal1 pins, so it gives the drop inside the
block only. The ``rtl`` check proved all but 459 of 23,102 compare points;
those rest on 20,000 random cycles, as the command's note says. Three
mutants of the peak unit and the search stay alive; no test at the ports
reaches them (``tb/README.rst``).
