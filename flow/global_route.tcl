# ==============================================================================
# global_route.tcl : global routes, antenna repair and timing
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_stage_corners 8_clock_tree

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

foreach {layer adjustment} $grt_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

global_route -congestion_report_file $pnr_dir/9_global_route.congestion.rpt -verbose

estimate_parasitics -global_routing
report_corners

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

# Repair works inside an incremental session, so that the routes of the nets
# it changes are mended at its end.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_corners
report_hold_cells

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

global_route -start_incremental
repair_antennas $antenna_cell -ratio_margin $antenna_margin
detailed_placement
global_route -end_incremental
check_antennas -report_file $pnr_dir/9_global_route.antenna.rpt

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

check_placement -verbose
global_connect
estimate_parasitics -global_routing
report_design_area
report_corners
report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 20

save_stage 9_global_route
