# ==============================================================================
# clock_tree.tcl : clock trees, timing repair at both corners
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage_corners 7_detail_place

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Scan enable tree
# ------------------------------------------------------------------------------

# Placement repair has built the scan enable into a buffer tree. It is walked
# from the port, and the stage stops if any of its nets has more loads than
# the Liberty fanout limit allows.
set enable_levels 0
set enable_worst  0
set enable_sinks  0
set level [list [[$block findBTerm $scan_enable] getNet]]
while {[llength $level]} {
    incr enable_levels
    set next {}
    foreach net $level {
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            incr loads
            set inst [$iterm getInst]
            if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            } else {
                incr enable_sinks
            }
        }
        set enable_worst [expr {max($enable_worst, $loads)}]
    }
    set level $next
}
puts [format "Scan enable tree: %d sinks, %d levels, largest fanout %d" \
    $enable_sinks $enable_levels $enable_worst]
if {$enable_worst > $cts_cluster_size} {
    error "a net of the scan enable tree drives $enable_worst loads"
}

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------

# Every switching port gets a buffer of its own beside its pin, so that no
# register output or logic input meets the outside directly.
buffer_ports -inputs -outputs
detailed_placement

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

estimate_parasitics -placement

clock_tree_synthesis -buf_list $cts_buffers \
    -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -max_skew $cts_max_skew

set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Macro clock pins
# ------------------------------------------------------------------------------

# The tree may leave a macro's clock pin on a long leaf wire. Such a pin gets
# a buffer just outside the macro edge that carries it.
set macro_clock_buffers 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || ![$iterm isInputSignal]} {
            continue
        }
        set driver [$net getFirstOutput]
        lassign [$iterm getAvgXY] found pin_x pin_y
        lassign [$driver getAvgXY] found driver_x driver_y
        set reach [microns [expr {abs($pin_x - $driver_x) + abs($pin_y - $driver_y)}]]
        if {$reach <= $macro_clock_reach} {
            continue
        }
        set x [microns $pin_x]
        set y [microns $pin_y]
        set step 3.0
        if {$pin_y >= [$box yMax]} {
            set y [expr {$y + $step}]
        } elseif {$pin_y <= [$box yMin]} {
            set y [expr {$y - $step}]
        } elseif {$pin_x >= [$box xMax]} {
            set x [expr {$x + $step}]
        } else {
            set x [expr {$x - $step}]
        }
        set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
        insert_buffer -buffer_cell $macro_clock_buffer -load_pins [get_pins $pin_name] \
            -location [list $x $y] -buffer_name macro_clock
        puts [format "Macro clock pin %s: leaf buffer %.0f um away, buffered at (%.1f, %.1f)" \
            $pin_name $reach $x $y]
        incr macro_clock_buffers
    }
}
puts "Macro clock pins buffered: $macro_clock_buffers"
detailed_placement
estimate_parasitics -placement

report_cts
report_clock_latency -digits 3
report_clock_skew -digits 3
report_clock_skew -hold -digits 3

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

report_corners

repair_timing -setup -setup_margin $setup_margin

repair_timing -hold -hold_margin $hold_margin
report_hold_cells

# ------------------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------------------

detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_design_area
report_corners
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage 8_clock_tree
