# ==============================================================================
# eco.tcl : last timing and limit repairs on the routed design
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] spare_list.tcl]

set ::clock_tree_built 1
load_stage_corners 12_detail_route
add_release_constraints
read_corner_parasitics $pnr_dir/12_detail_route

# ------------------------------------------------------------------------------
# Findings
# ------------------------------------------------------------------------------

proc limit_violations {report} {
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $report
    set count 0
    set file [open $report]
    foreach line [split [read $file] \n] {
        if {[string match *VIOLATED* $line]} {
            incr count
        }
    }
    close $file
    return $count
}

report_corners
set setup_slack [sta::worst_slack -max]
set hold_slack  [sta::worst_slack -min]
set limits [limit_violations $pnr_dir/13_eco.limits_before.rpt]
puts [format "Before the change: setup %.3f ns, hold %.3f ns, %d limit violations" \
    $setup_slack $hold_slack $limits]

# ------------------------------------------------------------------------------
# Change
# ------------------------------------------------------------------------------

# Only a routed design with something left to mend is changed, and setup and
# hold count as such below their margins. The repairs run in an incremental
# global route, so that detailed routing redoes only the nets whose pins moved
# or changed.
set clock_drivers [llength [size_clock_drivers $clock_slew_routed 0]]
puts "Clock drivers with a transition over $clock_slew_routed ns at their loads: $clock_drivers"
if {$setup_slack < $setup_margin || $hold_slack < $hold_margin || $limits > 0 || $clock_drivers > 0} {
    # Plain fill is taken out by name, because decap is of the same class
    # and stays.
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in $fill_cells} {
            odb::dbInst_destroy $inst
        }
    }
    global_route -start_incremental
    repair_design -slew_margin $repair_slew_margin

    # Repair leaves clock nets alone, so their drivers are sized here. Their
    # nets lose their wires and are routed again.
    foreach inst [size_clock_drivers $clock_slew_routed] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    global_route -end_incremental

    lassign $drt_layers bottom_layer top_layer
    detailed_route -output_drc $pnr_dir/13_eco.drc.rpt \
        -bottom_routing_layer $bottom_layer \
        -top_routing_layer $top_layer \
        -verbose 1
    filler_placement $fill_cells
    global_connect
    check_placement -verbose
} else {
    puts "Nothing to change: the routed design is passed on as it is."
}

set violations [router_violations $pnr_dir/13_eco.drc.rpt]
puts "Router violations: $violations"
check_antennas -report_file $pnr_dir/13_eco.antenna.rpt

# ------------------------------------------------------------------------------
# Final views
# ------------------------------------------------------------------------------

save_stage 13_eco
write_verilog $pnr_dir/13_eco.v

extract_routed
write_corner_parasitics $pnr_dir/13_eco

report_design_area
report_corners
report_hold_cells
report_clock_latency -digits 3
report_clock_skew -digits 3
report_clock_skew -hold -digits 3
puts "Limit violations: [limit_violations $pnr_dir/13_eco.limits.rpt]"

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

write_spare_list $pnr_dir/13_eco.spares.rpt

if {$violations > 0} {
    error "the router left $violations violations"
}
