.. ===========================================================================
.. integration.rst : notes for chip integration of twfl
.. ===========================================================================

=================================
twfl Integration Notes
=================================

``twfl`` is the traveling-wave fault locator of the relay SoC, hardened flat
in IHP SG13G2 as one block of 2,231.52 x 1,394.82 um. It contains six 512x64
SRAM macros, runs on two synchronous clocks (``clk`` at 117.5 MHz and
``aclk`` at 58.75 MHz, or 130 MHz and 65 MHz from release 2.0, section 2.3)
and has one supply pair. All 319 signal pins lie on
the north edge, and the supply pins are TopMetal1 straps. Its function is
given in the twfl Traveling-Wave Fault Locator specification, and its ports
and registers in the twfl Interface Specification.

1. Hand-Off Views
=================

``make handoff`` builds the views from the final layout, which is the
routed database of stage 13, or of stage 14 when a metal-only change names
its patch (section 6.2). It writes them to ``build/twfl/handoff/``, and they
are not committed. The files are listed below.

========================= ======================================================
File                      Content
========================= ======================================================
``twfl.gds``              routed layout merged with the kit's standard cell and
                          SRAM layouts, top structure ``twfl``
``twfl.lef``              abstract of the block
``twfl_slow.lib``         timing model of the functional mode, library
                          ``twfl_slow``, cell ``twfl``
``twfl_typ.lib``          timing model of the functional mode, library
                          ``twfl_typ``, cell ``twfl``
``twfl_fast.lib``         timing model of the functional mode, library
                          ``twfl_fast``, cell ``twfl``
``twfl_test_slow.lib``    timing model of the test mode, library
                          ``twfl_test_slow``, cell ``twfl``
``twfl_test_typ.lib``     timing model of the test mode, library
                          ``twfl_test_typ``, cell ``twfl``
``twfl_test_fast.lib``    timing model of the test mode, library
                          ``twfl_test_fast``, cell ``twfl``
``twfl.v``                flat Verilog netlist with scan
``twfl_slow.spef``        parasitics for the slow corner
``twfl_typ.spef``         parasitics for the typical corner
``twfl_fast.spef``        parasitics for the fast corner
``twfl.sdc``              constraints of the functional mode ``func``
``twfl_shift.sdc``        constraints of the scan shift mode ``shift``
``clock_latency_*.rpt``   clock insertion delay at each corner (section 2.1)
``twfl_spares.txt``       spare and tie cells with their places (section 6)
``views.txt``             result of the read-back
========================= ======================================================

The derivative ``twfl_compact`` of release 3.0 is built with
``make handoff PRODUCT=twfl_compact`` into ``build/twfl_compact/handoff/``,
with the same files under the same names and the cell name ``twfl``. A chip
uses one set. Its die is 2,147.04 x 1,341.90 um against 2,231.52 x
1,394.82 um. Its pins keep the order and layers of ``twfl`` on the north
edge at a pitch of 6.70 um, so their places differ, and its supply pins lie
on TopMetal1 as in ``twfl``. Its record reads take one core cycle more and
its search five cycles more (twfl Interface Specification, section 8). Its
functional SDC adds the two-cycle reads of its macros, which stay inside the
block.

The products with the crossing counters of release 3.3 are built with
``make handoff ECO=crossings`` and ``PRODUCT=twfl`` or
``PRODUCT=twfl_compact`` into ``build/twfl_crossings/handoff/`` and
``build/twfl_compact_crossings/handoff/``, with the same files, names and
cell name. Each keeps the die, pins, supply pins and SDC of its start
product, so it replaces that product in the same slot. Software tells them
apart by a read of 0x0034, which earlier releases answer with SLVERR (twfl
Interface Specification, section 9).

1.1 Content of the Views
------------------------

The GDS is the routed DEF of the final layout with the drawn layouts of the
kit's standard cells and of the SRAM macro placed in, on the layers of the
kit's map. The merge fails if any placed master lacks a drawn layout. The GDS
holds no metal fill (section 4).

The LEF abstract is exactly the size of the die, 2,231.52 x 1,394.82 um, of
class BLOCK. It has 319 signal pins, all on the north edge in the frozen
order (section 3), and the supply pins ``VDD`` and ``VSS`` on TopMetal1
(section 4). Obstructions cover the whole block on every layer from Metal1 to
TopMetal1. The chip can therefore route over the block on TopMetal2 only.
Each pin carries its antenna data: gate area, diffusion area, the partial
metal and cut areas of the wiring inside, and the ratios that this wiring
reaches.

There are two timing models at each corner, one for the functional mode and
one for the test mode. Each is written from the final layout with the
parasitics of its corner, in a session of its own, and from the SDC of its
mode with the driving cell removed, so that the chip's own drivers set the
input transitions. The models differ in the case analysis that they were
written under, as the table below gives.

============================ ============================= ================== ==============================
Model                        SDC                           Case analysis      Chip timing of
============================ ============================= ================== ==============================
``twfl_<corner>.lib``        ``twfl.sdc``                  ``scan_en`` 0,     the functional mode
                                                           ``test_mode`` 0
``twfl_test_<corner>.lib``   ``twfl_shift.sdc`` without    ``test_mode`` 1,   a test, shift and capture
                             its ``scan_en`` case line     ``scan_en`` free   cycles alike
============================ ============================= ================== ==============================

Every model holds all 319 ports with their directions and marks ``clk`` and
``aclk`` as clocks. Each clock pin carries the insertion delay of its tree,
without derates, as minimum and maximum clock tree path arcs. Every
``scan_in[i]`` has setup and hold arcs and every ``scan_out[i]`` a
clock-to-output arc, against the clock of its chain (section 5), with the
same values in both models. The functional models give ``scan_en`` and
``test_mode`` no arc.

The test models add setup and hold arcs from ``scan_en`` to ``clk`` and to
``aclk``, so that the chip times the switching of ``scan_en`` between shift
and capture. ``test_mode`` has no arc, because it is static. The reset
synchronizers are bypassed, so ``rst_n`` and ``aresetn`` have setup and hold
arcs to their own clocks (the recovery and removal of the flip-flops' clear
pins). The other port arcs equal those of the functional model to within
1 ps. The main arcs of the test pins of run pnr-19 are listed below. They
are the worse of the rising and falling edge, with a sharp edge at both pins,
and the outputs drive 10 fF.

=========================================== ================ ================ ================
Arc                                         Slow             Typical          Fast
=========================================== ================ ================ ================
``scan_en`` setup to ``clk``                3.043 ns         1.844 ns         1.160 ns
``scan_en`` hold to ``clk``                 0.579 ns         0.412 ns         0.296 ns
``scan_en`` setup to ``aclk``               1.664 ns         1.019 ns         0.644 ns
``scan_en`` hold to ``aclk``                -0.427 ns        -0.236 ns        -0.134 ns
``scan_in[6:0]`` setup to ``clk``           -0.129 ns        -0.108 ns        -0.109 ns
``scan_in[6:0]`` hold to ``clk``            0.857 ns         0.591 ns         0.424 ns
``scan_in[7]`` setup to ``aclk``            0.536 ns         0.274 ns         0.143 ns
``scan_in[7]`` hold to ``aclk``             -0.277 ns        -0.119 ns        -0.047 ns
``clk`` to ``scan_out[6:0]``                2.746 to 3.351   1.697 to 2.079   1.099 to 1.365
                                            ns               ns               ns
``aclk`` to ``scan_out[7]``                 1.692 ns         1.025 ns         0.648 ns
=========================================== ================ ================ ================

The models are written without the arcs from the clear pins of the
flip-flops to their outputs (section 7).

The netlist is the final netlist of the layout, flat, in one module. It holds
the scan flip-flops, the SRAM macros, the antenna diodes and the fill cells,
and has no supply connections.

The typical SPEF is the nominal extraction of the final layout with the kit's
extraction rules. The slow and fast files hold the same extraction with the
capacitance scaled by 1.12 and 0.88 through the unit in their header
(``*C_UNIT 1.12 PF`` and ``*C_UNIT 0.88 PF``). Resistance is nominal in all
three.

The SDC files are the constraints of the two modes of the block, written
back by the router from the loaded layout. The project's constraints take
each port budget from the register whose clock arrival is nearest the mean,
through a procedure of the sign-off installation. The written files name
that register's clock pin as the reference pin of each port delay, and need
no other file.

1.2 Corners
-----------

The corner of each file is given below. The GDS, LEF, netlist and SDC files
serve every corner. The kit's SRAM timing view for the fast corner is at
-55 C, and the fast models use it beside the standard cells at -40 C.

========= ========= ============= ========================= ==========================
Corner    Voltage   Temperature   Timing models             Parasitics
========= ========= ============= ========================= ==========================
slow      1.08 V    125 C         ``twfl_slow.lib``,        ``twfl_slow.spef``, C x 1.12
                                  ``twfl_test_slow.lib``
typical   1.20 V    25 C          ``twfl_typ.lib``,         ``twfl_typ.spef``, nominal
                                  ``twfl_test_typ.lib``
fast      1.32 V    -40 C         ``twfl_fast.lib``,        ``twfl_fast.spef``, C x 0.88
                                  ``twfl_test_fast.lib``
========= ========= ============= ========================= ==========================

1.3 Read-Back
-------------

The target ends by reading every view back and comparing the views with each
other, with the routed DEF and with the frozen pin order. It fails on a view
that is missing, empty or not parsed, and on each condition in the last
column below. ``make handoff`` therefore succeeds only when the read-back
passes. The table gives what the read-back found in run pnr-23.

================ ================================================ ===================================
View             Read back                                        The target fails when
================ ================================================ ===================================
Netlist          167,199 instances (55,083 without fill and       it holds no scan flip-flop
                 decap), 7,173 scan flip-flops, 6 macros,
                 201 antenna diodes, 319 port bits (201 inputs,
                 118 outputs)
SDC              ``clk`` 7.69 ns and ``aclk`` 15.38 ns in         a clock is not parsed
                 ``func``, both 40.0 ns in ``shift``
LEF size         2,231.52 x 1,394.82 um, equal to the die         the size differs from the die
LEF pins         319 signal pins, all on the north edge, in the   a pin is off the north edge or out
                 frozen order from ``smp_valid`` to               of order, or the pins differ from
                 ``scan_out[7]``, equal to the netlist's ports    the netlist's ports
LEF supply       ``VDD`` 29 shapes and ``VSS`` 30 shapes, on      a supply pin is missing or on
                 TopMetal1 only                                   another layer
LEF obstructions Metal1 to TopMetal1                              a layer of these is not obstructed
LEF antenna      diffusion area on 201 of 201 input pins          an input pin has none
Liberty, func    at each corner cell ``twfl``, 319 pins equal to  the library, the cell, a pin, a
                 the netlist's ports, clocks ``clk`` and          direction or the clocks differ, a
                 ``aclk`` with clock tree arcs, 632 timing arcs,  clock lacks its clock tree arcs, or
                 no arc on ``scan_en`` and ``test_mode``          ``scan_en`` or ``test_mode`` has an
                                                                  arc
Liberty, test    at each corner as the functional model, 638      as for the functional model, or
                 timing arcs, ``scan_en`` setup and hold to       ``scan_en`` lacks a setup or hold
                 both clocks, setup on each ``scan_in`` and       arc to a clock, a ``scan_in`` its
                 clock-to-output on each ``scan_out`` to the      setup arc or a ``scan_out`` its
                 clock of its chain, no arc on ``test_mode``      clock-to-output arc to the clock of
                                                                  its chain, or ``test_mode`` has an
                                                                  arc
SPEF             at each corner design ``twfl``, 54,629 nets,     the design differs, a file has no
                 unit 1.12, 1 and 0.88 pF                         net, or the net counts differ
Clock latency    ``clk`` and ``aclk`` at each corner              a clock is missing
GDS              66.8 MB, structure ``twfl`` present              the structure is missing
================ ================================================ ===================================

1.4 Antenna Diodes at the Inputs
--------------------------------

Every input port, clocks and resets included, has an antenna diode
(``sg13g2_antennanp``) on its net beside the first gate that its pin reaches
inside the block. The global routing stage of the layout places one for each
input port, 201 in all, and stops if any input lacks one. In run pnr-16 the
diodes stand 1.58 um from their gate pin on average and 10.57 um at most. A
long wire of the chip to an input pin is therefore protected by that diode.
The LEF gives the diffusion area of every pin for the chip's antenna check
(2.02 um2 on each input and about 0.71 um2 on each output in run pnr-16).

2. Clocks and Resets
====================

2.1 Clocks
----------

``clk`` and ``aclk`` come from one source. ``aclk`` is ``clk`` divided by 2,
and each of its rising edges coincides with a rising edge of ``clk``. The
block times every path between the two clocks as synchronous, without a
synchronizer. The clocks of releases 1.0 to 1.2 are listed below, and
section 2.3 gives those of release 2.0.

=========== ========== =========== ========= ======================================
Clock       Pin        Frequency   Period    Domain
=========== ========== =========== ========= ======================================
core        ``clk``    117.5 MHz   8.51 ns   everything except the AXI slave
AXI         ``aclk``   58.75 MHz   17.02 ns  AXI4-Lite slave
scan shift  both       25 MHz      40 ns     every scan chain, mode ``shift``
=========== ========== =========== ========= ======================================

The rising edges of ``clk`` and ``aclk`` must reach their pins within 0.5 ns
of each other, in either direction, at every corner and in both modes. The
constraints of the block add this skew to the setup and hold uncertainty of
every path between the two clocks, on top of the 0.25 ns (setup) and 0.05 ns
(hold) that every path carries. The limit holds at the pins. The chip must
therefore balance its clock tree to the two pins and not to the registers
inside. Their mean insertion delays differ by about 0.1 ns at the slow
corner in run pnr-23, and by about 1.1 ns in release 1.x (run pnr-19). A
tree balanced to the clock tree arcs of the timing models would bring
``aclk`` to its pin that much later than ``clk``.

The insertion delay from each clock pin to the clock pins of the registers
and SRAM macros of run pnr-23 is given below, the spare flip-flops
included. The figures are for the rising edge, without derates and with a
sharp edge at the pin, as the clock latency reports of the hand-off give
them, and the timing models carry the same figures in their clock tree
arcs, as a function of the edge at the pin. The minimum of ``clk`` is that
of an SRAM macro, which is clocked ahead of its read data registers. With
``sg13g2_buf_4`` driving the pins, the derates of the constraints and the
extracted parasitics, the own check ``check-clock-tree`` gives a mean late
arrival at the flip-flops of 1.877 ns for ``clk`` and 1.778 ns for ``aclk``
at the slow corner, and of 0.823 ns and 0.746 ns at the fast corner.

========= =============== ========== ========== ========== ==========
Corner    Conditions      ``clk``    ``clk``    ``aclk``   ``aclk``
                          min        max        min        max
========= =============== ========== ========== ========== ==========
slow      1.08 V, 125 C   1.545 ns   1.822 ns   1.632 ns   1.692 ns
typical   1.20 V, 25 C    0.991 ns   1.199 ns   1.015 ns   1.061 ns
fast      1.32 V, -40 C   0.691 ns   0.849 ns   0.678 ns   0.717 ns
========= =============== ========== ========== ========== ==========

2.2 Resets
----------

``rst_n`` resets the core domain and ``aresetn`` the AXI domain. Both are
asynchronous and active low. Each reaches its domain through a two-stage
synchronizer clocked by that domain, so both clocks must run while either
reset is low. The requirements on the reset pins are listed below.

================== ================================ ================================
Requirement        ``rst_n``                        ``aresetn``
================== ================================ ================================
Clocks while low   ``clk`` and ``aclk`` running     ``clk`` and ``aclk`` running
Shortest pulse     3 ``clk`` cycles (25.53 ns)      3 ``aclk`` cycles (51.06 ns)
================== ================================ ================================

The AXI slave also resets fully after a shorter ``aresetn`` pulse of at
least 1 ns, even one that spans no ``aclk`` edge.

At power-up both resets must be applied together, with both clocks running,
for at least 8 AXI cycles (136.16 ns). The registers that sequence the core
reset have no reset of their own and take their state from the sampled
``rst_n``, and the core reset waits for the AXI slave to be idle.

The AXI slave holds its response valids low while ``aresetn`` is low, as the
AXI protocol requires of a slave (design review finding R19).
``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``, ``s_axi_bvalid`` and
``s_axi_rvalid`` fall within 3 ns after ``aresetn`` falls, without waiting
for an ``aclk`` edge. They stay low until the readies rise again at the
fourth ``aclk`` edge after the first one at which ``aresetn`` is high, or
later when the core is in reset. A response that was pending when
``aresetn`` fell is dropped. The fall passes through clear pins, which static
timing leaves out, and the own check ``check-reset-arcs`` times it. In run
pnr-19 it took at most 1.72 ns at the slow corner and 0.67 ns at the fast
corner (``s_axi_rvalid`` at both). The twfl Interface Specification,
section 6 gives this behaviour in full.

The core reset is sequenced with the AXI slave, so that the slave accepts no
transfer while the core is in reset. The sequence and the outputs during it
are given in the twfl Interface Specification, section 6.

The functional timing models give ``rst_n`` and ``aresetn`` a setup arc to
their own clock and no hold arc. The arc comes from the bound that the
constraints set on the reset wire inside the block. Both pins end in
synchronizers, and an edge that misses the arc takes effect at most one clock
edge later. The test models, in which the synchronizers are bypassed, give
both pins a hold arc as well (section 1.1).

2.3 Speed Grades
----------------

Releases 1.0 to 1.2 serve a chip that clocks the block at 117.5 MHz.
Release 2.0 serves one at 130 MHz, with ``clk`` at 7.69 ns and ``aclk`` at
15.38 ns, still divided 2:1 with rising edges aligned, and scan shift at
25 MHz as before. Its layout serves 117.5 MHz as well. Release 2.0 keeps the
outline of 2,231.52 x 1,394.82 um, the 319 signal pins on the north edge in
the frozen order, the supply pins ``VDD`` and ``VSS`` on TopMetal1 and the
signal layers Metal1 to Metal5, so it takes the same slot of the chip
floorplan and the same landing of the chip's TopMetal2 grid. Its base
layers are new (twfl Specification, section 9).

Each release and the runs that time it are listed below. The layouts of
releases 2.0 and 2.1 are timed at both periods. Release 2.1 keeps every
view's pins, outline and supply pins and replaces release 2.0 in the same
slot, at lower power (section 4).

======= ========= ========================= ================== ============
Release Grade     Layout                    Periods timed      Run
======= ========= ========================= ================== ============
1.0     117.5 MHz first layout              8.51 and 17.02 ns  pnr-17
1.1     117.5 MHz base-layer change of 1.0  8.51 and 17.02 ns  pnr-20
1.2     117.5 MHz metal-only change of 1.1  8.51 and 17.02 ns  pnr-22
2.0     130 MHz   new base layers           7.69 and 15.38 ns, pnr-24
                                            sign-off
2.0     117.5 MHz the layout of release 2.0 8.51 and 17.02 ns, pnr-24
                                            timing run
2.1     130 MHz   new base layers, power    7.69 and 15.38 ns, pnr-28
                  recovery                  sign-off
2.1     117.5 MHz the layout of release 2.1 8.51 and 17.02 ns, pnr-28
                                            timing and power
3.1     130 MHz   functional ECO of 2.1 and 7.69 and 15.38 ns, pnr-34
                  of ``twfl_compact`` 3.0   sign-off
3.1     117.5 MHz the layouts of release    8.51 and 17.02 ns, pnr-34
                  3.1                       timing and power
======= ========= ========================= ================== ============

A chip that runs release 2.0 or 2.1 at 117.5 MHz uses the same views. The arcs of
the timing models do not depend on the period, and the paths inside the
block at the longer periods are covered by the timing run in the table.

The figures of these notes that follow from the period take the values
below at release 2.0. Every other limit in ns, the port budgets of
section 3, the pin skew limit of section 2.1 and the transition limits of
section 3.1 included, holds at both grades.

============================================== ======= =========== ===========
Figure                                         Section Release 1.x Release 2.0
============================================== ======= =========== ===========
shortest ``rst_n`` pulse, 3 ``clk`` cycles     2.2     25.53 ns    23.07 ns
shortest ``aresetn`` pulse, 3 ``aclk`` cycles  2.2     51.06 ns    46.14 ns
both resets at power-up, 8 ``aclk`` cycles     2.2     136.16 ns   123.04 ns
test ports on ``clk``, 25% of the period       3       2.13 ns     1.92 ns
test ports on ``aclk``, 25% of the period      3       4.26 ns     3.85 ns
============================================== ======= =========== ===========

In release 2.0 the ``aclk`` tree is built to the mean insertion delay of
the ``clk`` tree, so the two clocks reach their registers within about
0.1 ns of each other, against about 1.1 ns in release 1.x (section 2.1).
The chip must still balance its tree to the two pins, within the 0.5 ns of
section 2.1, and not to the clock tree arcs of the models. The spare cells
and the decap of release 2.0 are placed afresh (twfl Specification,
section 9.8), and a metal-only change of release 2.0 starts from its own
routed layout.

The measured figures of sections 1.3, 2.1, 4.1, 5 and 6 are those of
release 2.0 (run pnr-23), except where the text names release 1.x or
release 2.1. The
other measured figures are those of release 1.x, and each names its run.
They are the arcs of the test pins in section 1.1, the input diodes in
section 1.4, the fall of the AXI outputs in section 2.2, the supply pins,
power and static drop at the start of section 4, and the figures of
section 7. Those of release 2.0 come from its own runs, and its hand-off
views carry them.

3. Ports
========

Every port sits on the north edge, from west to east in the frozen order of
the twfl Interface Specification, section 1. The pins alternate between
Metal2 (160 pins, starting with ``smp_valid``) and Metal4 (159 pins). Each
pin is 0.20 x 1.00 um and touches the north edge, and the pins lie at a pitch
of 6.72 to 7.20 um from x = 8.06 um to x = 2,223.46 um.

Every output is driven by a register. The block was timed with every input
driven by ``sg13g2_buf_4`` and every output loaded with 10 fF, and each
output is assumed to see a load of at least 10 fF. The timing models take
the input transition and the output load from the chip, up to 0.3 pF on each
output.

The block assumes the budgets outside it that are listed below. They count
from the clock edge at the registers, taken at the register of that clock
whose arrival is nearest the mean. The timing models hold the part of each
path inside the block, clock tree included, and chip timing with them checks
these paths directly.

============ ========= ============================= ==================================================
Group        Clock     Budget outside the block      Ports
============ ========= ============================= ==================================================
samples      ``clk``   input 3.4 ns                  ``smp_valid``, ``smp_ia``, ``smp_ib``, ``smp_ic``
time of day  ``clk``   input 4.25 ns                 ``tod_ns``
trip         ``clk``   output 3.8 ns                 ``trig_flag``
event        ``clk``   output 3.8 ns                 ``evt_valid``, ``evt_last``, ``evt_data``
event        ``clk``   input 3.8 ns                  ``evt_ready``
AXI          ``aclk``  input and output 9.4 ns       ``s_axi_*``
test, core   ``clk``   2.13 ns (25% of the period)   ``scan_en``, ``test_mode``, ``scan_in[6:0]``,
                                                     ``scan_out[6:0]``
test, AXI    ``aclk``  4.26 ns (25% of the period)   ``scan_in[7]``, ``scan_out[7]``
resets       none      asynchronous (section 2.2)    ``rst_n``, ``aresetn``
============ ========= ============================= ==================================================

In the shift mode every port other than the clocks gets 10 ns (25% of the
40 ns period) outside the block, against ``clk`` or ``aclk`` by domain.

3.1 Transition Limits
---------------------

From release 1.1 the block holds every data transition to 1.0 ns, about an
eighth of the core period at the slow corner, and every clock transition to
0.30 ns, below the 0.38 ns that the SRAM clock pins allow. The limits apply
in both modes and are set in ``twfl_limits.sdc``, which the written-back SDC
files of section 1 include. They hold at the ports too, so the chip must
bring every input to its pin within 1.0 ns and ``clk`` and ``aclk`` within
0.30 ns at the slow corner.

4. Power
========

The block has one supply pair, ``VDD`` and ``VSS``, at 1.2 V nominal, and is
timed from 1.08 V to 1.32 V (section 1.2). The supply stripes of the SRAM
macros, the array supply included, are joined to ``VDD`` inside the block,
so there is no second supply. The supply pins are the TopMetal1 straps of the
grid of the block. They are listed below as the LEF of run pnr-16 gives
them.

======= ======== ========== ======= ========= ========= ============================
Pin     Use      Layer      Shapes  Width     Pitch     Extent
======= ======== ========== ======= ========= ========= ============================
``VDD`` power    TopMetal1  29      5.00 um   75.60 um  y = 7.34 to 1,387.89 um
``VSS`` ground   TopMetal1  30      5.00 um   75.60 um  y = 7.34 to 1,387.48 um
======= ======== ========== ======= ========= ========= ============================

The straps run from south to north over the full core height, with ``VDD``
and ``VSS`` alternating 37.80 um apart. The chip's TopMetal2 grid lands on
them. TopMetal2 is left to the chip and is not used inside the block.

The power of each release on the testbench's sustained workload at the
typical corner (1.2 V, 25 C) is given below, with the run of each figure.
Release 2.1 measures its layout at both grades, the 117.5 MHz figure in the
timing and power run at 8.51 ns.

======= ======================== ============ =========
Release Grade                    Power        Run
======= ======================== ============ =========
1.2     117.5 MHz, 8.51 ns       7.32 mW      pnr-22
2.0     130 MHz, 7.69 ns         8.73 mW      pnr-23
2.1     130 MHz, 7.69 ns         6.29 mW      pnr-27
2.1     117.5 MHz, 8.51 ns       5.69 mW      pnr-27
3.0     ``twfl_compact``,        6.24 mW      pnr-30
        130 MHz, 7.69 ns
3.0     ``twfl_compact``,        5.64 mW      pnr-30
        117.5 MHz, 8.51 ns
3.1     ``twfl_crossings``,      6.30 mW      pnr-34
        130 MHz, 7.69 ns
3.1     ``twfl_crossings``,      5.70 mW      pnr-34
        117.5 MHz, 8.51 ns
3.1     ``twfl_compact_          6.25 mW      pnr-34
        crossings``, 130 MHz
3.1     ``twfl_compact_          5.65 mW      pnr-34
        crossings``, 117.5 MHz
3.3     ``twfl_crossings``,      6.32 mW      pnr-38
        130 MHz, 7.69 ns
3.3     ``twfl_crossings``,      5.71 mW      pnr-38
        117.5 MHz, 8.51 ns
3.3     ``twfl_compact_          6.27 mW      pnr-38
        crossings``, 130 MHz
3.3     ``twfl_compact_          5.67 mW      pnr-38
        crossings``, 117.5 MHz
======= ======================== ============ =========

Of the 6.29 mW of release 2.1, 2.83 mW is in the clock network, 0.25 mW in
the six macros and 0.02 mW is leakage. The static drop of release 2.1 is
0.37 mV (0.031%) on the worse rail (run pnr-27). Section 4.3 gives both
during a search, the block's peak. The power and the static drop of run
pnr-19 of release 1.x are given below against their limits.

============================================ ====================== ==============
Figure                                       Run pnr-19             Limit
============================================ ====================== ==============
Power, sustained workload                    7.32 mW
Static drop on ``VDD``                       0.22 mV (0.02%)        36 mV (3%)
Static drop on ``VSS``                       0.43 mV (0.04%)        36 mV (3%)
Share of the 3% left to the chip             35.6 mV (2.96%)
============================================ ====================== ==============

The sign-off IR check feeds each rail over all of its TopMetal1 pins. The
figure is therefore the drop inside the block alone, from those pins to the
cells. The drops of the chip's grid and package add to it and must stay
within the share left to the chip on each rail.

4.1 Decap
---------

Release 2.1 carries 13,434 decap cells with an area of 156,448 um2 and
431 pF (run pnr-27), placed the same way. Release 2.0 carries 13,428 decap
cells (``sg13g2_decap_8`` and
``sg13g2_decap_4``) with an area of 156,394 um2 and a capacitance of 431 pF
(run pnr-23), placed before detailed routing. Each cell's capacitance comes
from an AC simulation of its devices with the kit's typical models at 1.2 V
(35.5 fF for ``sg13g2_decap_8``, 17.9 fF for ``sg13g2_decap_4``). The target
of 430 pF is ten times the 43 pF that the block switches in a core cycle at
7.28 mW. At 130 MHz the power rises with the clock, so the charge switched
in a cycle, and with it the target, stays the same.

The target is shared out over 150 um bins by logic area, and in each bin
decap takes at most half of the free sites outside a reserve of 3.84 um at
every cell edge. What a full bin cannot take goes to the bins with room, and
a pass that falls short of the target is placed again over a larger area,
in up to three passes. The layout is not built with less than 300 pF. The
free sites left, 1,024,575 um2 or 49.2% of the rows, hold plain fill,
which a later base-layer change can replace with buffers.

Releases 1.1 and 1.2 carry 10,879 decap cells with 123,911 um2 and about
340 pF (run pnr-19). Their bins took at most their share of the target in
one pass, so the bins with the most logic, which have the least room, fell
short.

4.2 Fill
--------

Metal fill and density are left to the chip. The GDS of the block holds no
metal fill, and the kit's density rules were not run on it. The SPEF files
hold no fill capacitance.

4.3 Power During a Search
-------------------------

The power of section 4 is the mean over the whole workload, in which the
search is busy for 24,776 of 268,074 core cycles (9.2%). While a search
runs, the lanes, the peak unit and the reads of two rings switch in every
cycle, so the search is the block's peak, and the chip's grid must carry it.
``make power-search`` measures it. The workload is first run on the RTL with
a probe that prints the busy span of each search, from the ``clk`` edge that
sets ``busy_q`` of ``twfl_search`` to the edge that clears it. The sign-off
power and drop checks then count the activity of that span alone on the
final layout. The RTL run ends at 2,061,493.905 ns for ``twfl`` and at
2,061,555.425 ns for ``twfl_compact``, as the sign-off's run of each final
netlist does, so the spans hold for both. The searches of the workload at
7.69 ns are listed below. Those of ``twfl_compact`` come from its RTL, built
with the define ``TWFL_COMPACT``, whose search takes 5 cycles more.

================ ====== ============= ================== ================== ===================
Product          Search Case          From               To                 Length
================ ====== ============= ================== ================== ===================
``twfl``         1      ``ag_fault``  931,086.975 ns     1,026,350.695 ns   95,263.72 ns,
                                                                            12,388 cycles
``twfl``         2      ``abc_fault`` 1,963,377.195 ns   2,058,640.915 ns   95,263.72 ns,
                                                                            12,388 cycles
``twfl_compact`` 1      ``ag_fault``  931,086.975 ns     1,026,389.145 ns   95,302.17 ns,
                                                                            12,393 cycles
``twfl_compact`` 2      ``abc_fault`` 1,963,407.955 ns   2,058,710.125 ns   95,302.17 ns,
                                                                            12,393 cycles
================ ====== ============= ================== ================== ===================

The power and the worst static drop of each rail at the typical corner
(1.2 V, 25 C) and 7.69 ns are given below, over each search and over the
whole workload. The ``twfl`` figures are those of the layout of release 2.1
(DEF md5 40aefe4a), and the ``twfl_compact`` figures those of the layout of
run pnr-30 of release 3.0 (DEF md5 1bc38992). The drop is that of the block
alone, fed over its TopMetal1 pins, against the limit of 36 mV (3%) on each
rail.

================ =========== ======== ================== ================== ==================
Product          Window      Run      Power              Drop on ``VDD``    Drop on ``VSS``
================ =========== ======== ================== ================== ==================
``twfl``         workload    pnr-27   6.29 mW            0.32 mV (0.027%)   0.37 mV (0.031%)
``twfl``         search 1    pnr-28a  24.82 mW           0.43 mV (0.036%)   0.37 mV (0.031%)
``twfl``         search 2    pnr-28b  25.02 mW           0.42 mV (0.035%)   0.37 mV (0.031%)
``twfl_compact`` workload    pnr-30   6.24 mW            0.26 mV (0.022%)   0.42 mV (0.035%)
``twfl_compact`` search 1    pnr-30a  25.52 mW           0.45 mV (0.037%)   0.62 mV (0.051%)
``twfl_compact`` search 2    pnr-30b  25.65 mW           0.45 mV (0.038%)   0.62 mV (0.052%)
================ =========== ======== ================== ================== ==================

During a search ``twfl`` thus draws about 25 mW, 20.8 mA at 1.2 V, four
times its mean. The search unit takes 16.06 mW of the 24.82 mW of search 1,
12.71 mW of it in its registers, the clock network 6.26 mW and the macros
0.74 mW (run pnr-28a, summed by ``make power-sums``). The worst drop rises
far less than the power, because it is set locally at a single cell. On
``VSS`` that cell is the clock leaf buffer ``clkbuf_leaf_1_clk`` in all
three runs, and on ``VDD`` during a search it lies in the lane column near
(1,075, 420) um. The mean drop over ``VDD`` rises with the power, from
0.013 to 0.050 mV. During a search the chip
keeps 35.57 mV of the 3% on the worse rail.

``twfl_compact`` draws 0.70 mW more than ``twfl`` in search 1 and 0.63 mW
more in search 2, about 3%. Its search unit takes the same 16.06 mW (run
pnr-30a). The difference lies in the clock tree below the gates, 4.22 mW
against 3.80 mW, and in the one 1024x64 macro that the search reads,
0.96 mW against 0.74 mW for the two 512x64 macros of the ring in ``twfl``.
On ``VSS`` the worst drop of the derivative lies at the root buffer of the
tree of the search's template gate (``clkbuf_0__00327_``, a
``sg13g2_buf_16`` at (1,429, 378) um), whose gate is open in 99.4% of the
cycles of a search. On ``VDD`` it lies in the lane column near
(1,176, 390) um. During a search the derivative keeps 35.38 mV of the 3% on
the worse rail.

The figures are static averages over 95 us, so the current within a cycle
and any glitch power are not in them.

5. Test
=======

Every flip-flop is a scan flip-flop and lies on one of eight chains,
7,173 in all, the 64 spare flip-flops of section 6 included. Chains 0 to 6
shift on ``clk`` and chain 7 on ``aclk``, and no chain changes clock. The
chains are stitched by location after global placement and the placement of
the spares, and their lengths in run pnr-23 are listed below.

====== ========= ================= ================== ========
Chain  Clock     Input             Output             Length
====== ========= ================= ================== ========
0      ``clk``   ``scan_in[0]``    ``scan_out[0]``    1,003
1      ``clk``   ``scan_in[1]``    ``scan_out[1]``    1,003
2      ``clk``   ``scan_in[2]``    ``scan_out[2]``    1,004
3      ``clk``   ``scan_in[3]``    ``scan_out[3]``    1,003
4      ``clk``   ``scan_in[4]``    ``scan_out[4]``    1,004
5      ``clk``   ``scan_in[5]``    ``scan_out[5]``    1,003
6      ``clk``   ``scan_in[6]``    ``scan_out[6]``    1,004
7      ``aclk``  ``scan_in[7]``    ``scan_out[7]``    149
====== ========= ================= ================== ========

In release 1.x the spare flip-flops lay outside the chains, which held the
other 7,106 flip-flops (994 or 995 on each chain of ``clk`` and 143 on that
of ``aclk``, run pnr-16). Release 1.2 adds its three used spares to chains
of ``clk`` (section 6.1). In the products with the crossing counters the
counters of release 3.1 and the held arrival of release 3.3 join chains of
``clk``, which then hold 1,019 to 1,020 flip-flops on ``twfl_crossings`` and
991 on ``twfl_compact_crossings`` (run pnr-38).

In the shift mode ``scan_en`` and ``test_mode`` are 1, and both clocks run
at 25 MHz from one source within the pin skew limit of section 2.1. The
shift SDC gives this mode. While ``scan_en`` is 1 every clock gate passes its
clock. ``test_mode`` bypasses the reset synchronizers, so the reset pins
drive the clear pins of the flip-flops directly. ``rst_n`` and ``aresetn``
must therefore be held high while the chains shift.

The SRAM macros are in no chain. Their BIST ports are tied inactive, and
memory test goes through the record window (twfl Interface Specification,
section 3.2).

6. Spare Cells
==============

Release 2.0 holds 896 spare cells in 64 clusters for a metal-only change
after tape-out. They were placed with the logic, after global placement, so
the clock trees, repair and routing of the release include them. Each
cluster holds the cells listed below, with four ``sg13g2_tielo`` cells that
tie its inputs low (256 in all).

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

Of the 64 clusters, 52 are shared out over 150 um bins by the number of
logic cells in each, so that their density follows the logic. Six more stand
among the cells of the register file (``u_regs``) and six among those of the
AXI slave (``u_axi``), where changes of the host interface land. The lane
column holds 11 clusters and the north band 53 (run pnr-23), none of them
inside a lane slice or a macro halo. Within 75 um of a cell of ``u_regs``
lie 20 clusters, and within 75 um of a cell of ``u_axi`` 7.
``twfl_spares.txt`` in the hand-off is the spare list of the final layout.
It lists every spare and tie cell with its cell, place and orientation, and
for each spare flip-flop its clock, leaf net and the clock gate ahead of
that leaf, which is ``free`` for all of them. The spares and the decap are
drawn by ``make spares-image``.

Every input of a spare gate is tied low and every output is left open. The
gates, their tie cells and their tie nets are kept from repair, so the flow
neither sizes nor removes them. Each spare flip-flop hangs on a free-running
leaf of the clock that most flip-flops near it use, 58 on ``clk`` and 6 on
``aclk``. Its ``RESET_B`` is on a net of that domain's
internal reset tree and its ``D`` is tied low, so it is cleared with its
domain and holds 0 in functional operation. It lies in a scan chain of its
clock (twfl Floorplan, section 7), so scan tests it.

A metal-only change uses a spare as follows.

* A gate is cut from its tie net and its inputs and output are joined to the
  nets of the fix. The tie cells stay on the inputs that the fix leaves
  tied. The tie-high cell gives the fix a constant 1, and the delay cell
  serves a hold fix.
* A flip-flop keeps its clock, its reset and its place in the chain. Its
  ``D`` joins the fix, and its ``Q`` drives the fix as well as the next
  flip-flop of the chain, within the fanout limit of 8. A register with an
  enable holds its value through a spare mux. A register without reset
  takes its ``RESET_B`` from the tie-high cell.
* A flip-flop that needs a gated clock moves its clock pin to a leaf behind
  that gate with fewer than 8 sinks. A flip-flop needed in the other domain
  moves its clock pin to a free-running leaf of that clock, its ``RESET_B``
  to that domain's reset tree, and its place to a chain of that clock. The
  tree's insertion delay at the new leaf must then be checked against the
  registers that the fix talks to.

A change is signed off again as an ECO of this layout, with its own timing,
DRC and LVS.

6.1 Release 1.2
---------------

Release 1.2 adds the register ``FLAG_MASK`` at 0x0030 with the spares of
release 1.1 and changes no base layer. While a bit is set, that mode's
``trig_flag`` is low, and nothing else of the block changes (twfl Interface,
section 3.3). The mask loads at the ``clk`` edge at which the core
acknowledges the write, at least one ``clk`` cycle before ``s_axi_bvalid``
rises, so once software has the write response the new mask is at the
port. ``trig_flag`` is now a flag register gated by a mask register. Both
are ``clk`` registers, the output is timed against its budget of 3.8 ns
through the gate, and the chip samples it with ``clk`` as before. The
floorplan document, section 12, gives the method and the cells used.
Release 2.0 has ``FLAG_MASK`` in its logic from synthesis on (twfl
Specification, section 9), so none of its spares is used.

The table below gives the spares of release 1.2 by kind, in the clusters of
release 1.1. ``twfl_spares.txt`` in the hand-off of release 1.2 lists each
spare with its place and, in the column ``Use``, the patch cell that took
it, or ``free``.

=================== ==== ==== ==========================================
Cell                Used Left Clusters used
=================== ==== ==== ==========================================
``sg13g2_inv_2``    3    125  33, 45, 61
``sg13g2_buf_4``    3    61   47, 50, 61, by the mask bits
``sg13g2_nand2_2``  10   118  15, 32, 45, 47, 60, 61
``sg13g2_nor2_2``   13   115  15, 45, 47, 49, 50, 60, 61
``sg13g2_a21oi_2``  0    64
``sg13g2_a22oi_1``  1    63   47
``sg13g2_xor2_1``   6    58   33 to 35, 47 to 49
``sg13g2_mux2_2``   10   54   31, 32, 34, 36, 44, 47, 48, 50, 61, 62
``sg13g2_sdfrbp_1`` 3    61   47, 50, 61
=================== ==== ==== ==========================================

48 of the 64 clusters are untouched. The 16 used clusters lie around the
register file and the flag registers, between x = 660 and 1,580 um and
y = 670 and 1,290 um, where a later change of the register file finds
fewer spares. In clusters 47 and 61, the two busiest, no NAND2, mux,
buffer or flip-flop is left. Every used spare flip-flop is in a scan
chain, so three chains of ``clk`` are one flip-flop longer.

6.2 The Next Metal-Only Change
------------------------------

A change after release 2.0 starts from its routed database of stage 13,
``build/twfl/pnr/13_eco.odb``, which ``make eco`` builds. The change is a
patch of its own in ``eco/``, and the command below runs stage 14 on that
database with the chain order of stage 8 (twfl Floorplan, section 12).

::

    make metal-eco ECO_PATCH=eco/NAME.tcl

``make handoff`` with the same ``ECO_PATCH`` then builds the views from
stage 14. Its ``twfl_spares.txt`` adds the column ``Use``, which names the
patch cell that took each spare, or ``free``. All 896 spares of release 2.0
are free at the start. Used spares keep their dont-touch mark, like the
free ones, so repair never changes them. The sign-off of the change runs its
frozen check against the layout of release 2.0, with the base layers kept.

The patch of release 1.2, ``eco/flag_mask.tcl``, names spares of release
1.1. It serves only the rebuild of release 1.2 from its own commit, by
``make release-1.2``, and does not apply to release 2.0.

7. What the Views Do Not Show
=============================

The following facts are not visible in the views, or easily missed in them.

* The paths between ``clk`` and ``aclk`` inside the block are timed inside
  it with the 0.5 ns pin skew and do not appear in the timing models. The
  chip must hold the pin skew of section 2.1 and balance the two clocks at
  the pins.
* Static timing leaves out the arcs from a clear pin to the register output.
  The own check ``check-reset-arcs`` times the paths through them, which are
  the internal resets into the other domain and the fall of the five AXI
  outputs after ``aresetn`` falls (section 2.2). The timing models are
  written without these arcs and hold no arc from ``aresetn`` to these
  outputs. With them, the functional models of the layout of release 1.0
  (run pnr-17) also took the assertion of the internal resets for a late
  clock-to-output arc of every output that they clear, 6.99 ns on
  ``evt_data`` at the slow corner against 2.30 ns without.
* Each mode is timed at the chip with its own models: the functional mode
  with ``twfl_<corner>.lib``, written with ``scan_en`` and ``test_mode`` at
  0, and a test with ``twfl_test_<corner>.lib``, written with ``test_mode``
  at 1 and ``scan_en`` free. Both name the cell ``twfl``, so one timing
  session reads the models of one mode only. In functional operation the
  chip must hold ``scan_en`` and ``test_mode`` at 0. In a test it must hold
  the following:

  - ``test_mode`` is static and has no arc in either model. It must be set
    to 1 before a test starts and held until the test ends.
  - ``scan_en`` switches between shift and capture, and the test model
    times it against ``clk`` and ``aclk`` at the shift frequency.
  - ``rst_n`` and ``aresetn`` must be held high while the chains shift
    (section 5).

* Capture with ``test_mode`` at 1 and ``scan_en`` at 0 is not a mode of the
  block's own sign-off, which times ``func`` and ``shift``. The test models
  hold its arcs at the ports. Inside the block, the slow test model of the
  layout of release 1.0 (run pnr-17) gives a minimum period of 8.36 ns for
  ``clk`` and 3.40 ns for ``aclk`` with ``scan_en`` free, against the 40 ns
  of the shift clock. Hold inside the block was not checked for capture, and
  capture was not simulated. The shift is simulated without timing. No test
  patterns and no chain order file are handed off, and the order of each
  chain follows from the netlist.
* The SDC files refer each port delay to the clock pin of one register of
  the routed block, so they hold for this layout only. Chip timing uses the
  timing models, and the SDC files record the budgets and exceptions of the
  block.
* The SRAM macros were black boxes to the DRC and LVS of the block. The
  kit's extra DRC rules and its density rules are not part of the routine
  sign-off of the block.
* The netlist has no supply connections and contains fill, decap, spare
  and tie cells.
