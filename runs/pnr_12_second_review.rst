.. ===========================================================================
.. pnr_12_second_review.rst : sign-off pass after the second review's fixes
.. ===========================================================================

=============================================
Run pnr-12: Second Review Fixes
=============================================

Commit 7dea045, 8 lanes, 43,029 synthesized cells. ``make signoff
SIGNOFF_FLAGS=--record`` rebuilt everything from synthesis to the hand-off
views in about 2 minutes, the own checks passed, and the sign-off command ran
for 31 minutes on 8 cores:

.. code-block:: text

    SIGNOFF PASS twfl: 29 passed; not applicable: frozen, rebuilt, levels,
    faults, record

1. Changes Since Run pnr-11
===========================

A second review of the plan gave six cases (R10 to R15 of the design review)
and a review of their fixes four more (R16 to R19). The changes that reach
the layout are these.

================ ========================================= ==========================================
Item             Cause                                     Change
================ ========================================= ==========================================
core reset       the AXI slave could take a write one      a reset request that the slave sees first,
                 core cycle after the core reset had       and an internal reset that waits three
                 asserted                                  cycles and for the slave's last request
``CTRL``         arming after the trigger discarded the    arming refused from the trigger to the
                 captured fault                            fault record; disarming still allowed
                                                           before the freeze
peak unit        a template of zeros reported a            a lag whose correlation is zero is no
                 reflection at the first lag with energy   candidate
constraints      a pin skew between ``clk`` and ``aclk``   0.5 ns added to the setup and hold
                 was seen by no timing run                 uncertainty between the two clocks
================ ========================================= ==========================================

With the skew in the constraints, the layout of run pnr-11 failed hold on
``aclk`` to ``clk`` paths by 0.32 ns at the fast corner (TNS -40.8 ns, for
example ``u_axi.wdata_q[17]`` to ``u_regs.velocity_q[17]``), in a timing run
of the flow's own on that database. The flow's hold repair now closes them.

The first layout of the new netlist showed two faults of the clock tree,
which were fixed in the flow before this run.

* The flow's limit report gave a slew of 0.41 ns at the clock pin of
  ``u_ring_zero.u_sram_0``, against the macro's 0.38 ns. With extracted wires
  it was 0.59 ns: the leaf buffer stood 423 um from the pin, at (367, 261)
  for a pin at (391, 665), and three other SRAMs shared one leaf buffer in
  the middle of the die. The clock tree stage now buffers a macro clock pin
  whose driver lies more than 100 um away, beside the macro edge.
* A partial sign-off of that layout failed the clock slew at typical:

  .. code-block:: text

      fail slew/func/typ_1p20V_25C: 352.69 ps (at most 150),
      u_ring_beta.host_bank_high_q[51]$_DFF_P_/CLK; 4 of 7099 pins over

  The gated clock of the beta ring's host bank had one leaf net of 0.35 pF
  across two groups of registers, at y = 255 um and y = 690 um. The tree's
  leaf clusters are now held to a span of 100 um. With that, no macro clock
  pin needed its own buffer any more.

2. Figures
==========

The figures below are the sign-off command's, from ``report.json`` of this
run, and the own checks' from the same build, beside those of run pnr-11.

=============================== ======================= =======================
Figure                          pnr-11                  pnr-12
=============================== ======================= =======================
Setup slack, slow               +0.777 ns               +0.328 ns
Hold slack, fast                +0.045 ns               +0.047 ns
Clock skew, port skew           0.139 ns, 0.082 ns      0.255 ns, 0.062 ns
Clock slew at typical           64 ps                   69 ps
Placed cells                    50,609                  51,108
Utilization                     57.5%                   57.8%
Hold cells                      0.46% of cell area      1.09% of cell area
Wire                            2.82 m                  3.01 m
Router and DRC violations       0, 0                    0, 0
Power, sustained workload       7.35 mW                 7.78 mW
Static IR drop                  0.03%                   0.08% (0.96 mV)
Coverage, lines and branches    99.7%, 99.5%            99.7%, 99.5%
Mutants, all and control        27 of 30, 17 of 20      26 of 30, 18 of 20
Trigger latency, search time    7, 12,402 cycles        7, 12,402 cycles
=============================== ======================= =======================

The setup slack fell because the paths between the two clocks carry 0.5 ns
more uncertainty. The worst is the host write data from ``u_axi.wdata_q`` to
the beta ring's ``data_q``, which also carries the delay cells that its hold
needs. The hold cells more than doubled for the same reason, and stay far
below the limit of 8%.

3. Not Checked
==============

The DRC run left out the kit's extra rules and the density rules, and DRC
and LVS took the SRAM macros as black boxes. The static drop was computed
with each rail fed over all of its TopMetal1 pins, so it gives the drop
inside the block only. The ``rtl`` check proved all but 455 of 23,111
compare points, which rest on 20,000 random cycles. Six mutants survived;
one of them, in the reset sequence, releases the core two cycles late, which
the interface's timing of the readies did not yet pin down. They are taken
up in the testbench document.
