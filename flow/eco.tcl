# ==============================================================================
# eco.tcl : last timing and limit repairs on the routed design
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_stage_corners 11_detail_route
read_corner_parasitics $pnr_dir/11_detail_route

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
set limits [limit_violations $pnr_dir/12_eco.limits_before.rpt]
puts [format "Before the change: setup %.3f ns, hold %.3f ns, %d limit violations" \
    $setup_slack $hold_slack $limits]

# ------------------------------------------------------------------------------
# Change
# ------------------------------------------------------------------------------

# Only a routed design with something left to mend is changed, and setup and
# hold count as such below their margins. The repairs run in an incremental
# global route, so that detailed routing redoes only the nets whose pins moved
# or changed.
if {$setup_slack < $setup_margin || $hold_slack < $hold_margin || $limits > 0} {
    # The plain fill is taken out by name, because the decap cells are of the
    # same class and stay.
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in $fill_cells} {
            odb::dbInst_destroy $inst
        }
    }
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    global_route -end_incremental

    lassign $drt_layers bottom_layer top_layer
    detailed_route -output_drc $pnr_dir/12_eco.drc.rpt \
        -bottom_routing_layer $bottom_layer \
        -top_routing_layer $top_layer \
        -verbose 1
    filler_placement $fill_cells
    global_connect
    check_placement -verbose
} else {
    puts "Nothing to change: the routed design is passed on as it is."
}

set violations [router_violations $pnr_dir/12_eco.drc.rpt]
puts "Router violations: $violations"
check_antennas -report_file $pnr_dir/12_eco.antenna.rpt

# ------------------------------------------------------------------------------
# Final views
# ------------------------------------------------------------------------------

save_stage 12_eco
write_verilog $pnr_dir/12_eco.v

extract_routed
write_corner_parasitics $pnr_dir/12_eco

report_design_area
report_corners
report_hold_cells

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# Every spare cell and its tie cells are listed with their places, and a
# spare flip-flop with the clock port of its tree. The stage stops if a spare
# is missing or stands in a lane slice.
set block [ord::get_db_block]
set slice_boxes [lane_slice_boxes 0.0]
set expected 0
foreach {master_name count} $spare_cluster_cells {
    incr expected [expr {$spare_clusters * $count}]
}
set spares 0
set ties 0
set in_slices {}
set report [open $pnr_dir/12_eco.spares.rpt w]
puts $report [format "%-24s %-16s %10s %10s %-6s %s" Instance Cell X Y Orient Clock]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![string match spare_* [$inst getName]]} {
        continue
    }
    set master [[$inst getMaster] getName]
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set clock ""
    if {$master in $scan_masters} {
        set clock [clock_root [[$inst findITerm CLK] getNet]]
    }
    puts $report [format "%-24s %-16s %10.2f %10.2f %-6s %s" \
        [$inst getName] $master $x0 $y0 [$inst getOrient] $clock]
    if {$master eq $spare_tie} {
        incr ties
    } else {
        incr spares
    }
    foreach box $slice_boxes {
        lassign $box sx0 sy0 sx1 sy1
        if {$x0 < $sx1 && $x1 > $sx0 && $y0 < $sy1 && $y1 > $sy0} {
            lappend in_slices [$inst getName]
        }
    }
}
close $report
puts "Spare cells: $spares of $expected, with $ties tie cells, listed in 12_eco.spares.rpt"
if {$spares != $expected} {
    error "$spares spare cells found, $expected placed"
}
if {[llength $in_slices]} {
    error "spare cells inside a lane slice: $in_slices"
}

report_clock_latency -digits 3
report_clock_skew -digits 3
report_clock_skew -hold -digits 3
puts "Limit violations: [limit_violations $pnr_dir/12_eco.limits.rpt]"

if {$violations > 0} {
    error "the router left $violations violations"
}
