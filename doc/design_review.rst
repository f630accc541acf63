.. ===========================================================================
.. design_review.rst : findings of the plan's review and their cover
.. ===========================================================================

=====================================
twfl Design Review
=====================================

1. Findings
===========

The block plan was reviewed once before design work, by reviewers who had
only the requirements and the plan. Each finding below was shown with a
failing case. The plan was then fixed as the table says. Later findings are
added to the same table.

==== ============================================ ======== ============================================ ==========================================
No.  Failing case                                 Severity Fix, or reason for none                      Covered by
==== ============================================ ======== ============================================ ==========================================
R1   One shared 56x28 multiplier per lag makes    high     Tournament of independent compares within    Testbench runs ``test=ties`` (cases
     lag L+1 wait 3 to 4 cycles for the running            each group, ties to the smaller lag. Only    ``tie_flat``, ``peak_neighbour``) and the
     best of lag L, so a search takes 9,216 to             the group winner meets the running best,     search-cycle figure of ``test=workload``
     12,288 cycles, or a stale best lets a worse           once per group. Squares from a squarer of
     lag win                                               their own, a second multiplier above 12
                                                           lanes
R2   A template register at every group of four   high     Balanced register tree of equal depth to     ``test=lanes``: cases ``lane_pos_00`` to
     lanes gives lanes 4 to 7 T[i-1], so two               every lane. New samples enter at the last    ``lane_pos_15``, reflection at every lag
     thirds of the lags are wrong                          lane only                                    modulo the lane count
R3   ``evt_ready``, ``s_axi_bready`` or           high     These three readies drive the load enables   ``test=backpressure`` with random and
     ``s_axi_rready`` registered before use drops          of their registered output stage directly.   held-high ready, with protocol assertions
     or repeats a beat (ready 1, 0, 1)                     Every other input is registered first
R4   ``aresetn`` falling just before a core edge  high     Each reset asserts and releases on its own   ``test=reset_core`` and ``test=reset_axi``:
     clears the held request inside the core               domain's edge through a two-stage            each reset alone in mid-traffic at several
     flops' setup window; ``rst_n`` mid-cycle              synchronizer. The AXI slave holds its ready  phases, then an access in the first cycle
     does the same to the slave                            outputs low while the core is in reset. The  after it ends
                                                           core abandons a request withdrawn before
                                                           its acknowledge
R5   An aerial mode that never crosses (beta in   high     Both aerial templates start 8 samples        ``test=workload`` (case ``ag_fault``) and
     an A-G fault, alpha in B-C) leaves its                before the common trigger. The mode with     ``test=faults`` (case ``bc_fault``)
     template without an anchor                            the larger template energy is searched,
                                                           alpha on a tie
R6   At lag 0 the window is the template, whose   high     Lags run from 32 to 3,103 samples after the  Every search case checks the best lag
     score no other lag can exceed, so every               template's first sample                      bit-exact against the model
     search returns 0 m
R7   A pre-trigger length of 2,048 lets late      medium   Pre-trigger length 8 to 969. A write         ``test=registers`` (7, 8, 969, 970) and
     lags read pre-fault words; below 8 the                outside the range gets SLVERR and leaves     ``test=pretrigger`` (cases ``pretrig_8``,
     template wraps into post-trigger data                 the register unchanged                       ``pretrig_969``)
R8   A host write to a ring in use either         medium   A host write reaches a ring only while it    ``test=upload``: writes to a capturing ring
     stalls the bus for days or lands in the               is idle, otherwise SLVERR at once. Host      and a ring under search, and a memory test
     record under search                                   reads wait at most 16 core cycles            on idle rings
R9   Setting the lane count to reach a cell       medium   No change. The requirements size the block   Cell counts at synthesis and placement in
     count was called logic added to reach a               at about 31,000 cells with the lane count    the run records, with the lane count
     size                                                  as its sizing parameter and accept 8 to 16   chosen from them: 46,506 cells at 12
                                                           lanes. Each lane shortens the search. At     lanes, 42,986 at 8 (synthesis), so
                                                           46,506 synthesized cells for 12 lanes, 8     ``LANES`` is 8
                                                           lanes come nearest the planned size
R10  The remote arrival reaches the host          medium   Already in the specification. The fault      ``test=faults``: a remote time written
     milliseconds after the search. Started at             record leaves after the search without       before arming starts nothing, the fault
     the search's end, the double-ended distance           waiting. Only a ``REMOTE_HI`` write, after   record comes at once, ``REMOTE_LO`` alone
     uses the last fault's time. Waiting for a             ``REMOTE_LO``, starts the computation, and   starts nothing, and the next
     new one can block forever, and two 32-bit             only while the current trigger's arrival     ``REMOTE_HI`` gives the right record
     writes can mix halves of two times                    is held, which arming clears
R11  A crossing at sample set 3 after arming      high     Already in the specification. A crossing     ``test=pretrigger``: case
     with a pre-trigger length of 969 puts the             before sample set ``PRETRIGGER`` since       ``early_after_arm`` over the record of
     old record into the template and upload               arming is ignored and raises no flag, so     ``pretrig_969``, with all three rings
                                                           every pre-trigger sample is new. The flags   read back
                                                           therefore show counted crossings only
R12  ``aclk`` reaching its pin 0.4 ns after       high     The integration notes limit the pin skew     Sign-off timing of run pnr-12. Timed with
     ``clk`` breaks hold on crossings that                 to 0.5 ns in either direction. The           this skew, the layout of run pnr-11 failed
     were met with 0.1 ns, and no level of                 constraints add it to the setup and hold     hold by 0.32 ns (TNS -40.8 ns) on ``aclk``
     sign-off sees it                                      uncertainty between the clocks, both ways    to ``clk`` paths
R13  A pre-trigger length or an arming written    medium   The pre-trigger length was already refused   ``test=faults``: case
     after the trigger misplaces or discards the           while armed or searching. Arming is now      ``second_crossing`` with writes before and
     captured fault                                        refused from the trigger to the fault        after the trigger and during the search
                                                           record, every ``CTRL`` write during the
                                                           search
R14  ``rst_n`` asserts between two AXI edges,     high     The core reset is sequenced: a held          ``test=reset_core``: 32 reset points
     the slave still has a ready high and takes            request, seen by the slave, which starts     around an ARM write with every valid held,
     a write while the core is in reset; an ARM            no new transfer, and an internal reset that  half-taken writes, a ring read outstanding,
     request left high across the reset arms the           waits three cycles and for the slave's last  and the output timing of the reset
     block with reset settings                             request to be answered
R15  A common-mode surge leaves both aerial       high     A lag whose correlation is zero is no        ``test=ties``: case ``common_mode``
     templates at zero. Every later lag with               candidate, in the specification, the model
     energy scores zero, and the first is                  and the peak unit
     reported as a reflection 2.5 km away
R16  A write whose address alone is taken as the  medium   A half that the slave holds while the core   ``test=reset_core``: a ``CTRL`` write
     core reset request arrives cannot take its            is not ready marks the write stale. The      with only its address taken, one with only
     data, stalls through the reset and is then            slave takes the missing half, during the     its data taken, and a ring write whose
     done on the reset core                                reset or after it, writes nothing and        other half comes 30 ``aclk`` cycles after
                                                           answers with SLVERR                          the reset, address first and data first
R17  With every ``CTRL`` write refused after the  medium   Only arming is refused after the trigger.    ``test=reset_core`` (disarm after the
     trigger, a block whose sample sets stop               Disarming abandons the capture and keeps     trigger, then a double-ended record) and
     before the freeze can be disarmed only by             the arrivals. Every ``CTRL`` write is        ``test=faults``
     ``rst_n``                                             refused during the search alone
R18  A ``rst_n`` pulse of 3 cycles ends before    high     The specification now states what the RTL    ``test=reset_core``, with ``rst_n`` held
     the request has stood its three cycles, or            does: the request is held until the          for 48 cycles. Shorter pulses are listed
     while a ring read is outstanding, and the             internal reset asserts, and the reset lasts  as not covered in the testbench document
     core is never reset                                   at least two cycles
R19  Each reset asserts on its own clock edge,    medium   A port reset, whose two stages are cleared   ``test=reset_axi``: a write response, a
     so a write response pending when ``aresetn``          by the pin, clears copies of the three       read response and both pending at four
     falls is still shown on ``s_axi_bvalid`` at           readies and two response valids that drive   phases, and valids held through the reset.
     the next two ``aclk`` edges, against the AXI          the ports. The internal reset samples it     They failed on the RTL before the fix
     rule that a slave holds its response valids           and keeps its synchronous assertion
     low during reset
R20  The first fix gated the five outputs with    medium   Each of the five outputs comes from a        ``test=reset_axi`` (valids held through
     the port reset. The outputs became gates,             register of its own that nothing inside      the reset), sign-off crossings (the pin
     and the gated readies fed the address                 reads. The windows take the internal         reaches only the port reset's stages)
     windows, so a fall 1 ns before an edge                readies again
     reached a window register asynchronously
R21  The first fix promised the outputs low "as   medium   The interface gives a bound of 3 ns and      Own check ``check-reset-arcs``
     soon as" ``aresetn`` falls, with no bound,            the first edge at which the outputs are
     while the path through the clear pins is              low. An own check times the five paths
     about 1.4 ns at the slow corner and not               with the clear arcs at both corners
     timed by default. A later 2 ns bound left
     0.12 ns
R22  A pulse on ``aresetn`` that spans no         low      The internal reset samples the port reset,   ``test=reset_axi``: a 3 ns pulse between
     ``aclk`` edge cleared the port copies but             which holds for two edges after any pulse,   two ``aclk`` edges with a response
     not the slave, so a pending response was              so every pulse resets the whole slave. Its   pending
     lost and the master waited for it                     release follows two edges later
R23  The internal AXI reset cleared the request,  high     The payload registers take the reset in      Own check ``check-reset-arcs``;
     address, data and strobes, which the core             their data path and hold until the request   ``test=reset_axi`` (a write held through
     samples, through clear pins. Those arcs               has fallen. The request keeps its clear      the reset must not land, which failed
     are not timed by default, and with them               pin, so one issued on the reset edge falls   with a synchronous reset on the request)
     timed 82 core endpoints failed by up to               before the core's next edge. An own check
     1.94 ns at the slow corner                            times every clear arc between the domains
R24  The interface counted the internal reset     low      The interface counts from the second edge    Not covered by a run, a document fault
     from the second edge at which ``aresetn``             that comes at least 1 ns after the fall.
     is low, but a fall less than about 1 ns               The integration notes give the new output
     before an edge is first seen one edge                 timing and the reset pulse limits
     later, and the integration notes still
     gave the old output timing
R25  The scan stitching could end a chain on      low      A flop whose D input comes from a            Not covered by a check. The stitching
     the first stage of the internal AXI reset,            register that a reset pin clears counts as   stage moves such an end back
     which samples a register that the pin                 a first stage, on which no chain ends
     clears, so ``scan_out[7]`` would carry an
     unsynchronized signal
R26  The kit's extra DRC rules last ran in run    medium   The extra rules run once on the closed       ``make drc-extra`` on the layout of runs
     pnr-10, and the layout has changed since,             layout with ``make drc-extra``. Routine      pnr-16 and pnr-17 (run records)
     so a rule that the routine runs leave out             runs leave them out for their run time, as
     could fail unseen                                     the sign-off configuration says
R27  The plan's estimate of 31,000 placed cells   low      The specification gives the measured plan    Sign-off size and placement checks;
     stood against about 51,000 measured, with             and the synthesized cells and registers of   ``scripts/cells_by_unit.py``
     no account of where the cells go                      each unit. The README gives the ceiling of
                                                           62,000 against the measured count
R28  No decap in the layout. Plain fill took      medium   Decap goes in after the base-layer repair    ``13_base_layer`` log; sign-off DRC and
     every free site because decap placed as               and before routing, shared out over 150 um   LVS of runs pnr-18 and pnr-19
     fill after routing had broken rule M1.b,              bins by logic area, 50% of the free sites
     while the clock tree and 520 sliced                   outside a 3.84 um reserve at every cell
     registers switch on one edge                          edge at most. About 340 pF of a 430 pF
                                                           target, so that every gap near logic
                                                           keeps room
R29  No spare cells, so a functional fix after    medium   64 clusters of 12 spare gates and one scan   ``12_spare_cells`` and ``13_base_layer``
     tape-out needs every layer again                      flip-flop with reset, by logic density,      logs (spare list, slices);
                                                           clear of macros and lane slices, inputs      ``make spares-image``; frozen check
                                                           tied low, kept from repair. The flip-flops   of runs pnr-18 and pnr-19
                                                           hang on the nearest clock leaf with room
R30  No transition limit below the kit's 2.5 ns.  medium   1.0 ns on data and 0.30 ns on clock nets     Sign-off electrical check with
     On the worst setup path of release 1.0 a              in ``constraints/twfl_limits.sdc``, read     ``max_slew_ns`` = 1.0 in runs pnr-18 and
     ``sg13g2_nand4_1`` and a ``sg13g2_o21ai_1``           by sign-off in every mode and repaired to    pnr-19
     drove about 100 fF with 1.91 and 1.75 ns              in the base-layer stage (700 pins over it
     slews, 3.96 ns of the 8.51 ns period                  on release 1.0, none after)
R31  The flow timed no clear-pin arcs, so no      medium   The base-layer stage times them. Paths that  Own check ``check-reset-arcs``, which
     repair saw the AXI reset into the core                a reset takes to registers of its own        also fails on the release 1.0 layout
     (+0.122 ns, pnr-16)                                   domain are not timed there, because each     (R34)
                                                           such register is held cleared by it,
                                                           cleared earlier by its port's reset, or
                                                           has no reset; the stage stops on any other
R32  The timing models gave ``scan_en`` and       medium   A test-mode model at each corner, written    Read-back of ``make handoff``, which
     ``test_mode`` no arcs, so the chip could not          with ``test_mode`` held and ``scan_en``      fails on cut ``scan_en`` or
     time scan into the block from the hand-off            free, read back with the other views         ``scan_out`` arcs
R33  The README gave the mutant bars as 85% and   low      The README gives the bars as the sign-off    Not covered by a run, a document fault
     70%, where the sign-off command draws 30              command states them
     mutants over all modules and needs 26, and
     20 in control logic and needs 14
R34  A core reset clears the trip and event       medium   The base-layer stage times and repairs       Own check ``check-reset-arcs``, core
     output registers through their clear pins,            these paths with the clear-pin arcs          reset into the outputs: -1.298 ns on the
     and on release 1.0 ``evt_data[15]`` fell              (R31)                                        release 1.0 layout, passing on release
     1.30 ns after its 3.8 ns budget at the                                                             1.1
     slow corner, so a sink could sample it
     while it changes
R35  The flow-only exception of R31 removed,      medium   The exception runs from the reset register   Stage 13 log (1,165 and 86 clear pins);
     besides assertion paths, the recovery and             through the domain's clear pins and a        sign-off slack, which times recovery and
     removal of all 1,246 clear pins of both               register output to data pins and clock       removal at every clear pin
     internal resets and data paths from the               gate enables only, never to a clear pin
     reset registers, so repair no longer saw
     them
R36  The same exception dropped the core reset's  medium   Paths into the macros stay timed in the      Own check ``check-reset-arcs``, core reset
     paths through the ring enables into the               flow, and the own check times the core       into the macros
     SRAM pins (18 endpoints), whose contents              reset into the macros
     must survive a core reset
R37  The exception takes registers without reset  low      No change. Registers without reset hold      Not proved. ``test=reset_core`` resets in
     for harmless, which the four-state check              data that the design writes again before     mid-search and checks the next search
     does not prove for a reset in mid-run                 use (accumulators cleared at a lag group,    bit-exact, in simulation without timing
     (-3.48 ns into the lane accumulators with             arrival and fit registers on a crossing)
     the clear arcs timed)
R38  62 of the 64 spare flip-flops hang on gated  medium   Kept on the nearest leaf: the free-running   Spare list of stage 13 (leaf net and
     leaves, so a fix clocked by one runs only             leaves lie a median 235 um away, and         gate of each flip-flop)
     while an unrelated gate is open                       hanging the spares there broke the 0.30 ns
                                                           clock limit (0.51 ns). The spare list
                                                           names each leaf and its gate, and the
                                                           integration notes say how to move a clock
                                                           pin
R39  The scan check exempted any scan flop        low      A spare is exempt only while its data,       ``check-scan-shift``, which fails on a
     named ``spare_*``, so a spare taken into              scan and reset inputs are on its tie nets    netlist with one spare's ``D`` moved
     use and left out of the chains passed
R40  Two clusters were given almost the same      low      Each site placed is a kept box for the       Spare list of stage 13 (slices)
     site, and one spare flip-flop ended                   next. The spare list stops the flow on a
     against a lane slice                                  spare inside a slice
R41  Later legalization moved spare cells,        low      Spares are held in place after stage 12      Stage 13 log
     which their stage said stayed put
R42  The decap target was missed without a word,  low      The documents give target and figure, and    Stage 13 log
     and a document still said that decap                  the stage stops under 300 pF
     breaks rule M1.b
R43  Stage 13 passed a layout that missed setup,  low      The stage stops on any of them               Stage 13 log
     hold or a limit after its second round
R44  ``make release-1.0`` fails without a clear   low      It says that a full clone is needed          Not covered by a run
     message in a clone without the history of
     release 1.0
R45  Release 1.2: the host must keep a mode's     change   RTL freeze lifted for this change only, as   ``test=flag_mask`` and ``test=registers``
     trip flag from the trip logic while the               the requirement asks: ``FLAG_MASK`` at       on the RTL, the synthesized and the final
     mode still triggers capture, arrival and              0x0030 and ``trig_flag`` gated after its     netlists; sign-off ``equiv`` and ``rtl``
     location (twfl Specification, section 8)              register, mapped onto spares of release 1.1  in runs pnr-21 and pnr-22
R46  R37 rested on reset tests that left the      medium   At each internal reset assertion the own     Own check ``check-reset-scramble``, which
     registers without reset undisturbed, so no            check deposits unknown, and in a second      passed in runs pnr-21 and pnr-22 and was
     test could show a design that reads them              run random, values into all 221 registers    seen to fail on an RTL whose distance
     after a reset in mid-run                              without reset (5,909 bits) and ends each     state machine lost its reset
                                                           reset run with a whole case. Outputs stay
                                                           free of unknowns and the next capture,
                                                           search and records match the model, so
                                                           the RTL needed no change
R47  The release run of 1.1 judged ``lock`` not   low      The release of 1.2 runs from a fresh clone   Run pnr-22 (``lock`` judged and passed)
     applicable, because its clone had no                  set beside the locked files
     locked files beside it
R48  The plan of R38 for spare flip-flops was     medium   Release 1.2 used three: one on a             Sign-off ``equiv`` (gated registers proved
     untested                                              free-running leaf, two on leaves of the      as enabled ones), ``check-scan-shift`` and
                                                           read data gate with the proof that every     ``check-clock-tree`` in runs pnr-21 and
                                                           write opens it. The clock cost nothing.      pnr-22; cost in the floorplan document,
                                                           The cost lay in the crossing from ``aclk``:  section 12
                                                           hold took 17 of the 49 spares (a second
                                                           decode of 11 cells and six buffers).
                                                           A base-layer release should add a spare
                                                           delay cell and a tie-high cell to each
                                                           cluster and put the spare flip-flops on
                                                           free-running leaves or behind a spare clock
                                                           gate of their own
R49  The own checks read the newest file by date, low      They read the file of the latest stage       Own checks of runs pnr-21 and pnr-22,
     so a placement run for continuous                     that exists                                  whose logs name stage 14's files
     integration left stage 7 newer than stage
     14, and the scan shift and four-state
     checks passed on the wrong netlist
R50  The first patch read three nets of the       low      Stage 14 traces every net that the patch     Sign-off ``equiv``; patch report of
     existing decode in the wrong polarity, and            reads to its driver and writes the count of  stage 14
     the equivalence check found writes of                 inverters on the way
     ``FLAG_MASK`` answered with SLVERR
S1   Read data registers left to the global       high     Every read data register of the six macros   Routed slice check (distance from the pin,
     placer stood 400 um or more from their macro          is placed by script before global placement  ``A_DOUT`` wire, shared buffer) and the
     (pnr-09, pnr-12). At 7.69 ns a read keeps             and fixed, in the rows nearest its macro's   sign-off setup paths from each macro at
     about 0.35 ns after the derated clock-to-             pins, bits alternating between two groups of slow, in the run record of release 2.0
     output, so a buffer and another tree branch           rows. Each macro and the clock gates of its
     make it fail                                          read registers hang below one buffer of
                                                           their own, and the tree may copy no cell of
                                                           the clock network
S2   Sign-off leaves out the clear-pin arcs,      high     Every stage from global placement on times   ``check-reset-arcs-tree`` after the clock
     whose worst paths became -0.59 to -0.72 ns            the arcs through clear pins. The clear pins  tree and ``check-reset-arcs`` after
     at 7.69 ns (core reset into                           of the flag, mask and event output registers routing, in the record and release runs of
     ``trig_flag[0]``, AXI reset into the core,            take an early branch of the core reset, and  release 2.0
     core reset into the outputs)                          that of the AXI request register one of the
                                                           AXI reset
S3   A stage added to the high-pass filter to     medium   The trigger path keeps exactly 7 cycles.     The locked testbench's flag monitor in
     meet 7.69 ns gives 8 cycles of trigger                Release 2.0 closes at 7.69 ns with no RTL    every run, and ``trigger_latency_cycles``
     latency, against the 7 of the interface and           change                                       = 7 at RTL and gate level
     the locked testbench
S4   The ``clk`` tree was 1.6 ns deep and the     low      The ``aclk`` tree is delayed at its root,    ``check-clock-tree`` (mean insertion delay
     ``aclk`` tree 0.9 ns, and the two ports give          one buffer at a time, to the mean insertion  of each tree, worst crossing paths in each
     no common-path credit, so a ``clk`` to                delay of the ``clk`` tree at slow, within    direction at both corners), in the run
     ``aclk`` path kept about 6.0 ns, not 6.94 ns          0.05 ns                                      record of release 2.0
R51  With both corners loaded in one session, the medium   Sign-off and the own checks time one corner  ``check-reset-arcs`` after routing (hold
     flow timed the ``clk`` capture of the AXI             a session. The check after the tree judges   judged) and sign-off hold at fast in the
     reset into ``u_regs.ack_q`` at the fast               setup only and lists hold, which the stages  record and release runs of release 2.0
     corner 0.21 ns early against one corner               of global and detailed routing repair again
     alone, so the check after the tree read               on their own wires
     -0.14 ns of hold where the flow's repair had
     seen none
R52  The own checks read the latest stage file    low      The checks read the files of the final stage Own checks of the record and release runs
     that existed, and a stage-14 file left by             of the build (stage 13, or 14 where a patch  of release 2.0, whose logs name stage 13's
     release 1.2's build in the same folder made           is named)                                    files
     the scan, four-state and slice checks read
     the layout of release 1.2
R53  The clock tree builder copied a macro's own  medium   The tree may copy no cell of the clock       Routed slice check, which traces each
     buffer, so the macro hung on the copy and             network                                      macro and each of its read data registers
     its read data registers on the original                                                            to the same buffer
P1   A clock aim at the routed target (0.285 ns)  high     The tree aims at 0.24 ns and keeps its       check-margins (0.285 ns) and check-clock-
     grows to about 0.33 ns after routing, since           resize points of 0.24 and 0.27 ns. The       tree (spread 0.285 ns) after routing, the
     the 2.0 tree grew 1.17 times past its resize          drivers below the clk root stay on the       routed slice check (shared buffer size),
     point, and slower edges widen the spread,             largest buffer and the six shared macro      sign-off hold at fast, in the record and
     cut the hold at fast and lengthen the SRAM            buffers on sg13g2_buf_8. A tree is accepted  release runs of release 2.1
     read                                                  only with the routed transition, spread and
                                                           hold within their margins
P2   Sizing a lane's multiplier down unloads the  medium   A sizing stage timed hold at fast in both    The sizing trial in the run record of
     record shift flip-flop, so its hop arrives            modes after each pass and left out the flip- release 2.1 (hold at fast unchanged in
     earlier and can fail hold at fast in either           flops under 0.1 ns of hold with their loads. both modes); sign-off hold in the
     mode, although no cell on it changed                  It saved 0.0008 mW on a layout of the 2.0    functional and shift modes
                                                           RTL, so release 2.1 sizes nothing down after
                                                           routing
P3   Sizing down with no floor takes the register medium   The sizing trial kept 1.0 ns of setup at     Setup histogram of the sizing trial in the
     file and AXI paths near zero slack, and a             slow on every path that it touched. The step run record; the throw-away metal-only
     later metal-only fix that wires in a spare            was not taken, so no path lost slack to it   patch on the spares of release 2.1
     (0.3 to 0.5 ns) can then not close
P4   A mutant that forces a macro enable on, lets medium   Each power rule stands in the specification  check-power-rules in CI and in make
     the template broadcast toggle or holds a new          (section 10.5) and is checked by assertions  signoff; the sign-off faults check plants
     clock gate open changes nothing at a port             bound into the RTL, which run in every       each patch and sees the check fail
     and survives the locked testbench                     testbench run of the own check check-power-
                                                           rules. Each is seen to fail on a patch. The
                                                           sign-off bench may not reach inside the
                                                           design, so the rules are not part of it
G1   Power sums of 2.0, u_frontend: the 112       medium   Gate u_gate_sample on smp_valid. The         Locked testbench (port behaviour), check-
     sample and time input registers load every            registers hold between sample sets and,      power-rules (rule of the gate), reset
     cycle on a free-running leaf (0.50 mW of its          without reset, stay unknown until the first  scramble on the RTL and the synthesized
     0.609 mW), though stage 1 reads them only             set. smp_valid enters the gate's latch as it netlist, sign-off equiv
     after smp_valid                                       would a register (interface, section 1)
G2   Power sums of 2.0, u_frontend: the ring      low      Gate u_gate_index on arm or capture, open in Locked testbench (port behaviour), check-
     write index (13 bits) on a free-running               reset                                        power-rules (rule of the gate), reset
     leaf, loaded only on arm or capture                                                                scramble on the RTL and the synthesized
                                                                                                        netlist, sign-off equiv
G3   Power sums of 2.0, u_search: the sequencer,  medium   Gate u_gate_sequence on accept or busy_q,    Locked testbench (port behaviour), check-
     ring read and energy strobe registers (97             open in reset. The lanes' broadcast controls power-rules (rule of the gate), reset
     bits) on a free-running leaf, changing only           stay free, because control_load is still     scramble on the RTL and the synthesized
     from the accept of a search until busy_q              high when a search ends                      netlist, sign-off equiv
     falls
G4   Power sums of 2.0, u_search: 64 bits of the  medium   Gate u_gate_group on search_start,           Locked testbench (port behaviour), check-
     peak unit's group sequence, fetch pipeline,           group_start or active, open in reset.        power-rules (rule of the gate), reset
     tags and chain pointers on a free-running             finished_q stays free, since at 12 lanes it  scramble on the RTL and the synthesized
     leaf                                                  rises at the last open edge                  netlist, sign-off equiv
G5   Power sums of 2.0, u_event: sequence_q, the  low      Gate u_gate_fifo on push or unload, open in  Locked testbench (port behaviour), check-
     record state and the FIFO pointers (32 bits,          reset. evt_valid_q stays free, since         power-rules (rule of the gate), reset
     0.179 mW) on a free-running leaf                      evt_ready acts on it directly                scramble on the RTL and the synthesized
                                                                                                        netlist, sign-off equiv
G6   Power sums of 2.0, each detector: fit state, low      Gate u_gate_state on arm, the registered     Locked testbench (port behaviour), check-
     step, arrival fraction and done (16 bits,             compare tag or a fit in progress, open in    power-rules (rule of the gate), reset
     0.11 mW each) on a free-running leaf                  reset. The threshold compare of the 7-cycle  scramble on the RTL and the synthesized
                                                           trigger path gains no load                   netlist, sign-off equiv
G7   Power sums of 2.0, u_distance: job state,    low      Gate u_gate_state on a job starting or in    Locked testbench (port behaviour), check-
     iterations and kind (8 bits) on a free-               progress, open in reset. The four pending    power-rules (rule of the gate), reset
     running leaf                                          and valid flags move to a block of their own scramble on the RTL and the synthesized
                                                           on the free clock                            netlist, sign-off equiv
R54  Timing-driven global placement took out the  medium   The reset nets are rebuilt as trees by       Stage 9 report of the trees (levels,
     early reset branch buffers of S2 in release           script before placement repair               buffers), check-reset-arcs-tree and check-
     2.0, and repair built the core reset into             (specification, section 10.6) and marked     reset-arcs, and sign-off recovery and
     chains up to 20 buffers deep; the reset arcs          against repair. The early branches get trees removal, in the record and release runs of
     still passed through the repair chains                of their own, a level shallower than the     release 2.1
                                                           main tree
D1   The stream read of twfl reads a run's first  high     A run that starts on the last sample of a    Locked cases with T mod 4 = 3 (ag_fault,
     word at its first sample and then at every            word reads that word one cycle early, in     close_in, second_crossing) bit-exact on
     index that is a multiple of 4. With T mod 4           cycle 0 of its group or in a cycle set aside the derivative; the access assertion in
     = 3 (locked case T = 171) the first two               before the first run (specification, section every bench run; directed searches with T
     reads of every run fall in consecutive                11.4)                                        mod 4 from 0 to 3
     cycles, 384 pairs a search, which breaks the
     two-cycle read of the derivative
D2   A read data register that loads at the first medium   Two assertions check both halves of the      The assertions in every bench run of the
     edge after its read passes simulation (the            exception: no access after a read, and each  derivative, and their failing runs on a
     kit's model gives A_DOUT with no delay), the          read data register loading exactly at the    patch with two reads in consecutive cycles
     multicycle timing and an assertion on                 second edge after its read. The exception's  and on one with a bank that loads at the
     accesses alone, and fails in silicon by at            written reason names them                    first edge, also planted by the sign-off
     least 0.50 ns                                                                                      faults check
D3   Template reads at counts 0, 2, ..., 16 close medium   The template reads leave a slot at counts 10 A directed run of the derivative that
     every odd cycle in the derivative, so a host          and 11 (2 search cycles), and a ring grants  measures the host read wait during a
     read that arrives at the first template read          a host read only where the search requests   search against 16 cycles
     waits 18 cycles against the bound of 16               no read for the next cycle (specification,
                                                           section 11.5)
D4   The plan counted 384 read data registers;    low      The plan and the specification give 288, and The floorplan check's count of read data
     one macro per ring gives 64-bit host and              the register rows are sized from it          registers beside their macros
     48-bit search banks of alpha and beta and a
     64-bit host bank of zero
D5   No locked run reads a ring while it          low      Directed runs read each ring during capture  Those runs, and a patch that drops the
     captures, so a holding register that drops            in every phase against a sample set and      held write, seen to fail them
     the capture write or stores it at the next            compare the frozen record with the model
     index passes all twelve runs and the
     assertions
D6   check-ring-access, case stream_t3: a record  low      The specification had derived its longest    check-ring-access against 12 cycles, in
     read of the beta ring that arrives with the           wait from the template reads alone. Sections make checks of the derivative
     capture write of the freeze set waits 1               11.5 of the specification and 8 of the
     cycle for it, is refused in the next because          Interface Specification now give 12, within
     the search requests its first template read,          the bound of 16 of section 3.2. The RTL is
     and is granted at count 11, 12 cycles                 unchanged
     against the 11 of the specification
E1   The counters' gate hung from an existing     high     The gate's clock joins the tree about one    check-clock-tree (spread 0.285 ns) and the
     leaf net puts 48 flip-flops two cells below           gate and one leaf ahead of the mean leaf     sign-off clock transition and hold checks
     it under the fanout limit of 8 (six buf_4             arrival, as the existing gates of u_regs do, on each ECO'd layout, at 7.69 and 8.51 ns
     leaves), about 0.58 ns after that leaf at             with each leaf at the centre of its          (record run pnr-34, release run pnr-35)
     slow with the derate. On twfl the clk                 flip-flops. Spread, clock transitions and
     arrivals span 1.679 to 1.923 ns (spread               hold at fast are checked on the placed ECO
     margin 0.285 ns, nothing after 1.964 ns),             before routing (floorplan, section 14.4)
     and the counters arrive at 2.26 ns or later.
     The derivative fails the same way (bound
     1.766 ns, counters at 2.06 ns). At fast the
     late counters take about 0.24 ns from the
     hold of the aclk clear decode
E2   The reset tree script cuts loads into groups medium   The ECO builds its own reset branch, one     Sign-off recovery and removal and its
     of eight, so the 1,155 loads of the main              buffer on a level-3 net with a free slot and fanout check, check-reset-arcs and
     core reset tree leave 5 to 7 free slots on            leaves of eight clear pins below it, sized   check-scan-shift on each ECO'd layout
     the die, and its nets are marked against              and marked as the reset tree script does,    (record run pnr-34, release run pnr-35)
     repair. The 48 clear pins need six leaves,            and a scan_en branch the same way. Its
     and joining existing ones fails the fanout            figures count these buffers (floorplan,
     check. The scan_en tree meets the same limit          section 14.5)
     for 48 scan enables and the gate's test
     enable
E3   Saturation needs 65,536 counted sample sets, medium   The short counter tests join the register    make check-crossings-saturation. A mutant
     about 1.9 million cycles at the minimum               run of the patched testbench. Saturation is  of the saturation compare that the bench
     spacing, and the bench already holds twelve           tested by a directed run of the project's    cannot kill is listed with that reason,
     runs, the most that the sign-off bench check          own that make signoff runs: every threshold  since no bench run reaches 65,535
     takes. Without a test a mutant of the                 0, 65,536 sample sets, 65,535 read from all  (runs pnr-34 and pnr-35), and the fault
     saturation compare survives                           three counters, a clear, then 0              crossings_wrap seen to fail it
                                                           (specification, section 12.4)
E4   The scan stitch cuts each clock's order into low      The counters are spliced in about equal      check-scan-shift through every chain, and
     equal parts, about 1,004 flip-flops in each           shares into the two or three clk chains      the chain lengths in the run record of
     of the seven clk chains. All 48 counters in           whose segments pass their rows (floorplan,   release 3.1 (runs pnr-34 and pnr-35)
     the nearest chain make it about 1,052, 4.8%           section 14.6)
     longer, and every pattern shifts 48 cycles
     more
E5   A double-ended computation that waits when   high     The distance unit holds the arrival in 65    ``test=backpressure``: arming with a
     the block is armed reads the trigger mode's           flip-flops behind a gate of their own, at    computation waiting, for a beta and an
     arrival when it starts. Arming set that mode          the cycle after the ``REMOTE_HI``            alpha trigger and with a new fault
     to alpha and cleared the fracs, so the                acknowledge (specification, section 4.4),    captured before the record leaves;
     record of a beta fault came out of line at            added to both layouts by a functional ECO    sign-off fault ``arrival_read_at_start``
     0 m, that of an alpha fault 4 m off (frac             (floorplan, section 16)
     read as 0), and after a new trigger it took
     the new fault's arrival
==== ============================================ ======== ============================================ ==========================================

Findings R10 to R15 came from a second review of the plan, R16 to R19 from
the review of the changes that R13 and R14 made, and R20 to R22 from the
review of the first fix of R19, which touched the reset plan, R23 to R25
from the review of the second fix, R26 and R27 from the review of what
had landed at run pnr-14, and R28 to R33 from the review of release 1.0.
R34 was found by the own check ``check-reset-arcs`` once it timed the core
reset into the outputs, and R35 to R44 by a review of the changes of release
1.1. R45 is the change of requirements of release 1.2, R46 to R48
came from the review of release 1.1, and R49 and R50 were found while release
1.2 was made. S1 to S4 came from the review of the 130 MHz speed grade,
and R51 to R53 were found while release 2.0 was made. P1 to P4 came from the
review of the power recovery of release 2.1, G1 to G7 are its RTL changes,
each with the line of the power sums that gave its reason, and R54 was
found while release 2.1 was made. D1 to D5 came from the review of the
derivative ``twfl_compact`` of release 3.0 (specification, section 11), and
D6 was found by the own check ``check-ring-access`` on its first RTL. E1 to
E4 came from the review of the threshold crossing counters that release 3.1
adds to both products by a functional ECO (specification, section 12, and
twfl Floorplan, section 14). E5 is the mend of release 3.3, added to both
products by a functional ECO on the layouts of release 3.2 (twfl Floorplan,
section 16).

The run names are those of the twfl testbench. Every run named in this
table, and the own check ``check-reset-arcs``, passed in the sign-off run
pnr-16, and again, with the checks named in rows R28 to R44, in run pnr-19,
and with those of rows R45 to R50 in runs pnr-21 and pnr-22, whose records
are in the run records.
