.. ===========================================================================
.. pnr_14_final_pass.rst : sign-off pass after the bench's gap checks
.. ===========================================================================

=============================================
Run pnr-14: Sign-Off Pass After Gap Checks
=============================================

Commit e179d0b. After run pnr-13 only the testbench and the interface
changed. The bench now covers short ``rst_n`` pulses of 1 to 5 cycles, the
AXI reset released during a core reset, and ``CTRL`` writes swept into the
cycle of the common trigger and the cycle in which the fault record is
queued. Each new check was seen to fail on a faulty copy of the RTL made by
hand, as the testbench document says. The interface now states the STATUS
bits in the trigger cycle and the slave's return after the AXI reset, on
which those sweeps rest. ``make signoff`` rebuilt everything from synthesis,
the own checks passed, and the sign-off command gave:

.. code-block:: text

    PASS  bench        15 of 15 items passed, 68 s
    PASS  mutants      2 of 2 items passed, 1356 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS twfl: 30 passed; not applicable: frozen, rebuilt, levels,
    faults

The layout is again that of run pnr-12, so its figures stand unchanged:
setup +0.328 ns, hold +0.047 ns, 51,108 placed cells, hold cells 1.09% of the
cell area, 7.78 mW. Coverage stays at 99.7% of lines and 99.5% of branches,
and the mutants at 27 of 30 and 18 of 20, with the five survivors of
section 7 of the testbench document. What pnr-12 left unchecked stays
unchecked.
