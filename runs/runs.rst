.. ===========================================================================
.. runs.rst : table of layout runs of twfl
.. ===========================================================================

======= ====================== ================== ====== ====== ======= ================================ === ===============
Run     Netlist                Stage reached      WNS ns TNS ns Hold ns Overflow                         DRC Area um2
======= ====================== ================== ====== ====== ======= ================================ === ===============
pnr-01  first complete, 46,519 power grid, failed n/a    n/a    n/a     n/a                              n/a n/a
pnr-02  first complete, 46,519 detailed placement -0.155 -0.348 -0.591  0.0987                           n/a 1,787,254 (57%)
pnr-03  first complete, 46,519 detailed placement -0.155 -0.348 -0.591  0.0987, 39 tracks at trial route n/a 1,787,254 (57%)
pnr-04  pnr-03, edited         checks only        n/a    n/a    n/a     n/a                              n/a n/a
pnr-05  later, 46,347          detailed placement -0.337 -0.550 -0.555  0.0988                           n/a 1,790,082 (57%)
pnr-06  latest, 46,506         detailed placement -0.460 -2.328 -0.355  0.0993                           n/a 1,780,343 (57%)
pnr-07  8 lanes, 42,904        detailed placement -0.134 -0.134 -0.493  0.0992                           n/a 1,736,254 (57%)
pnr-08  8 lanes, 42,986        GDS, timing groups +0.482 0.000  +0.032  0, tightest gcell 100%           0   1,757,909 (57%)
pnr-09  8 lanes, 42,904        GDS, timing groups +0.050 0.000  +0.048  0 over the real capacity         0   1,758,904 (57%)
pnr-10  pnr-09, kit SRAM views whole sign-off     +0.733 0.000  +0.049  0, 0.1% of die at 100 to 110%    0   1,760,713 (57%)
pnr-11  8 lanes, 42,927        SIGNOFF PASS       +0.777 0.000  +0.045  0 over the real capacity         0   1,762,688 (57%)
pnr-12  second review, 43,029  SIGNOFF PASS       +0.328 0.000  +0.047  0 over the real capacity         0   1,770,576 (58%)
pnr-13  pnr-12, bench only     SIGNOFF PASS       +0.328 0.000  +0.047  0 over the real capacity         0   1,770,576 (58%)
pnr-14  pnr-12, bench only     SIGNOFF PASS       +0.328 0.000  +0.047  0 over the real capacity         0   1,770,576 (58%)
pnr-15  diodes, at a2c84f3     timing, hold fail  +0.392 0.000  -0.018  0 over the real capacity         n/a 1,767,974 (58%)
pnr-16  frozen RTL, 43,100     SIGNOFF PASS       +0.159 0.000  +0.058  0 over the real capacity         0   1,771,938 (58%)
pnr-17  release 1.0, 43,100    SIGNOFF PASS,      +0.159 0.000  +0.058  0 over the real capacity         0   1,771,938 (58%)
                               release bars
pnr-18  base layer, c16fd9d    SIGNOFF PASS,      +0.284 0.000  +0.058  0 over the real capacity         0   1,796,532 (59%)
                               record
pnr-19  base layer, 4f32fc0    SIGNOFF PASS,      +0.284 0.000  +0.058  0 over the real capacity         0   1,796,725 (59%)
                               record
pnr-20  release 1.1, c2f5131   SIGNOFF PASS,      +0.284 0.000  +0.058  0 over the real capacity         0   1,796,725 (59%)
                               release bars
pnr-21  metal change, 8508bc6  SIGNOFF PASS,      +0.281 0.000  +0.057  0 over the real capacity         0   1,796,725 (59%)
                               record
pnr-22  release 1.2, 5a7cbeb   SIGNOFF PASS,      +0.281 0.000  +0.057  0 over the real capacity         0   1,796,725 (59%)
                               release bars
pnr-22a 7.69 ns, 42,924, flow  global route       -0.056 -0.086 +0.080  1,899 tracks over the adjusted   n/a 1,773,361 (58%)
        of release 1.2                                                  capacity; -1.612 ns with the
                                                                        clear-pin arcs
pnr-22b 7.69 ns, 42,924, first stage 13, routed   +0.240 0.000  +0.099  19 tracks over the adjusted      0   1,797,946 (59%)
        flow of 2.0                                                     capacity
pnr-22c 7.69 ns, 42,918, trial sign-off, power    +0.387 0.000  +0.050  as pnr-23                        0   1,805,934 (59%)
                               and IR errors
pnr-23  release 2.0, 945c6dd   SIGNOFF PASS,      +0.380 0.000  +0.054  23 tracks over the adjusted      0   1,808,437 (59%)
                               record                                   capacity, 0 over the real
pnr-24  release 2.0, ca91397   SIGNOFF PASS,      +0.380 0.000  +0.054  as pnr-23                        0   1,808,437 (59%)
                               release bars
pnr-25  sums of pnr-23 and     power lists only   n/a    n/a    n/a     n/a                              n/a n/a
        pnr-22
pnr-26a RTL of 2.0, clock tree stage 13, power    +0.319 0.000  +0.094  0 over the real capacity         0   n/a
        of 2.1
pnr-26b as pnr-26a, aim only   stage 13, power    +0.296 0.000  +0.117  0 over the real capacity         0   1,807,254 (59%)
pnr-26c as pnr-26a, gates only stage 13, power    +0.293 0.000  +0.097  0 over the real capacity         0   1,801,560 (59%)
pnr-26d sizing trial           stage 13, sign-off +0.385 0.000  +0.042  0 over the real capacity         0   n/a
                               slack, power
pnr-26e reset trees, 2.0 RTL   stage 13           +0.404 0.000  +0.092  0 over the real capacity         0   1,808,787 (59%)
pnr-26f RTL of 2.1, 43,283     stage 13, power,   +0.326 0.000  +0.094  0 over the real capacity         0   1,802,306 (59%)
                               2 clock slews over
pnr-26g trunk rule changed     stage 13, power,   +0.261 0.000  +0.099  0 over the real capacity         0   1,803,204 (59%)
                               2 clock slews over
pnr-26h tree wires 400 um      stage 13, power    +0.303 0.000  +0.121  0 over the real capacity         0   1,806,684 (59%)
pnr-26i tree wires 700 um,     trial sign-off,    +0.372 0.000  +0.041  0 over the real capacity         0   1,805,029 (59%)
        43,277                 record fails only
pnr-27  release 2.1, 0d589f7   SIGNOFF PASS,      +0.372 0.000  +0.041  0 over the real capacity         0   1,805,029 (59%)
                               record
pnr-28  release 2.1, f4bedb4   SIGNOFF PASS,      +0.372 0.000  +0.041  as pnr-27                        0   1,805,029 (59%)
                               release bars
pnr-28a layout of pnr-28,      power and drop     n/a    n/a    n/a     n/a                              n/a n/a
        search 1               only
pnr-28b layout of pnr-28,      power and drop     n/a    n/a    n/a     n/a                              n/a n/a
        search 2               only
pnr-29a twfl_compact, 42,490   spare stage,       n/a    n/a    n/a     n/a                              n/a n/a
                               stopped
pnr-29b zero above alpha       global route       +0.803 n/a    n/a     16 edges over the adjusted       n/a n/a
                                                                        capacity
pnr-29c zero above beta        global route       +0.844 n/a    n/a     16 edges over the adjusted       n/a n/a
                                                                        capacity
pnr-29d aclk root of 9         stage 13           n/a    n/a    n/a     n/a                              n/a n/a
        branches
pnr-29e clock aim 0.10 ns      stage 13, power    n/a    n/a    n/a     n/a                              n/a n/a
pnr-29f clock aims 0.09, 0.08  stage 13, power    n/a    n/a    n/a     n/a                              n/a n/a
        ns
pnr-29g clock aim 0.07 ns,     trial sign-off,    +0.727 0.000  +0.055  0 over the real capacity         0   1,680,595 (59%)
        c5baf7a                SIGNOFF PASS
pnr-30  twfl, bd6bf13          SIGNOFF PASS,      +0.372 0.000  +0.041  as pnr-27                        0   1,805,029 (59%)
                               record
pnr-30  twfl_compact, bd6bf13  faults fail,       +0.727 0.000  +0.055  as pnr-29g                       0   1,680,595 (59%)
                               record
pnr-30c twfl_compact, 7b84acf  faults only, pass  n/a    n/a    n/a     n/a                              n/a n/a
pnr-31  twfl, 7b28a9b          SIGNOFF PASS,      +0.372 0.000  +0.041  as pnr-27                        0   1,805,029 (59%)
                               release bars
pnr-31  twfl_compact, 7b28a9b  SIGNOFF PASS,      +0.727 0.000  +0.055  as pnr-29g                       0   1,680,595 (59%)
                               release bars
pnr-31d twfl_compact, layout   extra DRC rules    n/a    n/a    n/a     n/a                              0   n/a
        of pnr-31              only, clean
pnr-30a layout of pnr-30,      power and drop     n/a    n/a    n/a     n/a                              n/a n/a
        twfl_compact, search 1 only
pnr-30b layout of pnr-30,      power and drop     n/a    n/a    n/a     n/a                              n/a n/a
        twfl_compact, search 2 only
pnr-32a aim 0.10 ns, a550c27   stage 13, clock    +0.832 0.000  +0.097  0 over the real capacity         0   1,675,150 (59%)
                               spread
pnr-32b aim 0.09 ns, a550c27   stage 13, clock    +0.542 0.000  +0.094  0 over the real capacity         0   1,676,678 (59%)
                               spread
pnr-32c aim 0.08 ns, a550c27   stage 13, clock    +0.652 0.000  +0.097  0 over the real capacity         0   1,681,918 (59%)
                               spread
pnr-32d aim 0.10 ns, buf_16    stage 13, clock    +0.779 0.000  +0.093  0 over the real capacity         0   1,674,098 (59%)
        feed, a550c27          spread
pnr-32e aim 0.07 ns, a550c27   stage 13, clock    +0.697 0.000  +0.118  0 over the real capacity         0   1,680,595 (59%)
                               spread
pnr-33a ECO trial, both        stage 14, flow     -2.90  n/a    n/a     incremental                      n/a n/a
                               timing
pnr-33b ECO trial, both        stage 14, flow     -0.34  n/a    n/a     incremental                      n/a n/a
                               timing
pnr-33c ECO trial, both        stage 14, flow     -0.50  n/a    n/a     incremental                      n/a n/a
                               timing
pnr-33d ECO trial, both        stage 14, flow     +0.07, n/a    n/a     incremental                      n/a n/a
                               timing             -0.09
pnr-33e ECO trial, both        stage 14, flow     +0.46  n/a    n/a     incremental                      n/a n/a
                               timing
pnr-33f ECO trial, both        stage 14, flow     +0.10, n/a    n/a     incremental                      n/a n/a
                               timing             +0.38
pnr-33g ECO, both, fd76063     whole sign-off,    n/a    n/a    n/a     incremental                      0   n/a
                               5 checks failed
pnr-34  twfl_crossings,        SIGNOFF PASS,      +0.107 0.000  +0.042  incremental, 744 nets            0   1,812,894 (59%)
        9ff7b76                record
pnr-34  twfl_compact_crossings SIGNOFF PASS,      +0.535 0.000  +0.056  incremental, 738 nets            0   1,688,358 (60%)
        9ff7b76                record
pnr-34a twfl_crossings, layout check-periods      n/a    n/a    n/a     n/a                              n/a n/a
        of pnr-34              only, pass
pnr-34d twfl_crossings, layout extra DRC rules    n/a    n/a    n/a     n/a                              0   n/a
        of pnr-34              only, clean
pnr-34e twfl_compact_crossings extra DRC rules    n/a    n/a    n/a     n/a                              0   n/a
        layout of pnr-34       only, clean
pnr-34f twfl_crossings,        faults only, 14 of n/a    n/a    n/a     n/a                              n/a n/a
        cf2097d                14
pnr-35  twfl_crossings,        SIGNOFF PASS,      +0.107 0.000  +0.042  as pnr-34                        0   1,812,894 (59%)
        e183146                release
pnr-35  twfl_compact_crossings SIGNOFF PASS,      +0.535 0.000  +0.056  as pnr-34                        0   1,688,358 (60%)
        e183146                release
pnr-36a spare patch, twfl      stage 15, flow     -0.847 n/a    n/a     incremental                      n/a n/a
                               timing
pnr-36b spare patch, twfl      stage 15, flow     +0.005 n/a    n/a     incremental                      n/a n/a
                               timing
pnr-36c spare patch, both      stage 15, flow     +0.118 0.000  +0.093  incremental                      0   n/a
                               timing             +0.471        +0.072
pnr-36d both, working tree     whole sign-off,    +0.102 0.000  +0.042  incremental                      0   n/a
                               pass               +0.535        +0.056
pnr-36e both, bd3bbaa          record, faults     +0.103 0.000  +0.042  incremental                      0   n/a
                               failed             +0.534        +0.056
pnr-36  twfl_crossings,        SIGNOFF PASS,      +0.103 0.000  +0.042  incremental, 51 nets             0   1,812,894 (59%)
        4c4752f                record
pnr-36  twfl_compact_crossings SIGNOFF PASS,      +0.534 0.000  +0.056  incremental, 51 nets             0   1,688,358 (60%)
        4c4752f                record
pnr-36f twfl_crossings, layout extra DRC rules    n/a    n/a    n/a     n/a                              0   n/a
        of pnr-36              only, clean
pnr-36g twfl_compact_crossings extra DRC rules    n/a    n/a    n/a     n/a                              0   n/a
        layout of pnr-36       only, clean
pnr-37  twfl_crossings,        SIGNOFF PASS,      +0.103 0.000  +0.042  as pnr-36                        0   1,812,894 (59%)
        2f6f2a7                release
pnr-37  twfl_compact_crossings SIGNOFF PASS,      +0.534 0.000  +0.056  as pnr-36                        0   1,688,358 (60%)
        2f6f2a7                release
pnr-38a both, working tree     products' sign-off +0.111 0.000  +0.042  incremental                      0   n/a
                               record failed      +0.505        +0.056
pnr-38b both, working tree     products' sign-off +0.113 0.000  +0.042  incremental                      0   n/a
                               compact failed     n/a           n/a
pnr-38c both, working tree     products' sign-off +0.118 0.000  +0.042  incremental                      0   n/a
                               record failed      +0.504        +0.056
pnr-38  twfl_crossings,        SIGNOFF PASS,      +0.119 0.000  +0.042  incremental, 345 nets            0   1,818,978 (59%)
        49ecb30                record
pnr-38  twfl_compact_crossings SIGNOFF PASS,      +0.504 0.000  +0.056  incremental, 378 nets            0   1,694,585 (60%)
        49ecb30                record
pnr-38d twfl_crossings, layout extra DRC rules    n/a    n/a    n/a     n/a                              0   n/a
        of pnr-38              only, clean
pnr-38e twfl_compact_crossings extra DRC rules    n/a    n/a    n/a     n/a                              0   n/a
        layout of pnr-38       only, clean
pnr-39  twfl_crossings,        SIGNOFF PASS,      +0.119 0.000  +0.042  as pnr-38                        0   1,818,978 (59%)
        b48d5df                release
pnr-39  twfl_compact_crossings SIGNOFF PASS,      +0.504 0.000  +0.056  as pnr-38                        0   1,694,585 (60%)
        b48d5df                release
pnr-40  twfl_crossings,        SIGNOFF PASS       +0.119 0.000  +0.042  as pnr-38                        0   1,818,978 (59%)
        76da149
pnr-40  twfl_compact_crossings SIGNOFF PASS       +0.504 0.000  +0.056  as pnr-38                        0   1,694,585 (60%)
        76da149
======= ====================== ================== ====== ====== ======= ================================ === ===============

Setup is at the slow corner and hold at the fast corner, both from the
sign-off command's own extraction from run pnr-08 on, except in runs pnr-22a
and pnr-22b, which give the flow's own timing after its last stage. Runs up
to pnr-22 are timed at 8.51 ns and the later ones at 7.69 ns.
``runs/signoff.csv`` holds the main figures of ``twfl`` from run pnr-27,
written again unchanged by run pnr-30, and those of ``twfl_compact`` from run
pnr-30, written by the
sign-off command with ``--record``, and later sign-off runs are held within
2% of it. Runs pnr-16, pnr-18, pnr-19, pnr-21 and pnr-23 wrote it before. From run
pnr-18 on the area column leaves out the decap. The pnr-15 row is the
partial run whose hold miss the input diodes exposed, before the extraction
was corrected (``runs/pnr_15_reset_and_views.rst``). Runs pnr-18 to pnr-20
are described in ``runs/pnr_18_base_layer.rst`` and
``runs/pnr_19_release_1_1.rst``, runs pnr-21 and pnr-22, the metal-only
change of release 1.2, in ``runs/pnr_21_release_1_2.rst``, and runs pnr-22a
to pnr-24, the 130 MHz grade of release 2.0, in
``runs/pnr_23_release_2_0.rst``. Run pnr-25 sums the power lists of runs
pnr-23 and pnr-22 by unit and kind (``runs/pnr_25_power_sums.rst``). The
trials pnr-26a to pnr-26i and runs pnr-27 and pnr-28 of release 2.1 are
described in ``runs/pnr_26_release_2_1.rst``. Trials pnr-26a to pnr-26h
give the flow's own timing after stage 13, and pnr-26d and pnr-26i the
sign-off's. Runs pnr-28a and pnr-28b measure the power and static drop of
the layout of release 2.1 over each search of the workload, and runs
pnr-30a and pnr-30b those of the derivative ``twfl_compact`` on the layout
of run pnr-30, the record run of release 3.0
(``runs/pnr_28a_search_power.rst``). The trials pnr-29a to pnr-29g of the
derivative's floorplan and runs pnr-30 to pnr-31 of release 3.0 are described
in ``runs/pnr_29_release_3_0.rst``. The setup of trials pnr-29b and pnr-29c
is the flow's own at global route. From run pnr-30 the table has a row for
each product where a run signs off both. Trials pnr-32a to pnr-32e rebuild
the derivative at commit a550c27 with the clock aims of trials pnr-29e to
pnr-29g and give the flow's own timing after stage 13. The floorplan notes,
section 13.4, name the flip-flops that set their clock spread. The trials
pnr-33a to pnr-33g and runs pnr-34 to pnr-35 of release 3.1, the crossing
counters by functional ECO, are described in ``runs/pnr_34_release_3_1.rst``.
The trials give the flow's own setup of the routed ECO stage, for both
products where two figures stand (``twfl`` first). The trial notes of
pnr-33a to pnr-33c kept one figure each, without its product, and that of
pnr-33e from the derivative. From
run pnr-34 the record table holds the products with the counters. The
trials pnr-36a to pnr-36e and runs pnr-36 to pnr-37 of release 3.2, the
mends on the spares, are described in ``runs/pnr_36_release_3_2.rst``. The
trials give the stage's own setup of the extracted layout, ``twfl`` first
where two figures stand, and pnr-36d and pnr-36e the sign-off's. The
sign-off trials pnr-38a to pnr-38c and runs pnr-38 to pnr-39 of release 3.3,
the held arrival by functional ECO, are described in
``runs/pnr_38_release_3_3.rst``, with the six stage trials before them. The
trials ran the sign-off of both products without the release rebuilds, so
the record check and the pin order check could not pass, and pnr-38b failed
on ``twfl_compact`` (equivalence, gate-level simulation and power).

Run pnr-40 is ``make signoff`` from a clean clone of commit 76da149, after
the lane count check joined the own checks and the ECO patches were rebased
(``runs/bench_01_lanes_16.rst``). The table holds layout runs only. The
synthesis run synth-01, which chose the lane count, is described in
``runs/synth_01_lane_count.rst``, and the testbench runs bench-01 to
bench-01f at 16 lanes, which build no layout, in
``runs/bench_01_lanes_16.rst``.
