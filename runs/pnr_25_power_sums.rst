.. ===========================================================================
.. pnr_25_power_sums.rst : power of releases 2.0 and 1.2 by unit and kind
.. ===========================================================================

==============================================
Run pnr-25: Power Sums of Releases 2.0 and 1.2
==============================================

Run pnr-25 builds nothing. It sums the sign-off power lists of run pnr-23
(release 2.0, 7.69 ns) and of run pnr-22 (release 1.2, 8.51 ns) by unit and
by cell kind, with ``make power-sums`` on each run's folder. The target
classifies every instance of the layout that the power run read
(``scripts/power_kinds.tcl``) and sums the list with the activity of the
same run (``scripts/power_sums.py``). The tables below are that script's
output, pasted unchanged. Both lists come from the locked sustained
workload at the typical corner.

The clock network is walked from ``clk`` and ``aclk`` through buffers,
inverters and delay cells. A clock gate ends the tree above the gates, and
the cells behind a gate are the tree below it. Registers and macros take
the clock and the gate that the walk reached them by, or none (free). A
cell that the flow added at the top counts with the unit of its first load.
Hold buffers are the cells that hold repair named, repair buffers those
that the other repairs named, and spares the cells of the spare clusters.

1. Release 2.0
==============

Power by cell kind, release 2.0 (pnr-23) (mW):

==========================  ======  ========  =========  =======  =====  =====
kind                         cells  internal  switching  leakage  total      %
==========================  ======  ========  =========  =======  =====  =====
tree above the clock gates     297     1.321      1.572    0.000  2.892   33.1
clock gates                    110     0.225      0.004    0.000  0.229    2.6
tree below the clock gates    1549     0.169      0.233    0.001  0.403    4.6
registers                     7109     4.046      0.079    0.005  4.130   47.3
logic                        34508     0.139      0.210    0.004  0.354    4.1
hold buffers                  1768     0.009      0.004    0.000  0.014    0.2
repair buffers                8383     0.019      0.089    0.001  0.109    1.2
macros                           6     0.246      0.000    0.002  0.249    2.8
spares                        1152     0.341      0.000    0.000  0.341    3.9
decap and fill              112317    -0.000      0.000    0.010  0.010    0.1
total                       167199                         0.023  8.730  100.0
==========================  ======  ========  =========  =======  =====  =====

Power by unit and kind, release 2.0 (pnr-23) (mW):

=================  =====  =====  =====  =====  =====  =====  =====  ======  ======  ======  =====
unit               cells   tree  gates  below   regs  logic   hold  repair  macros  spares  total
=================  =====  =====  =====  =====  =====  =====  =====  ======  ======  ======  =====
u_search            7127  0.599  0.099  0.193  2.061  0.023  0.000   0.002   0.000   0.028  3.005
top                38198  1.471  0.000  0.130  0.000  0.310  0.009   0.088   0.000   0.219  2.237
u_frontend           923  0.187  0.007  0.010  0.672  0.002  0.001   0.001   0.000   0.006  0.885
u_event             2181  0.102  0.031  0.000  0.180  0.000  0.000   0.000   0.000   0.011  0.325
u_axi                377  0.033  0.013  0.044  0.199  0.008  0.000   0.000   0.000   0.014  0.311
u_ring_alpha         978  0.078  0.011  0.005  0.122  0.002  0.001   0.004   0.082   0.006  0.310
u_ring_beta          941  0.081  0.010  0.003  0.123  0.002  0.001   0.005   0.080   0.000  0.306
u_ring_zero          843  0.061  0.006  0.002  0.094  0.001  0.002   0.007   0.087   0.006  0.266
u_regs               575  0.072  0.019  0.000  0.117  0.000  0.000   0.000   0.000   0.028  0.237
u_detector_zero      686  0.048  0.009  0.005  0.154  0.002  0.000   0.000   0.000   0.000  0.218
u_detector_alpha     740  0.048  0.009  0.005  0.144  0.002  0.000   0.002   0.000   0.006  0.216
u_detector_beta      668  0.047  0.009  0.006  0.146  0.001  0.000   0.000   0.000   0.006  0.215
u_distance           610  0.035  0.006  0.000  0.066  0.000  0.000   0.000   0.000   0.011  0.118
u_core_reset          24  0.020  0.000  0.000  0.039  0.000  0.000   0.000   0.000   0.000  0.059
u_reset_sync_axi       6  0.005  0.000  0.000  0.007  0.000  0.000   0.000   0.000   0.003  0.015
u_reset_async_axi      5  0.005  0.000  0.000  0.006  0.000  0.000   0.000   0.000   0.000  0.010
=================  =====  =====  =====  =====  =====  =====  =====  ======  ======  ======  =====

Registers on free-running leaves, release 2.0 (pnr-23):

=================  =====  =========  =====  =======
unit               clock  registers     mW  uW each
=================  =====  =========  =====  =======
u_search             clk        174  0.899     5.17
u_frontend           clk        129  0.609     4.72
spares               clk         58  0.324     5.59
u_event              clk         33  0.179     5.42
u_regs               clk         21  0.116     5.51
u_detector_zero      clk         21  0.113     5.38
u_detector_beta      clk         21  0.111     5.30
u_detector_alpha     clk         21  0.110     5.25
u_ring_beta          clk         18  0.101     5.64
u_ring_alpha         clk         18  0.100     5.53
u_axi               aclk         23  0.098     4.25
u_ring_zero          clk         14  0.079     5.63
u_distance           clk         12  0.066     5.47
u_core_reset         clk          7  0.039     5.59
spares              aclk          6  0.017     2.80
u_reset_sync_axi    aclk          2  0.007     3.48
u_reset_async_axi   aclk          2  0.006     2.84
total                           580  2.974
=================  =====  =========  =====  =======

Clock gates by unit, release 2.0 (pnr-23) (open fraction weighted by leaves):

================  =====  =========  ======  ============
unit              gates  registers    open  registers mW
================  =====  =========  ======  ============
u_search             48       3162  0.0518         1.161
u_axi                 5        116  0.2932         0.101
u_frontend            3        269  0.0344         0.063
u_detector_zero       4        285  0.0158         0.041
u_detector_beta       4        285  0.0158         0.035
u_detector_alpha      4        285  0.0158         0.034
u_ring_alpha          5        270  0.0098         0.023
u_ring_beta           5        270  0.0093         0.022
u_ring_zero           3        174  0.0082         0.015
u_regs               10        208  0.0001         0.002
u_event              16       1040  0.0000         0.001
u_distance            3        229  0.0001         0.000
================  =====  =========  ======  ============

Macros, share of cycles with each control high, release 2.0 (pnr-23):

=====================  =======  ======  ======  =====
macro                  enabled    read   write     mW
=====================  =======  ======  ======  =====
u_ring_alpha.u_sram_0   0.0237  0.0130  0.0312  0.042
u_ring_alpha.u_sram_1   0.0205  0.0130  0.0312  0.040
u_ring_beta.u_sram_0    0.0226  0.0116  0.0312  0.041
u_ring_beta.u_sram_1    0.0202  0.0116  0.0312  0.039
u_ring_zero.u_sram_0    0.0159  0.0000  0.0312  0.044
u_ring_zero.u_sram_1    0.0153  0.0000  0.0312  0.043
=====================  =======  ======  ======  =====

2. Release 1.2
==============

Power by cell kind, release 1.2 (pnr-22) (mW):

==========================  ======  ========  =========  =======  =====  =====
kind                         cells  internal  switching  leakage  total      %
==========================  ======  ========  =========  =======  =====  =====
tree above the clock gates     178     0.979      1.284    0.000  2.263   30.9
clock gates                    110     0.203      0.004    0.000  0.207    2.8
tree below the clock gates    1491     0.207      0.222    0.001  0.430    5.9
registers                     7106     3.662      0.075    0.005  3.742   51.1
logic                        34605     0.126      0.193    0.004  0.324    4.4
hold buffers                  1460     0.009      0.003    0.000  0.012    0.2
repair buffers                6853     0.014      0.077    0.001  0.093    1.3
macros                           6     0.223      0.000    0.002  0.225    3.1
spares                        1024     0.021      0.000    0.000  0.021    0.3
decap and fill              111464    -0.000      0.000    0.008  0.008    0.1
total                       164297                         0.021  7.324  100.0
==========================  ======  ========  =========  =======  =====  =====

Registers on free-running leaves, release 1.2 (pnr-22):

=================  =====  =========  =====  =======
unit               clock  registers     mW  uW each
=================  =====  =========  =====  =======
u_search             clk        174  0.817     4.70
u_frontend           clk        129  0.554     4.30
u_event              clk         33  0.163     4.93
u_detector_zero      clk         21  0.102     4.85
u_detector_beta      clk         21  0.101     4.82
u_detector_alpha     clk         21  0.100     4.78
u_ring_beta          clk         18  0.093     5.15
u_ring_alpha         clk         18  0.092     5.13
u_axi               aclk         23  0.090     3.93
u_regs               clk         18  0.090     4.98
u_ring_zero          clk         14  0.071     5.10
u_distance           clk         12  0.059     4.95
u_core_reset         clk          7  0.036     5.09
spares               clk          2  0.010     4.94
u_reset_sync_axi    aclk          2  0.005     2.58
u_reset_async_axi   aclk          2  0.005     2.58
total                           515  2.389
=================  =====  =========  =====  =======

3. The Rise of Release 2.0
==========================

Release 1.2 scaled by the ratio of the clocks (1.106) gives 8.10 mW, so
0.63 mW of the 8.73 mW of release 2.0 is not explained by the clock. The
next table splits it by kind.

=========================== ========== ========== ========
Kind                        1.2 scaled 2.0        Rise
=========================== ========== ========== ========
tree above the clock gates  2.503      2.892      +0.389
tree below the clock gates  0.476      0.403      -0.073
spares                      0.023      0.341      +0.318
all other kinds             5.100      5.094      -0.006
total                       8.102      8.730      +0.628
=========================== ========== ========== ========

* Spares: the 64 spare flip-flops of release 2.0 sit on free-running
  leaves (design review R48) and take 0.34 mW from their clock pins. Those
  of release 1.2 hung on gated leaves and took nothing.
* Tree above the gates: 297 cells against 178. The tree aims at 0.20 ns
  transitions, reaches the 64 spare flip-flops, and carries ten balance
  cells of ``aclk`` (0.017 mW).
* Registers, logic, buffers and macros scale with the clock.

4. Where the Changes Apply
==========================

The sums give each change of the power recovery its share.

* Clock tree, 2.89 mW above the gates (33%). Its leaf buffers alone, 207 of
  ``sg13g2_buf_2``, take 1.17 mW, and most of them serve free-running
  registers. A lower transition aim and fewer free sinks both shrink it.
* Registers on free-running leaves, 2.97 mW (34%) for 580 flip-flops, of
  which 516 are the design's and 64 the spares. A flip-flop on a free leaf
  takes about 5.2 uW, and one behind a closed gate about 0.1 uW. The groups
  with a load condition in the RTL are the frontend's input registers
  (112 bits), the search sequencer and ring reads (about 120 bits), the peak
  unit's counters, the event sequence and pointers, and the detectors'
  arrival fractions.
* Sizing down: logic takes 0.35 mW, repair buffers 0.11 mW and hold buffers
  0.01 mW, 5.5% together, and most of it is switching of wires. Sizing
  cells down can take only part of their internal power and pin
  capacitance, so its share is a few tenths of a milliwatt at most.
* Macros take 0.25 mW. Each macro is enabled in exactly its reads and
  writes already, so there is nothing to gate.
* Clock gates open 5% of the time or less in every unit but the AXI slave,
  whose 116 gated registers take 0.10 mW.
