.. ===========================================================================
.. pnr_03_first_placement.rst : first placement of the complete netlist
.. ===========================================================================

=============================================
Run pnr-03: First Placement
=============================================

Netlist: the first synthesis of the complete RTL, 46,519 cells with 12 lanes.
Stage reached: detailed placement, from a clean build folder in 23 s of wall
time (464 MB at most). Two clean runs gave byte-identical checkpoints.

.. image:: pnr_03_placement.png

1. Floorplan
============

The floorplan stage derived the outline below from the netlist.

====================== =======================================
Quantity               Value
====================== =======================================
Cell area              740,497 um2
Macro area             900,614 um2
Core                   2,252.16 x 1,398.60 um, utilization 0.521
Die                    2,261.76 x 1,413.72 um, aspect 1.600
Lane column            683.20 um wide
North band             740.80 um high
====================== =======================================

The cell area is 18% above the plan's 0.63 mm2, so the core is 72 um wider
and 45 um taller than planned. With 12 lanes each slice is 55.28 um wide, and
the 65 sliced registers of a lane sit on every second row of 174, from row 22.

2. Placement
============

All 7,411 flip-flops became scan flip-flops. Chains 0 to 6 on ``clk`` hold
1,039 or 1,040 flip-flops each, and chain 7 on ``aclk`` holds 136. The stage
times and results are listed below.

====================== ======= =============================================
Stage                  Time s  Result
====================== ======= =============================================
Floorplan              1       6 macros, 319 pins, rows cut around macros
Scan swap              0       7,378 ``sdfrbpq_1`` and 33 ``sdfrbpq_2``
Power grid             1       VDD and VSS joined, macros included
Lane placement         1       780 registers in 12 slices
Global placement       13      density overflow 0.0987, +45,197 um2 (5.8%)
Scan stitch            1       8 chains, no untimed endpoint
Detailed placement     5       784 buffers, 118 resized, 2.1 um average move
====================== ======= =============================================

The placed design holds 52,761 standard cells, against 31,000 in the plan and
the specification's bound of 62,000. Cells and macros fill 1,787,254 um2, 57%
of the core.

3. Timing
=========

Timing was read at the slow corner from placement parasitics with ideal
clocks, so hold is not yet repaired:

====================== ===========
Figure                 Value
====================== ===========
Setup WNS              -0.155 ns
Setup TNS              -0.348 ns
Hold WNS               -0.591 ns
====================== ===========

The four failing setup paths all end at ``u_ring_zero.host_data_q``:

.. code-block:: text

    6.879    6.879 ^ u_ring_zero.u_sram_1.u_macro/A_DOUT[20] (RM_IHPSG13_1P_512x64_c2_bm_bist)
    0.168    7.076 ^ rebuffer9202/X (sg13g2_buf_1)
    0.094    7.170 v _73219_/Y (sg13g2_a22oi_1)
    0.349    7.518 v rebuffer8911/X (sg13g2_buf_4)
    0.176    8.053 ^ _73220_/Y (sg13g2_nand2_2)
   -0.155    slack (VIOLATED)

The zero ring's two macros stand in opposite columns, about 1,400 um apart,
and its host read data pass a multiplexer of both macros before the first
register. After the 6.88 ns clock-to-output no register can be near both. The
fix is in the RTL: register each macro's read data beside that macro before
the multiplexer, as the block plan asks for every SRAM read path. The layout
was left as it is.

4. Trial Global Route
=====================

A global route outside the flow, with capacity cut by 0.65 on Metal2, 0.5 on
Metal3 and 0.15 above, ended with 39 tracks of overflow on 36 gcell edges, all
with free tracks left. Use was 21.3% over Metal2 to Metal5. The tightest area,
(820.8, 316.8) to (849.6, 345.6) um, is where the west ring channel opens into
the lane column. Setup WNS with global-route parasitics was +0.233 ns.

5. Checks
=========

The floorplan check and the slice check passed on the placed DEF.

6. Not Checked
==============

The equivalence of the placed netlist, the early sign-off run on the placed
DEF and the static IR drop were not run here. Clock tree, hold repair,
routing and DRC come in later stages.
