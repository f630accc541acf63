# ==============================================================================
# scan_stitch.tcl : scan chains stitched by location, one clock each
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 7_spare_cells

set block [ord::get_db_block]
set db    [$block getDb]

# ------------------------------------------------------------------------------
# Clock of each flop
# ------------------------------------------------------------------------------

set domains [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} {
        continue
    }
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {![dict exists $scan_chains $root]} {
        error "no clock port reaches [$inst getName]"
    }
    dict lappend domains $root $inst
}

# ------------------------------------------------------------------------------
# Spare flip-flops
# ------------------------------------------------------------------------------

# A spare flip-flop comes with its scan pins on its tie net. Its scan enable
# joins the nearest net of the scan enable tree that feeds flip-flops and has
# room under the fanout limit, and its scan input is freed for the chain.
set enable_nets [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters || [string match spare_* [$inst getName]]} {
        continue
    }
    set net [[$inst findITerm SCE] getNet]
    if {[dict exists $enable_nets $net]} {
        continue
    }
    set loads 0
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
            lassign [$iterm getAvgXY] found x y
            lappend pins [list $x $y]
        }
    }
    dict set enable_nets $net [list $loads $pins]
}
set spare_enables 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters || ![string match spare_* [$inst getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 0
    dict for {net entry} $enable_nets {
        lassign $entry loads pins
        if {$loads >= $max_fanout} {
            continue
        }
        foreach pin $pins {
            lassign $pin px py
            set distance [expr {abs($px - $x) + abs($py - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        error "no scan enable net has room for [$inst getName]"
    }
    foreach pin {SCE SCD} {
        set iterm [$inst findITerm $pin]
        if {![string match spare_*_low_* [[$iterm getNet] getName]]} {
            error "[$inst getName] has $pin off its tie net"
        }
        $iterm disconnect
    }
    [$inst findITerm SCE] connect $best
    dict set enable_nets $best [list [expr {[lindex [dict get $enable_nets $best] 0] + 1}] [lindex [dict get $enable_nets $best] 1]]
    incr spare_enables
}
puts "Spare flip-flops on the scan enable tree: $spare_enables"

# ------------------------------------------------------------------------------
# Order by location
# ------------------------------------------------------------------------------

# Flops are taken band by band from the south, west to east and back again,
# and each domain's path is cut into its chains. A chain never ends on the
# first stage of a synchronizer, because the scan output would then carry an
# unsynchronized signal. A first stage takes its D input, through buffers,
# from an asynchronous reset pin, a tie cell, or a flop that such a pin
# clears.
proc source_of {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] in $::scan_async_ports} {
                return [list port [$bterm getName]]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return {}
        }
        set master [[$driver getMaster] getName]
        if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
            return [list cell $driver]
        }
        set net [[$driver findITerm A] getNet]
    }
    return {}
}

proc first_stage {inst} {
    lassign [source_of [[$inst findITerm D] getNet]] kind driver
    if {$kind eq "port"} {
        return 1
    }
    if {$kind ne "cell"} {
        return 0
    }
    if {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
        return 1
    }
    set clear [$driver findITerm RESET_B]
    if {$clear eq "NULL" || [$clear getNet] eq "NULL"} {
        return 0
    }
    return [expr {[lindex [source_of [$clear getNet]] 0] eq "port"}]
}

set band [dbu $scan_band_height]
set chains {}
set chain_index 0
foreach {clock count} $scan_chains {
    set keyed {}
    foreach inst [dict get $domains $clock] {
        lassign [$inst getLocation] x y
        set row [expr {$y / $band}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $key $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    set total [llength $ordered]
    for {set part 0} {$part < $count} {incr part} {
        set first [expr {$part * $total / $count}]
        set last  [expr {($part + 1) * $total / $count - 1}]
        set chain [lrange $ordered $first $last]
        set tail [expr {[llength $chain] - 1}]
        while {$tail > 0 && [first_stage [lindex $chain $tail]]} {
            incr tail -1
        }
        set chain [concat [lreplace $chain $tail $tail] [list [lindex $chain $tail]]]
        lappend chains [list $chain_index $clock $chain]
        incr chain_index
    }
}

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "port $name is not in the design"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# A cell whose outputs drive nothing is removed, and its drivers after it.
proc remove_unloaded {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
                return
            }
        }
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    foreach net $inputs {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                remove_unloaded [$iterm getInst]
            }
        }
    }
}

set buffer_master [$db findMaster sg13g2_buf_1]
set report [open $pnr_dir/8_scan_stitch.chains w]
foreach item $chains {
    lassign $item index clock chain
    set previous [port_net "scan_in\[$index\]"]
    foreach inst $chain {
        set iterm [$inst findITerm SCD]
        if {[$iterm getNet] ne "NULL"} {
            error "[$inst getName] is stitched already"
        }
        $iterm connect $previous
        set previous [output_net $inst Q]
    }

    # The scan output is driven through a buffer placed at the last flop, so
    # that the port's load stays off the functional net.
    set out_net [port_net "scan_out\[$index\]"]
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            $iterm disconnect
            remove_unloaded $driver
        }
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $out_net
    lassign [[lindex $chain end] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    puts [format "  chain %d  %-5s %6d flops" $index $clock [llength $chain]]
    puts $report "chain $index $clock [llength $chain]"
    foreach inst $chain {
        puts $report "  [string map {\\ {}} [$inst getName]]"
    }
}
close $report
global_connect

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# Every scan input is joined now, so the flow stops here on a register or port
# that the SDC leaves untimed.
set setup_report $pnr_dir/8_scan_stitch.check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay \
    -generated_clocks > $setup_report
set file [open $setup_report]
set findings [string trim [read $file]]
close $file
if {$findings ne ""} {
    puts $findings
    error "the constraints leave endpoints or ports untimed, see $setup_report"
}

save_stage 8_scan_stitch
write_verilog $pnr_dir/8_scan_stitch.v
