.. ===========================================================================
.. pnr_26_release_2_1.rst : release 2.1, power recovery at 130 MHz
.. ===========================================================================

==============================================
Runs pnr-26 to pnr-28: Release 2.1
==============================================

Release 2.1 recovers power at 130 MHz in the slot, pins, function and grades
of release 2.0 (twfl Specification, section 10). Run pnr-25 summed the power
list of release 2.0 by unit and cell kind first
(``runs/pnr_25_power_sums.rst``). The trials pnr-26a to pnr-26i judged each
change in a run of its own, the record run pnr-27 signed off the release, and
the release run pnr-28 repeated it from a fresh clone with the release bars.

1. Trials
=========

Each trial built the layout through stage 13 with 8 threads and measured its
power with ``make power-estimate``, the sign-off power run on the routed
database of stage 13 with the locked workload at the typical corner and
7.69 ns, and summed it with ``make power-sums``. The sign-off power run
extracts routed wires and stops on a layout without them, so no change could
be measured in power at placement or after the tree. The tree was judged
there by its cells, its wire and the clock transitions that the flow
reports, and every change was measured in power after routing, which took
about 6 minutes a trial. Setup is at slow and hold at fast, from the flow's
own report at the end of stage 13.

=======  ================================  ===  ========  ===================  ==================
Trial    Change                            RTL  Power     Tree above gates     Setup, hold (flow)
=======  ================================  ===  ========  ===================  ==================
pnr-26a  tree aim 0.24 ns, trunk on the    2.0  8.633 mW  2.770 mW, 252 cells  +0.319, +0.094 ns
         largest buffer, gates centred
pnr-26b  tree aim 0.24 ns and trunk only   2.0  8.579 mW  2.720 mW, 255 cells  +0.296, +0.117 ns
pnr-26c  gates centred only                2.0  8.480 mW  2.616 mW, 258 cells  +0.293, +0.097 ns
pnr-26d  sizing down after routing         2.0  8.632 mW  unchanged            +0.385, +0.090 ns
                                                                               (sign-off)
pnr-26e  reset trees by script             2.0  not run   not run              +0.404, +0.092 ns
pnr-26f  the seven clock gates of the RTL  2.1  6.281 mW  2.086 mW, 186 cells  +0.326, +0.094 ns,
                                                                               2 clock transition
                                                                               misses
pnr-26g  trunk without its leaf buffers    2.1  6.255 mW  2.061 mW, 186 cells  +0.261, +0.099 ns,
                                                                               2 misses
pnr-26h  tree wires of 400 um at most      2.1  6.917 mW  2.704 mW, 241 cells  +0.303, +0.121 ns
pnr-26i  tree wires of 700 um at most      2.1  6.292 mW  2.139 mW, 189 cells  +0.340, +0.093 ns
=======  ================================  ===  ========  ===================  ==================

* **pnr-26a to pnr-26c, clock tree (design review P1).** The aim of 0.24 ns
  alone took 0.15 mW off release 2.0, the gates at the centre of their
  registers 0.25 mW, and both together 0.10 mW. The three runs differ in
  their placement as much as in their trees, so the changes are kept for
  their reasons (the routed margin of P1, the balance of the gated branches)
  rather than for these differences.
* **pnr-26d, sizing down (P2, P3).** A stage after routing protected the
  early reset branches, the hold cells, the flip-flops whose hop keeps under
  0.1 ns of hold at fast with their loads, and the fan-in of every endpoint
  under 1.4 ns (2,823 endpoints, 33,342 cells), and sized down with a floor
  of 1.0 ns. It sized 144 cells and saved 0.0008 mW, with hold at fast
  unchanged in both modes (+0.090 ns functional, +0.042 ns shift, sign-off).
  The step was not taken.
* **pnr-26e, reset trees (R54).** The trees by script replaced repair chains
  up to 20 buffers deep. The same run found that global placement had taken
  out the early branch buffers of release 2.0, which are now kept.
* **pnr-26f, RTL gates (G1 to G7).** The seven gates took 2.35 mW off
  pnr-26a, whose flow differed only by the reset trees, which carry no
  activity on the workload. Two leaf buffers on the root net of ``clk`` reached
  0.32 ns once routed, over the 0.30 ns limit. The trunk rule had put every
  buffer below the root on the largest size, and the tree had hung seven
  leaf buffers up to 1,200 um apart on the root net.
* **pnr-26g.** With the leaf buffers left at the tree's sizes the root net
  still reached 0.32 ns, from the largest buffer.
* **pnr-26h and pnr-26i.** A bound on the length of every tree wire breaks
  that net. At 400 um the tree was 0.5 ns deeper and took 0.63 mW more. At
  700 um the worst routed clock transition was 0.216 ns, with no limit
  miss. That is the flow of release 2.1.

2. Power Before and After
=========================

The power of release 2.0 (run pnr-23) and of release 2.1 (run pnr-27) by cell
kind is given below, summed by ``make power-sums`` from the sign-off power
lists on the same workload, corner and period.

==========================  =========  ======  =========  ======  ======
Kind                        2.0 cells  2.0 mW  2.1 cells  2.1 mW  Change
==========================  =========  ======  =========  ======  ======
tree above the clock gates  297        2.892   189        2.139   -0.753
clock gates                 110        0.229   119        0.248   +0.019
tree below the clock gates  1,549      0.403   1,511      0.446   +0.043
registers                   7,109      4.130   7,109      2.382   -1.748
logic                       34,508     0.354   35,181     0.357   +0.003
hold buffers                1,768      0.014   1,600      0.015   +0.001
repair buffers              8,383      0.109   7,344      0.101   -0.008
macros                      6          0.249   6          0.249   0.000
spares                      1,152      0.341   1,152      0.345   +0.004
decap and fill              112,317    0.010   112,194    0.010   0.000
total                                  8.730              6.292   -2.438
==========================  =========  ======  =========  ======  ======

The registers lost 1.75 mW and the tree above the gates 0.75 mW. Of the 516
flip-flops of the design on free-running leaves, 142 remain, and 59 of the
64 spare flip-flops stay on free leaves of ``clk`` and 5 on ``aclk``
(design review R48), 0.35 mW together. The new gates and the deeper gated
branches add 0.06 mW.

The next table gives each unit's clock network (tree above and below its
gates and the gates), its registers and its total. The tree cells that the
flow adds at the top count with the unit of their first load, so the top
line holds the clock trunk, the spares and the port and repair buffers.

=================  =========  ========  =========  =========  ========  =========  ======
Unit               2.0 clock  2.0 regs  2.0 total  2.1 clock  2.1 regs  2.1 total  Change
=================  =========  ========  =========  =========  ========  =========  ======
u_search           0.891      2.061     3.005      0.811      1.331     2.180      -0.825
top (flow cells)   1.601      0.000     2.237      1.089      0.000     1.727      -0.510
u_frontend         0.204      0.672     0.885      0.065      0.114     0.193      -0.692
u_event            0.133      0.180     0.325      0.087      0.006     0.111      -0.214
u_axi              0.090      0.199     0.311      0.129      0.198     0.340      +0.029
u_ring_alpha       0.094      0.122     0.310      0.089      0.124     0.301      -0.009
u_ring_beta        0.094      0.123     0.306      0.077      0.123     0.293      -0.013
u_ring_zero        0.069      0.094     0.266      0.090      0.094     0.286      +0.020
u_regs             0.091      0.117     0.237      0.093      0.117     0.244      +0.007
u_detector_zero    0.062      0.154     0.218      0.035      0.071     0.108      -0.110
u_detector_alpha   0.062      0.144     0.216      0.091      0.066     0.178      -0.038
u_detector_beta    0.062      0.146     0.215      0.079      0.066     0.152      -0.063
u_distance         0.041      0.066     0.118      0.084      0.023     0.106      -0.012
u_core_reset       0.020      0.039     0.059      0.015      0.039     0.060      +0.001
u_reset_sync_axi   0.005      0.007     0.015      0.000      0.006     0.006      -0.009
u_reset_async_axi  0.005      0.006     0.010      0.000      0.006     0.006      -0.004
=================  =========  ========  =========  =========  ========  =========  ======

The AXI slave, the rings and the register file were not changed. Their
small rises and falls come from their share of the new tree.

3. Record Run
=============

Run pnr-27 is ``make signoff TOOL_THREADS=8 SIGNOFF_FLAGS=--record`` from a
clean clone at commit 0d589f7, set beside the locked files. It rebuilt
releases 1.0, 1.1, 1.2 and 2.0 from their commits, each with the DEF md5 of
its release run (25a70267, 414cce43, 4ee81932, 8c184f7b), synthesized the
RTL, built the layout through stage 13 (DEF md5 40aefe4a, the same as trial
pnr-26i), built and read back the hand-off views, ran the own checks beside
the sign-off command, ran the timing and power run at the periods of release
1.2, and wrote ``runs/signoff.csv``, in 39 minutes. The last lines of its
output:

.. code-block:: text

    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       11 of 11 items passed
    SIGNOFF PASS twfl: 31 passed; not applicable: rebuilt, levels, record
    PASS  power        4 of 4 items passed, 240 s
    PASS  slack        42 of 42 items passed, 136 s
    figures: power_mw=5.6877 period_ns=8.51 setup_slack_ns=1.192 hold_slack_ns=0.041454
    Own checks: all passed.

The figures of run pnr-27 are given below against those of release 2.0.

=================================  ===================  ===================
Figure                             Release 2.1, pnr-27  Release 2.0, pnr-23
=================================  ===================  ===================
Power, workload, typical, 7.69 ns  6.29 mW              8.73 mW
Clock network power                2.83 mW              3.52 mW
Power at 8.51 ns, same layout      5.69 mW              not measured
Setup, slow corner                 +0.372 ns            +0.380 ns
Setup at 8.51 ns, same layout      +1.192 ns            +1.200 ns
Hold, fast corner (shift, func)    +0.041, +0.083 ns    +0.054, +0.105 ns
Hold, slow corner                  +0.178 ns            +0.203 ns
Recovery, core reset, slow         +5.23 ns             +1.47 ns
Synthesized cells                  43,277               42,918
Placed cells                       54,406               55,077
Cell area                          904,415 um2          907,822 um2
Wire                               2.74 m               2.75 m
Static drop                        0.031% (0.37 mV)     0.030% (0.36 mV)
Hold cells (own check)             1.91%                1.95%
Worst data transition, slow        0.852 ns (own),      0.882 ns
                                   0.850 ns (sign-off)
Worst clock transition, slow       0.216 ns             0.281 ns
Clock spread, slow (own check)     0.244 ns             0.215 ns
Clock tree buffers                 1,684                1,829
Decap                              431 pF               431 pF
Coverage, lines and branches       99.7%, 98.9%         99.7%, 99.6%
Mutants, all and control           27 of 30, 19 of 20   27 of 30, 18 of 20
Trigger latency, search            7, 12,402 cycles     7, 12,402 cycles
=================================  ===================  ===================

The power goal of 7.85 mW is met with 1.56 mW to spare. The worst setup
path at slow is the ``aclk`` to ``clk`` path below, which carries hold
buffers for the 0.55 ns hold uncertainty of the crossing (sign-off,
``timing/func/slow_1p08V_125C/setup.rpt``):

.. code-block:: text

    Startpoint: u_axi.wdata_q[7]$_SDFF_PP0_ (clocked by aclk)
    Endpoint: u_regs.error_q$_DFFE_PN0P_ (clocked by clk)
                    0.0401    0.0006    1.7937 ^ u_axi.wdata_q[7]$_SDFF_PP0_/CLK (sg13g2_sdfrbpq_1)
                    0.0362    0.0001    7.9052 ^ u_regs.error_q$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)
                    0.1001    0.0011    9.3355 ^ u_regs.error_q$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
                             -0.7500    8.5855   inter-clock uncertainty
                             -0.3083    8.2772   library setup time
                                        0.3720   slack (MET)

The worst hold path at fast is the removal of ``aresetn`` into the AXI port
reset in the shift mode (+0.041 ns, as in release 2.0 with +0.054 ns), and
in the functional mode ``s_axi_araddr[0]`` into ``u_axi.araddr_q[0]``
(+0.083 ns). The core reset's recovery path runs through the four levels of
its tree:

.. code-block:: text

     4   13.7242    0.1132    0.4072    2.2331 ^ u_core_reset.internal_n_q$_DFF_P_/Q (sg13g2_sdfrbpq_1)
     2   20.9646    0.1511    0.2766    2.5098 ^ u_core_reset.u_bypass/X (sg13g2_mux2_1)
     3  167.3702    0.0826    0.1898    2.6995 ^ reset_tree_clk_4_0/X (sg13g2_buf_16)
     6  120.8821    0.1141    0.2686    2.9682 ^ reset_tree_clk_3_1/X (sg13g2_buf_8)
     8   65.9172    0.1266    0.2593    3.2275 ^ reset_tree_clk_2_10/X (sg13g2_buf_4)
     8   84.3716    0.1543    0.2956    3.5231 ^ reset_tree_clk_1_92/X (sg13g2_buf_4)
                                        5.2319   slack (MET)

The trees, from the own clock tree check on the extracted layout (slow, then
fast):

.. code-block:: text

    clock     pins      min     mean      max     skew        macros  untreed
    clk       7025    1.679    1.849    1.923    0.244   1.589-1.691        0
    aclk       148    1.678    1.789    1.834    0.156          none        0
    clk       7025    0.708    0.787    0.843    0.135   0.659-0.752        0
    aclk       148    0.714    0.759    0.784    0.070          none        0

The reset arcs through clear pins at slow, routed (own check):

.. code-block:: text

    AXI reset into the core  max        0.615         78  u_regs.ring_valid_q[1]$_DFFE_PN0P_/D
    core reset into AXI      max        0.422         67  u_axi.rdata_q[27]$_DFF_PN0_/D
    core reset into outputs  max        0.930         69  trig_flag[2]
    core reset into macros   max        3.223         18  u_ring_zero.u_sram_1.u_macro/A_REN

The reads of the six macros keep +0.39 to +0.51 ns at slow (own clock tree
check). The netlist reset scramble passed all four runs (5,792 bits, 0
unknown outputs) in 21 minutes, and ``check-power-rules`` held every rule in
all 12 runs.

The kit's extra DRC rules (862 rules) ran with ``make drc-extra`` on the GDS
of the same layout, built at commit 0d589f7 in the working folder, and found
nothing in 66 minutes:

.. code-block:: text

    PASS  drc          3 of 3 items passed, 3963 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
            note: density was not checked

The metal-only method of stage 14 was tried on the spares of release 2.1
with the throw-away patch of release 2.0, which inverts the data of
``u_regs.line_length_q[10]`` through a spare inverter and hangs a spare
delay cell, a spare flip-flop, a tie-high cell and a NAND2 on its output.
On the routed database of the same layout it placed six spares from one
cluster, routed ten nets again with 0 router violations, added, moved or
resized no cell, kept all eight chains with their lengths, and timed
+0.340 ns of setup and +0.093 ns of hold in the flow. An empty patch stopped
the stage without a database. The patch was not committed, and its layout
was thrown away.

4. Release Run
==============

The release run pnr-28 is ``make signoff TOOL_THREADS=8
SIGNOFF_FLAGS=--release`` from a fresh clone of the release commit f4bedb4
with an empty ``build/``, set beside the locked files, so that ``lock`` is
judged with the testbench in it. It gave SIGNOFF PASS with the release bars
in 41 minutes:

.. code-block:: text

    PASS  lock         3 of 3 items passed, 1 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       11 of 11 items passed, 33 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS twfl: 32 passed; not applicable: rebuilt, levels
    PASS  slack        42 of 42 items passed, 122 s
    PASS  power        4 of 4 items passed, 195 s
    figures: power_mw=5.6877 period_ns=8.51 setup_slack_ns=1.192 hold_slack_ns=0.041454
    Own checks: all passed.

``lock`` found none of the 146 locked files missing or changed and no
pending row. Every own check passed. Releases 1.0, 1.1, 1.2 and 2.0 rebuilt
with the md5 of their release runs. The layout's DEF equals that of run
pnr-27 (md5 40aefe4a), and so do its figures, which section 3 gives.

CI, ``.ci/run`` on a clean clone of commit f4bedb4 with an empty ``HOME``
and the system's default path, passed in 9 minutes 20 seconds, while the
release run ran beside it.

5. Power Sums of Run pnr-27
===========================

The output of ``make power-sums`` on the sign-off folder of run pnr-27,
pasted unchanged.

.. Generated by scripts/power_sums.py from the sign-off power list of release 2.1 (pnr-27).

Power by cell kind, release 2.1 (pnr-27) (mW):

==========================  ======  ========  =========  =======  =====  =====
kind                         cells  internal  switching  leakage  total      %
==========================  ======  ========  =========  =======  =====  =====
tree above the clock gates     189     0.990      1.150    0.000  2.139   34.0
clock gates                    119     0.244      0.004    0.000  0.248    3.9
tree below the clock gates    1511     0.189      0.257    0.001  0.446    7.1
registers                     7109     2.300      0.077    0.005  2.382   37.9
logic                        35181     0.142      0.211    0.004  0.357    5.7
hold buffers                  1600     0.009      0.006    0.000  0.015    0.2
repair buffers                7344     0.018      0.081    0.001  0.101    1.6
macros                           6     0.246      0.000    0.002  0.249    4.0
spares                        1152     0.345      0.000    0.000  0.345    5.5
decap and fill              112194    -0.000      0.000    0.010  0.010    0.2
total                       166405                         0.023  6.292  100.0
==========================  ======  ========  =========  =======  =====  =====

Power by unit and kind, release 2.1 (pnr-27) (mW):

=================  =====  =====  =====  =====  =====  =====  =====  ======  ======  ======  =====
unit               cells   tree  gates  below   regs  logic   hold  repair  macros  spares  total
=================  =====  =====  =====  =====  =====  =====  =====  ======  ======  ======  =====
u_search            7228  0.486  0.103  0.222  1.331  0.024  0.001   0.002   0.000   0.011  2.180
top                37663  0.947  0.000  0.142  0.000  0.311  0.008   0.079   0.000   0.230  1.727
u_axi                372  0.077  0.013  0.039  0.198  0.009  0.001   0.000   0.000   0.003  0.340
u_ring_alpha         978  0.074  0.011  0.004  0.124  0.002  0.001   0.004   0.082   0.000  0.301
u_ring_beta          947  0.063  0.011  0.003  0.123  0.002  0.001   0.005   0.080   0.006  0.293
u_ring_zero          807  0.082  0.006  0.002  0.094  0.002  0.002   0.007   0.087   0.005  0.286
u_regs               551  0.074  0.019  0.000  0.117  0.000  0.000   0.000   0.000   0.033  0.244
u_frontend           909  0.038  0.012  0.015  0.114  0.002  0.000   0.002   0.000   0.011  0.193
u_detector_alpha     740  0.074  0.011  0.006  0.066  0.002  0.000   0.002   0.000   0.017  0.178
u_detector_beta      681  0.062  0.011  0.006  0.066  0.001  0.000   0.000   0.000   0.006  0.152
u_event             2032  0.054  0.033  0.000  0.006  0.000  0.000   0.000   0.000   0.017  0.111
u_detector_zero      699  0.018  0.011  0.006  0.071  0.002  0.000   0.001   0.000   0.000  0.108
u_distance           580  0.076  0.008  0.000  0.023  0.000  0.000   0.000   0.000   0.000  0.106
u_core_reset          16  0.015  0.000  0.000  0.039  0.000  0.000   0.000   0.000   0.006  0.060
u_reset_sync_axi       5  0.000  0.000  0.000  0.006  0.000  0.000   0.000   0.000   0.000  0.006
u_reset_async_axi      3  0.000  0.000  0.000  0.006  0.000  0.000   0.000   0.000   0.000  0.006
=================  =====  =====  =====  =====  =====  =====  =====  ======  ======  ======  =====

Registers on free-running leaves, release 2.1 (pnr-27):

=================  =====  =========  =====  =======
unit               clock  registers     mW  uW each
=================  =====  =========  =====  =======
spares               clk         59  0.331     5.61
u_regs               clk         21  0.116     5.52
u_ring_beta          clk         18  0.101     5.64
u_ring_alpha         clk         18  0.101     5.58
u_axi               aclk         23  0.093     4.04
u_ring_zero          clk         14  0.079     5.61
u_search             clk         13  0.072     5.54
u_core_reset         clk          7  0.039     5.58
u_detector_alpha     clk          5  0.029     5.78
u_detector_zero      clk          5  0.028     5.59
u_detector_beta      clk          5  0.028     5.58
u_frontend           clk          4  0.024     6.09
u_distance           clk          4  0.022     5.58
spares              aclk          5  0.014     2.78
u_reset_sync_axi    aclk          2  0.006     2.83
u_reset_async_axi   aclk          2  0.006     2.83
u_event              clk          1  0.006     5.56
total                           206  1.094
=================  =====  =========  =====  =======

Clock gates by unit, release 2.1 (pnr-27) (open fraction weighted by leaves):

================  =====  =========  ======  ============
unit              gates  registers    open  registers mW
================  =====  =========  ======  ============
u_search             50       3323  0.0538         1.259
u_axi                 5        116  0.2932         0.105
u_frontend            5        394  0.0343         0.089
u_detector_zero       5        301  0.0165         0.043
u_detector_beta       5        301  0.0165         0.038
u_detector_alpha      5        301  0.0166         0.037
u_ring_alpha          5        270  0.0098         0.023
u_ring_beta           5        270  0.0093         0.022
u_ring_zero           3        174  0.0082         0.015
u_event              17       1072  0.0000         0.001
u_regs               10        208  0.0001         0.001
u_distance            4        237  0.0001         0.000
================  =====  =========  ======  ============

Macros, share of cycles with each control high, release 2.1 (pnr-27):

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

6. Not Run
==========

* Power was measured only on routed layouts, because the sign-off power run
  needs routed wires.
* Density rules were not run.
* The reset scramble does not run on the routed netlist.
* The sizing trial pnr-26d was measured on the RTL of release 2.0 only.
