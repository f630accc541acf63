.. ===========================================================================
.. pnr_01_grid_channels.rst : power grid stopped on unjoined rail channels
.. ===========================================================================

=============================================
Run pnr-01: Power Grid Channels
=============================================

Netlist: the first synthesis of the complete RTL, 46,519 cells. Stage reached:
power grid, which stopped.

1. Symptom
==========

The first grid put the Metal5 straps at an offset of 0.79 um, meant as the
lower edge of a 2.20 um strap centred in its row. The grid builder stopped
after 74 warnings of this kind:

.. code-block:: text

    [WARNING PDN-0178] Remaining channel (4.8000, 207.6800) - (2256.9600, 223.2400) on Metal1 for nets: VDD
    [WARNING PDN-0178] Remaining channel (4.8000, 226.5800) - (2256.9600, 242.1400) on Metal1 for nets: VSS
    [ERROR PDN-0179] Unable to repair all channels.

A trial that also joined Metal1 to Metal5 built a grid, but it held 74 via
stacks as long as a row (43 of 2,252 um and 31 of 663 um) from the rails up
to the Metal5 straps.

2. Cause and Fix
================

The grid builder's strap offset places a strap's centre line, not its edge.
Every Metal5 strap therefore lay across a row edge and overlapped a rail, and
the overlapped rails were what the builder could not join. The offset is now
half a row (1.89 um), so each strap is centred in its row with 0.57 um of
space to the rails on either side, and no Metal1 to Metal5 join is declared.
The grid then builds without a warning and both nets pass the connectivity
check.

The grid before and after the fix is compared below.

====================================== ================ ================
Item                                   Offset 0.79 um   Offset 1.89 um
====================================== ================ ================
Channel warnings                       74               0
Builder result                         stopped          built
Row-long Metal1 to Metal5 via stacks   74 (with join)   0
Metal1 to TopMetal1 via stacks         6,180            6,180
VDD and VSS connectivity               not reached      all shapes joined
====================================== ================ ================

3. Not Checked
==============

Static IR drop and the grid's DRC were not run. They belong to the routed
database.
