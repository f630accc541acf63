# ==============================================================================
# base_layer.tcl : decap and repair of release 1.1, routed
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_stage_corners 12_spare_cells
add_release_constraints
read_corner_parasitics $pnr_dir/11_eco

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

proc report_findings {label report} {
    report_corners
    set setup_slack [sta::worst_slack -max]
    set hold_slack  [sta::worst_slack -min]
    set limits [limit_violations $report]
    puts [format "%s: setup %.3f ns, hold %.3f ns, %d limit violations" \
        $label $setup_slack $hold_slack $limits]
    return [expr {$setup_slack < $::setup_margin || $hold_slack < $::hold_margin || $limits > 0}]
}

report_findings "Release 1.0 with the limits and clear-pin arcs of release 1.1" \
    $pnr_dir/13_base_layer.limits_before.rpt

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# The nets that the spare cells joined lose their wires, so that they are
# routed again with the new pins. Repair sizes and buffers only, so that the
# logic of release 1.0 stays as it is.
set block [ord::get_db_block]
set rerouted 0
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr rerouted
        }
    }
}
puts "Nets of the spare cells to route again: $rerouted"

# ------------------------------------------------------------------------------
# Constant nets
# ------------------------------------------------------------------------------

# The repair of release 1.0 buffered the nets of the tie cells, mostly with
# cells of the smallest drive. The router's timer takes these nets for
# constants and checks no transition on them, but sign-off does, and at the
# new limit 383 of their pins were over it, by up to 0.61 ns. Every buffer
# and inverter that a tie cell feeds is therefore sized up to a drive of 4,
# and its nets are routed again.
set tie_sizes {
    sg13g2_buf_1 sg13g2_buf_4
    sg13g2_buf_2 sg13g2_buf_4
    sg13g2_inv_1 sg13g2_inv_4
    sg13g2_inv_2 sg13g2_inv_4
}
set queue {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_tie* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        lappend queue $inst
    }
}
set visited [dict create]
set resized 0
while {[llength $queue]} {
    set queue [lassign $queue inst]
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            set cell [$load getInst]
            set master [[$cell getMaster] getName]
            if {[$load isOutputSignal] || [dict exists $visited $cell] || \
                ![regexp {^sg13g2_(buf|inv)_} $master]} {
                continue
            }
            dict set visited $cell 1
            lappend queue $cell
            if {[dict exists $tie_sizes $master]} {
                $cell swapMaster [[ord::get_db] findMaster [dict get $tie_sizes $master]]
                foreach pin [$cell getITerms] {
                    set net [$pin getNet]
                    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
                        odb::dbWire_destroy [$net getWire]
                    }
                }
                incr resized
            }
        }
    }
}
puts "Buffers and inverters on constant nets: [dict size $visited], sized up: $resized"

proc repair_round {} {
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $::setup_margin -skip_pin_swap
    repair_timing -hold -hold_margin $::hold_margin -skip_pin_swap
    detailed_placement
    global_route -end_incremental
}
repair_round
report_hold_cells

# ------------------------------------------------------------------------------
# Decap
# ------------------------------------------------------------------------------
# The decap target is shared out over bins in proportion to the logic cell
# area of each. In a bin, each gap between cells keeps a reserve at every
# cell edge for later buffers, and decap takes at most a set share of the
# rest, spread evenly over the gaps. Gaps in the empty parts of the core
# therefore get none, and every gap near logic keeps room.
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

set target_area [expr {$decap_target / $large_cap * [microns [$large getWidth]] * [microns [$large getHeight]]}]
set placed 0
set placed_cap 0.0
set placed_area 0.0
set free_area 0.0
dict for {bin bin_gaps} $gaps {
    set usable 0.0
    foreach gap $bin_gaps {
        set usable [expr {$usable + [lindex $gap 2] - [lindex $gap 1]}]
    }
    set height [microns [$large getHeight]]
    set logic [expr {[dict exists $logic_area $bin] ? [dict get $logic_area $bin] : 0.0}]
    set budget [expr {min($target_area * $logic / $logic_total, $decap_share * $usable * $height)}]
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
# Routing
# ------------------------------------------------------------------------------

# The database is written after each routing and ahead of extraction, which
# drops the router's patches from the design in memory.
proc route_and_save {} {
    set report $::pnr_dir/13_base_layer.drc.rpt
    lassign $::drt_layers bottom_layer top_layer
    detailed_route -output_drc $report \
        -bottom_routing_layer $bottom_layer \
        -top_routing_layer $top_layer \
        -verbose 1
    filler_placement $::fill_cells
    global_connect
    check_placement -verbose
    set ::violations [router_violations $report]
    puts "Router violations: $::violations"
    check_antennas -report_file $::pnr_dir/13_base_layer.antenna.rpt
    save_stage 13_base_layer
    extract_routed
    write_corner_parasitics $::pnr_dir/13_base_layer
}
route_and_save

# A second round runs when the extracted layout misses a margin or a limit.
# The plain fill is taken out by name, because the decap is of the same
# class and stays.
if {[report_findings "After the first round" $pnr_dir/13_base_layer.limits_round.rpt]} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $fill_cells} {
            odb::dbInst_destroy $inst
        }
    }
    repair_round
    route_and_save
}

# ------------------------------------------------------------------------------
# Final views
# ------------------------------------------------------------------------------

write_verilog $pnr_dir/13_base_layer.v
report_design_area
report_findings "Release 1.1" $pnr_dir/13_base_layer.limits.rpt
set final_misses [expr {[sta::worst_slack -max] < 0 || [sta::worst_slack -min] < 0 || \
    [limit_violations $pnr_dir/13_base_layer.limits.rpt] > 0}]
report_hold_cells
report_clock_latency -digits 3
report_clock_skew -digits 3
report_clock_skew -hold -digits 3

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# Every spare cell and its tie cells are listed with their places, and a
# spare flip-flop with the clock port of its tree. The stage stops if a spare
# is missing or stands in a lane slice.
set slice_boxes [lane_slice_boxes 0.0]
set expected 0
foreach {master_name count} $spare_cluster_cells {
    incr expected [expr {$spare_clusters * $count}]
}
# The gate ahead of a clock leaf, or free where the leaf comes from the port
# through buffers alone
proc clock_gate_of {net} {
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            return free
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return undriven
        }
        if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            return [$driver getName]
        }
        set net [[$driver findITerm A] getNet]
    }
    return undriven
}

set spares 0
set ties 0
set in_slices {}
set report [open $pnr_dir/13_base_layer.spares.rpt w]
puts $report [format "%-24s %-16s %10s %10s %-6s %s" Instance Cell X Y Orient "Clock, leaf net and its gate"]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![string match spare_* [$inst getName]]} {
        continue
    }
    set master [[$inst getMaster] getName]
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set clock ""
    if {$master in $scan_masters} {
        set clock_net [[$inst findITerm CLK] getNet]
        set clock "[clock_root $clock_net] [$clock_net getName] [clock_gate_of $clock_net]"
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
puts "Spare cells: $spares of $expected, with $ties tie cells, listed in 13_base_layer.spares.rpt"
if {$spares != $expected} {
    error "$spares spare cells found, $expected placed"
}
if {[llength $in_slices]} {
    error "spare cells inside a lane slice: $in_slices"
}

if {$violations > 0} {
    error "the router left $violations violations"
}
if {$final_misses} {
    error "the layout misses setup, hold or a limit, see 13_base_layer.limits.rpt"
}
if {$placed_cap < $decap_floor} {
    error "decap reached $placed_cap pF, under the floor of $decap_floor pF"
}
