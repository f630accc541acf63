.. ===========================================================================
.. pnr_28a_search_power.rst : power and drop over each search of the workload
.. ===========================================================================

====================================================
Runs pnr-28a and pnr-28b: Power During Each Search
====================================================

Runs pnr-28a and pnr-28b build nothing. They measure the power and static
drop of the layout of release 2.1 (DEF md5 40aefe4a, the layout of runs
pnr-27 and pnr-28) over the busy span of the first and the second search of
the sustained workload, for the chip's grid (integration notes, section
4.3). Each is one call of the target below, with the layout left by the
release build.

.. code-block:: text

   make power-search SEARCH=1 SEARCH_LAYOUT=<release 2.1>/build/twfl/final TOOL_THREADS=4
   make power-search SEARCH=2 SEARCH_LAYOUT=<release 2.1>/build/twfl/final TOOL_THREADS=4

1. Window
=========

The sign-off power window takes times in ns. The workload run of the bench
on the RTL, with the probe ``tb/checks/search_window.sv`` as a second top,
printed the following in 11 s. The run ends at the same time as the
sign-off's run of the final netlist (``workload_ns`` 2,061,493.905 in run
pnr-27), so both see the searches at the same times.

.. code-block:: text

   SEARCH 1 FROM_NS 931086.975 TO_NS 1026350.695
   case ag_fault: search 12402 cycles, limit 12496
   SEARCH 2 FROM_NS 1963377.195 TO_NS 2058640.915
   case abc_fault: search 12402 cycles, limit 12496
   BENCH PASS
   RUN END_NS 2061493.905 SEARCHES 2

Each span is 95,263.72 ns, or 12,388 cycles at 7.69 ns. It is 14 cycles
shorter than the bench's search time, which counts from the sample set
that completes the records to the first word of the fault record. The
sign-off activity run of each window confirmed it with the note "activity
is counted from 931087 to 1.02635e+06 ns of the run's 2.06149e+06".

2. Results
==========

Both runs read SIGNOFF PARTIAL with the power and drop checks passed, with
100% of 189,237 pins annotated. The power check took 224 and 201 s, the
drop check 456 and 436 s, and each target about 7.5 minutes with 4 threads.
The figures are given below against run pnr-27, which covers the whole
workload.

========================== ================= ================= =================
Figure                     pnr-27, workload  pnr-28a, search 1 pnr-28b, search 2
========================== ================= ================= =================
Power                      6.29 mW           24.82 mW          25.02 mW
Clock network              2.83 mW           6.26 mW           6.24 mW
Sequential cells           2.73 mW           14.25 mW          14.42 mW
Macros                     0.25 mW           0.74 mW           0.59 mW
Energy                     12,970 nJ         2,365 nJ          2,383 nJ
Worst drop, ``VDD``        0.322 mV          0.429 mV          0.423 mV
Worst drop, ``VSS``        0.374 mV          0.368 mV          0.366 mV
Mean drop, ``VDD``         0.013 mV          0.050 mV          0.051 mV
========================== ================= ================= =================

The two searches take 36.6% of the workload's energy in 9.2% of its time.
The report lines of the drop check of run pnr-28a are the following.

.. code-block:: text

   drop/VDD 0.03575 % (at most 3), 0.429 mV at _45050_ (1072.12, 419.979)
   drop/VSS 0.030667 % (at most 3), 0.368 mV at clkbuf_leaf_1_clk (467.76, 695.909)

The power list of run pnr-28a summed by ``make power-sums`` gives the
following by cell kind (mW). Against the whole workload the registers rise
most, and 12.71 mW of them is in the search unit.

==========================  ======  ========  =========  =======  ======  =====
kind                         cells  internal  switching  leakage   total      %
==========================  ======  ========  =========  =======  ======  =====
tree above the clock gates     189     0.990      1.150    0.000   2.139    8.6
clock gates                    119     0.285      0.029    0.000   0.315    1.3
tree below the clock gates    1511     1.557      2.243    0.001   3.801   15.3
registers                     7109    13.303      0.596    0.005  13.904   56.0
logic                        35181     1.216      1.799    0.004   3.019   12.2
hold buffers                  1600     0.017      0.010    0.000   0.028    0.1
repair buffers                7344     0.093      0.423    0.001   0.517    2.1
macros                           6     0.735      0.002    0.002   0.739    3.0
spares                        1152     0.349      0.000    0.000   0.349    1.4
decap and fill              112194    -0.000      0.000    0.010   0.010    0.0
total                       166405                         0.023  24.821  100.0
==========================  ======  ========  =========  =======  ======  =====

3. Not Covered
==============

The figures are averages over 95 us at the typical corner with ideal
supplies at the TopMetal1 pins. The current within a cycle, glitch power
and the slow and fast corners are not measured. The derivative
``twfl_compact`` was not measured, because its layout does not exist yet.
