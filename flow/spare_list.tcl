# ==============================================================================
# spare_list.tcl : spare cell list and checks of the spares
# ==============================================================================

# The clock gate ahead of a clock net, or free where the net comes from its
# port through buffers and delay cells alone
proc spare_clock_gate {net} {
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
        if {![regexp {^sg13g2_(buf|dlygate)} [[$driver getMaster] getName]]} {
            return [$driver getName]
        }
        set net [[$driver findITerm A] getNet]
    }
    return undriven
}

# Every spare and tie cell is listed with its place, and a spare flip-flop
# with its clock port, leaf net and the gate ahead of that leaf. The list
# stops the flow on a spare that is missing, resized or inside a lane slice,
# and on a spare flip-flop behind a clock gate or off its domain's internal
# reset. Once the chains are stitched, a spare flip-flop must also have its
# scan enable on the scan_en tree and its scan input in a chain.
proc write_spare_list {file_name {stitched 1}} {
    global spare_cluster_cells spare_clusters spare_extra_clusters spare_tie
    global scan_masters scan_enable internal_resets
    set block [ord::get_db_block]

    set clusters $spare_clusters
    foreach {unit count} $spare_extra_clusters {
        incr clusters $count
    }
    set expected [dict create]
    foreach {master_name count} $spare_cluster_cells {
        dict set expected $master_name [expr {$clusters * $count}]
    }

    set sources [dict create]
    foreach {pattern clock port} $internal_resets {
        dict set sources $clock [list [get_full_name [get_cells $pattern]] $port]
    }
    set enable_net [[$block findBTerm $scan_enable] getNet]
    set slice_boxes [lane_slice_boxes 0.0]

    set found [dict create]
    set domains [dict create]
    set ties 0
    set problems {}
    set report [open $file_name w]
    puts $report [format "%-24s %-20s %10s %10s %-6s %s" Instance Cell X Y Orient "Clock, leaf net and its gate"]
    set spares {}
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]]} {
            lappend spares [list [$inst getName] $inst]
        }
    }
    foreach entry [lsort -index 0 $spares] {
        lassign $entry name inst
        set master [[$inst getMaster] getName]
        lassign [box_um [$inst getBBox]] x0 y0 x1 y1
        set clock ""
        if {$master in $scan_masters} {
            set leaf [[$inst findITerm CLK] getNet]
            if {$leaf eq "NULL"} {
                lappend problems "$name has no clock"
            } else {
                set root [clock_root $leaf]
                set gate [spare_clock_gate $leaf]
                set clock "$root [$leaf getName] $gate"
                dict incr domains $root
                if {![dict exists $sources $root]} {
                    lappend problems "$name is clocked from no clock port"
                } elseif {$gate ne "free"} {
                    lappend problems "$name is clocked through $gate"
                }
            }

            set reset [[$inst findITerm RESET_B] getNet]
            if {$reset eq "NULL"} {
                lappend problems "$name has RESET_B unconnected"
            } elseif {[set reset_source [reset_root $reset]] eq "tied"} {
                lappend problems "$name has RESET_B tied"
            } elseif {$leaf ne "NULL" && [dict exists $sources $root]} {
                lassign [dict get $sources $root] source_name port
                if {![reset_root_allowed $reset_source $source_name $port]} {
                    lappend problems "$name has RESET_B from $reset_source, not the internal reset of $root"
                }
            }

            if {$stitched} {
                set net [[$inst findITerm SCE] getNet]
                set inversions 0
                while {$net ne "NULL" && $net ne $enable_net} {
                    set driver [$net getFirstOutput]
                    if {$driver eq "NULL"} {
                        set net "NULL"
                        break
                    }
                    set cell [[[$driver getInst] getMaster] getName]
                    if {![regexp {^sg13g2_(buf|inv|dlygate)} $cell]} {
                        set net "NULL"
                        break
                    }
                    if {[string match sg13g2_inv_* $cell]} {
                        incr inversions
                    }
                    set net [[[$driver getInst] findITerm A] getNet]
                }
                if {$net eq "NULL" || $inversions % 2} {
                    lappend problems "$name has SCE off the $scan_enable tree"
                }
                set scan_in [[$inst findITerm SCD] getNet]
                if {$scan_in eq "NULL" || [reset_root $scan_in] in {tied {}}} {
                    lappend problems "$name has SCD in no chain"
                }
            }
        }

        puts $report [format "%-24s %-20s %10.2f %10.2f %-6s %s" \
            $name $master $x0 $y0 [$inst getOrient] $clock]
        if {$master eq $spare_tie} {
            incr ties
            continue
        }
        dict incr found $master
        if {![regexp {^spare_\d+_(.+)_\d+$} $name -> kind] || "sg13g2_$kind" ne $master} {
            lappend problems "$name is a $master"
        }
        foreach box $slice_boxes {
            lassign $box sx0 sy0 sx1 sy1
            if {$x0 < $sx1 && $x1 > $sx0 && $y0 < $sy1 && $y1 > $sy0} {
                lappend problems "$name stands in a lane slice"
            }
        }
    }
    close $report

    set spares 0
    dict for {master_name count} $expected {
        set placed [expr {[dict exists $found $master_name] ? [dict get $found $master_name] : 0}]
        incr spares $placed
        if {$placed != $count} {
            lappend problems "$placed spares of $master_name, $count placed at first"
        }
    }
    set flops {}
    dict for {clock count} $domains {
        lappend flops "$count on $clock"
    }
    puts "Spare cells: $spares in $clusters clusters, $ties tie cells, flip-flops [join $flops {, }],\
        listed in [file tail $file_name]"
    if {[llength $problems]} {
        puts [join $problems \n]
        error "[llength $problems] problems with the spare cells, the first: [lindex $problems 0]"
    }
}
