# ==============================================================================
# settings.tcl : physical flow settings, by stage
# ==============================================================================

set_thread_count 8

# ------------------------------------------------------------------------------
# Product
# ------------------------------------------------------------------------------

# twfl holds each ring in two 512x64 macros and the derivative twfl_compact in
# one 1024x64 macro. Make exports the product, and twfl is the default.
set product twfl
if {[info exists ::env(PRODUCT)] && $::env(PRODUCT) ne ""} {
    set product $::env(PRODUCT)
}
if {$product ni {twfl twfl_compact}} {
    error "unknown product $product"
}

# ------------------------------------------------------------------------------
# Kit
# ------------------------------------------------------------------------------

set kit_dir     $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef    $kit_dir/lef/sg13g2_tech.lef
set cell_lef    $kit_dir/lef/sg13g2_stdcell.lef
set sram_master [dict get {
    twfl          RM_IHPSG13_1P_512x64_c2_bm_bist
    twfl_compact  RM_IHPSG13_1P_1024x64_c2_bm_bist
} $product]
set sram_lef    $kit_dir/lef/$sram_master.lef

# The SRAM timing views are the kit's own, whose read data outputs have a
# capacitance limit of 0.064 pF. The flow platform's copies give 6.4e-14 pF,
# and repair then put a weak buffer on every read data pin.
set sram_libs   $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set slow_libs   [list $kit_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                      $sram_libs/${sram_master}_slow_1p08V_125C.lib]
set fast_libs   [list $kit_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                      $sram_libs/${sram_master}_fast_1p32V_m55C.lib]
set rc_script   $kit_dir/setRC.tcl
set site        CoreSite
set top_module  twfl

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Starting utilization counts cells and macros over the core. The core size
# below is the outline proposed for RTL freeze: derived by this stage from the
# 8-lane synthesis of commit ff85c86 (692,616 um2 of cells and 900,614 um2 of
# macros at 0.52, die 1.6 times as wide as tall). Emptied, the stage derives
# the outline from the netlist again.
set fp_utilization    0.52
set fp_aspect         1.6
set fp_core_size      {2221.92 1379.70}
set fp_core_margin    {4.80 7.56}

# Macro columns. Each row of the table gives the instance pattern, the column,
# the tier counted from the south edge and the orientation. The macro's pins lie
# on its south edge in R0, so MX turns them north. Tier 1 stands a ring channel
# above tier 0, and tier 2 a tier gap above tier 1.
set fp_macros {
    *u_ring_alpha*u_sram_0*   west  0  MX
    *u_ring_alpha*u_sram_1*   west  1  R0
    *u_ring_zero*u_sram_0*    west  2  MX
    *u_ring_beta*u_sram_0*    east  0  MX
    *u_ring_beta*u_sram_1*    east  1  R0
    *u_ring_zero*u_sram_1*    east  2  MX
}
set fp_ring_channel   80.0
set fp_tier_gap       3.78
set fp_macro_halo     {9.60 11.34}
set fp_channel_density 50
set fp_lane_column_min 400.0
set fp_north_band_min  400.0

# The derivative stands the alpha and beta macros in the south-west and
# south-east corners with the lane column between them, because the search
# reads both into the lanes. The zero macro, which only the capture and the
# host reach, stands one ring channel above alpha with its pins toward the
# north band, under the front end that writes all three rings. Above beta
# it took 2.7% more wire at global route, and the setup slack after the
# clock tree fell from 0.42 to 0.07 ns. The channel holds the read data
# registers of alpha. The core size is the outline that this stage derived
# from the derivative's first synthesis (42,490 cells, commit 765628e), frozen
# at its RTL freeze for release 3.0.
if {$product eq "twfl_compact"} {
    set fp_core_size {2137.44 1326.78}
    set fp_macros {
        *u_ring_alpha*u_sram*   west  0  MX
        *u_ring_zero*u_sram*    west  1  MX
        *u_ring_beta*u_sram*    east  0  MX
    }
}

# Pins alternate between the two vertical layers, so that neighbours on one
# layer stand two pitches apart.
set fp_pin_layers     {Metal2 Metal4}
set fp_pin_size       {0.20 1.00}

# Tracks on the cells' grid, from the die origin.
set fp_track_pitch    {0.48 0.42}
set fp_signal_layers  Metal2-Metal5

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

set pg_rail_width     0.44
set pg_metal5_width   2.20
set pg_metal5_pitch   37.80
set pg_top_width      5.00
set pg_top_pitch      75.60
set pg_top_offset     20.00

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

set scan_flop_map {
    sg13g2_dfrbp_1    sg13g2_sdfrbp_1
    sg13g2_dfrbp_2    sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1   sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2   sg13g2_sdfrbpq_2
}
set scan_enable       scan_en
set scan_async_ports  {rst_n aresetn}
set scan_chains       {clk 7 aclk 1}
set scan_band_height  60.0

# ------------------------------------------------------------------------------
# Lane slices
# ------------------------------------------------------------------------------

# Registers of each lane in slot order from the south, with their widths. The
# product and accumulator bits are interleaved, so that bit b of the adder sits
# between its two operands.
set lane_pattern      {lane_gen\[([0-9]+)\]\.u_lane\.(shift_q|product_q|acc_q)\[([0-9]+)\]}
set lane_widths       {shift_q 12 product_q 24 acc_q 29}
set lane_count_range  {8 16}

# Slots stand at most two rows apart, as in the lane column of twfl, because
# the accumulator's carry runs along the slice. The taller column of the
# derivative would otherwise spread bits 0 to 28 over 600 um instead of 400.
set lane_row_pitch_max 2

# ------------------------------------------------------------------------------
# SRAM read data registers
# ------------------------------------------------------------------------------

# Each macro's clock pin and the clock gates of its read data registers hang
# on a buffer of their own beside the macro.
set read_clock_buffer sg13g2_buf_8

# The routed check bounds each read data register's distance from its pin
# and the wire of each A_DOUT net.
set read_register_reach 40.0
set read_wire_limit     100.0

# Read data registers of every macro: the 64-bit host bank and the 48-bit
# search bank of each aerial macro, and the host bank of each zero macro
set read_register_count [dict get {twfl 576 twfl_compact 288} $product]

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

set gp_density        0.62

# Registers whose clear pins take an early branch of their domain's reset:
# the trip flags, the flag mask and the event outputs in clk, and the AXI
# request in aclk
set early_resets {
    clk  {u_detector_*.flag_q* u_regs.flag_mask_q* u_event.output_q* u_event.evt_valid_q*}
    aclk {u_axi.req_q*}
}
set early_reset_buffer sg13g2_buf_4

# ------------------------------------------------------------------------------
# Reset trees
# ------------------------------------------------------------------------------

# Each internal reset is rebuilt as a balanced buffer tree before placement
# repair, which leaves it alone after that. Its buffers start at the smallest
# size and are sized up while the transition at their loads is over the aim.
# The aim is far under the data limit, because a slow reset net is easily
# disturbed by its neighbours. Placement repair estimated that switching
# neighbours could flip eight nets of the tree at an aim of 0.50 ns, and one
# to three at 0.20 ns.
set reset_tree_buffers   {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set reset_tree_slew_aim  0.20

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Clock gates, latches, tri-state drivers and physical cells stay out of every
# repair. The delay cells remain free for hold repair.
set repair_dont_use {
    sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp
    sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
    sg13g2_ebufn_* sg13g2_einvn_* sg13g2_sdfbbp_1
    sg13g2_fill_* sg13g2_decap_*
}
# Hold is repaired with 0.08 ns in hand, so that the fast corner keeps a
# margin after the last extraction.
set setup_margin          0.10
set hold_margin           0.08
set sram_hold_uncertainty 0.10
set hold_area_limit       8.0

# Data transitions are repaired to 90% of their limit, so that extraction
# leaves a margin under it.
set repair_slew_margin    10

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# The Liberty fanout limit of 8 holds on clock nets too, so no cluster of
# sinks may be larger.
set cts_cluster_size  8
set cts_max_skew      0.10

# The main tree of the derivative is about 0.1 ns shallower than that of
# twfl, while a branch through a macro's shared buffer, a bank gate and the
# gated tree below it is as deep. At a skew aim of 0.10 ns the routed spread
# at slow reached 0.288 ns, with the read banks and the ring's macro input
# registers latest. At 0.07 ns it is 0.251 ns for 0.06 mW more on the
# workload (0.08 ns gave 0.241 ns for 0.19 mW more, 0.09 ns gave 0.292 ns).
if {$product eq "twfl_compact"} {
    set cts_max_skew  0.07
}

# Leaf clusters stay within this span. A gated clock whose registers sat in
# two places 440 um apart got one leaf net across both, with a slew of 353 ps
# at typical against the limit of 150 ps.
set cts_cluster_diameter 100.0
set cts_buffers       {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# The slew aim of the tree holds at register pins only. Its root net drove
# seven leaf buffers up to 1,200 um apart and reached 0.32 ns once routed,
# even from the largest buffer, so no wire of the tree may run further than
# this between two of its cells. At 700 um the routed clock transition was
# 0.216 ns. At 400 um the tree was 0.5 ns deeper and took 0.63 mW more.
set cts_buffer_distance 700

# The tree aims its transitions below the 0.30 ns limit of the constraints,
# which it would take as its aim. Aimed at that limit, a buffer of the
# largest size that drove leaf buffers 1,100 um apart gave 0.33 ns at its
# loads once routed. Release 2.0 aimed at 0.20 ns and its worst clock net
# still grew to 0.281 ns after routing, 1.17 times the resize point of
# 0.24 ns, so an aim of 0.285 ns / 1.17 keeps the routed tree 5% under the
# limit with fewer and smaller buffers.
set cts_max_slew      0.24

# Clock nets are held to 80% of their 0.30 ns limit when the tree is built
# and to 90% once routed, and a driver over it takes the next size.
set clock_slew_aim    0.24
set clock_slew_routed 0.27
set clock_drive_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# The trunk of clk drove the net with the worst routed clock transition of
# release 2.0 (0.281 ns) from the largest buffer. The trunk keeps that size
# under the higher aim, because slower edges there reach every macro and
# lengthen its read. Its leaf buffers keep the tree's sizes, since a large
# leaf buffer loads the trunk net: in a trial with every buffer below the
# root on the largest size, the root net reached 0.32 ns once routed.
set clock_trunk_root  clk
set clock_trunk_cell  sg13g2_buf_16

# Clock gates stand at the centre of their registers, so that the tree below
# a gate is short and the balance of the tree does not delay free branches
# to match a long gated one. The gates of the SRAM read registers are fixed
# beside their macro and stay there.
set clock_gate_masters {sg13g2_slgcp_1 sg13g2_lgcp_1}

# A macro clock pin whose leaf buffer stands further away than this gets a
# buffer of its own beside the pin. A 400 um leaf wire gave the SRAM clock
# pin a slew of 0.59 ns against its limit of 0.38 ns.
set macro_clock_reach  100.0
set macro_clock_buffer sg13g2_buf_8

# The aclk tree is delayed at its root to the mean insertion delay of the
# clk tree, within the tolerance, one cell at a time.
set balance_clock      aclk
set balance_reference  clk
set balance_drive_cell sg13g2_buf_8
set balance_cell       sg13g2_buf_2
set balance_prefix     clock_balance_
set balance_tolerance  0.05
set balance_cells_max  16

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

# Capacity held back on each layer. Metal2 carries the pin access of every
# cell and crowding it slows detailed routing most.
set grt_adjustments {
    Metal2 0.65
    Metal3 0.50
    Metal4 0.15
    Metal5 0.15
}
set antenna_cell   sg13g2_antennanp
set antenna_margin 30

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

# Plain fill, as released in release 1.0. Decap goes in with the base-layer
# changes of release 1.1, ahead of their routing.
set fill_cells   {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set drt_layers   {Metal2 Metal5}
set rcx_rules    $kit_dir/IHP_rcx_patterns.rules

# The kit's extraction rules are nominal only. Sign-off times the slow corner
# with their capacitance times 1.12 and the fast corner times 0.88, and the
# flow reads its own extraction the same way.
set rc_spread    {slow 1.12 fast 0.88}

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# Spare cells join the design after global placement, ahead of scan
# stitching and the clock tree. 52 clusters by logic density and 12 more by
# the register file and the AXI slave, 14 cells each, give 896 spares, 1.9%
# of the 47,504 cells placed at that point. Each cluster holds the gates of a
# small fix, a delay cell for hold, a tie-high cell and one scan flip-flop
# with reset.
set spare_cluster_cells {
    sg13g2_inv_2          2
    sg13g2_buf_4          1
    sg13g2_nand2_2        2
    sg13g2_nor2_2         2
    sg13g2_a21oi_2        1
    sg13g2_a22oi_1        1
    sg13g2_xor2_1         1
    sg13g2_mux2_2         1
    sg13g2_dlygate4sd3_1  1
    sg13g2_tiehi          1
    sg13g2_sdfrbp_1       1
}
set spare_clusters     52
set spare_cluster_rows 4
set spare_bin          150.0

# Clusters added for a unit, at the centroids of its cells cut into equal
# parts along x. Functional changes of the host interface land there, and
# the two busiest clusters of release 1.2 lay by these units.
set spare_extra_clusters {u_regs 6 u_axi 6}

# A cluster's site keeps this much room from a macro halo or a lane slice
# with its margin, so that legalization does not push its cells into either.
# The spare list stops the flow on a spare inside a slice's own span.
set spare_slice_margin 4.0
set spare_clearance    16.0
set spare_clock_vote   16
set spare_tie          sg13g2_tielo
set spare_tie_fanout   8

# The lane slices of the derivative stand 68.6 um apart, against 79.1 um in
# twfl, and a cluster of four rows with 16 um of clearance no longer fits
# between two of them. Its clusters stand in six rows and keep 12 um.
if {$product eq "twfl_compact"} {
    set spare_cluster_rows 6
    set spare_clearance    12.0
}

# ------------------------------------------------------------------------------
# Metal-only change
# ------------------------------------------------------------------------------

# The Liberty fanout limit, which every net that a patch touches must keep
set max_fanout 8

# ------------------------------------------------------------------------------
# Base-layer repair and decap
# ------------------------------------------------------------------------------

# Internal resets, each by the register that asserts it, its clock and its
# port
set internal_resets {
    u_core_reset.internal_n_q*        clk   rst_n
    u_reset_sync_axi.stage_q\[1\]*    aclk  aresetn
}

# Decap capacitance per cell, measured by an AC simulation of each cell's
# devices with the kit's typical models at 1.2 V (scripts/decap_capacitance.sh).
# The target is ten times the 43 pF that the block switches in a core cycle
# at the workload's 7.28 mW (run pnr-16). Decap goes in before detailed
# routing, and plain fill takes the sites left.
set decap_cells   {sg13g2_decap_8 0.0355 sg13g2_decap_4 0.0179}
set decap_target  430.0
set decap_bin     150.0
set decap_share   0.50
set decap_reserve 3.84

# The stage stops if decap falls under this, which keeps 300 pF, seven times
# the switched capacitance, as the least that a layout carries.
set decap_floor   300.0
