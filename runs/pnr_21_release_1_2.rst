.. ===========================================================================
.. pnr_21_release_1_2.rst : release 1.2 record and release runs
.. ===========================================================================

=============================================
Runs pnr-21 and pnr-22: Release 1.2
=============================================

Run pnr-21 is ``make signoff TOOL_THREADS=8 SIGNOFF_FLAGS=--record`` from a
clean clone at commit 8508bc6, set beside the locked files. It rebuilt
release 1.1 from its commit (DEF md5 414cce43, as in runs pnr-19 and
pnr-20), synthesized the RTL of release 1.2, ran stage 14 on the layout of
release 1.1, built and read back the hand-off views, ran the own checks and
the sign-off command, and wrote ``runs/signoff.csv``, in 28 minutes. The
last lines of its output:

.. code-block:: text

    Own checks: all passed.
    PASS  lock         2 of 2 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 271 s
    PASS  frozen       6 of 6 items passed, 407 s
    PASS  rtl          7 of 7 items passed, 934 s
    PASS  mutants      2 of 2 items passed, 1180 s
    PASS  drc          3 of 3 items passed, 1226 s
    SIGNOFF PASS twfl: 30 passed; not applicable: rebuilt, levels, faults, record

Run pnr-22 is the release run, ``make signoff TOOL_THREADS=8
SIGNOFF_FLAGS=--release`` from a fresh clone at commit 5a7cbeb with an
empty ``build/``, set beside the locked files. Section 5 gives its result.

1. What Changed
===============

The RTL gained the register ``FLAG_MASK`` and the gate of ``trig_flag``
(twfl Specification, section 8). Synthesis gave 42,721 cells against 43,100
for release 1.1, because its netlist is a new run on the changed RTL and is
only the reference of the change. The layout keeps every cell of release
1.1. Stage 14 mapped the change onto 49 spares (twfl Floorplan, section 12):

.. code-block:: text

    Patch: 49 spare cells, 161 pins connected, 100 of them taken off tie cells
    Fill cells added: 0
    Router violations: 0
    Cells added, removed, moved or resized: 0
    Layers with changed shapes: Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4, Metal5
    Spare flip-flops stitched into the chains: 3
    Corner   Setup WNS   Setup TNS    Hold WNS    Hold TNS (ns)
    slow         0.097       0.000       0.320       0.000
    fast         2.681       0.000       0.102       0.000
    Metal change: setup 0.097 ns, hold 0.102 ns, 0 limit violations

``runs/patch.png`` shows the used spares and the new nets over the layout,
and ``runs/patch_detail.png`` the same around the register file with the
cells shown.

2. How the Patch Was Closed
===========================

The first patch decoded the address from the address registers and took
``bus_wdata`` from its registers. It routed clean, and missed hold by up to
0.82 ns on the mask registers, on paths from ``aclk``, whose paths into
``clk`` carry 0.55 ns of hold uncertainty. Once ``bus_wdata`` came after its
delay cells, the decode still missed hold by 0.46 ns at the fast corner on
the mask registers and by 0.39 ns on the read data registers. Seven rounds
followed the first, each timed at the end of the stage. Setup and hold are the
worst slacks in ns, and limits the count of transition and load misses.

========================================================== ======== ======= ======
Round                                                      Setup    Hold    Limits
========================================================== ======== ======= ======
address registers decoded, mux at ``error_q``'s ``D``      -0.460   -0.822  8
``wdata`` after its delay cells, early reset nets, mux     -0.102   -0.462  8
ahead of ``error_q``'s delay cells
delayed address bits, buffers on the strobes               -2.437   +0.102  7
request term placed by its driver                          -2.078   +0.102  0
error term from the decode before its delay, flag muxes    -0.510   +0.102  0
by the flag registers
second decode for ``error_q``, one delay cell bypassed     -0.053   +0.102  5
alignment term of its own, reset of mask bit 2 from a      +0.096   +0.102  0
leaf net
three source polarities corrected (R50)                    +0.097   +0.102  0
========================================================== ======== ======= ======

The setup misses came from long wires on weak drivers: the request term
``_00597_`` (a ``nor3_1``) driving a NAND2 300 um away, the mux in front of
``error_q``'s delay cells on a path with 0.15 ns of room, and a reset net
early in the core reset tree (``net8452``), whose added load slowed the
trunk to the event outputs (``evt_data[45]``, -0.053 ns). The equivalence
check then found writes of ``FLAG_MASK`` answered with SLVERR: three delayed
address and write nets had been read in the wrong polarity. The stage now
traces every net that the patch reads (design review R50).

3. Figures
==========

The table below gives the figures of run pnr-21 beside those of run pnr-19,
the record run of release 1.1.

=============================== ===================== ====================
Figure                          Release 1.2 (pnr-21)  Release 1.1 (pnr-19)
=============================== ===================== ====================
Setup, slow corner              +0.281 ns             +0.284 ns
Hold, fast corner               +0.0570 ns            +0.0580 ns
Hold, slow corner               +0.224 ns             +0.226 ns
Output setup through the patch  +2.628 ns             n/a
Power, typical corner           7.324 mW              7.322 mW
Static drop, worst rail         0.035% (0.43 mV)      0.035% (0.43 mV)
Clock spread, ``clk``, slow     0.290 ns              0.290 ns
Clock slew, typical corner      88.4 ps               89 ps
Worst data transition, slow     0.996 ns of 1.0       met
Hold cells                      1.77%                 1.77%
Instances, fill and decap aside 53,034                53,034, the same names
Cell area                       896,110 um2           896,110 um2
Wire length                     2,842,350 um          2,828,980 um
Scan flip-flops in chains       7,109 + 3 spares      7,106
Timed endpoints                 33,049                33,031
Coverage, lines and branches    99.7%, 99.6%          99.7%, 99.5%
Mutants, all and control        27 of 30, 18 of 20    27 of 30, 18 of 20
Equivalence, registers          7,109 of 7,109        7,106 of 7,106
Frozen items                    base layers, pins,    logic, pins, order,
                                order, outline,       outline against 1.0
                                TopMetal1, TopVia1:
                                0 changes
DRC, LVS                        clean                 clean
=============================== ===================== ====================

Two of the 50 mutants of run pnr-22 fell on the new logic, and both were
caught: bit 0 of ``~flag_mask`` stuck at 1 in ``twfl.v`` (run
``test=flag_mask``) and ``word_addr == ADDR_FLAG_MASK`` stuck at 0 in
``twfl_regs.v`` (run ``test=registers``).

Hold at the fast corner is 1.0 ps under that of release 1.1 on the same
path, ``rst_n`` into ``u_core_reset.stage_q[0]`` in the shift mode, which
the patch does not touch. In the sign-off reports the clock of that stage
arrives 1.5 ps later (0.7258 against 0.7243 ns), because
``clkbuf_leaf_41_clk`` and ``clkbuf_4_15__f_clk`` gained 0.6 and 1.8 fF of
coupling to patch wires beside them, while the data arrived 0.5 ps later.

4. Reports
==========

Frozen check against release 1.1:

.. code-block:: text

    base_layers | 0 changes
    pins | 0 changes
    pin_order | 0 changes
    outline | 0 changes
    layer/TopMetal1 | 0 changes
    layer/TopVia1 | 0 changes

Equivalence with the new synthesized netlist and with the RTL:

.. code-block:: text

    equiv outputs   | 110 of 110 outputs proved equal to the synthesised netlist
    equiv registers | 7109 of 7109 registers' next states proved equal to the synthesised netlist
    equiv clocks    | 7109 of 7109 registers' clocks and edges proved equal to the synthesised netlist
    equiv resets    | 7109 of 7109 registers' resets and sets proved equal to the synthesised netlist
    rtl registers   | 6817 of 7109 registers' next states proved equal to the RTL
    rtl random      | 0 differences from the RTL in 64 random runs of 20000 cycles

Worst paths through the patch, from stage 14's timing report, slack in ns:

.. code-block:: text

    slow max  0.097  u_core_reset.internal_n_q -> trig_flag[0]
    slow max  0.501  u_axi.req_addr_q[13]      -> u_regs.error_q
    slow max  0.648  u_reset_sync_axi.stage_q[1] -> u_regs.rdata_q[0]
    slow min  0.640  spare_61_sdfrbp_1_0       -> u_regs.rdata_q[24] (scan)
    fast min  0.188  u_axi.req_addr_q[15]      -> u_regs.error_q
    fast min  0.217  spare_61_sdfrbp_1_0       -> u_regs.rdata_q[24] (scan)

The sign-off's output check at the slow corner has ``spare_50_sdfrbp_1_0``
to ``trig_flag[1]`` as its worst output path, +2.628 ns. The own check
``check-reset-arcs`` gives the core reset into ``trig_flag[0]`` +0.226 ns at
the slow corner (setup), and the scan shift check shifted all 8 chains with
the three mask registers in chains 0 to 6 (lengths 994 to 996, 143 for
``aclk``).

5. Release Run
==============

The release run took 27 minutes from a fresh clone at commit 5a7cbeb, set
beside the locked files, with an empty ``build/``. It rebuilt release 1.1
(md5 414cce43), stage 14 and the hand-off views, and its DEF equals that of
run pnr-21 (md5 4ee81932). The last lines of its output:

.. code-block:: text

    All views read and consistent
    Own checks: all passed.
    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       6 of 6 items passed, 327 s
    PASS  rtl          7 of 7 items passed, 1125 s
    PASS  mutants      2 of 2 items passed, 1164 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS twfl: 31 passed; not applicable: rebuilt, levels, faults

Its figures equal those of run pnr-21: setup +0.281 ns, hold +0.0570 ns,
7.324 mW, 42,721 synthesized cells, 33,049 timed endpoints.

``make drc-extra`` ran the kit's 862 extra DRC rules clean on the layout
of the same DEF (md5 4ee81932) in 47 minutes, and ``.ci/run`` passed on a
clean clone at commit d5e5135 with an empty home in 5 minutes 41 seconds.

6. Not Checked
==============

The patch was not simulated with timing, and ``trig_flag`` was not checked
for glitches between ``clk`` edges. The reset scramble check runs on the RTL
only. The spares left are not tested, as in release 1.1.
