# ==============================================================================
# reset_tree.tcl : balanced buffer tree of an internal reset
# ==============================================================================

# The wide net of an internal reset starts at the cell that its clear pins
# reach through buffers and that the reset's register drives, the test
# multiplexer. Every buffer below that cell is taken out, and the loads are
# grouped by location into groups of at most the fanout limit, with a buffer
# at the centre of each. The buffers are grouped again one level up, until one
# buffer is left. The buffer of the early branch moves onto the root net, and
# its loads get a tree of their own below it, whose top level it drives
# directly, so that they stay a level or more nearer the root.
proc build_reset_tree {register clock} {
    set block [ord::get_db_block]
    set source [get_cells $register]
    if {[llength $source] != 1} {
        error "[llength $source] registers match the internal reset $register"
    }
    set source_name [get_full_name $source]

    # Root of the wide net
    set clear_counts [dict create]
    foreach inst [$block getInsts] {
        set clear [$inst findITerm RESET_B]
        if {$clear ne "NULL" && [$clear getNet] ne "NULL"} {
            dict incr clear_counts [reset_root [$clear getNet]]
        }
    }
    set root ""
    set root_clears 0
    dict for {name count} $clear_counts {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || $count <= $root_clears} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && \
                [string map {\\ {}} [reset_root [$iterm getNet]]] eq $source_name} {
                set root $inst
                set root_clears $count
            }
        }
    }
    if {$root eq ""} {
        error "no clear pin of $clock traces back to $source_name"
    }
    set root_net [[$root getFirstOutput] getNet]

    # Loads and buffers below the root
    set loads {}
    set early {}
    set early_inputs {}
    set old_buffers {}
    set nets [list $root_net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[string match reset_early_* [$inst getName]]} {
                lappend early $inst
                lappend early_inputs $iterm
            } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]] && \
                      [[$inst findITerm X] getNet] ne "NULL"} {
                lappend old_buffers $inst
                lappend nets [[$inst findITerm X] getNet]
            } else {
                lappend loads $iterm
            }
        }
    }

    # Old buffers out, every load on the root net. The early branch buffer is
    # marked against repair and has its mark lifted while it moves.
    foreach iterm [concat $loads $early_inputs] {
        if {[$iterm getNet] ne $root_net} {
            set inst [$iterm getInst]
            set marked [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            $iterm disconnect
            $iterm connect $root_net
            $inst setDoNotTouch $marked
        }
    }
    foreach inst $old_buffers {
        set net [[$inst findITerm X] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }

    # Levels of the tree, and of the early branch below its buffer
    set buffers [reset_tree_levels $loads $root_net $root reset_tree_$clock 1]
    set level $::reset_tree_levels_built
    foreach buffer $early {
        set branch_net [[$buffer findITerm X] getNet]
        set branch_loads [reset_branch_loads $branch_net]
        lappend buffers {*}[reset_tree_levels $branch_loads $branch_net $buffer reset_early_tree_$clock 0]
    }

    # Buffer sizes
    set sizes [dict create]
    foreach small [lrange $::reset_tree_buffers 0 end-1] large [lrange $::reset_tree_buffers 1 end] {
        dict set sizes $small $large
    }
    for {set round 0} {$round < [llength $::reset_tree_buffers]} {incr round} {
        estimate_parasitics -placement
        set sized 0
        foreach buffer $buffers {
            set worst 0.0
            foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
                if {[$iterm isInputSignal]} {
                    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
                    set worst [expr {max($worst, [get_property $pin slew_max])}]
                }
            }
            set master [[$buffer getMaster] getName]
            if {$worst > $::reset_tree_slew_aim && [dict exists $sizes $master]} {
                $buffer swapMaster [[ord::get_db] findMaster [dict get $sizes $master]]
                incr sized
            }
        }
        if {$sized == 0} {
            break
        }
    }

    # Repair is kept off the tree, because it buffers every net ahead of clear
    # pins against crosstalk. Unmarked, a tree of four levels came out of
    # placement repair as chains of up to 14 small buffers.
    $root_net setDoNotTouch 1
    foreach buffer [concat $buffers $early] {
        $buffer setDoNotTouch 1
        [[$buffer findITerm X] getNet] setDoNotTouch 1
    }

    set clears 0
    foreach iterm $loads {
        if {[[$iterm getMTerm] getName] eq "RESET_B"} {
            incr clears
        }
    }
    set cells [dict create]
    foreach buffer $buffers {
        dict incr cells [[$buffer getMaster] getName]
    }
    puts [format "Reset tree of %s from %s: %d loads, %d of them clear pins, %d levels, %d buffers (%s)" \
        $clock [$root getName] [llength $loads] $clears $level [llength $buffers] $cells]
    puts "Early branches on the root net of $clock: [llength $early]"
    set ::reset_tree_report [list $level [llength $buffers]]
    return $buffers
}

# Loads of a branch net, through any buffers that repair put below it. The
# buffers are taken out and every load moves onto the branch net.
proc reset_branch_loads {branch_net} {
    set loads {}
    set nets [list $branch_net]
    set old_buffers {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && \
                [[$inst findITerm X] getNet] ne "NULL"} {
                lappend old_buffers $inst
                lappend nets [[$inst findITerm X] getNet]
            } else {
                lappend loads $iterm
            }
        }
    }
    foreach iterm $loads {
        if {[$iterm getNet] ne $branch_net} {
            $iterm disconnect
            $iterm connect $branch_net
        }
    }
    foreach inst $old_buffers {
        set net [[$inst findITerm X] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
    return $loads
}

# Levels of buffers over the loads, by recursive bisection, each group of at
# most the fanout limit with a buffer at its centre. With single_top the
# levels go on to one buffer beside the root cell. Otherwise they stop once
# the root net can drive what is left.
proc reset_tree_levels {loads root_net root prefix single_top} {
    set block [ord::get_db_block]
    set nodes {}
    foreach iterm $loads {
        lassign [$iterm getAvgXY] found x y
        lappend nodes [list $iterm $x $y]
    }
    set first_cell [[ord::get_db] findMaster [lindex $::reset_tree_buffers 0]]
    set buffers {}
    set level 0
    while {[llength $nodes] > ($single_top ? 1 : $::max_fanout)} {
        incr level
        # Groups by recursive bisection across the longer side
        set parts [list [list $nodes [expr {($::max_fanout - 1 + [llength $nodes]) / $::max_fanout}]]]
        set groups {}
        while {[llength $parts]} {
            set parts [lassign $parts part]
            lassign $part members count
            if {$count == 1} {
                lappend groups $members
                continue
            }
            set xs [lmap member $members {lindex $member 1}]
            set ys [lmap member $members {lindex $member 2}]
            set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                            [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
            set members [lsort -integer -index $axis $members]
            set half [expr {$count / 2}]
            set split [expr {($half * [llength $members] + $count - 1) / $count}]
            lappend parts [list [lrange $members 0 $split-1] $half] \
                          [list [lrange $members $split end] [expr {$count - $half}]]
        }

        # One buffer at the centre of each group. The last buffer, the top of
        # the tree, stands beside the root instead, because the multiplexer is
        # a small cell and would else drive a wire across the core.
        set next {}
        set index 0
        foreach members $groups {
            set name ${prefix}_${level}_$index
            if {$single_top && [llength $groups] == 1} {
                lassign [$root getLocation] x y
            } else {
                set x 0.0
                set y 0.0
                foreach member $members {
                    set x [expr {$x + [lindex $member 1] / double([llength $members])}]
                    set y [expr {$y + [lindex $member 2] / double([llength $members])}]
                }
                set x [expr {round($x)}]
                set y [expr {round($y)}]
            }
            set buffer [odb::dbInst_create $block $first_cell $name]
            $buffer setLocation [expr {$x - [$first_cell getWidth] / 2}] \
                                [expr {$y - [$first_cell getHeight] / 2}]
            $buffer setPlacementStatus PLACED
            set net [odb::dbNet_create $block ${name}_net]
            [$buffer findITerm X] connect $net
            foreach member $members {
                set iterm [lindex $member 0]
                $iterm disconnect
                $iterm connect $net
            }
            [$buffer findITerm A] connect $root_net
            lappend buffers $buffer
            lappend next [list [$buffer findITerm A] $x $y]
            incr index
        }
        set nodes $next
    }

    foreach node $nodes {
        set iterm [lindex $node 0]
        if {[$iterm getNet] ne $root_net} {
            $iterm disconnect
            $iterm connect $root_net
        }
    }
    set ::reset_tree_levels_built $level
    return $buffers
}
