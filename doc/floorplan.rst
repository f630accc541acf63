.. ===========================================================================
.. floorplan.rst : outline, macros, pins, grid and scan of twfl
.. ===========================================================================

==========================================
twfl Floorplan
==========================================

1. Outline
==========

The block is a rectangle 1.6 times as wide as it is tall. The core holds the
standard cells and the six macros at a starting utilization of 52%, so its
area is the synthesized cell area plus the macro area, divided by 0.52. The
core lies inside margins of 4.80 um at the west and east edges and 7.56 um at
the south and north edges. The die height h therefore solves

    (1.6 h - 9.60) (h - 15.12) = (cell area + macro area) / 0.52

and the core is rounded to whole rows of 3.78 um and sites of 0.48 um. The
floorplan stage takes the cell area from the netlist and prints this
derivation in its log. The outline follows each new netlist until RTL freeze
and is then fixed in the flow settings.

The derivation for the planned cell area is given below.

====================== ====================
Quantity               Planned
====================== ====================
Cell area              0.630 mm2
Macro area             0.901 mm2 (6 x 784.48 x 191.34 um)
Core area              2.943 mm2
Core                   2,179.68 x 1,353.24 um
Die                    2,189.28 x 1,368.36 um
Utilization            0.519
====================== ====================

The outline frozen at RTL freeze comes from the synthesis of the 8-lane RTL
(run pnr-07, commit ff85c86), as the next table shows. The floorplan stage
takes this core size from the flow settings instead of deriving it, and the
pin order of ``flow/pin_order.tcl`` is frozen with it. The limits hold the
die area between 3,112,000 and 3,113,000 um2 as a goal of the sign-off, and
the frozen RTL (commit 2e64563) synthesizes to 0.693 mm2 of cells, which
with the macros fill 52.0% of this core.

====================== ====================
Quantity               Frozen
====================== ====================
Cell area              0.692 mm2
Macro area             0.901 mm2
Core area              3.064 mm2
Core                   2,221.92 x 1,379.70 um
Die                    2,231.52 x 1,394.82 um
Utilization            0.520
====================== ====================

2. Macro Columns
================

Every signal pin of ``RM_IHPSG13_1P_512x64_c2_bm_bist`` lies on Metal2 along
its south edge when the macro is placed R0, so MX turns the pins north. The
macros stand unrotated in two columns, flush with the south, west and east
core edges. Each column is three macros high: a ring pair facing each other
across an 80 um channel, and a zero-ring macro above it whose pins face the
north band. The channel holds the read data registers of the ring pair, close
to the pins of both macros.

The placement of each macro is listed below. Tier 0 is at the south edge.

=================================== ====== ==== ============ ===========
Instance                            Column Tier Orientation  Pins face
=================================== ====== ==== ============ ===========
``u_ring_alpha.u_sram_0.u_macro``   west   0    MX           channel
``u_ring_alpha.u_sram_1.u_macro``   west   1    R0           channel
``u_ring_zero.u_sram_0.u_macro``    west   2    MX           north band
``u_ring_beta.u_sram_0.u_macro``    east   0    MX           channel
``u_ring_beta.u_sram_1.u_macro``    east   1    R0           channel
``u_ring_zero.u_sram_1.u_macro``    east   2    MX           north band
=================================== ====== ==== ============ ===========

The stack is 3 x 191.34 + 80 + 3.78 = 657.80 um high. The 3.78 um gap between
tiers 1 and 2 keeps the two macros' edge shapes apart, since both of those
edges are free of pins. The two columns take 1,568.96 um of the core width.

Rows are cut 9.60 um beside and 11.34 um above and below every macro, which
leaves room for the Metal2 pins to escape. Global placement sees a density
limit of 50% in each ring channel, so that the wiring to the pins of both
macros keeps its tracks. The limit is dropped before legalization, because the
legalizer would treat it as a full blockage and empty the channel.

3. Lane Column
==============

The column between the macro columns is 610.72 um wide at the planned area.
Less the two halos it holds one vertical slice for each lane, lane 0 furthest
west, so that the record samples shift from each slice to its western
neighbour within one row. With 8 lanes a slice is about 74 um wide, which takes
one scan flip-flop (at most 19.2 um) and the lane's logic beside it.

Each lane has 65 sliced registers, placed one to a row from the south in the
order below. Product and accumulator bits are interleaved, so that bit b of
the 29-bit adder sits between its two operands and the carry runs north. The
rows are spread evenly over the height of the macro stack.

======== ============= ============== ==========================================
Slots    Register      Bits           Source
======== ============= ============== ==========================================
0-11     ``shift_q``   0 to 11        record shift stage, from the lane to the east
12-64    ``product_q`` 0 to 23        12 x 12 product, interleaved with the sum
12-64    ``acc_q``     0 to 28        accumulator, bits 24 to 28 alone at the top
======== ============= ============== ==========================================

The registers are placed on legal sites and held FIRM, so the global placer
builds the lane logic around them and no later step moves them. A check on
the routed database proves that every sliced register is still in its slice
with its bits in order from south to north.

4. North Band
=============

The band above the macro stacks is 695.44 um high at the planned area and
spans the full width. It holds the front end and detectors under the
acquisition pins in the west, search, energy, peak, distance and event
under the trip and event pins in the centre, and the AXI slave and registers
under the fabric pins in the east. Its cells are placed by the global placer
without regions.

5. Pins
=======

All 319 signal pins lie on the north edge in the order of the twfl Interface
Specification, section 1, from west to east, each bus with its least
significant bit furthest west. They are spread evenly over the core width, a
pitch near 6.8 um at the planned area, and alternate between Metal2 and
Metal4, so that neighbours on one layer stand two pitches apart. Each pin is
0.20 x 1.00 um.

6. Power Grid
=============

The grid is built of the layers below. The macros block Metal1 to Metal4, so
the Metal5 straps cross them and join their Metal4 supply stripes (``VDD!``,
``VDDARRAY!`` and ``VSS!``) where they meet. ``VDD!`` and ``VDDARRAY!`` both
join ``VDD``. TopMetal2 belongs to the chip and is not used.

=========== =========== ========= ========== ===========================================
Layer       Direction   Width um  Pitch um   Role
=========== =========== ========= ========== ===========================================
Metal1      horizontal  0.44      row edges  cell rails, joined to TopMetal1
Metal5      horizontal  2.20      37.80      straps centred in rows, over the macros too
TopMetal1   vertical    5.00      75.60      straps and the block's supply pins
=========== =========== ========= ========== ===========================================

Each Metal5 strap lies in the middle of a row, so it never meets a rail or
the via stacks that join the rails to TopMetal1.

7. Scan
=======

Every flip-flop becomes a scan flip-flop after the floorplan, with its scan
enable on ``scan_en``. After global placement the flip-flops are ordered in
bands of 60 um from the south, alternately west to east and east to west, and
each clock's order is cut into its chains: chains 0 to 6 on ``clk`` and
chain 7 on ``aclk``. A flip-flop's clock is found by tracing its clock pin
back through buffers, inverters and clock gates to the port. A chain never
ends on the first stage of a reset synchronizer. Each ``scan_out`` port is
driven through a buffer from the last flip-flop of its chain, and the flow
writes the order of every chain beside the placed database.

8. Checks
=========

A check run in CI holds the placed DEF and the flow settings to the targets
below, and fails on any miss.

================================= =================================================
Item                              Target
================================= =================================================
Outline                           aspect 1.6 within 0.5%
Utilization setting               0.52
Placed utilization                0.52 to 0.65, cells and macros over the core
Supply pins                       every one on a net of its kind
Macros                            position, orientation and pin side as in section 2
Keep-outs                         no cell in a macro halo, ring channels at most 55%
Pins                              every signal port, north edge only, Metal2 or Metal4, in order
Layers                            signals up to Metal5, supply up to TopMetal1, supply pins on TopMetal1
Scan                              no flip-flop without scan, every enable on ``scan_en``
Chains                            8, each from ``scan_in`` to ``scan_out`` on one clock, every scan flip-flop but the spares in one
================================= =================================================

9. Clock Trees
==============

Both clocks enter on the north edge and get trees of their own after
detailed placement. The tree builder clusters at most 8 sinks, because the
Liberty fanout limit of 8 binds clock nets too, within a span of 100 um, and
bounds the skew at 0.15 ns. Without the span limit a gated clock whose
registers lay in two places 440 um apart got one leaf net across both, with
a slew of 353 ps at typical against the limit of 150 ps. The SRAM clock pins
hang on the ``clk`` tree with the registers, so the macros are clocked inside
the registers' spread. A macro clock pin whose leaf buffer lies over 100 um
away gets a buffer of its own beside the macro edge, because a 423 um leaf
wire once gave an SRAM clock pin 0.59 ns of slew against its limit of
0.38 ns. After the tree the
constraints are read again with propagated clocks, and the port budgets then
count from the mean arrival at the port registers. Setup is repaired with a
margin of 0.10 ns and hold with 0.05 ns at the slow and fast corners; the
SRAM clock pins carry a hold uncertainty of 0.10 ns in the flow, because hold
into the macros needs that much at sign-off.

The trees of run pnr-12 are summarized below, as the tree builder estimated
them at the slow corner.

======== ======= ======== =====================
Clock    Sinks   Buffers  Insertion delay
======== ======= ======== =====================
``clk``  6,969   1,760    1.51 to 1.67 ns
``aclk`` 136     44       0.89 to 0.91 ns
======== ======= ======== =====================

Every port has a buffer of its own beside its pin, and ``scan_en`` drives a
buffer tree with a fanout of 8 at most (7,209 sinks in 18 levels in run
pnr-12).

10. Routing
===========

Signals route on Metal2 to Metal5. Global routing holds back 65% of Metal2,
50% of Metal3 and 15% of Metal4 and Metal5, since Metal2 carries the pin
access of every cell and crowding it slows detailed routing most. Antennas
are repaired after global routing with a ratio margin of 30%. Plain fill
cells close the rows of release 1.0. A scripted ECO stage on the routed
database repairs whatever setup, hold or electrical miss is left, with
incremental routing, and passes the design on unchanged when nothing is.

11. Base-Layer Changes of Release 1.1
=====================================

Release 1.1 keeps the logic, pins, pin order and outline of release 1.0.
Stages 1 to 11 rebuild the routed layout of release 1.0 exactly, and two
more stages change it in its base layers. A full new run of placement and
repair was tried first. Repair then restructured gates differently, and the
sign-off's frozen check found the cones of 1,480 registers changed.

Stage 12 places the spare cells on the routed layout, in 64 clusters of 12
cells and 4 tie cells. The core is cut into 150 um bins, and each bin gets a
share of the clusters in proportion to its logic cells, by largest
remainder. A bin with several clusters is cut into equal parts of its logic
along x, and each cluster goes to the centre of its part. A site whose
cluster, with 16 um of clearance, would reach into a macro halo, a lane slice
with a 4 um margin or the core edge is moved clear of the nearest side from
which nothing else is reached. The cells of a cluster stand in four rows
around the site, and the legalizer moves them onto free sites while every
cell of release 1.0 is locked. Every input is tied low through tie cells of
at most 8 loads, and the spare flip-flop takes the nearest leaf of the
``clk`` tree that has room below the fanout limit of 8 and no other spare.

Stage 13 reads the transition limits of ``constraints/twfl_limits.sdc``
(1.0 ns on data, 0.30 ns on clock nets) and times the arcs from the clear
pins to the register outputs. Within one domain, a path that an internal
reset takes through such an arc ends at a register that the same reset holds
cleared, at one that its port's reset clears earlier, or at one without
reset, and the stage leaves those paths out and stops if a register of the
domain has a reset of any other kind. The buffers and inverters on the tie
cells' nets are sized up to a drive of 4, because the router's timer leaves
constant nets out while sign-off times them. Repair then sizes and buffers
only, without swapping pins or gates, inside an incremental global route.
Decap follows, by logic area over 150 um bins, at most half of the free
sites outside a reserve of 3.84 um at every cell edge. Detailed routing,
fill and extraction end the stage, and a second round of repair and routing
runs when the extracted layout misses a margin or a limit.

The figures of run pnr-19 are given below against those of release 1.0.

=================================== ================== ==================
Figure                              Release 1.0        Release 1.1
=================================== ================== ==================
Starting utilization, cells         52.0%              52.0%
With spare and tie cells                               52.5%
With decap                                             56.5%
Spare and tie cells                                    768 and 256
Decap cells                                            10,879, 340 pF
Transition limit misses (flow)      700                0
Hold cells, share of cell area      1.65%              1.77%
=================================== ================== ==================


12. Metal-Only Change of Release 1.2
====================================

Release 1.2 adds the register ``FLAG_MASK`` (twfl Specification, section 8)
to the routed layout of release 1.1 with its spare cells, and keeps every
cell, fill included, where it was. ``make release-1.1`` rebuilds that layout
from its commit c2f5131 and stops unless its DEF matches the release run
(md5 414cce43). Stage 14 (``flow/metal_eco.tcl``) reads its routed database
and applies the patch ``eco/flag_mask.tcl``. No tool computes the patch. It
was made and checked in the steps of the table below.

==== =========================================== =============================================
Step Work                                        Check
==== =========================================== =============================================
1    Change the RTL and synthesize it. The new   The testbench on the RTL and on the new
     netlist is the reference of the change.     netlist, ``flag_mask`` run included
2    Find the logic that differs: the RTL diff   The equivalence checker run on the netlist of
     gives the changed points, and the netlist   release 1.1 against the new RTL names the
     of release 1.1 is compared with the new     differing outputs and the registers without
     RTL.                                        partner
3    Write each changed point as its release     Each net that the patch reads is traced back
     1.1 function combined with new logic of     to its driver, with the count of inverters on
     existing nets, in spare kinds only, with    the way (patch report of stage 14)
     a clock, reset and scan place for each
     new register
4    Apply the patch: each spare is the free     The stage stops on a spare of another kind, a
     one of its kind nearest a named cell,       net with several drivers or over 8 loads, a
     its pins leave their tie nets, the wires    used flip-flop with a tied input or another
     of every touched net are removed and        clock, a new or moved cell, added fill, or a
     routed again                                router violation
5    Time the extracted layout                   The stage stops on a setup, hold or
                                                 transition miss. It reports the worst paths
                                                 through the patch
6    Prove and sign off                          Sign-off ``equiv`` against the new netlist,
                                                 ``rtl`` against the RTL, ``frozen`` against
                                                 release 1.1, the own checks (scan shift finds
                                                 the new flip-flops in their chains) and the
                                                 testbench on the final netlist
==== =========================================== =============================================

The changed points are the three ``trig_flag`` outputs, the next states of
``error_q`` and of ``rdata_q`` bits 2 to 0, and the three new registers. The
patch maps them as follows.

* **Register.** Three spare flip-flops hold the mask. Each holds its value
  through a spare mux whose select is the write strobe. Bit 0
  (``spare_47``) hangs on a free-running leaf. Bits 1 and 2 (``spare_50``,
  ``spare_61``) stay on their leaves of the read data gate
  ``u_regs.u_gate_read``, whose enable contains ``new_request``. Every write
  of the mask needs ``new_request``, so the gate is open whenever the bits
  must load, and sign-off ``equiv`` proves the gated registers equal to the
  enabled registers of the RTL. The resets come from early nets of the core
  reset tree, since a mask bit's clear arc reaches ``trig_flag``. Each bit
  is spliced into a chain right after a register of its own leaf, and its
  output net takes the register's name in the new netlist, so that sign-off
  pairs the registers by name.
* **Decode.** The address, strobes and write bit come from the ``aclk``
  side, whose paths into ``clk`` registers carry a hold uncertainty of
  0.55 ns. Decoded from the address registers, the strobes missed hold by
  0.46 ns at the fast corner. The decode for the mask and read data
  registers therefore reads each address bit after the hold delay cells of
  the existing decode, and three exclusive-or spares with one input tied act
  as buffers on the decoded address and three more on the write term. The error register has its own hold delay
  cells after the patch, so it takes a second decode of the address
  registers themselves.
* **Response.** ``error_q`` takes 0 for a read and a full write of
  ``FLAG_MASK`` through a mux in front of its hold delay cells. One of the
  three delay cells is bypassed and its input tied low, because the path
  through the mux had no room for it (-0.16 ns). The read data bits take the
  mask through muxes at their ``D`` pins.
* **Outputs.** A mux by each flag register drives the output buffer, and
  passes the flag or its tie cell's 0. A ``buf_4`` by each mask bit drives
  the long wire to the mux.

The spares used are listed below by kind. The table is taken from the spare
list of stage 14.

=================== ==== ====
Cell                Used Left
=================== ==== ====
``sg13g2_inv_2``    3    125
``sg13g2_buf_4``    3    61
``sg13g2_nand2_2``  10   118
``sg13g2_nor2_2``   13   115
``sg13g2_a21oi_2``  0    64
``sg13g2_a22oi_1``  1    63
``sg13g2_xor2_1``   6    58
``sg13g2_mux2_2``   10   54
``sg13g2_sdfrbp_1`` 3    61
=================== ==== ====

The 49 spares come from 16 clusters (15, 31 to 36, 44, 45, 47 to 50, 60 to
62). The stage reroutes 128 nets and adds no cell and no fill. The shapes
change on Metal1 to Metal5 and Via1 to Via4, because the touched nets of
release 1.1 had wires up to Metal5 and are routed again whole. A trial that
routed the patch on Metal2 to Metal4 left 393 router violations and still
changed Metal5, where the old wires were. TopMetal1 and TopVia1, which carry
the power grid, do not change.
