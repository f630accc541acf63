# ==============================================================================
# clock_tree.tcl : clock trees, timing repair at both corners
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage_corners 9_detail_place
add_release_constraints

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

# The tree may not copy a buffer or gate that stands in the clock network,
# because a copy of a macro's own buffer would take the macro off the buffer
# that it shares with the clock gates of its read data registers.
clock_tree_synthesis -buf_list $cts_buffers \
    -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -max_skew $cts_max_skew \
    -max_slew $cts_max_slew \
    -distance_between_buffers $cts_buffer_distance \
    -no_gate_clones

set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# The trunk of clk keeps the largest buffer (see settings): the root buffer
# and each buffer below it that drives more tree buffers. The leaf buffers
# that it drives directly keep the sizes that the tree chose.
set trunk_net [[$block findBTerm $clock_trunk_root] getNet]
set trunk_cell [[ord::get_db] findMaster $clock_trunk_cell]
foreach iterm [$trunk_net getITerms] {
    set root_buffer [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$root_buffer getMaster] getName]]} {
        continue
    }
    set trunk [list $root_buffer]
    foreach load [[[$root_buffer findITerm X] getNet] getITerms] {
        set inst [$load getInst]
        if {[$load isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]] && \
            ![string match clkbuf_leaf_* [$inst getName]]} {
            lappend trunk $inst
        }
    }
    foreach inst $trunk {
        if {[$inst getMaster] ne $trunk_cell} {
            puts "Clock trunk driver [$inst getName]: [[$inst getMaster] getName] to $clock_trunk_cell"
            $inst swapMaster $trunk_cell
        }
    }
}
detailed_placement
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

# ------------------------------------------------------------------------------
# Balance of the two trees
# ------------------------------------------------------------------------------

# The clocks enter on separate ports, so the timer gives no credit for a
# shared path, and the aclk tree of a few hundred registers came out about
# 0.8 ns shallower than the clk tree. Delay cells at its root bring its mean
# insertion delay at the slow corner to that of clk, so that the crossings
# keep a whole core period less the uncertainty in both directions. The
# first cell drives the branches of the tree, and the others go ahead of it.
proc root_net {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    while {1} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1} {
            return $net
        }
        set inst [[lindex $loads 0] getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || \
            [string match ${::balance_prefix}* [$inst getName]] || [string match clkbuf_* [$inst getName]]} {
            return $net
        }
        set output [$inst findITerm X]
        if {[$output getNet] eq "NULL"} {
            return $net
        }
        set net [$output getNet]
    }
}

set clk_mean  [mean_clock_arrival $balance_reference slow]
set aclk_mean [mean_clock_arrival $balance_clock slow]
puts [format "Mean insertion delay at slow before balancing: %s %.3f ns, %s %.3f ns" \
    $balance_reference $clk_mean $balance_clock $aclk_mean]
set delay_cells 0
while {$clk_mean - $aclk_mean > $balance_tolerance} {
    if {$delay_cells >= $balance_cells_max} {
        error "$balance_clock is still [expr {$clk_mean - $aclk_mean}] ns short after $delay_cells delay cells"
    }
    set net [root_net $balance_clock]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        set bterm [lindex [$net getBTerms] 0]
        lassign [box_um [$bterm getBBox]] x0 y0 x1 y1
        set location [list [expr {($x0 + $x1) / 2.0}] [expr {$y0 - 5.0}]]
    } else {
        lassign [box_um [[$driver getInst] getBBox]] x0 y0 x1 y1
        set location [list $x0 [expr {$y0 - 4.0}]]
    }
    set loads [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"]

    # The Liberty fanout limit holds on clock nets too. Where the tree's root
    # net has more branches than that, the first cells drive them in groups
    # from west to east, side by side.
    set groups [expr {int(ceil(double([llength $loads]) / $max_fanout))}]
    if {$delay_cells == 0 && $groups > 1} {
        set by_x [lsort -real -index 0 [lmap pin $loads {
            list [lindex [[[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]] getLocation] 0] $pin
        }]]
        set size [expr {int(ceil(double([llength $loads]) / $groups))}]
        for {set group 0} {$group < $groups} {incr group} {
            set pins [lmap entry [lrange $by_x [expr {$group * $size}] [expr {($group + 1) * $size - 1}]] {lindex $entry 1}]
            insert_buffer -buffer_cell $balance_drive_cell -load_pins $pins -location $location \
                -buffer_name ${balance_prefix}0_$group -net_name ${balance_prefix}0_${group}_net
        }
    } else {
        set cell [expr {$delay_cells == 0 ? $balance_drive_cell : $balance_cell}]
        insert_buffer -buffer_cell $cell -load_pins $loads -location $location \
            -buffer_name ${balance_prefix}$delay_cells -net_name ${balance_prefix}${delay_cells}_net
    }
    incr delay_cells
    detailed_placement
    estimate_parasitics -placement
    set aclk_mean [mean_clock_arrival $balance_clock slow]
}
puts [format "Mean insertion delay at slow after %d delay cells: %s %.3f ns, %s %.3f ns" \
    $delay_cells $balance_reference $clk_mean $balance_clock $aclk_mean]

# ------------------------------------------------------------------------------
# Clock transitions
# ------------------------------------------------------------------------------

# The tree aims its slew at the register pins, and a long net between two of
# its levels can still come near the 0.30 ns limit once routed. Each driver
# of a clock net whose worst transition at slow passes the aim is sized up,
# until none does.
for {set round 0} {$round < 4} {incr round} {
    if {![llength [size_clock_drivers $clock_slew_aim]]} {
        break
    }
    detailed_placement
    estimate_parasitics -placement
}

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

save_stage 10_clock_tree
