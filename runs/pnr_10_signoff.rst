.. ===========================================================================
.. pnr_10_signoff.rst : first whole sign-off run of the routed block
.. ===========================================================================

=============================================
Run pnr-10: First Whole Sign-off
=============================================

Netlist: synthesis of commit ff85c86 with the flow of commit c3dfb9b, 8
lanes, 42,904 cells. Stage reached: GDS, hand-off views and the whole
sign-off run, started by ``make signoff`` from an empty build folder. The
build took 2 min and the sign-off run 59 min on 8 cores, 57 min of which
were the kit's DRC deck with its extra rules.

.. image:: routed.png

1. Layout
=========

The routed layout is summarized below. Slack is from sign-off's own
extraction, at the slow corner for setup and at the fast corner for hold.

=============================== ===================================================
Figure                          Value
=============================== ===================================================
Placed cells                    50,206 and 6 macros, 57.4% of the core
Hold cells                      376, 0.45% of the cell area
Setup slack, slow               +0.733 ns
Hold slack, fast                +0.049 ns (+0.184 ns at slow)
Shift mode                      setup +24.46 ns, hold +0.049 ns
``clk`` tree                    6,966 sinks, 1,389 buffers, 1.55 to 1.77 ns at slow
``aclk`` tree                   136 sinks, 36 buffers, 0.83 to 0.85 ns at slow
Clock skew, port skew           0.141 ns, 0.064 ns
Scan enable tree                7,206 sinks, 16 levels, fanout 8 at most
Global route                    no edge over its real capacity, 0.1% of the die at 100 to 110%
Wire                            2.87 m, 379,852 vias, Metal2 to Metal5
Router violations, antennas     0, 0 (97 jumpers put in by the router)
Power, static drop              7.65 mW, 0.044% on each rail
=============================== ===================================================

The six macros are clocked with the registers: their clock pins arrive
between 1.55 and 1.65 ns at the slow corner, inside the spread of the
``clk`` registers.

2. Verdict
==========

The run ended with the line below. Every layout and timing check passed.

.. code-block:: text

    SIGNOFF FAIL twfl (not signed off): 26 passed; failed: structure,
    crossings, record; open: mutants; not applicable: frozen, rebuilt,
    levels, faults

The failed items are in the sign-off configuration and the bench, not in
the layout:

.. code-block:: text

    FAIL  structure    fail constant_output: 2 constant outputs not listed
                       under [[allow]] what = "constant_output":
                       s_axi_bresp[0], s_axi_rresp[0]
    FAIL  crossings    fail unlisted/func: 3034 crossings with no
                       [[crossing]] entry: u_axi.req_addr_q[11] (aclk) to
                       u_ring_zero.word_q[8] (clk) ...
                       note: if aclk and clk keep a fixed phase, say so:
                       related_clocks = [["aclk", "clk"]]
    ERROR record       runs/signoff.csv has no row for twfl: run once with
                       --record, and commit it
    OPEN  mutants      24 of 30 caught (80%, bar 85%)

The two response bits are 0 for both OKAY and SLVERR, and ``aclk`` is
divided from the source of ``clk`` with aligned edges, so both want an
entry in the configuration with that reason. The mutant bar was met by
later bench work.

3. Not Checked
==============

The static drop was computed with each supply fed over all of its TopMetal1
pins, so it shows the grid inside the block only. The DRC run left the
density rules out, and the macros are black boxes to DRC and LVS.
