.. ===========================================================================
.. pnr_02_channel_blockage.rst : legalizer emptied the ring channels
.. ===========================================================================

=============================================
Run pnr-02: Ring Channel Density Limits
=============================================

Netlist: the first synthesis of the complete RTL, 46,519 cells. Stage reached:
detailed placement.

1. Symptom
==========

Each ring channel carries a placement density limit of 50% so that global
placement leaves tracks for the macro pins. Global placement honoured the
limit and put the ring's read registers in the channels. The legalizer then
moved them all out, up to 524 um, and wire length grew by a fifth:

.. code-block:: text

    average displacement       13.9 u
    max displacement          523.7 u
    original HPWL         2471020.9 u
    legalized HPWL        2933531.5 u
    delta HPWL                   19 %

2. Cause and Fix
================

The legalizer treats a blockage with a density limit as a full blockage. The
detailed placement stage now removes the density limits before legalizing,
once global placement has used them. The floorplan check holds the channel
density to the limit afterwards.

Legalization with and without the limits is compared below.

=========================== ============== ==============
Item                        Limits kept    Limits removed
=========================== ============== ==============
Average displacement        13.9 um        2.1 um
Largest displacement        523.7 um       212.7 um
Wire length growth          19%            2%
West channel density        0%             16.7%
East channel density        0%             17.8%
=========================== ============== ==============

3. Not Checked
==============

Whether later legalizations (clock tree, repair) push cells into the
channels past the limit is not known yet. The floorplan check will show it.
