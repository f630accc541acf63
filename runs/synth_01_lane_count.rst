.. ===========================================================================
.. synth_01_lane_count.rst : cell counts and the choice of lane count
.. ===========================================================================

=============================================
Run synth-01: Cell Counts and Lane Count
=============================================

The block plan sizes the block at about 31,000 placed cells with 12 lanes,
and lets the lane count move from 8 to 16 to bring the placed count nearest
that figure. The first synthesis of the complete RTL was far above it, so the
count was measured at both ends and the lane count chosen from the figures.

1. Figures
==========

The counts below come from the synthesis reports (``cells.rpt``) and from the
detailed placement of each netlist.

============================ ============ ============ ============================
Figure                       12 lanes     8 lanes      Source
============================ ============ ============ ============================
Synthesized cells            46,506       42,904       synthesis, commits 53f6d13
                                                       and ff85c86
Registers                    7,287        7,096        synthesis
Cell area um2                733,457      692,455      synthesis
Placed cells                 52,483       48,855       run pnr-06 and pnr-07
Setup WNS at placement, ns   -0.460       -0.134       slow corner, estimated wires
Search cycles (bench)        8,318        12,402       limit 8,400 and 12,496
============================ ============ ============ ============================

A lane costs about 980 synthesized cells: a 12 x 12 multiplier, a 29-bit
adder and 106 registers. About 35,000 cells lie outside the lanes, half of
them in the peak unit, whose 56 x 28 compare multiplier alone takes about
8,600 cells. No lane count can bring the block near 31,000 placed cells.

2. Decision
===========

``LANES`` is 8, the count nearest the planned size. The search then takes
12,402 cycles against its limit of 12,496 (98,304 / 8 + 208). The 12-lane
netlist also missed setup at placement by 0.46 ns on the SRAM read path; that
was fixed in the RTL by registering each macro's read data beside it, not by
the lane count.

3. Open
=======

The placed count, 48,855, stays 58% above the plan's estimate of 31,000. It
lies within the locked size limit of 62,000 cells (twice the estimate), and
the synthesized count within the sign-off bar of 1.5 times that.
