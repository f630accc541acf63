.. ===========================================================================
.. pnr_05_supply_pins.rst : unpowered scan output buffers, equivalence
.. ===========================================================================

=============================================
Run pnr-05: Scan Buffers Without Supply
=============================================

Netlist: a later synthesis of the RTL, 46,347 cells (7,409 registers, 121
clock gates) with 12 lanes. Stage reached: detailed placement, in 61 s of
wall time from a clean build folder.

1. Symptom
==========

A static drop estimate on the placed database found eight cells that drew no
current, the first being ``scan_out_buffer_0``. The floorplan check, given a
new item for supply pins, failed on the same DEF:

.. code-block:: text

    FAIL  supply pins off their net    16                                 0
    Floorplan check: 1 failed.

2. Cause and Fix
================

Scan stitching adds one buffer for each ``scan_out`` port, after the grid
stage has joined the supply pins. The stitching stage now joins the supply
pins of new cells by the grid's rules before it saves, and the detailed
placement stage does the same after repair. The floorplan check holds every
supply pin to a net of its kind.

The run before and after the fix is compared below.

=============================== ============= =============
Item                            Before        After
=============================== ============= =============
Supply pins off their net       16            0
Cells drawing no current        8             0
Floorplan check                 1 failed      all passed
Slice check                     passed        passed
=============================== ============= =============

3. Figures
==========

The placement figures, read at the slow corner from placement parasitics
with ideal clocks, are listed below.

=============================== =======================================
Figure                          Value
=============================== =======================================
Core                            2,252.16 x 1,398.60 um, utilization 0.521
Placed cells                    52,451 and 6 macros
Area                            1,790,082 um2 (57%)
Density overflow                0.0988
Setup WNS, TNS                  -0.337 ns, -0.550 ns
Hold WNS (not repaired)         -0.555 ns
Static drop estimate            1.74% on VDD, 1.82% on VSS at 84.5 mW
=============================== =======================================

The failing setup paths end at ``u_ring_zero.host_data_q`` as in pnr-03. The
drop estimate assumed an input activity of 0.1 and fed each net over all its
TopMetal1 straps. It is no sign-off figure.

4. Equivalence
==============

The placed netlist, with ``scan_en`` held at 0 and the scan outputs removed,
was proved equal to the synthesized netlist it came from. This covers the
scan swap, the stitching and the buffers and resizing of placement. The
project's check of the placed netlist against the RTL ended without an
answer after 6.6 minutes, because it found no relation between the
registers. The synthesized netlist's own check against the RTL was not run
here.

5. Not Checked
==============

Routing, the clock tree and hold repair are later stages. The early sign-off
run on the placed DEF was not made.
