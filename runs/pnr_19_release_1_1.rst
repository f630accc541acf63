.. ===========================================================================
.. pnr_19_release_1_1.rst : release 1.1 record and release runs
.. ===========================================================================

=============================================
Runs pnr-19 and pnr-20: Release 1.1
=============================================

Run pnr-19 is ``make signoff TOOL_THREADS=8 SIGNOFF_FLAGS=--record`` from a
clean clone at commit 4f32fc0, whose flow is that of commit 0a40905, after
the fixes of the review of run pnr-18. It rebuilt release 1.0 from its commit
for the frozen check, rebuilt the design from synthesis through stages 1 to
13 and the hand-off views, ran the own checks and the sign-off command, and
wrote ``runs/signoff.csv``, in 39 minutes. The last lines of its output:

.. code-block:: text

    All views read and consistent
    Own checks: all passed.
    PASS  frozen       5 of 5 items passed, 557 s
            note: logic: frozen.except allows 64 changes
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS twfl: 29 passed; not applicable: lock, rebuilt, levels,
    faults, record

Run pnr-20 is the release run, ``make signoff TOOL_THREADS=8
SIGNOFF_FLAGS=--release`` from a fresh clone at commit c2f5131 with an empty
``build/``, in 37 minutes. Section 4 gives its result.

1. What Changed
===============

Stages 1 to 11 rebuilt the routed layout of release 1.0 with a DEF identical
to that of ``make release-1.0`` and of run pnr-17. Stage 12 placed 768 spare
cells and 256 tie cells in 64 clusters, 16 in the lane column and 48 in the
north band. Stage 13 read the transition limits and the clear-pin arcs and
began from the release 1.0 layout under them:

.. code-block:: text

    Reset assertion paths of u_core_reset.internal_n_q$_DFF_P_ not timed:
        through 1165 clear pins to 21186 pins of clk
    Reset assertion paths of u_reset_sync_axi.stage_q[1]$_DFF_P_ not timed:
        through 86 clear pins to 434 pins of aclk
    Release 1.0 with the limits and clear-pin arcs of release 1.1:
        setup -1.411 ns, hold 0.102 ns, 700 limit violations
    Buffers and inverters on constant nets: 1084, sized up: 1062
    Decap: 10879 cells, 123911 um2, 340 pF of a target of 430 pF,
        14.4% of the free sites outside the reserves
    Free sites left for fill: 1061021 um2, 51.0% of the rows
    Release 1.1: setup 0.132 ns, hold 0.102 ns, 0 limit violations
    Spare cells: 768 of 768, with 256 tie cells

The setup miss of -1.411 ns was the event outputs after a core reset
(design review R34), which the flow's timing now sees.

2. Figures
==========

The figures of the sign-off command are given below against those of
release 1.0.

=================================== ==================== ====================
Figure                              Run pnr-17           Run pnr-19
=================================== ==================== ====================
Setup slack, slow                   +0.159 ns            +0.284 ns
Hold slack, fast (shift, func)      +0.0583, +0.099 ns   +0.0580, +0.099 ns
Hold slack, slow                    +0.227 ns            +0.226 ns
Placed cells                        51,662               53,028
Cell area, decap aside              871,324 um2          896,110 um2
Utilization, decap aside            57.8%                58.6%
Clock skew, slew at typical         0.177 ns, 66 ps      0.182 ns, 89 ps
Port skew                           0.077 ns             0.075 ns
Power, workload                     7.28 mW              7.32 mW
Static drop, worst rail             0.03% (0.39 mV)      0.035% (0.43 mV)
DRC, LVS, router                    0, clean, 0          0, clean, 0
Frozen check                        not run              passed: 1,366 cells
                                                         added, 1,229 resized,
                                                         823 moved, 0 removed
=================================== ==================== ====================

The own checks gave hold cells 1.77% of the cell area (1.65% in release
1.0), a ``clk`` spread of 0.290 ns at the slow corner against the bound of
0.30 ns, and for the reset arcs at the slow corner: AXI reset into the core
+0.131 ns, core reset into AXI +1.184 ns, into the outputs +0.286 ns, into
the macros +1.502 ns, and the AXI outputs falling at most 1.72 ns after
``aresetn``.

Hold at the fast corner lost 0.3 ps on the same path as in release 1.0,
``rst_n`` into the first stage of the core reset synchronizer in the shift
mode: the capture clock arrives 1.1 ps later, and the port delay, which
counts from the mean clock arrival, 0.9 ps later.

The clock slew at typical rose from 66 to 89 ps and the ``clk`` spread
approaches its bound, because the 64 spare flip-flops hang on leaves of the
tree. The slew stays under the sign-off limit of 150 ps.

3. Release Run
==============

Run pnr-20 gave SIGNOFF PASS with the release bars, with every own check
passed and every hand-off view built and read back. The last lines of its
output:

.. code-block:: text

    All views read and consistent
    Own checks: all passed.
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS twfl: 30 passed; not applicable: lock, rebuilt, levels,
    faults

``report.json`` gives the verdict PASS with ``release`` true and no check
left out. Nothing stands in ``signoff/pending``. ``lock`` was not applicable
because a clone has no locked files beside it. The record check held every
main figure within 2% of run pnr-19, whose figures it repeated, and the final
DEF equals that of run pnr-19 byte for byte (md5 ``414cce43``).

``make drc-extra`` then ran the kit's extra DRC rules alone on the GDS of
run pnr-20: 862 rules, clean, in 65 minutes.

.. code-block:: text

    PASS  drc          3 of 3 items passed, 3896 s
            note: density was not checked

4. Not Checked
==============

Density rules were not run on release 1.1.
The registers without reset that the flow-only exception leaves untimed are
argued, not proved (design review R37). A metal-only change with the spares
was not tried.
