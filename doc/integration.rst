.. ===========================================================================
.. integration.rst : notes for chip integration of twfl
.. ===========================================================================

=================================
twfl Integration Notes
=================================

1. Hand-Off Views
=================

``make handoff`` builds the views listed below from a clean checkout. They are
written under ``build/twfl/handoff/`` and are not committed.

================ ==================================================
View             Content
================ ==================================================
GDS              routed layout, merged with the kit's cell and SRAM layouts
LEF              abstract with pins, obstructions and supply pins
Liberty          timing views at the slow, typical and fast corners
Netlist          final Verilog netlist with scan
SPEF             extracted parasitics at each corner
SDC              constraints of the modes ``func`` and ``shift``
================ ==================================================

2. Clocks and Resets
====================

``clk`` and ``aclk`` must come from one source, with ``aclk`` divided 2:1 and
its rising edges on rising edges of ``clk``. The block times every path
between them as synchronous, without a synchronizer. The rising edges of
``clk`` and ``aclk`` must therefore reach the block's pins within 0.5 ns of
each other, in either direction, at every corner. The block's constraints add
this skew to the uncertainty of every path between the two clocks, for setup
and hold, in the functional and the scan shift mode. The chip's timing does
not see these paths inside the block, so the chip must hold the pin skew
within that limit. Both clocks must run while ``rst_n`` or
``aresetn`` is applied, because each reset is released through a synchronizer
clocked by its own domain. A reset must be held low for at least three cycles
of its domain's clock. Each reset asserts on a clock edge of its own domain,
so the outputs of a domain reach their reset values only from the second
edge at which its reset pin is low (and the core's up to 32 cycles later, see
the twfl Interface Specification, section 6). At power-up both resets must be
applied together, with both clocks running, for at least 8 AXI cycles,
because the core's reset waits for the AXI slave to be idle.

3. Ports and Budgets
====================

Every port sits on the north edge in the frozen order of the twfl Interface
Specification, section 1. The block assumes the budgets below, counted from
the mean clock arrival at the block's port registers. Each input is assumed
to be driven by ``sg13g2_buf_4`` and each output to see at least 10 fF.

=================================== ========= ==================
Ports                               Clock     Budget outside
=================================== ========= ==================
``smp_*``                           ``clk``   input 3.4 ns
``tod_ns``                          ``clk``   input 4.25 ns
``trig_flag``, ``evt_*`` outputs    ``clk``   output 3.8 ns
``evt_ready``                       ``clk``   input 3.8 ns
``s_axi_*``                         ``aclk``  input and output 9.4 ns
``scan_*``                          both      25% of the period
=================================== ========= ==================

4. Power
========

The block's supplies are ``VDD`` and ``VSS`` at 1.2 V. Their pins are the
TopMetal1 straps of the block's grid, where the chip's TopMetal2 grid lands.
TopMetal2 is not used inside the block. The block's own static drop is
limited to 3% (36 mV) on each rail, and the chip's grid above it must keep
its own share of the drop within the chip's budget, since the drops add.

5. Test
=======

Every flip-flop is a scan flip-flop on one of eight chains, seven in the core
domain (``scan_in[6:0]`` to ``scan_out[6:0]``) and one in the AXI domain
(``scan_in[7]`` to ``scan_out[7]``). In scan shift, ``scan_en`` and
``test_mode`` are 1 and both clocks run at 25 MHz. ``test_mode`` bypasses the
reset synchronizers. The SRAMs' BIST ports are tied inactive, and memory test
goes through the record window.
