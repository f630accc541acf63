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
north band. The channel holds the read data registers of the ring pair
(section 2.1).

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
macros keeps its tracks. The limit is dropped at the end of the global
placement stage, because the legalizer of the later stages would treat it
as a full blockage and empty the channel.

2.1 Read Data Registers
-----------------------

At 7.69 ns a read from a macro keeps about 0.39 ns for the wire from its
``A_DOUT`` pin and for the clock skew between the macro and its capturing
register (twfl Specification, section 9.3, and design review finding S1).
The read data registers are therefore placed by script after the lane
registers and before global placement, and held FIRM, so that the global
placer builds the ring logic around them. A read data register is a
flip-flop whose ``D`` pin is on an ``A_DOUT`` net. The stage stops if such a
net reaches any other pin, because the read has no time for logic in front
of its register.

The registers of each macro stand in the rows nearest its pins, outside the
halo. For the alpha and beta macros these rows lie in the ring channel, and
for the zero-ring macros in the north band just above the macro. Even and
odd bits take two groups of rows, so that the registers of one row stand two
pin pitches apart. Within each group every bank of the macro has a row of
its own, the host bank nearer the macro. The zero ring is not searched, so
its macros feed a host bank only. Each register is centred on its pin where
the row leaves room, and otherwise takes the next free site to the east. The
rows are used as the table below gives, counted outward from the macro.

=== ============================================ ============================================
Row Alpha and beta macros                        Zero-ring macros
=== ============================================ ============================================
1   host bank, even bits                         host bank, even bits
2   search bank, even bits                       host bank, odd bits
3   host bank, odd bits                          clock gate of the bank, clock buffer
4   search bank, odd bits
5   clock gates of both banks, clock buffer
=== ============================================ ============================================

The clock gate of each bank stands in the row after the registers, beside
the macro clock pin. One ``sg13g2_buf_8`` per macro, placed in the same row
in line with the clock pin, drives the macro's ``A_CLK`` and the ``CLK``
pins of its bank gates, so that the macro and its read data registers hang
below one clock buffer (section 9.2). The stage writes each register with
its bit, place and distance from its pin. It placed 576 read data registers
and 10 clock gates in run pnr-23. The routed check of section 8 bounds their
distance from the pins and the wire of each ``A_DOUT`` net.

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
enable on ``scan_en``. After global placement and the spare cells
(section 11.1) the flip-flops are ordered in bands of 60 um from the south,
alternately west to east and east to west, and each clock's order is cut
into its chains: chains 0 to 6 on ``clk`` and chain 7 on ``aclk``. A
flip-flop's clock is found by tracing its clock pin back through buffers,
inverters and clock gates to the port. A chain never ends on the first stage
of a reset synchronizer. Each ``scan_out`` port is driven through a buffer
from the last flip-flop of its chain, and the flow writes the order of every
chain beside the placed database.

The spare flip-flops are stitched like the others. Before they are ordered,
the scan enable of each spare leaves its tie net for the nearest net of the
``scan_en`` tree that feeds flip-flops and drives fewer than 8 loads.

8. Checks
=========

A check run in CI holds the placed DEF of stage 9 and the flow settings to
the targets below, and fails on any miss.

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
Chains                            8, each from ``scan_in`` to ``scan_out`` on one clock, every scan flip-flop in one, the spares included
================================= =================================================

The routed slice check, one of the own checks of the sign-off run, reads the
DEF of the latest routed stage and holds the registers that the flow places
by script to the bounds below. It fails on any miss.

=============================== ===================================================
Item                            Bound
=============================== ===================================================
Lane registers                  each in its slice, bits in order from south to north
Loads of ``A_DOUT``             ``D`` pins of scan flip-flops only
Read data registers             within 40 um of their pin, along x plus y
``A_DOUT`` nets                 at most 100 um of routed wire
Clock of a macro                ``A_CLK`` and every read data register of the macro
                                below the macro's own clock buffer
=============================== ===================================================

The clock is traced from each pin up through buffers and clock gates until
it meets the macro's buffer. In run pnr-23 the furthest read data register
lay 34.4 um from its pin, and the longest ``A_DOUT`` net had 45.8 um of
wire.

The frozen check of the sign-off starts from the DEF of release 1.0, rebuilt
from its commit, and holds the pins, their order, the outline and the
TopMetal1 shapes to it. These have not changed since release 1.0, whose
rebuild is the cheapest. The base layers and the other metal layers of
release 2.0 are new and free. ``make releases`` rebuilds the earlier
releases from their commits, each in a folder of its own, and fails when a
DEF differs from that of its release run. The releases are listed below.

======= ========== ======================================== =========================
Release Commit     Build of its commit                      DEF, start of its md5 sum
======= ========== ======================================== =========================
1.0     75f2eb9    stages 1 to 11                           25a70267
1.1     c2f5131    release 1.0 with stages 12 and 13        414cce43
1.2     5a7cbeb    release 1.1 from its commit, stage 14    4ee81932
2.0     ca91397    stages 1 to 13                           8c184f7b
======= ========== ======================================== =========================

9. Clock Trees
==============

Both clocks enter on the north edge and get trees of their own after
detailed placement. The tree builder clusters at most 8 sinks, because the
Liberty fanout limit of 8 binds clock nets too, within a span of 100 um, and
bounds the skew at 0.10 ns. Without the span limit a gated clock whose
registers lay in two places 440 um apart got one leaf net across both, with
a slew of 353 ps at typical against the limit of 150 ps. The tree may copy
no gate or buffer of the clock network, because a copy of a macro's clock
buffer would take the macro off the buffer that it shares with its read
data registers (section 9.2).

After the tree the constraints are read again with propagated clocks, and
the port budgets then count from the mean arrival at the port registers.
Setup is repaired with a margin of 0.10 ns and hold with 0.08 ns at the slow
and fast corners, so that the fast corner keeps a margin after the last
extraction. The SRAM clock pins carry a hold uncertainty of 0.10 ns in the
flow, because hold into the macros needs that much at sign-off.

9.1 Clock Transitions
---------------------

The constraints limit every clock transition to 0.30 ns, below the 0.38 ns
that the SRAM clock pins allow, and the routed layout keeps 5% under it
(0.285 ns, own check ``check-margins``). The tree builder would take the
limit as its aim, and aimed there, a buffer of the largest size that drove
leaf buffers 1,100 um apart gave 0.33 ns at its loads once routed. Release
2.0 built the tree to 0.20 ns, and its worst clock net still grew to
0.281 ns once routed, 1.17 times the resize point below. Release 2.1 builds
it to 0.285 ns divided by that growth, 0.24 ns, with fewer and smaller
buffers (twfl Specification, section 10.2, and design review finding P1).
After the tree, each driver of a clock net whose worst transition at its
loads passes 0.24 ns (80% of the limit) at the slow corner takes the next
size of buffer, in up to four rounds. The ECO stage sizes up in the same way
every driver over 0.27 ns (90% of the limit) on the extracted layout, and
routes its nets again. Repair leaves clock nets alone, so these two steps
are the only ones that size the tree once it is built.

The aim of the tree builder holds at register pins only. With the aim of
release 2.1 its root net drove seven leaf buffers up to 1,200 um apart and
reached 0.32 ns once routed, from the largest buffer. No wire of the tree may
therefore run further than 700 um between two of its cells. A bound of
400 um made the tree 0.5 ns deeper and took 0.63 mW more. The root buffer of
``clk`` and each buffer below it that drives more tree buffers stay on the
largest buffer, as the driver of the 0.281 ns net of release 2.0 was. The
leaf buffers that the root drives keep the sizes that the tree chose,
because large leaf buffers load the root net.

Each clock gate starts detailed placement at the mean position of the
registers that it clocks, and the legalizer takes it to the nearest free
site. In release 2.0 the gates stood 100 to 500 um from their registers, so
the tree below a gate ran far, and the tree above the gates was delayed
elsewhere to balance it. The gates of the SRAM read data registers are fixed
beside their macro (section 2.1) and stay there. In run pnr-27 the gates
moved 177 um on average.

A macro clock pin whose driver lies over 100 um away gets a buffer of its
own beside the macro edge, because in release 1.x a 423 um leaf wire gave an
SRAM clock pin 0.59 ns of slew against its limit of 0.38 ns. The rule stays,
although the shared buffer of section 2.1 now stands a few rows from the pin.

9.2 SRAM Clocks
---------------

The clock pin of each macro and the clock pins of its bank gates hang on
the macro's own buffer (section 2.1). The tree reaches that buffer as one
sink and may not copy it. The read data registers sit behind the bank gates
and the leaf buffers that the tree puts below them, so the macro clock pin
arrives ahead of its read data registers by the delay of the gate and of
those buffers.

The macro is clocked ahead on purpose. The read from the macro is the
tightest path of the grade, and a capture clock that arrives later than the
macro clock adds that delay to the read. The macro and its registers share
the clock path down to the buffer, so no derate on the tree above can bring
the macro clock pin after its registers. The cost is hold at the read data
registers. The kit's fast timing view gives the macro a clock-to-output of
about 2.3 ns, far more than the delay of a gate and a few leaf buffers, and
sign-off checks these paths for hold at the fast corner with all the others.
The worst hold slack at a read data register was +2.135 ns at the fast
corner, and the worst read setup slack +0.380 ns at the slow corner, on the
layout of run pnr-23.

Because the macros are clocked ahead on purpose, the own clock tree check
measures the spread of each clock over its flip-flops only, and lists the
macro clock pins apart as a range of arrivals. It holds the spread to
0.285 ns, 5% under 0.30 ns, at the slow and fast corners on the extracted
layout. The six shared buffers stay on ``sg13g2_buf_8``, their size of
release 2.0, because a slower edge at a macro lengthens its read, and the
routed slice check fails on any other size.

9.3 Balance of the Two Trees
----------------------------

The two clocks enter on separate ports, so the timer gives a path between
them no credit for a shared clock path (twfl Specification, section 9.4, and
design review finding S4). Built alone, the ``aclk`` tree of a few hundred
registers is much shallower than the ``clk`` tree, as the trees of release
1.x in section 9.4 show. After the tree, buffers therefore go in at the root
of ``aclk`` one at a time, until the mean insertion delay of ``aclk`` at the
slow corner lies within 0.05 ns of that of ``clk``. The first is an
``sg13g2_buf_8`` that drives the branches of the tree, and each further one
an ``sg13g2_buf_2`` ahead of it. The stage stops if 16 buffers do not close
the gap.

9.4 Figures
-----------

The trees of run pnr-12 of release 1.x are summarized below, as the tree
builder estimated them at the slow corner.

======== ======= ======== =====================
Clock    Sinks   Buffers  Insertion delay
======== ======= ======== =====================
``clk``  6,969   1,760    1.51 to 1.67 ns
``aclk`` 136     44       0.89 to 0.91 ns
======== ======= ======== =====================

The trees of release 2.0 are summarized below, as the own clock tree check
gives them on the extracted layout of run pnr-23. Sinks are flip-flops, and
the spread is the own check's figure, whose bound is 0.30 ns.

======== ====== ==================== ==================== ==============
Clock    Sinks  Mean insertion, slow Mean insertion, fast Spread, slow
======== ====== ==================== ==================== ==============
``clk``  7,024  1.877 ns             0.823 ns             0.215 ns
``aclk`` 149    1.778 ns             0.746 ns             0.064 ns
======== ====== ==================== ==================== ==============

The trees of release 2.1 are summarized below in the same way, on the
extracted layout of run pnr-27. The tree builder inserted 1,684 buffers,
against 1,829 in release 2.0, and the worst routed clock transition is
0.216 ns at the slow corner, against 0.281 ns.

======== ====== ==================== ==================== ==============
Clock    Sinks  Mean insertion, slow Mean insertion, fast Spread, slow
======== ====== ==================== ==================== ==============
``clk``  7,025  1.849 ns             0.787 ns             0.244 ns
``aclk`` 148    1.789 ns             0.759 ns             0.156 ns
======== ====== ==================== ==================== ==============

Every port has a buffer of its own beside its pin, and ``scan_en`` drives a
buffer tree with a fanout of 8 at most (7,209 sinks in 18 levels in run
pnr-12).

10. Early Reset Branches and Clear-Pin Arcs
===========================================

At 7.69 ns the paths that a reset assertion takes through clear pins into
the outputs and into the other domain are among the worst of the block (twfl
Specification, section 9.5, and design review finding S2). The flow works on
them from global placement on, in two ways.

Before global placement, the clear pins of the registers below leave the
wide net of their domain's internal reset for an ``sg13g2_buf_4`` of their
own, placed at the driver of that net, and marked so that timing-driven
global placement keeps it. In release 2.0 the placer took the unmarked
buffer out again, and the early branches were lost (design review R54). The
wide net reaches its clear pins through a tree over the whole core (section
10.1), whose far end would reach these registers too late at 7.69 ns for the
paths in the table. The early branch starts at the root instead.

======== ============================================== ===============================
Reset    Registers on the early branch                  Paths that need the time
======== ============================================== ===============================
core     trip flags (``u_detector_*.flag_q``), flag     core reset into ``trig_flag``
         mask (``u_regs.flag_mask_q``), event outputs   and the event stream
         (``u_event.output_q``,
         ``u_event.evt_valid_q``)
AXI      AXI request (``u_axi.req_q``)                  AXI reset into the core
======== ============================================== ===============================

Every timing-driven stage from global placement on (stages 6 and 9 to 14)
reads the transition limits and times the arcs from the clear pins to the
register outputs, so that placement, repair and the clock tree see these
paths. Within one domain, a path that an internal reset takes through such
an arc ends at a register that the same reset holds cleared, at one that its
port's reset clears earlier, or at one without reset. Only those paths are
left out, and a stage stops if a register of the domain has a reset of any
other kind. The paths into the other domain, into the output ports and into
the macros stay timed, as do the recovery and removal checks at every clear
pin.

Sign-off leaves the clear-pin arcs out, so the own reset-arc check times
these paths at the slow and fast corners, once after the clock tree with
wires estimated from the placement and once on the extracted layout after
routing. It fails on a negative setup slack on any path of the table below,
on a negative hold slack once routed, and on an AXI output that falls later
after ``aresetn`` than the twfl Interface Specification, section 6, allows.
After the tree it lists hold without judging it, because the routing stages
repair hold again (design review R51). The worst setup slacks at the slow
corner in run pnr-23 are given below.

============================== ================== ==================
Path                           After the tree     Routed
============================== ================== ==================
AXI reset into the core        +1.086 ns          +0.670 ns
core reset into AXI            +1.026 ns          +1.342 ns
core reset into the outputs    +0.288 ns          +0.524 ns
core reset into the macros     +0.147 ns          +0.553 ns
============================== ================== ==================

10.1 Reset Trees
----------------

Detailed placement rebuilds the wide net of each internal reset as a buffer
tree by location (``flow/reset_tree.tcl``), before any repair. The root is
the test multiplexer that the reset's register drives, found by tracing the
clear pins back. Every buffer below it is taken out. The loads are cut by
recursive bisection across the longer side into groups of at most eight, the
Liberty fanout limit, with an ``sg13g2_buf_4`` at the centre of each group,
and the buffers are grouped again, level by level, up to one buffer beside
the multiplexer. The loads of the early branch get a tree of their own in
the same way below the branch buffer, which drives its top level directly,
so that they stay a level nearer the root. Each buffer then takes the next
size while the transition at its loads, estimated at slow, is over
0.20 ns. That aim lies far under the data limit, because repair no longer
touches these nets and a slow reset net is easily disturbed by switching
neighbours. The tree, its buffers and its nets are then marked so that no
repair changes them. Unmarked, a tree of four levels came out of placement
repair as chains of up to 14 small buffers.

The trees of run pnr-27 are given below against the repair-built nets of
release 2.0 (run pnr-23).

============================= ========================= =========================
Figure                        Release 2.0               Release 2.1
============================= ========================= =========================
core reset, clear pins        1,226                     1,227, 72 of them on the
                                                        early branch
core reset, buffers           287, mostly sg13g2_buf_1  181 (162 sg13g2_buf_4,
                                                        13 sg13g2_buf_8, 6
                                                        sg13g2_buf_16)
core reset, depth             up to 20 buffers          4, early branch 3
AXI reset, depth and buffers  up to 6, 24               3, 16
============================= ========================= =========================

11. Spare Cells, Decap and Routing
==================================

Release 1.1 added spare cells and decap to the routed layout of release 1.0
in two stages of its own, with every cell of release 1.0 locked, because a
new run of placement and repair had changed the logic cones of 1,480
registers, which the frozen check of the sign-off refused. Release 2.0 has
new base layers, so both join the main flow. The spare cells are placed
after global placement and take the lessons of the metal-only change of
release 1.2 (section 12.1 and design review finding R48). The decap is
placed before detailed routing, in passes aimed at its target. The
differences are listed below.

======================= ======================================== ========================================
Item                    Release 1.1                              Release 2.0
======================= ======================================== ========================================
Spares placed           on the routed layout of release 1.0      after global placement, before scan,
                                                                 clock tree and detailed placement
Clusters                64, by logic density                     52 by logic density, 6 at ``u_regs``,
                                                                 6 at ``u_axi``
Cells in a cluster      12                                       14, a delay cell and a tie-high cell
                                                                 added
Spare flip-flop clock   nearest leaf with room, 62 of 64 gated   free-running leaf of its domain
Spare flip-flop reset   tied, held in reset                      internal reset tree of its domain
Spare flip-flop scan    in no chain                              in a chain of its clock
Decap                   one pass, 340 pF against 430 pF          up to three passes aimed at 430 pF
======================= ======================================== ========================================

11.1 Spare Cells
----------------

Stage 7 places 64 clusters of the cells below, 896 spares in all. Every
input is tied low through ``sg13g2_tielo`` cells of at most 8 loads each.
The gates of a cluster share three of them, and the flip-flop's ``D``,
``SCD`` and ``SCE`` take a fourth, so there are 256 tie cells. Every output
is left open.

======================== ====== ===========================================
Cell                     Count  Use
======================== ====== ===========================================
``sg13g2_inv_2``         2      inverter
``sg13g2_buf_4``         1      buffer, or a clock or reset branch
``sg13g2_nand2_2``       2      NAND2
``sg13g2_nor2_2``        2      NOR2
``sg13g2_a21oi_2``       1      AND-OR-invert, 2-1
``sg13g2_a22oi_1``       1      AND-OR-invert, 2-2
``sg13g2_xor2_1``        1      XOR2
``sg13g2_mux2_2``        1      MUX2
``sg13g2_dlygate4sd3_1`` 1      delay cell for a hold fix
``sg13g2_tiehi``         1      constant 1
``sg13g2_sdfrbp_1``      1      scan flip-flop with reset
======================== ====== ===========================================

The two cells added in release 2.0 answer the cost of release 1.2. Its
hold fixes on the crossing from ``aclk`` took 17 of its 49 spares, among
them six exclusive-or gates with one input tied that served as buffers, so
each cluster now holds a delay cell for such a fix. The tie-high cell gives
a fix a constant 1 without an inverter on a tie net.

Six clusters go to the cells of the register file ``u_regs`` and six to
those of the AXI slave ``u_axi``. The cells of each unit are sorted along x
and cut into six equal parts, and a cluster goes to the centre of each part.
Changes of the host interface land in these units, and in release 1.2 the
two busiest clusters lay by them and ran out of NAND2, mux, buffer and
flip-flop. The other 52 clusters are shared out over 150 um bins by the
number of logic cells in each, by largest remainder, as in release 1.1. A
bin with several clusters is cut into equal parts of its logic along x. The
sites by unit are placed first and the others give way to them. A site whose
cluster, with 16 um of clearance, would reach into a macro halo, a lane
slice with a 4 um margin, another cluster or the core edge is moved clear
of the nearest side from which nothing else is reached. The cells of a
cluster stand in four rows around the site, and the legalizer moves them
onto free sites while every other cell is locked and the lane slices are
blocked. The stage stops when the lane column or the north band has no
cluster.

A spare flip-flop takes the clock of most of the 16 flip-flops nearest its
site. Its clock pin joins the root net of that clock, at the port or behind
the port's buffer, so that the tree builder puts it on a free-running leaf
like any other sink. In release 1.1 the trees were built before the spares
came, 62 of the 64 spare flip-flops ended on gated leaves (design review
finding R38), and a fix clocked by one of them ran only while an unrelated
gate was open. A register with an enable holds its value through the
cluster's mux instead, as bit 0 of the mask did in release 1.2.
The clear pin of a spare flip-flop joins the nearest net of its domain's
internal reset tree that drives clear pins and fewer than 8 loads, away from
the early branches of section 10. The flip-flop is stitched into a chain of
its clock (section 7), so scan tests it and a fix that uses it keeps its
chain place.

The gates and tie cells of the spares carry a dont-touch mark, and so do
the tie nets of the gates, so repair neither sizes nor removes them. The
flip-flops carry none, because the tree builder stops on a marked sink and
scan stitching moves their pins. Every spare is held FIRM for the later
legalizers. Stage 7 writes the spare list, and the ECO stage writes it
again on the final layout, which the hand-off takes as ``twfl_spares.txt``.
It gives every spare and tie cell with its place, and for each spare
flip-flop its clock, leaf net and the gate ahead of that leaf. The flow
stops on a spare that is missing, resized or inside a lane slice, and on a
spare flip-flop behind a clock gate, off its domain's internal reset, with
its scan enable off the ``scan_en`` tree or with its scan input in no chain.

The spares of release 2.0 in run pnr-23 are summarized below. A cluster
counts as near a unit when a cell of the unit lies within 75 um of its site,
along x plus y.

=================================== ==================== ====================
Figure                              Release 1.1          Release 2.0
=================================== ==================== ====================
Spare and tie cells                 768 and 256          896 and 256
Clusters in the lane column         16                   11
Clusters in the north band          48                   53
Clusters near ``u_regs``                                 20
Clusters near ``u_axi``                                  7
Spare flip-flops on ``clk``         64                   58
Spare flip-flops on ``aclk``        0                    6
Spare flip-flops on gated leaves    62                   0
=================================== ==================== ====================

11.2 Decap and Fill
-------------------

Decap goes in at the start of the detailed routing stage, after the clock
tree and the repair of global routing. Its target of 430 pF is ten times the
43 pF that the block switches in a core cycle (twfl Integration Notes,
section 4.1). Each 150 um bin gets a share of the target in proportion to
its logic area, and decap takes at most half of the free sites of a bin
outside a reserve of 3.84 um at every cell edge, which later buffers can
use. In release 1.1 a bin took the smaller of its share and that half, in
one pass. The bins with the most logic have the least room, and gaps too
short for ``sg13g2_decap_8`` take ``sg13g2_decap_4``, which has less
capacitance for its area, so the layout reached 340 pF.

In release 2.0 what a full bin cannot take is shared out again over the bins
with room, in up to ten rounds. A pass that still falls short of the target
is placed again over an area larger in proportion, in up to three passes,
and the stage stops under 300 pF. The sites left take plain fill. The ECO
stage removes only plain fill, by name, before it repairs, so decap stays.

The decap of release 2.0 in run pnr-23 is given below against that of
release 1.1.

=================================== ==================== ====================
Figure                              Release 1.1          Release 2.0
=================================== ==================== ====================
Decap cells                         10,879               13,428
Decap area                          123,911 um2          156,394 um2
Decap capacitance                   340 pF               431 pF
Passes                              1                    2
=================================== ==================== ====================

11.3 Routing and Repair
-----------------------

Every stage from global placement on reads the transition limits of
1.0 ns on data and 0.30 ns on clock nets, and repair holds data transitions
to 90% of their limit, so that extraction leaves a margin under it. Before
routing, every buffer and inverter that a tie cell feeds is sized up to a
drive of 4. The flow's timer takes these nets for constants and checks no
transition on them, but sign-off does, and in release 1.1 383 of their pins
were over the limit, by up to 0.61 ns.

Signals route on Metal2 to Metal5. Global routing holds back 65% of Metal2,
50% of Metal3 and 15% of Metal4 and Metal5, since Metal2 carries the pin
access of every cell and crowding it slows detailed routing most. Antennas
are repaired after global routing with a ratio margin of 30%. The ECO stage
on the routed database repairs whatever setup, hold, transition or clock
driver miss is left, with incremental routing, and passes the design on
unchanged when nothing is. It then writes and checks the spare list.

12. Metal-Only Change
=====================

A metal-only change maps a change of the RTL onto the spare cells of a
routed layout, keeps every cell, fill included, where it was, and routes
again only the nets that it touches. In release 2.0 it starts from the
routed database of stage 13. Stage 14 (``flow/metal_eco.tcl``) runs only
when ``ECO_PATCH`` names a patch, as in the command below, and ``make gds``
and ``make handoff`` with the same setting then take stage 14 as the final
layout.

::

    make metal-eco ECO_PATCH=eco/NAME.tcl

Release 2.0 names no patch, so its final layout is that of stage 13. The
settings of the stage are listed below.

================ ============================================ ==========================================
Variable         Meaning                                      Default
================ ============================================ ==========================================
``ECO_PATCH``    the patch                                    none, and stage 14 does not run
``START_DB``     routed database that the change starts from  ``build/twfl/pnr/13_eco.odb``
``START_CHAINS`` chain order of that database                 ``build/twfl/pnr/8_scan_stitch.chains``
``ECO_STAGE``    name of the stage and of its files           ``14_metal_eco``
================ ============================================ ==========================================

The stage stops if it would write over its starting database. A second
change on top of a first gets a stage of its own, which runs the same script
with ``START_DB`` and ``START_CHAINS`` set to the database and chain file of
stage 14 and ``ECO_STAGE`` set to its own name.

Release 1.2 added the register ``FLAG_MASK`` (twfl Specification, section 8)
in this way to the routed layout of release 1.1, with the patch
``eco/flag_mask.tcl`` (section 12.1). That patch names spares of release
1.1, and release 2.0 has the register in its RTL. The layout of release 1.2
is therefore rebuilt only from its own commit, by ``make release-1.2``
(section 8), which rebuilds release 1.1 from its commit and applies the
patch in its own stage 14.

A patch is a Tcl file of the commands below, all of which the stage reads
and checks before it changes anything.

============================= ===================================================
Command                       Meaning
============================= ===================================================
``spare NAME KIND ANCHOR``    the free spare of KIND nearest the cell ANCHOR
``spare NAME KIND = SPARE``   the spare cell SPARE, which must be free and of KIND
``clock NAME GATE``           the clock gate ahead of the leaf of a used spare
                              flip-flop, where it is not free-running
``connect NAME PIN NET``      a pin of a spare onto NET
``move CELL PIN NET``         a pin of any other cell onto NET
============================= ===================================================

A NET is ``new:NAME`` (a new net ``eco_NAME``), ``net:NAME`` (a new net of
that name) or ``pin:CELL/PIN``, the net on that pin in the starting layout
before any move. A KIND is a cell of the spare clusters without its library
prefix, such as ``nand2_2``. Tie cells are no spares.

No tool computes the patch. It is made and checked in the steps of the table
below.

==== =========================================== =============================================
Step Work                                        Check
==== =========================================== =============================================
1    Change the RTL and synthesize it. The new   The testbench on the RTL and on the new
     netlist is the reference of the change.     netlist, the runs of the change included
2    Find the logic that differs: the RTL diff   The equivalence checker run on the starting
     gives the changed points, and the netlist   netlist against the new RTL names the
     of the starting layout is compared with     differing outputs and the registers without
     the new RTL.                                partner
3    Write each changed point as its starting    Each net that the patch reads is traced back
     function combined with new logic of         to its driver, with the count of inverters on
     existing nets, in spare kinds only, with    the way (patch report of the stage)
     a clock and a reset for each new register
4    Apply the patch: each spare is the free     The stage stops on a spare named twice, of no
     one of its kind nearest a named cell,       spare kind or without a pin to take, a net
     its pins leave their tie nets, the wires    with several drivers or over 8 loads, a used
     of every touched net are removed and        flip-flop with a pin left on its tie net, on
     routed again                                a clock other than the patch names or with a
                                                 clear pin off its domain's internal reset, a
                                                 chain that lost a flip-flop or changed its
                                                 order, a new or moved cell, added fill, or a
                                                 router violation
5    Time the extracted layout                   The stage stops on a setup, hold or
                                                 transition miss. It reports the worst paths
                                                 through every pin that the patch connects
6    Prove and sign off                          Sign-off ``equiv`` against the new netlist,
                                                 ``rtl`` against the RTL, ``frozen`` against
                                                 the starting layout with its base layers
                                                 kept, the own checks (scan shift finds the
                                                 used flip-flops in their chains) and the
                                                 testbench on the final netlist
==== =========================================== =============================================

A used spare flip-flop of release 2.0 is already on a free-running leaf, on
its domain's internal reset and in a chain. It keeps all three unless the
patch moves them. Its ``Q`` keeps the net that drives the next flip-flop of
its chain, and that net takes the name and the loads of the fix. A register
without reset takes its clear pin from the cluster's tie-high cell, or from
an inverter on a tie net.

12.1 The Change of Release 1.2
------------------------------

Release 1.2 started from the layout of release 1.1, whose spare flip-flops
were held in reset, out of the chains and mostly on gated leaves. The
changed points are the three ``trig_flag`` outputs, the next states of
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
  as buffers on the decoded address and three more on the write term. The
  error register has its own hold delay cells after the patch, so it takes a
  second decode of the address registers themselves.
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

13. Derivative ``twfl_compact``
===============================

The derivative of release 3.0 (specification, section 11) has three
``RM_IHPSG13_1P_1024x64_c2_bm_bist`` macros of 784.48 x 336.46 um, one a
ring, and a smaller strip. Its floorplan is built by the same scripts, which
find the macros, slices and registers by query, with the derivative's values
in the flow settings. ``make PRODUCT=twfl_compact`` builds it in
``build/twfl_compact/``.

13.1 Outline
------------

The outline follows the rule of section 1 on the derivative's first
synthesis, 1.6:1 with the same margins, rounded to rows and sites. The RTL
of commit 765628e synthesizes to 42,490 cells with ``TWFL_COMPACT``, and the
floorplan stage derives the outline below from that netlist (run pnr-29a).

====================== ==========================================
Quantity               First synthesis of the derivative
====================== ==========================================
Cell area              0.684 mm2 (684,305 um2)
Macro area             0.792 mm2 (3 x 784.48 x 336.46 um)
Core area, target      2.839 mm2
Die height h           1,342.56 um before rounding
Core                   2,137.44 x 1,326.78 um (351 rows, 4,453 sites)
Die                    2,147.04 x 1,341.90 um, 2,881,113 um2
Utilization            0.521
Lane column            568.48 um between the macros
North band             573.86 um above the zero macro
====================== ==========================================

The die stays 58,887 um2 (2.0%) under the limit of 2,940,000 um2. The
derivative's RTL is frozen with release 3.0, and this outline with it. The
core size stands in the flow settings of the derivative, as ``fp_core_size``
does for ``twfl``, so the floorplan stage no longer derives it. The
floorplan check holds the core of each product to its frozen size and the
die area to the bounds of the product's limits file.

13.2 Macros
-----------

The search reads the alpha and beta rings into the lanes, so those two
macros stand at the south-west and south-east corners with the lane column
between them, their pins turned north. The zero ring is written by capture
and read only by the host. Its macro stands one ring channel of 80 um above
alpha with its pins toward the north band, under the front end that writes
all three rings. The channel holds the read data registers of alpha, under
a density limit of 50%.

The placement of each macro is listed below.

=============================== ====== ==== ============ ======================
Instance                        Column Tier Orientation  Pins face
=============================== ====== ==== ============ ======================
``u_ring_alpha.u_sram.u_macro`` west   0    MX           channel
``u_ring_zero.u_sram.u_macro``  west   1    MX           north band
``u_ring_beta.u_sram.u_macro``  east   0    MX           north band
=============================== ====== ==== ============ ======================

The zero macro was also tried above beta (run pnr-29c). The next table
compares the two at global route.

=============================== ==================== ====================
Figure                          Zero above alpha     Zero above beta
                                (pnr-29b)            (pnr-29c)
=============================== ==================== ====================
Global route wire               3,347,592 um         3,436,956 um
Edges over adjusted capacity    16, by 17 tracks     16, by 19 tracks
Setup at slow, after the tree   +0.416 ns            +0.068 ns
Setup at slow, global route     +0.803 ns            +0.844 ns
Hold cells                      0.71%                0.92%
=============================== ==================== ====================

13.3 Read Data Registers
------------------------

The 288 read data registers stand in the rows facing their macro's pins,
under the shared clock buffer of the macro, as in ``twfl``. Their paths are
two-cycle paths (specification, section 11.3), so the rows keep the read
wire short for hold as well as setup. The functional constraints of the
derivative (``constraints/twfl_compact.sdc``) find the registers on each
macro's ``A_DOUT`` nets and give them a multicycle of 2 for setup and 1 for
hold from the macro's ``A_CLK``. The floorplan check counts them, and the
routed check of the slices bounds their distance from the pins (34.8 um at
most in run pnr-29g) and the ``A_DOUT`` wires (43.6 um at most).

13.4 Lanes, Spares and Clock Tree
---------------------------------

The lane column of the derivative is 753 um tall against 658 um in
``twfl``. The slice slots stay two rows apart, as in ``twfl``, because the
accumulator's carry runs along the slice, and three rows would spread bits
0 to 28 over 600 um instead of 400. The slices are 68.7 um wide against
79.1 um, and a spare cluster of four rows with 16 um of clearance no longer
fits between two of them, so the first placement stopped at the spare stage
(run pnr-29a). The derivative's clusters stand in six rows and keep 12 um.
The cluster contents and counts of ``twfl`` are unchanged.

The root net of the ``aclk`` tree had nine branches in the derivative, and
the first balance cell then drove nine loads against the Liberty fanout
limit of 8 (run pnr-29d). The balance stage now splits such a root into
groups of at most eight from west to east, each with a drive cell of its
own.

The derivative's main clock tree is about 0.1 ns shallower than that of
``twfl``, while a branch through a macro's shared buffer, a bank gate and the
gated tree below it is as deep. At a skew aim of 0.10 ns the routed spread
of ``clk`` at slow was 0.288 ns against the own limit of 0.285 ns, with the
read banks and the ring's macro input registers latest (run pnr-29e). The
trials below led to an aim of 0.07 ns for the derivative.

========================================== ============== ============== =======
Trial                                      Spread at slow Workload power Run
========================================== ============== ============== =======
Aim 0.10 ns                                0.288 ns       6.18 mW        pnr-29e
Aim 0.09 ns                                0.292 ns       not measured   pnr-29f
Aim 0.08 ns                                0.241 ns       6.37 mW        pnr-29f
Aim 0.10 ns, shared buffers fed by buf_16  0.283 ns       6.19 mW        pnr-29f
Aim 0.07 ns                                0.251 ns       6.24 mW        pnr-29g
========================================== ============== ============== =======

The trials were repeated at commit a550c27 from synthesis to stage 13, each
with 8 threads (runs pnr-32a to pnr-32e). The spread is measured as the own
clock tree check measures it, from the late rising arrival at the clock pin
of every flip-flop of ``clk`` at slow on the extracted layout of stage 13.
Spare flip-flops count, and macro clock pins do not. Every run gave the
spread of its trial, and run pnr-32e gave the released layout again (DEF md5
1bc38992). The flip-flops that set each spread are listed below, with their
arrival. In the fourth row the buffer that drives alpha's shared clock
buffer is an ``sg13g2_buf_16``, as in the trial of that name. The buffers
that drive the other two shared buffers were of that size already, so the
trial changed one cell. Power was not measured again.

==================== ======== ======================================= ======================================= =======
Aim                  Spread   Earliest sinks                          Latest sinks                            Run
==================== ======== ======================================= ======================================= =======
0.10 ns              0.288 ns the 20 registers behind                 east end of alpha's search bank         pnr-32a
                              ``u_distance.u_gate_se`` (1.564 ns),    (1.852 ns), then alpha's host bank
                              then free leaves (1.571 ns)
0.09 ns              0.292 ns free leaves south of the lanes,         west end of alpha's host bank           pnr-32b
                              ``u_search.branch_control_q``,          (1.837 ns), then alpha's search bank
                              ``spare_07`` and ``spare_12``
                              (1.545 ns)
0.08 ns              0.241 ns free leaves, ``spare_20``,              alpha's request register                pnr-32c
                              ``spare_09`` and                        ``data_q[8]`` alone (1.937 ns), then
                              ``u_ring_beta.host_load_q``             alpha's search bank (1.902 ns)
                              (1.696 ns)
0.10 ns, buf_16 feed 0.283 ns ``spare_07`` and                        alpha's request registers in the        pnr-32d
                              ``u_search.branch_control_q``           channel, ``half_q``, ``word_q`` and
                              (1.557 ns)                              ``data_q[8]`` (1.841 ns)
0.07 ns              0.251 ns free leaves at the centre of the die,   west end of alpha's search bank         pnr-32e
                              ``spare_27``,                           (1.732 ns), then alpha's host bank
                              ``u_distance.se_pending_q`` and
                              alpha's host control (1.481 ns)
==================== ======== ======================================= ======================================= =======

At every aim the latest flip-flops stand in the ring channel of 80 um
between the alpha macro and the zero macro above it. They are the 112 read
data registers of alpha, whose shared buffer, bank gate and three levels of
tree along the 784 um of the macro add 0.80 to 0.90 ns, and the request
registers of alpha that stand in the channel. Their clock comes down into
the channel from north of the zero macro. The channel is open to the lane
column at its east end. To the west only the core margin of 4.8 um lies
between the macros and the die edge, and the macros block Metal1 to Metal4.
The nets were therefore routed round the east end of the zero macro, or at
0.08 ns through that margin. Routed, the net that takes the clock into
alpha's read data registers was 1.3 to 2.2 times its half-perimeter
(1,649 um against 824 um at 0.07 ns), and the slow edge at its end also
slowed the buffer that it drives. The tree builder balances on wires
estimated from the placement, which have no detour. From stage 10 with
placement parasitics to stage 13 extracted at slow, routing added 0.165 to
0.188 ns on average to alpha's read data registers, against 0.105 to
0.111 ns to the rest of the gated tree and 0.115 to 0.132 ns to beta's read
data registers, whose macro has open rows above it.

The earliest flip-flops are on free-running leaves near the middle of the
die, which the tree reaches through fewer cells than a branch behind a
clock gate. Only a few flip-flops stand near either end, so each spread is
set by one or two branches (13 flip-flops lie within 10 ps of the earliest
and 23 within 10 ps of the latest at 0.07 ns).

The shape of each tree and its spread after three stages of the flow are
given below, by the same measure. Levels count the buffers and gates from
the clock port to a flip-flop. The builder's skew is its own figure once the
tree is built. The last column leaves out the 159 flip-flops behind alpha's
shared buffer and its request gate.

======= ======== ======== ======== =========== =========== ======== ==============
Aim     Levels   Tree     Builder  Stage 10,   Stage 11,   Routed   Routed without
                 buffers  skew     placement   global      (ns)     alpha's
                          (ns)     (ns)        route (ns)           branches (ns)
======= ======== ======== ======== =========== =========== ======== ==============
0.10 ns 8 to 9   1,613    0.254    0.257       0.276       0.288    0.263
0.09 ns 8 to 9   1,612    0.228    0.246       0.272       0.292    0.261
0.08 ns 8 to 10  1,597    0.185    0.181       0.214       0.241    0.180
0.07 ns 6 to 8   1,648    0.161    0.178       0.222       0.251    0.220
======= ======== ======== ======== =========== =========== ======== ==============

The aim steers the builder's own estimate, and there the spread falls with
the aim, to 0.178 ns at 0.07 ns. Routing then adds 31, 46, 60 and 73 ps.
These additions differ by more than the steps of 10 ps between the aims, so
the routed order follows the shape of the tree more than its aim. That shape
changes in steps. At 0.10 and 0.09 ns the trees have the same levels and
nearly the same buffers, and their routed spreads differ by 4 ps. At
0.08 ns the buffer below the root drives six branches instead of two or
three, and the tree is one level deeper. It is the best balanced tree
outside alpha's channel (0.180 ns), but its branch into the channel ends at
``data_q[8]``, a request register that stands alone near alpha's pins under
a leaf buffer of its own, 35 ps after the next flip-flop. At 0.07 ns the
root drives its four branches directly over 2,131 um of routed wire, the
tree is up to two levels shallower, and its mean insertion delay is 0.12 ns
less than at 0.10 ns. The delay that the detour adds depends on which
buffer drives into the channel and what it carries beyond, so it too
changes in steps, from 25 to 61 ps of the routed spread.

With alpha's shared buffer fed by ``sg13g2_buf_16`` (run pnr-32d), alpha's
read data registers came 32 ps earlier. The larger input loads the detoured
net, which also feeds alpha's request gate, so the request registers in the
channel came 27 ps later and became the latest, and the spread fell by
5 ps only.

The cause points to a better tree, one balanced on wires that include the
detour into alpha's channel. Global routing already sees part of it, since
alpha's branches are latest after stage 11 at every aim. A tree balanced
again after global routing, or one that enters the channel from its open
east end, could recover most of the 25 to 61 ps. Without alpha's branches
the routed spread is 0.180 ns at an aim of 0.08 ns, 0.105 ns under the
limit. This was not tried, and the released layouts keep the aim of
0.07 ns.

13.5 Pins
---------

The derivative keeps the pin order of ``flow/pin_order.tcl`` with every pin
on the north edge, at a pitch of 6.70 um on its narrower core. The own check
``check-pin-order`` compares the edge and order of every pin with the
rebuilt layout of release 2.1.

14. Threshold Crossing Counters by Functional ECO
=================================================

Release 3.1 adds the crossing counters of the twfl Specification, section
12, to both products as a functional ECO on their routed layouts. Unlike
the metal-only change of section 12, it adds cells of its own and leaves
the spares free. It starts from the routed database of ``twfl`` release 2.1
and of ``twfl_compact`` release 3.0. The RTL, the flow and the scripts of
those releases stay as they are, so make rebuilds each start layout and
checks its DEF md5 (40aefe4a and 1bc38992) before the ECO runs.

The change to the RTL, the model and the testbench is one patch,
``eco/crossings.patch``, which make applies to a copy under ``build/``. It
adds tests and changes expected values only at the three new addresses,
and removes no check, while the locked testbench in ``tb/`` keeps judging
the start designs. The ECO itself is one script, ``eco/crossings.tcl``,
run on each product's routed database. It finds every tap point and
placement anchor by query, so the same script serves both layouts. Each
product with the counters has its own sign-off configuration, which
includes the product's locked limits unchanged and adds a frozen table
against the start layout and its own targets (specification, section
12.5). Equivalence compares the netlist of the ECO with the patched RTL,
synthesized again.

14.1 Sizes
----------

The three counters are 3 x 16 = 48 flip-flops. The Liberty fanout limit of
8 holds on every net, clock nets included, so each wide net of the ECO is
cut into leaves of eight below one driver of its own. The nets are derived
below.

=============================== ================== ========= ==============================
Net                             Loads              Leaves    Driver of the leaves
=============================== ================== ========= ==============================
gated clock of the counters     48 clock pins      6         one ``sg13g2_buf_16`` below
                                                             ``u_gate_counters``
core reset                      48 clear pins,     7         one branch buffer on the tree
                                1 gate enable term
scan enable                     48 scan enables,   7         one branch buffer on the
                                1 test enable                ``scan_en`` tree
=============================== ================== ========= ==============================

The ECO builds its own compares (section 14.3), so 16 bits of a level
register and 16 of a threshold register feed it for every mode, 96 register
outputs in all. Each is taken on the net of its buffer tree that has room
for all the loads of the block, or through a buffer of its own where no net
has, so that every tap keeps its net within the limit of 8. The new cells take about 10,000 um2 by
estimate, against more than 1 mm2 of plain fill on either layout.

14.2 Placement
--------------

New cells go only on plain fill sites near ``u_regs`` and the detectors.
No start cell is moved, none is resized outside the ECO's own fan-in, and
none is removed other than plain fill. Decap therefore stays at 431 pF
against its target of 430 pF (section 11.2), and the frozen placement item
of the sign-off, which compares the cells with signal pins, is met.

The 896 spares stay unused, for later metal-only fixes. The counters alone
would take 48 of the 64 spare flip-flops, which are spread over the die.

The cells come from the counters synthesized alone from the patched RTL
(``eco/crossings.sdc`` leaves about half the period to the wires between
the detectors and ``u_regs``, which the block cannot see). The script takes
out all plain fill, locks every start cell and places each new cell at the
mean of its nets' centres until the places settle. A flip-flop is 16.8 um
wide, and near ``u_regs`` few runs of free sites are that wide, so the
counters go to the window of 100 um nearest their centre that has room for
all 48 with a quarter to spare, each to the nearest such site. Legalization
moves only the new cells, and plain fill closes the gaps after routing.

14.3 Count Enable
-----------------

A mode counts where its detector's compare stage holds a sample set and the
level register is at or above the threshold register. In the start
netlists, synthesis may have merged the compare of ``level_q`` and the
threshold into the cone of ``flag_q``, together with the arming, enable and
flag terms, and in both start netlists no net carries the compare alone.
The ECO therefore builds its own 16-bit compares, as part of the counters'
block, from the outputs of the level and threshold registers. The valid bit
of the compare stage is taken from its register.

14.4 Clock
----------

The counters stand behind one clock gate, as in the patched RTL, because a
free-running clock on 48 flip-flops would cost about 0.25 mW. One gate
driving all 48 clock pins would break the fanout limit and give a clock
transition of about 1.1 ns, so the clock reaches six leaf buffers of eight
flip-flops (design review E1). The gate itself is a small cell: driving the
six leaves, its transition was 0.61 ns against the limit of 0.30 ns in the
first trial (run pnr-33a). It therefore drives one ``sg13g2_buf_16`` beside
it, which drives the leaves.

Hung from an existing leaf net, that gate would put the counters about
0.58 ns after the leaf at the slow corner with the derate: about 0.32 ns
from the gate into six ``sg13g2_buf_4`` inputs and about 0.23 ns from a
``sg13g2_buf_4`` into eight clock pins. The ``clk`` arrivals of ``twfl``
span 1.679 to 1.923 ns at slow (run pnr-27), so with the spread margin of
0.285 ns no flip-flop may arrive after 1.964 ns, and the counters would
arrive at 2.26 ns or later. The derivative fails the same way, with a bound
of 1.766 ns against about 2.06 ns. At the fast corner the late counters
would also take about 0.24 ns from the hold of the ``aclk`` clear decode.

The gate's clock therefore joins the tree ahead of the leaf arrivals by
the delay of the gate, its buffer and a leaf, as the existing gates of
``u_regs`` join it ahead by a gate and a leaf. The script first hangs the
gate where those gates take their clock, measures the delay from the tap
to the counters on the placed database, and then takes the tree net,
within 450 um of the gate, whose arrival brings the counters to the middle
of the start flip-flops' arrivals, which leaves the spread as small as it
can be. Only nets of the main tree with room under the fanout limit are
taken, none behind a gate or a macro's clock buffer. The gate and its
buffer stand at the centre of the six leaf buffers, and each leaf buffer at
the centre of its eight flip-flops. The spread, the clock transitions and
hold at the fast corner are checked on the placed ECO before routing,
against the margins of sections 9.1 and 9.2, and reported beside the
routed figures.

14.5 Reset and Scan Enable
--------------------------

The reset tree script cuts the loads into groups of at most eight (section
10.1), so the 1,155 clear pins of the main core reset tree fill about 145
leaves and leave 5 to 7 free slots over the whole die. The tree's nets are
marked against repair, and the 48 new clear pins need six leaves, so they
cannot join the existing ones (design review E2). The ECO builds its own
branch instead: one buffer on a net of the tree's level 3 that has a free
slot, and six leaves of eight clear pins below it, sized and marked as the
reset tree script does. The counters are not on the early branches of
section 10, because their outputs reach only registers of the core domain
that the same reset clears.

The ``scan_en`` tree is held to eight loads a net in the same way. The 48
scan enables and the test enable of the gate get a branch built like the
reset branch, with seven leaves. The buffers of both branches are counted
in the ECO's figures. Recovery and removal at the new clear pins are timed
in the sign-off, and ``check-reset-arcs`` runs again on the ECO'd layout.

14.6 Scan
---------

The new flip-flops are scan flip-flops. The stitch cut each clock's order
into equal parts, about 1,004 flip-flops in each of the seven ``clk``
chains (section 7). The counters stand together under one gate, so the
nearest chain alone would grow to about 1,052, 4.8% longer than the others,
and every pattern would shift 48 cycles more (design review E4). The
counters are therefore spliced in about equal shares into the two or three
``clk`` chains whose segments pass their rows. The chain order is written
again beside the ECO's database, and ``check-scan-shift`` shifts through
every chain.

14.7 Read Path
--------------

The read value of the three addresses joins the ``D`` inputs of
``u_regs.rdata_q`` by an OR in front of each of the 16 bits, since it is 0
unless the counters take a read. The error decode joins ``u_regs.error_q``
by an AND of the old value with the inverted ``taken``, placed beside the
register after its hold delay cells. Every address, strobe, write and
request bit from the ``aclk`` side is taken after the hold delay cells of
the existing decode, as the change of release 1.2 did (section 12.1), each
through a buffer of its own so that the existing decode sees one load more
at most. That crossing holds the worst setup path of ``twfl`` (+0.372 ns,
``u_axi.wdata_q[7]`` into ``u_regs.error_q``, run pnr-30), and about
+0.2 ns remains with the one gate that the ECO adds before ``error_q``, by
the design review's estimate.

14.8 Routing
------------

Only the changed nets are routed, incrementally, and every other wire stays
as it was, apart from what the router moves to make room. Repair, before
and after routing, sizes and buffers only the cells and nets that the ECO
added: every start cell and net is marked against it for the while. Before
routing, setup is repaired with a margin of 0.40 ns, because the wires
between the detectors and ``u_regs`` come out longer once routed than
placement estimates them. After routing, rounds of repair on the extracted
wires run until setup and hold keep 0.03 ns at both corners, at most three.
The extracted layout is then timed at both grades and signed off with the
product's own configuration.

14.9 Results
------------

The main results of the ECO in the record run pnr-34 are given below. The
run record of release 3.1 gives the rest, with the chain lengths, the new
paths and the power of the added cells.

=============================== ======================= ==========================
Figure                          ``twfl_crossings``      ``twfl_compact_crossings``
=============================== ======================= ==========================
cells added                     591                     585
cells removed, resized, moved   0, 0, 0                 0, 0, 0
nets routed by the stage        744                     738
gate clock tap                  ``clknet_leaf_21_clk``  ``clknet_leaf_9_clk``
tap arrival at slow             1.080 ns                0.854 ns
counters' clock at slow         1.737 to 1.750 ns       1.562 to 1.577 ns
``clk`` spread, placed, routed  0.245, 0.243 ns         0.219, 0.251 ns
reset branch tap                ``reset_tree_clk_3_2``  ``reset_tree_clk_3_1``
``clk`` chains with counters    4 to 6, 1,019 to 1,020  2 to 4, 991 each
setup, sign-off, slow           +0.107 ns               +0.535 ns
power, workload                 6.303 mW                6.253 mW
=============================== ======================= ==========================

The counters arrive inside the span of the start flip-flops on both
products, so the spread stays that of the start layout.

15. Mends of Release 3.2 on the Spares
======================================

Release 3.2 changes four outcomes at the ports of both products (twfl
Interface Specification, section 10). The change is metal-only (section
12): stage 15 runs ``flow/metal_eco.tcl`` on the routed database of stage
14 of release 3.1, wires spare cells into the logic and routes again only
the nets that it touches. No cell is added, removed, moved or resized, so
the frozen table of each product's sign-off holds as it did for release
3.1. The RTL and test change is the patch ``eco/port_faults.patch``, which
make applies after ``eco/crossings.patch`` to the same copy. Synthesis gave
the logic of the two products different cell and net names, so each has a
spare patch of its own, ``eco/port_faults_twfl.tcl`` and
``eco/port_faults_twfl_compact.tcl``, with the same logic. Equivalence
compares the netlist of stage 15 with the patched RTL, synthesized again.

15.1 Logic
----------

Each mend is a small change of a term that the routed netlist already
holds, found from the registers and clock gates whose names synthesis
keeps. The terms and the spares that change them are listed below.

============================ ============================================== ======================================
Mend                         Term of the routed netlist                     Spares
============================ ============================================== ======================================
operand writes refused       write enables of the four clock gates take     2 ``nor2``, 2 ``inv``
while a computation waits    ``register_write & ~de_waiting``, where
                             ``de_waiting`` is ``de_pending_q`` or state
                             DELTA
                             the error term of the same writes,             2 ``nand2``, ``nor2``, ``a22oi``,
                             ``register_write & de_waiting & word``, ORed   ``buf_4``, ``mux2``, ``tiehi``
                             into ``error_q``
DE_BUSY with the waiting     ``de_pending_q`` into the status decode takes  ``mux2``, ``tiehi``
record                       ``de_pending_q | de_valid_q``
fault record first           the event unit reads ``de_valid_q &            ``nand2``
                             ~fault_valid_q`` as ``de_rec_valid``; the
                             distance unit keeps ``de_valid_q``
write half held through a    new flop ``write_stale_q`` on a free-running   ``sdfrbp``, 3 ``nor2``, ``mux2``
core reset                   ``aclk`` leaf; every load of ``core_ready``    (``twfl`` adds a ``tiehi``)
                             takes ``core_ready & ~write_stale_q``
============================ ============================================== ======================================

The error term joins ``error_q`` about 0.9 mm from the write decode on
``twfl``, so a ``buf_4`` drives the long wire. On the old error path the
mux takes the place of hold buffers after the existing delay cells, two on
``twfl`` and one on ``twfl_compact``, which are bypassed with their inputs
tied low: the old path has no room for the mux and those buffers, and its
hold check keeps room without them. The new flip-flop reads ``core_ready``
after the delay cells that the slave's other registers read it through, so
the crossing from ``clk`` keeps its hold margin.

15.2 Results
------------

The main results of stage 15 in the record run pnr-36 are given below. The
run record of release 3.2 gives the rest.

=============================== ======================= ==========================
Figure                          ``twfl_crossings``      ``twfl_compact_crossings``
=============================== ======================= ==========================
spares used                     20                      19
cells added, removed, resized,  0, 0, 0, 0              0, 0, 0, 0
moved by the stage
nets routed by the stage        51                      51
``write_stale_q`` clock leaf    ``clknet_leaf_6_aclk``  ``clknet_leaf_9_aclk``
setup, sign-off, slow           +0.103 ns               +0.534 ns
hold, sign-off, fast            +0.042 ns               +0.056 ns
power, workload                 6.303 mW                6.254 mW
=============================== ======================= ==========================

16. Held Arrival of Release 3.3 by Functional ECO
=================================================

Release 3.3 makes each double-ended computation use the arrival that was
held when its ``REMOTE_HI`` write was acknowledged (twfl Specification,
section 4.4, and twfl Interface Specification, section 10). The distance
unit holds the trigger mode's arrival, 56 bits of time of day and 9 of
frac, in 65 flip-flops behind a clock gate of their own, which opens for
the cycle after the acknowledge. Stage 16 adds them to the routed layout of
release 3.2 of each product, ``eco/held_arrival.tcl`` after a plan made by
``eco/held_arrival_plan.py``, in the manner of section 14. No start cell is
moved, resized or removed other than plain fill, so the frozen table of each
product's sign-off holds as it is. The RTL and test change is the patch
``eco/held_arrival.patch``, which make applies after
``eco/port_faults.patch`` to the same copy, and equivalence compares the
netlist of stage 16 with the patched RTL, synthesized again.

16.1 Cut
--------

Synthesis keeps the names of registers but not of the trigger mode's mux,
and in both netlists the mux feeds the subtraction of the distance unit
and the event unit's fault record through shared cells. The plan therefore
finds the cut by function. It takes every cell in the fan-in of
``u_distance.acc_q`` whose output depends only on the arrival registers of
one bit and ``trigger_mode_q``, evaluates it from the cell functions of the
Liberty file over every mode and arrival value, and marks it the mux (T), its
complement (N) or only a part of it (P). Each pin of the distance logic
that reads a T or N net of the cut reads the held bit from Q or Q_N. A P
net meets the rest of the mux in a term with other nets, and that term is
built again from the held bit by one cell, found by its truth table, which
takes over the term's loads. Each held bit is loaded from the T net of its
bit with the most room under the fanout limit, or from an N net through an
inverter, through a tap cell beside the net's driver. The plan stops on a
bit without a cut net and on any cell after the cut that reaches logic
outside the distance unit's subtraction.

======================================= ======================= ==========================
Figure                                  ``twfl_crossings``      ``twfl_compact_crossings``
======================================= ======================= ==========================
cells in the fan-in of ``acc_q``        1,979                   2,024
pins rewired                            187                     196
terms rebuilt                           0                       1 (``a21o``, ``tod[46]``)
held bits loaded through an inverter    2                       5
complements read on Q_N                 14                      22
======================================= ======================= ==========================

16.2 Placement and Clock
------------------------

The distance logic stands in the densest part of the north band, where
hardly a free site is wide enough for a flip-flop. The held bits therefore
gather, as the counters of section 14.2 did, in the window of
100 um nearest their centre that holds room for all of them with a quarter
to spare, about 0.5 mm from the logic that reads them. The tap cells stand
beside the mux outputs, so the start nets keep short wires and the long
ones are new nets that repair drives. Before routing, repair takes the new
nets with a slew margin of 30% in place of 10%, because placement estimates
the long wires short, and after routing it runs again on the new logic
while a limit is violated.

The 65 clock pins need nine leaves of ``sg13g2_buf_4``, one more than a
buffer drives, so each half has an ``sg13g2_buf_16`` at the centre of its
leaves. The gate stands beside its tap on the tree with a trunk
``sg13g2_buf_16``, which drives the wire to both halves, so the long wire
toggles only while the gate is open. With the gate beside the held bits,
the free-running clock crossed that wire, and the workload took 6.327 mW on
``twfl`` (trial pnr-38a) against 6.313 mW with the gate beside its tap
(trial pnr-38b). The tap is
taken as in section 14.4, among nets of the main tree with room and within
900 um, none behind a gate or on the branch of a macro's own buffer, so that
the held bits arrive in the middle of the start flip-flops' arrivals. The
gate's test enable comes from a net of the ``scan_en`` tree five levels
above the branches of the flip-flops, because the gate takes its clock
ahead of its leaves. The scan enables take two branches of one level, as in
section 14.5, and the flip-flops go into the four shortest ``clk`` chains.

16.3 Results
------------

The main results of stage 16 in the record run pnr-38 are given below. The
run record of release 3.3 gives the rest.

=============================== ======================= ==========================
Figure                          ``twfl_crossings``      ``twfl_compact_crossings``
=============================== ======================= ==========================
cells added by the stage        225                     238
flip-flops, gate, clock         65, 1, 3 ``buf_16`` and 65, 1, 3 ``buf_16`` and
buffers                         9 leaves                9 leaves
nets routed by the stage        345                     378
cells removed, resized, moved   0, 0, 0                 0, 0, 0
gate clock tap                  ``clknet_leaf_17_clk``  ``clknet_leaf_5_clk``
clk at the held bits, slow      1.785 to 1.801 ns       1.607 to 1.627 ns
clk spread, slow, all registers 0.240 ns                0.246 ns
``clk`` chains 0 to 6           1,019 to 1,020          991
power of the stage's cells      2.06 uW                 2.06 uW
setup, sign-off, slow           +0.119 ns               +0.504 ns
hold, sign-off, fast            +0.042 ns               +0.056 ns
power, workload                 6.316 mW                6.269 mW
=============================== ======================= ==========================
