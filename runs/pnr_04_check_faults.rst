.. ===========================================================================
.. pnr_04_check_faults.rst : floorplan and slice checks on faulty DEFs
.. ===========================================================================

=============================================
Run pnr-04: Checks on Faulty Layouts
=============================================

Both layout checks were run on copies of the placed DEF of pnr-03 that were
edited by hand. Each exited with status 1 and named every edit.

1. Floorplan Check
==================

In the copy, ``u_ring_alpha.u_sram_0.u_macro`` was turned from MX to R0 and
the pin ``smp_valid`` was moved to the east edge at y = 900 um:

.. code-block:: text

    FAIL  macro u_ring_alpha.u_sram_0  R0, pins south, 4.80,7.56          MX, pins north, west tier 0
    FAIL  pins off the north edge      1                                  0
    FAIL  pins out of order            1                                  0, west to east
    Floorplan check: 3 failed.

2. Slice Check
==============

In the copy, bits 3 and 4 of ``acc_q`` in lane 5 traded places, and bit 0 of
``shift_q`` in lane 2 was moved one slice east:

.. code-block:: text

    Lanes 12, slices 55.33 um wide from 798.88 to 1462.88 um, 780 registers checked.
      lane 2 shift_q[0] at x 984.48 lies outside its slice 909.55 to 964.88
      lane 5 acc_q[4] is not north of bit 3
    Slice check: 2 faults.

The results are summarized below.

=================== ============================ ======== =========
Check               Layout                       Exit     Result
=================== ============================ ======== =========
Floorplan           pnr-03 as placed             0        all passed
Floorplan           macro turned, pin moved      1        3 failed
Slice               pnr-03 as placed             0        passed
Slice               bits swapped, bit moved      1        2 faults
=================== ============================ ======== =========

3. Not Checked
==============

The slice check has not yet run on a routed database, which the flow does
not build yet.
