# ==============================================================================
# detail_route.tcl : fill, detailed routing and the routed views
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_stage_corners 9_global_route

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

# Fill goes in before routing, so that the router sees its pins and shapes.
filler_placement $fill_cells
global_connect
check_placement -verbose

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

lassign $drt_layers bottom_layer top_layer
set drc_report $pnr_dir/10_detail_route.drc.rpt
detailed_route -output_drc $drc_report \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer \
    -verbose 1

set violations [router_violations $drc_report]
puts "Router violations: $violations"
check_antennas -report_file $pnr_dir/10_detail_route.antenna.rpt

# ------------------------------------------------------------------------------
# Routed views
# ------------------------------------------------------------------------------

# The database is written ahead of extraction, which drops the router's
# patches from the design in memory.
save_stage 10_detail_route
write_verilog $pnr_dir/10_detail_route.v

# ------------------------------------------------------------------------------
# Timing on extracted wires
# ------------------------------------------------------------------------------

extract_routed
write_corner_parasitics $pnr_dir/10_detail_route

report_design_area
report_corners
report_hold_cells

if {$violations > 0} {
    error "the router left $violations violations, see $drc_report"
}
