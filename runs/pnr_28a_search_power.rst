.. ===========================================================================
.. pnr_28a_search_power.rst : power and drop over each search of the workload
.. ===========================================================================

==================================================
Runs pnr-28a to pnr-30b: Power During Each Search
==================================================

Runs pnr-28a and pnr-28b build nothing. They measure the power and static
drop of the layout of release 2.1 (DEF md5 40aefe4a, the layout of runs
pnr-27 and pnr-28) over the busy span of the first and the second search of
the sustained workload, for the chip's grid (integration notes, section
4.3). Runs pnr-30a and pnr-30b measure the same for the derivative
``twfl_compact`` on the layout of run pnr-30, the record run of release 3.0
(DEF md5 1bc38992). Each is one call of the target below, with the layout
left by the release or record build.

.. code-block:: text

   make power-search SEARCH=1 SEARCH_LAYOUT=<release 2.1>/build/twfl/final TOOL_THREADS=4
   make power-search SEARCH=2 SEARCH_LAYOUT=<release 2.1>/build/twfl/final TOOL_THREADS=4
   make power-search PRODUCT=twfl_compact SEARCH=1 SEARCH_LAYOUT=<pnr-30>/build/twfl_compact/final TOOL_THREADS=4
   make power-search PRODUCT=twfl_compact SEARCH=2 SEARCH_LAYOUT=<pnr-30>/build/twfl_compact/final TOOL_THREADS=4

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

The derivative's RTL, built with the define ``TWFL_COMPACT`` from
``designs/twfl_compact.json``, printed the following.

.. code-block:: text

   SEARCH 1 FROM_NS 931086.975 TO_NS 1026389.145
   case ag_fault: search 12407 cycles, limit 12496
   SEARCH 2 FROM_NS 1963407.955 TO_NS 2058710.125
   case abc_fault: search 12407 cycles, limit 12496
   BENCH PASS
   RUN END_NS 2061555.425 SEARCHES 2

Each span is 95,302.17 ns, or 12,393 cycles, 5 cycles longer than in
``twfl``, as is the bench's search time. The second search starts 4 cycles
later. The sign-off's run of the derivative's netlist ends at the same
time, and run pnr-30a noted "activity is counted from 931087 to 1.02639e+06
ns of the run's 2.06156e+06".

2. Results of ``twfl``
======================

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

3. Results of ``twfl_compact``
==============================

Runs pnr-30a and pnr-30b read SIGNOFF PARTIAL with the power and drop
checks passed, with 100% of 184,372 pins annotated. The power check took
240 and 209 s, the drop check 488 and 454 s, and each target 8.3 and 7.7
minutes with 4 threads. The figures are given below against run pnr-30,
which covers the whole workload on the same layout, and run pnr-28a of
``twfl``.

========================== ================= ================= ================= =================
Figure                     pnr-28a, search 1 pnr-30, workload  pnr-30a, search 1 pnr-30b, search 2
========================== ================= ================= ================= =================
Power                      24.82 mW          6.24 mW           25.52 mW          25.65 mW
Clock network              6.26 mW           2.87 mW           6.65 mW           6.63 mW
Sequential cells           14.25 mW          2.73 mW           14.31 mW          14.46 mW
Macros                     0.74 mW           0.17 mW           0.96 mW           0.76 mW
Energy                     2,365 nJ          12,860 nJ         2,432 nJ          2,444 nJ
Worst drop, ``VDD``        0.429 mV          0.260 mV          0.447 mV          0.452 mV
Worst drop, ``VSS``        0.368 mV          0.423 mV          0.615 mV          0.621 mV
Mean drop, ``VDD``         0.050 mV          0.013 mV          0.052 mV          0.053 mV
========================== ================= ================= ================= =================

The two searches take 37.9% of the derivative's workload energy.

The report lines of the drop check of run pnr-30a are the following.

.. code-block:: text

   drop/VDD 0.03725 % (at most 3), 0.447 mV at _51017_ (1175.26, 389.675)
   drop/VSS 0.05125 % (at most 3), 0.615 mV at clkbuf_0__00327_ (1429.2, 377.61)

The worst ``VSS`` node is the root buffer of the tree of the template gate
``u_search.u_gate_template``, which is open in 99.4% of the cycles of a
search. In the derivative this root is a ``sg13g2_buf_16`` placed beside
the gate and its registers, where ``twfl`` has a ``sg13g2_buf_8``, whose
``VSS`` node drops 0.286 mV in run pnr-28a. In run pnr-30b the worst
``VSS`` node is the same, and the worst ``VDD`` node (``rebuffer3640``) lies
1.7 um from that of run pnr-30a.

The power list of run pnr-30a summed by ``make power-sums`` gives the
following by cell kind (mW). The search unit takes 16.06 mW, as in
``twfl``, 12.73 mW of it in its registers. The 0.70 mW more than run
pnr-28a lies in the tree below the clock gates (0.42 mW) and in the macro
of ``u_ring_alpha`` (0.22 mW), enabled in 28% of the cycles, as the two
macros of ``twfl`` together are.

==========================  ======  ========  =========  =======  ======  =====
kind                         cells  internal  switching  leakage   total      %
==========================  ======  ========  =========  =======  ======  =====
tree above the clock gates     176     0.970      1.137    0.000   2.107    8.3
clock gates                    117     0.282      0.040    0.000   0.322    1.3
tree below the clock gates    1530     1.880      2.338    0.001   4.218   16.5
registers                     6909    13.335      0.624    0.005  13.963   54.7
logic                        34274     1.220      1.789    0.004   3.014   11.8
hold buffers                  1583     0.017      0.009    0.000   0.026    0.1
repair buffers                6979     0.098      0.448    0.001   0.547    2.1
macros                           3     0.958      0.002    0.002   0.962    3.8
spares                        1152     0.348      0.000    0.000   0.348    1.4
decap and fill              105833    -0.000      0.000    0.010   0.010    0.0
total                       158556                         0.023  25.517  100.0
==========================  ======  ========  =========  =======  ======  =====

4. Not Covered
==============

The figures are averages over 95 us at the typical corner with ideal
supplies at the TopMetal1 pins. The current within a cycle, glitch power
and the slow and fast corners are not measured. Runs pnr-30a and pnr-30b
were made while the sign-off of run pnr-30 was still running. That sign-off
later read SIGNOFF FAIL on its fault check alone: the planted fault
``capture_hold_dropped`` failed its check, but the expected message was cut
from the check's output (run record of release 3.0). It passed its power
and drop checks on the same layout.
