# ==============================================================================
# detail_route.tcl : decap, fill, detailed routing and the routed views
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_stage_corners 11_global_route
add_release_constraints

# ------------------------------------------------------------------------------
# Decap
# ------------------------------------------------------------------------------

# Decap goes in ahead of fill and routing. In each bin of the core, every gap
# between cells keeps a reserve at each cell edge for later buffers, and
# decap takes at most a set share of the rest, spread evenly over the gaps.
# Gaps in the empty parts of the core therefore get none, and every gap near
# logic keeps room.
set block [ord::get_db_block]
set site_width [microns [[lindex [$block getRows] 0] getSpacing]]
lassign $decap_cells large_name large_cap small_name small_cap
set large [[ord::get_db] findMaster $large_name]
set small [[ord::get_db] findMaster $small_name]
set large_width [microns [$large getWidth]]
set small_width [microns [$small getWidth]]

proc bin_of {x y} {
    return [list [expr {int($x / $::decap_bin)}] [expr {int($y / $::decap_bin)}]]
}

set logic_area [dict create]
set logic_total 0.0
set row_cells [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match CORE* [$master getType]]} {
        continue
    }
    lassign [$inst getLocation] x y
    set x0 [microns $x]
    set x1 [expr {$x0 + [microns [$master getWidth]]}]
    dict lappend row_cells $y [list $x0 $x1]
    if {[$master getType] eq "CORE"} {
        set area [expr {($x1 - $x0) * [microns [$master getHeight]]}]
        dict set logic_area [bin_of $x0 [microns $y]] \
            [expr {([dict exists $logic_area [bin_of $x0 [microns $y]]] ? [dict get $logic_area [bin_of $x0 [microns $y]]] : 0.0) + $area}]
        set logic_total [expr {$logic_total + $area}]
    }
}

# Gaps of each row, cut at bin edges, with the reserve taken off where a
# cell stands next to the gap
set gaps [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set row_x0 [microns [$box xMin]]
    set row_x1 [microns [$box xMax]]
    set cells {}
    foreach cell [expr {[dict exists $row_cells $y] ? [dict get $row_cells $y] : {}}] {
        if {[lindex $cell 0] >= $row_x0 && [lindex $cell 0] < $row_x1} {
            lappend cells $cell
        }
    }
    set cells [lsort -real -index 0 $cells]
    lappend cells [list $row_x1 $row_x1]
    set left $row_x0
    set left_cell 0
    foreach cell $cells {
        lassign $cell cell_x0 cell_x1
        set start [expr {$left + ($left_cell ? $decap_reserve : 0.0)}]
        set end   [expr {$cell_x0 - ($cell_x0 < $row_x1 ? $decap_reserve : 0.0)}]
        for {set from $start} {$from + $small_width <= $end} {} {
            set bin_end [expr {(floor($from / $decap_bin) + 1) * $decap_bin}]
            set to [expr {min($end, $bin_end)}]
            if {$to - $from >= $small_width} {
                dict lappend gaps [bin_of $from [microns $y]] [list $y $from $to $row_x0 [$row getOrient]]
            }
            set from $to
        }
        set left [expr {max($left, $cell_x1)}]
        set left_cell 1
    }
}

# The target area is first sized by the capacitance per area of the larger
# cell. Gaps too short for it take the smaller one, whose capacitance per
# area is lower, so a pass that falls short of the target is placed again
# over a larger area, in the same proportion.
set height [microns [$large getHeight]]
set target_area [expr {$decap_target / $large_cap * $large_width * $height}]
for {set pass 1} {1} {incr pass} {
    set room [dict create]
    set budgets [dict create]
    dict for {bin bin_gaps} $gaps {
        set usable 0.0
        foreach gap $bin_gaps {
            set usable [expr {$usable + [lindex $gap 2] - [lindex $gap 1]}]
        }
        dict set room $bin [expr {$decap_share * $usable * $height}]
        dict set budgets $bin 0.0
    }
    set left $target_area
    for {set round 0} {$round < 10 && $left > 1.0} {incr round} {
        set open_logic 0.0
        dict for {bin cap} $room {
            if {[dict get $budgets $bin] < $cap && [dict exists $logic_area $bin]} {
                set open_logic [expr {$open_logic + [dict get $logic_area $bin]}]
            }
        }
        if {$open_logic <= 0.0} {
            break
        }
        set given 0.0
        dict for {bin cap} $room {
            set budget [dict get $budgets $bin]
            if {$budget >= $cap || ![dict exists $logic_area $bin]} {
                continue
            }
            set more [expr {min($cap - $budget, $left * [dict get $logic_area $bin] / $open_logic)}]
            dict set budgets $bin [expr {$budget + $more}]
            set given [expr {$given + $more}]
        }
        set left [expr {$left - $given}]
    }

    puts [format "Decap budget: %.0f um2 of %.0f um2 shared out, %d rounds" \
        [expr {$target_area - $left}] $target_area $round]

    set placed 0
    set placed_cap 0.0
    set placed_area 0.0
    set free_area 0.0
    dict for {bin bin_gaps} $gaps {
        set usable 0.0
        foreach gap $bin_gaps {
            set usable [expr {$usable + [lindex $gap 2] - [lindex $gap 1]}]
        }
        set budget [dict get $budgets $bin]
        set fraction [expr {$usable > 0 ? $budget / ($usable * $height) : 0.0}]
        set carry 0.0
        foreach gap $bin_gaps {
            lassign $gap y from to origin orient
            set want [expr {($to - $from) * $fraction + $carry}]
            set x [expr {$origin + $site_width * ceil(($from + (($to - $from) - $want) / 2.0 - $origin) / $site_width)}]
            set filled 0.0
            foreach {master width cap} [list $large $large_width $large_cap $small $small_width $small_cap] {
                while {$filled + $width <= $want + 1e-6 && $x + $width <= $to + 1e-6} {
                    set inst [odb::dbInst_create $block $master decap_$placed]
                    $inst setOrient $orient
                    $inst setLocation [dbu $x] $y
                    $inst setPlacementStatus PLACED
                    set x [expr {$x + $width}]
                    set filled [expr {$filled + $width}]
                    set placed_cap [expr {$placed_cap + $cap}]
                    incr placed
                }
            }
            set carry [expr {$want - $filled}]
            set placed_area [expr {$placed_area + $filled * $height}]
        }
        set free_area [expr {$free_area + $usable * $height}]
    }
    puts [format "Decap pass %d: %.0f pF over %.0f um2" $pass $placed_cap $placed_area]
    if {$placed_cap >= $decap_target || $pass >= 3} {
        break
    }
    foreach inst [$block getInsts] {
        if {[string match decap_* [$inst getName]]} {
            odb::dbInst_destroy $inst
        }
    }
    set target_area [expr {$target_area * $decap_target / $placed_cap * 1.002}]
}
global_connect

set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match CORE* [$master getType]]} {
        set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}
puts [format "Decap: %d cells, %.0f um2, %.0f pF of a target of %.0f pF, %.1f%% of the free sites outside the reserves" \
    $placed $placed_area $placed_cap $decap_target [expr {100.0 * $placed_area / $free_area}]]
puts [format "Free sites left for fill: %.0f um2, %.1f%% of the rows" \
    [expr {$row_area - $cell_area}] [expr {100.0 * ($row_area - $cell_area) / $row_area}]]
global_connect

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
set drc_report $pnr_dir/12_detail_route.drc.rpt
detailed_route -output_drc $drc_report \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer \
    -verbose 1

set violations [router_violations $drc_report]
puts "Router violations: $violations"
check_antennas -report_file $pnr_dir/12_detail_route.antenna.rpt

# ------------------------------------------------------------------------------
# Routed views
# ------------------------------------------------------------------------------

# The database is written ahead of extraction, which drops the router's
# patches from the design in memory.
save_stage 12_detail_route
write_verilog $pnr_dir/12_detail_route.v

# ------------------------------------------------------------------------------
# Timing on extracted wires
# ------------------------------------------------------------------------------

extract_routed
write_corner_parasitics $pnr_dir/12_detail_route

report_design_area
report_corners
report_hold_cells

if {$violations > 0} {
    error "the router left $violations violations, see $drc_report"
}
if {$placed_cap < $decap_floor} {
    error "decap reached $placed_cap pF, under the floor of $decap_floor pF"
}
