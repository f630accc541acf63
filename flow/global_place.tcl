# ==============================================================================
# global_place.tcl : timing-driven global placement
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 4_lane_place

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

global_placement -timing_driven -routability_driven -density $gp_density

estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 3
report_tns -digits 3

save_stage 5_global_place
