.. ===========================================================================
.. bench_01_lanes_16.rst : testbench runs at 16 lanes
.. ===========================================================================

=====================================
Run bench-01: Testbench at 16 Lanes
=====================================

Both products are built at 8 lanes, and the sign-off bench may not override
a parameter, so no test had built the peak unit as it stands above 12 lanes.
There each product of a score compare has a multiplier of its own, with its
own compare adder. With the line that forms that adder's result removed
(``rtl/twfl_peak.v`` line 611), every test of CI passed on commit 6d09d13.
Commit 57f953e adds the own check ``make check-lanes`` (twfl Testbench,
section 5.1), which makes the 12 runs of the design file with ``LANES`` set
to 16 by a second top. Runs bench-01 to bench-01f build no layout.

1. Results
==========

Run bench-01 is the check at commit 57f953e in the clean clone of the CI run
below: ``twfl`` and ``twfl_compact`` inside ``make ci``, and the two products
with the crossing counters after it, in the same clone, each on its patched
tree. All 48 runs passed, and each read ``LANES`` as 16. The table below
gives, for each product, the longest search of its runs against the bound of
``98,304 / LANES + 208`` cycles and the sum of the seconds of its 12 runs
(simulator with 4 threads, compilation included).

========================== ============ ================= =========
Product                    Runs passed  Longest search    Seconds
========================== ============ ================= =========
``twfl``                   12 of 12     6,269 of 6,352    63.7
``twfl_compact``           12 of 12     6,274 of 6,352    58.0
``twfl_crossings``         12 of 12     6,269 of 6,352    66.9
``twfl_compact_crossings`` 12 of 12     6,274 of 6,352    56.8
========================== ============ ================= =========

Three of the lines that the check printed for ``twfl`` in the CI log follow.

.. code-block:: text

   PASS  LANES 16  +test=workload,+period_ns=7.69                 3.1 s  search 6269 cycles, limit 6352
   PASS  LANES 16  +test=lanes,+group=0,+period_ns=7.69          12.6 s  search 6269 cycles, limit 6352
   Every bench run passed at LANES 16.

CI passed on the clean clone of 57f953e, run with ``env -i``, an empty HOME
and a bare PATH, in 6 min 3 s, against 5 min 40 s for commit 8c63de7, and
in the same way on commit d910b18, with the records of these runs, in
6 min 57 s.

2. Failing Inputs
=================

On the working tree of 57f953e, with
``tests/cases/faults/peak_compare_removed.patch`` applied, the ``workload``
run failed with ``unknown value on a core output`` from cycle 127,341 and
the check ended with ``Bench runs failed with LANES set``. With the result
tied to 0 instead, the ``lanes`` run with group 0 failed 40 checks, the
first ``RESULT_LAG lane_pos_00: expected 0x190, seen 0x20``. With the second
top setting 8 lanes, the ``registers`` run printed ``BENCH PASS`` and
``LANES 8``, and the check failed.

Each sign-off configuration names the patch as the fault
``peak_compare_removed``. The sign-off ``faults`` check ran alone
(``--only faults``) on each, from the working tree.

======= ========================== ================================ =======
Run     Configuration              Result                           Seconds
======= ========================== ================================ =======
01a     ``twfl``                   12 of 12 passed                  31
01b     ``twfl_compact``           6 of 6 passed                    40
01c     ``twfl_crossings``         16 of 21, error                  180
01d     ``twfl_compact_crossings`` 10 of 15, error                  179
01e     ``twfl_crossings``         21 of 21 passed                  426
01f     ``twfl_compact_crossings`` 15 of 15 passed                  431
======= ========================== ================================ =======

Runs bench-01c and bench-01d failed on the five faults that patch the copy
of the tree after make has built it. The new lines of ``tb/README.rst``
stand where ``eco/crossings.patch`` takes its context, so two of its hunks
no longer applied and make could not build the copy:

.. code-block:: text

   2 out of 6 hunks FAILED -- saving rejects to file tb/README.rst.rej
   error arrival_read_at_start: the fault's build failed, which is no catch

The hunks of ``tb/README.rst`` in the three patches of ``eco/`` were then
made again against the new text, and the patched tree was compared with the
one before: every file of ``rtl``, ``model``, ``tests`` and ``tb`` is the
same, apart from the new section and lines of ``tb/README.rst`` and the new
files of the check. Runs bench-01e and bench-01f passed with them.

3. Whole Sign-off
=================

Run pnr-40 is ``make signoff`` from a clean clone of commit 76da149, with
the rebased ECO patches and the new check among the own checks of both
signed products, in 35 min. Both products gave SIGNOFF PASS with 32 checks,
faults 21 of 21 and 15 of 15, and every own check passed, ``check-lanes``
included (82 and 69 s). Releases 1.0 to 3.2 and both start layouts rebuilt
with their DEF md5, and the layouts of release 3.3 came out with the DEF
md5 of the release run pnr-39, 04ab331d and 150e0a54, with the same figures
as runs pnr-38 and pnr-39.

.. code-block:: text

   PASS  faults       21 of 21 items passed, 304 s
   SIGNOFF PASS twfl_crossings: 32 passed; not applicable: rebuilt, levels
   PASS  check-lanes            build/twfl_crossings/checks/check-lanes.log
   PASS  faults       15 of 15 items passed, 286 s
   SIGNOFF PASS twfl_compact_crossings: 32 passed; not applicable: rebuilt, levels
   PASS  check-lanes            build/twfl_compact_crossings/checks/check-lanes.log

4. Not Checked
==============

The lane counts 9 to 15 were not run, among them 13 to 15, which also
build two multipliers with other compare chain assignments. At 16 lanes the
power rules, the derivative's read rules, the reset scramble and the
mutants of the sign-off were not run, and no netlist was synthesized, timed
or simulated. The layouts stay at 8 lanes.
