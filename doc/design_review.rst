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
==== ============================================ ======== ============================================ ==========================================

The run names are those of the twfl testbench. Every run named in this
table passed in the sign-off run pnr-11, whose record is in the run records.
