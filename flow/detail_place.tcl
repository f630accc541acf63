# ==============================================================================
# detail_place.tcl : repair, legal placement and first timing
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 8_scan_stitch
add_release_constraints

# ------------------------------------------------------------------------------
# Reset trees
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] reset_tree.tcl]
foreach {register clock port} $internal_resets {
    build_reset_tree $register $clock
}

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Clock gates
# ------------------------------------------------------------------------------

# Each gate moves to the mean position of the registers that it clocks. The
# legalizer below takes it to the nearest free site.
set gates_moved 0
set gate_travel 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $clock_gate_masters || [$inst getPlacementStatus] ne "PLACED"} {
        continue
    }
    set sum_x 0.0
    set sum_y 0.0
    set sinks 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr sinks
        }
    }
    if {$sinks == 0} {
        error "clock gate [$inst getName] clocks nothing"
    }
    lassign [$inst getLocation] x y
    set centre_x [expr {round($sum_x / $sinks)}]
    set centre_y [expr {round($sum_y / $sinks)}]
    set gate_travel [expr {$gate_travel + [microns [expr {abs($centre_x - $x) + abs($centre_y - $y)}]]}]
    $inst setLocation $centre_x $centre_y
    incr gates_moved
}
puts [format "Clock gates moved to the centre of their registers: %d, %.0f um on average" \
    $gates_moved [expr {$gates_moved ? $gate_travel / $gates_moved : 0.0}]]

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
