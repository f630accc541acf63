# ==============================================================================
# power_grid.tcl : rails, Metal5 and TopMetal1 straps, macro joins
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 2_scan_swap

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name Core -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

# Each Metal5 strap is centred in a row, clear of the rails and their via
# stacks, and runs over the macros. The offset places a strap's centre line,
# not its edge. TopMetal1 carries the block's supply pins.
set row_height 3.78

define_pdn_grid -name core -voltage_domains Core -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $pg_rail_width -followpins
add_pdn_stripe -grid core -layer Metal5 -width $pg_metal5_width -pitch $pg_metal5_pitch \
    -offset [expr {$row_height / 2}] -spacing [expr {$pg_metal5_pitch / 2 - $pg_metal5_width}]
add_pdn_stripe -grid core -layer TopMetal1 -width $pg_top_width -pitch $pg_top_pitch \
    -offset $pg_top_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# The SRAM supply stripes run upright on Metal4, so the Metal5 straps of the
# core grid join them where they cross.
define_pdn_grid -name sram -macro -cells $sram_master -grid_over_boundary
add_pdn_connect -grid sram -layers {Metal4 Metal5}

pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net
}

save_stage 3_power_grid
