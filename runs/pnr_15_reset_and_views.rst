.. ===========================================================================
.. pnr_15_reset_and_views.rst : AXI reset fix, diodes and extraction
.. ===========================================================================

=============================================
Run pnr-15: AXI Reset, Input Diodes and Views
=============================================

Run pnr-15 is the set of partial sign-off runs (``signoff run --only`` with
the logic, timing and layout groups) and own-check runs that led from run
pnr-14 to the closing run pnr-16. Each was made on a layout that ``make
handoff`` had just built from the working tree named below. Two classes
failed on the way, hold at the fast corner and the reset paths through clear
pins, and each was fixed at its cause.

1. AXI Response Valids During Reset
===================================

Design review finding R19 asked for ``s_axi_bvalid`` and ``s_axi_rvalid`` to
be low while ``aresetn`` is low. The fix went through three versions, each
reviewed against the specification before the next.

========= ================================================ ==================================================
Commit    Change                                           Finding of the review or run
========= ================================================ ==================================================
a2c84f3   AND gates of a pin-cleared port reset at the     the gated readies fed the address windows, so the
          five AXI outputs                                 pin reached registers asynchronously (R20); the
                                                           fall had no bound (R21); a pulse between two
                                                           edges lost a response (R22)
31acb15   port copies of the five outputs, cleared by the  the internal reset cleared the request's payload
          port reset; internal reset samples the port      through clear pins into the core, untimed (R23)
          reset
2e64563   payload reset in the data path, request keeps    own check ``check-reset-arcs`` passes at both
          its clear pin                                    corners
========= ================================================ ==================================================

Static timing leaves the arcs from clear pins to register outputs out, so the
sign-off slack passed on all three. The new own check ``check-reset-arcs``
times them. On the layout of 31acb15 it failed at the slow corner:

.. code-block:: text

    path                     check      slack      paths  endpoint
    AXI reset into the core  max       -1.936        390  u_regs.armed_q$_DFFE_PN0P_/D
    core reset into AXI      max        1.186         67  u_axi.req_addr_q[6]$_DFF_PN0_/D
    Reset arc check at slow: 1 failed.

The worst path ran from the internal AXI reset through the clear pin of
``u_axi.wdata_q[19]`` and three hold delay cells into the core. With the
payload reset in the data path, the only clear arc into the core is that of
the request, and the check passed on the next layout:

.. code-block:: text

    AXI reset into the core  max        0.768         75  u_regs.rdata_q[5]$_DFF_PN0_/D
    core reset into AXI      max        0.765         67  u_axi.u_gate_req_addr.u_cell/GATE
    s_axi_rvalid             1.703      3.000

A first try that also gave the request a synchronous reset let a write that
the master held through the reset land one edge later, which the bench's
``test=reset_axi`` caught (``REMOTE_LO after an AXI reset at phase 0 with held
valids dropped in the reset: expected 0x5a000000, seen 0xa5000000``), so the
request keeps its clear pin.

2. Hold After the Input Diodes
==============================

The input port diodes (201 ``sg13g2_antennanp``, one beside the first gate of
each input port) went in at the global routing stage. The first layout with
them failed hold at the fast corner in the functional and the shift mode:

.. code-block:: text

    fail hold/func/fast_1p32V_m40C: -0.018355 ns, u_ring_zero.write_q$_DFF_PN0_/Q
    to u_ring_zero.host_bank_high_q[19]$_DFF_P_/SCD; 2 of 15132 endpoints miss

The same path read +0.096 ns in the flow, so its routed-design repair did not
run. Timed with sign-off's SPEF in the flow's own timer it read -0.018 ns, so
the gap was in the extraction. The capture clock net ``clknet_leaf_2_clk``
had 1.9 kOhm of summed resistance in sign-off's SPEF and 1.0 kOhm in the
flow's. The wire estimates of the flow set the cut layers to a tenth of
their resistance in the technology LEF (2 Ohm instead of 20 Ohm for Via1 to
Via4), the database keeps those values, and the extraction read them. The
diodes only changed the layout enough for the repair to stay out.

The extraction now restores the LEF's cut resistances for its run, the
routed-design repair runs whenever hold is under its margin, and the hold
margin rose from 0.05 ns to 0.08 ns. The next layout (commit 9901dfe) passed:

=============================== ================= ================= =================
Figure                          pnr-14            diodes, old       diodes, LEF cuts
                                                  extraction        (9901dfe)
=============================== ================= ================= =================
Setup slack, slow               +0.328 ns         +0.392 ns         +0.159 ns
Hold slack, fast                +0.047 ns         -0.018 ns         +0.058 ns
Hold cells, own check           1.09%             0.89%             1.47%
=============================== ================= ================= =================

The setup slack fell with the higher via resistance, which the flow now sees
as sign-off does.

3. Not Checked
==============

These runs left out the bench, coverage, mutants, gate simulation, the rtl
check, DRC and LVS, which the closing run pnr-16 ran.
