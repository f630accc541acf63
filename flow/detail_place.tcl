# ==============================================================================
# detail_place.tcl : repair, legal placement and first timing
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 6_scan_stitch

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
global_connect

# ------------------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------------------

# The legalizer takes the ring channels' density limits for full blockages and
# would empty the channels, so the limits are dropped once global placement
# has used them.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
    }
}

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

save_stage 7_detail_place
write_verilog $pnr_dir/7_detail_place.v
