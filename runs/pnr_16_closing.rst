.. ===========================================================================
.. pnr_16_closing.rst : sign-off pass of the frozen RTL and outline
.. ===========================================================================

=============================================
Run pnr-16: Closing Run at the Frozen Outline
=============================================

Commit be23089, a clean clone with an empty ``build/``, 8 lanes, 43,100
synthesized cells. ``make signoff TOOL_THREADS=8 SIGNOFF_FLAGS=--record``
rebuilt everything from synthesis to the hand-off views, read the views back,
passed every own check, and ran the sign-off command for 24 minutes on 8
cores. The report's last lines:

.. code-block:: text

    PASS  drc          3 of 3 items passed, 1364 s
    PASS  mutants      2 of 2 items passed, 1400 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS twfl: 28 passed; not applicable: lock, frozen, rebuilt,
    levels, faults, record

``lock`` was not applicable because the clone has no locked files beside it;
``signoff run --only lock`` passed in the working copy at the same commit.
The run wrote ``runs/signoff.csv``.

1. Changes Since Run pnr-14
===========================

The RTL was frozen at commit 2e64563 with the outline and the pin order. The
changes that reach the layout are listed below, and run pnr-15 gives their
causes.

================ ========================================= ==========================================
Item             Cause                                     Change
================ ========================================= ==========================================
AXI reset        response valids stayed high for two       port copies of the readies and valids,
                 ``aclk`` edges after ``aresetn`` fell     cleared by a pin-cleared synchronizer;
                 (R19)                                     payload reset in the data path (R20-R25)
input diodes     a chip wire to an input pin was           one ``sg13g2_antennanp`` beside the first
                 unprotected behind the abstract           gate of each of the 201 input ports
extraction       the flow read the estimates' cut          cut resistances of the technology LEF for
                 resistances, a tenth of the LEF's         each extraction
hold repair      repair after routing only below 0 ns      below the margin, now 0.08 ns
scan stitching   a chain could end on a sampling stage     such stages count as first stages
                 of the pin-cleared reset (R25)
hand-off         typical corner missing, SDC needed the    typical Liberty and SPEF, resolved SDC of
                 sign-off installation                     each mode, read-back of every view
================ ========================================= ==========================================

2. Figures
==========

The figures below are the sign-off command's, from ``report.json`` of this
run, and the own checks' from the same build, beside those of run pnr-14.

=============================== ======================= =======================
Figure                          pnr-14                  pnr-16
=============================== ======================= =======================
Setup slack, slow               +0.328 ns               +0.159 ns
Hold slack, fast                +0.047 ns               +0.058 ns
Hold slack, slow                +0.183 ns               +0.227 ns
Clock skew, port skew           0.255 ns, 0.062 ns      0.177 ns, 0.077 ns
Clock slew at typical           69 ps                   66 ps
Synthesized cells               43,029                  43,100
Placed cells                    51,108                  51,662
Utilization                     57.8%                   57.8%
Hold cells, own check           1.09%                   1.65%
Power, sustained workload       7.78 mW                 7.28 mW
Static drop, worst rail         0.08%                   0.03% (0.39 mV)
Wire length                     3.01 m                  2.82 m
DRC, LVS, router violations     0, clean, 0             0, clean, 0
Coverage, lines and branches    99.7%, 99.5%            99.7%, 99.5%
Mutants, all and control        90%, 90%                90%, 90%
Trigger latency, search         7, 12,402 cycles        7, 12,402 cycles
Die area (goal)                 3,112,569 um2           3,112,569 um2
=============================== ======================= =======================

Setup fell by 0.17 ns because the flow's extraction now uses the cut
resistances that sign-off uses, and the routed-design repair works on those.
The worst setup path runs from ``u_regs.ring_valid_q[2]`` into the
register read data ``u_regs.rdata_q[13]``, where a ``sg13g2_nand4_1`` and a
``sg13g2_o21ai_1`` take 1.86 ns and 2.10 ns. Hold at the fast corner is above the
+0.047 ns of run pnr-14.

The own check ``check-reset-arcs`` gave, at the slow corner, +0.122 ns for
the AXI reset into the core (through the clear pin of the request), +0.666 ns
for the core reset into the AXI domain, and 1.72 ns at most from ``aresetn``
to the five AXI outputs (0.67 ns at the fast corner). The flow's repair does
not see these arcs, so the +0.122 ns is checked but not repaired.

3. Not Checked
==============

* The kit's extra DRC rules and its density rules were not part of this run.
  The extra rules ran on the same layout beside run pnr-17, whose record
  gives the result.
* The SRAM macros were black boxes to DRC and LVS.
* The rtl check rests 456 of 23,132 compare points on 20,000 random cycles.
* The bench took 53 s in all, over the 40 s beyond which the command warns
  that gate simulation and mutants slow down.
