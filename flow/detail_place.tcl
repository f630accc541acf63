# ==============================================================================
# detail_place.tcl : repair, legal placement and first timing
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 8_scan_stitch
add_release_constraints

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

estimate_parasitics -placement
repair_design -slew_margin $repair_slew_margin
global_connect

# ------------------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------------------

detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 5 -format end

save_stage 9_detail_place
write_verilog $pnr_dir/9_detail_place.v
