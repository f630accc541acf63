.. ===========================================================================
.. pnr_13_final_pass.rst : sign-off pass at the end of the second review
.. ===========================================================================

=============================================
Run pnr-13: Sign-Off Pass After Bench Work
=============================================

Commit 6dc463d. After run pnr-12 only the testbench and the documents
changed: the bench now holds the AXI readies to the exact release of the core
reset, which catches the reset sequence's surviving mutant of run pnr-12, and
the interface states that release. ``make signoff`` rebuilt everything from
synthesis, the own checks passed, and the sign-off command compared its
figures with ``runs/signoff.csv`` of run pnr-12:

.. code-block:: text

    PASS  record       19 of 19 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 1364 s
    SIGNOFF PASS twfl: 30 passed; not applicable: frozen, rebuilt, levels,
    faults

The layout is the same as in run pnr-12, so every layout and timing figure
is unchanged: setup +0.328 ns, hold +0.047 ns, 51,108 placed cells, hold
cells 1.09% of the cell area, 7.78 mW. The mutants are now 27 of 30 and 18
of 20. The five survivors are explained in section 7 of the testbench
document. What pnr-12 left unchecked (extra and density DRC rules, the chip's
share of the IR drop, 455 compare points on random cycles) stays unchecked.
