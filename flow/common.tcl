# ==============================================================================
# common.tcl : settings and checkpoint procedures of every stage
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]

set pnr_dir $::env(PNR_DIR)

# The typical corner is timed only for the hand-off views.
set typ_libs [list $kit_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                   $sram_libs/${sram_master}_typ_1p20V_25C.lib]

# Scan paths stay timed in the functional SDC while the flow runs, so that
# they get hold repair.
set ::scan_enable_free 1

proc load_stage {name} {
    foreach lib $::slow_libs {
        read_liberty $lib
    }
    read_db $::pnr_dir/$name.odb
    read_sdc $::env(SDC)
    source $::rc_script
    set_routing_layers -signal $::fp_signal_layers
}

# Later stages time the slow and the fast corner together, so that repair sees
# setup and hold where sign-off does.
proc load_stage_corners {name} {
    define_corners slow fast
    foreach lib $::slow_libs {
        read_liberty -corner slow $lib
    }
    foreach lib $::fast_libs {
        read_liberty -corner fast $lib
    }
    read_db $::pnr_dir/$name.odb
    read_constraints
    source $::rc_script
    set_extraction_rules_file $::rcx_rules
    set_routing_layers -signal $::fp_signal_layers
    set_dont_use $::repair_dont_use
}

# The SRAM clock pins take a larger hold uncertainty than the SDC gives, so
# that hold repair leaves more margin on the paths into the macros.
proc read_constraints {} {
    read_sdc $::env(SDC)
    set macros [get_cells -hierarchical -filter "ref_name == $::sram_master" *]
    set_clock_uncertainty -hold $::sram_hold_uncertainty \
        [get_pins -of_objects $macros -filter "name == A_CLK"]
}

proc report_corners {} {
    puts "Corner   Setup WNS   Setup TNS    Hold WNS    Hold TNS (ns)"
    foreach name {slow fast} {
        set corner [sta::find_corner $name]
        set figures {}
        foreach check {max min} {
            lappend figures [expr {1e9 * [sta::worst_slack_scene $corner $check]}]
            lappend figures [expr {1e9 * [sta::total_negative_slack_scene_cmd $corner $check]}]
        }
        puts [format "%-6s %11.3f %11.3f %11.3f %11.3f" $name {*}$figures]
    }
}

# Hold repair names its cells hold*. Their share of the standard cell area is
# held to the limit of the specification.
proc report_hold_cells {} {
    set cell_area 0.0
    set hold_area 0.0
    set hold_count 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE"} {
            continue
        }
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        set cell_area [expr {$cell_area + $area}]
        if {[string match hold* [$inst getName]]} {
            set hold_area [expr {$hold_area + $area}]
            incr hold_count
        }
    }
    set share [expr {100.0 * $hold_area / $cell_area}]
    puts [format "Hold cells: %d, %.1f um2, %.2f%% of %.1f um2 of cells" \
        $hold_count $hold_area $share $cell_area]
    if {$share >= $::hold_area_limit} {
        error "hold cells take $share% of the cell area"
    }
}

# The router checks the routed design again and writes what it finds.
proc router_violations {report} {
    detailed_route -check_only -output_drc $report
    set count 0
    set file [open $report]
    foreach line [split [read $file] \n] {
        if {[string match "violation type*" $line]} {
            incr count
        }
    }
    close $file
    return $count
}

# The wire estimates set the cut layers to a tenth of their resistance in the
# technology LEF, and the database keeps those values. The extraction gets
# the LEF's values back for its run, since with the estimates' values a clock
# net read half the resistance that sign-off extracts, and fast-corner hold
# looked up to 0.11 ns better than it was.
proc lef_cut_resistance {} {
    set values {}
    set layer ""
    set cut 0
    set file [open $::tech_lef]
    foreach line [split [read $file] \n] {
        set line [string trim [regsub {#.*} $line ""]]
        if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
            set layer $name
            set cut 0
        } elseif {$layer ne "" && [regexp {^TYPE\s+CUT\s*;} $line]} {
            set cut 1
        } elseif {$layer ne "" && $cut && [regexp {^RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
            dict set values $layer $ohms
        } elseif {[regexp {^END\s+(\S+)} $line -> name] && $name eq $layer} {
            set layer ""
        }
    }
    close $file
    if {[dict size $values] == 0} {
        error "no cut layer resistance in $::tech_lef"
    }
    return $values
}

proc extract_routed {} {
    set tech [ord::get_db_tech]
    set estimated {}
    dict for {name ohms} [lef_cut_resistance] {
        set layer [$tech findLayer $name]
        dict set estimated $name [$layer getResistance]
        $layer setResistance $ohms
    }
    extract_parasitics -ext_model_file $::rcx_rules
    dict for {name ohms} $estimated {
        [$tech findLayer $name] setResistance $ohms
    }
}

# Each corner reads its own copy of the extracted parasitics, with the unit
# of capacitance scaled by the corner's spread.
proc write_corner_parasitics {base} {
    write_spef $base.spef
    set file [open $base.spef]
    set text [read $file]
    close $file
    foreach {corner scale} $::rc_spread {
        set file [open ${base}_$corner.spef w]
        puts -nonewline $file [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF"]
        close $file
        read_spef -corner $corner ${base}_$corner.spef
    }
}

proc read_corner_parasitics {base} {
    foreach {corner scale} $::rc_spread {
        read_spef -corner $corner ${base}_$corner.spef
    }
}

# Scan flip-flop masters, and the clock port of each clock net once traced.
set scan_masters [dict values $scan_flop_map]
set clock_roots  [dict create]

# A clock pin is traced back through buffers, inverters and clock gates to its
# port. A clock gate is followed through its clock input only, so that its
# enable logic is never taken for a clock.
proc clock_root {net} {
    global clock_roots scan_chains scan_masters
    if {[dict exists $clock_roots $net]} {
        return [dict get $clock_roots $net]
    }
    dict set clock_roots $net ""
    set root ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT" && [dict exists $scan_chains [$bterm getName]]} {
            set root [$bterm getName]
        }
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$root eq "" && $driver ne "" && [[$driver getMaster] getName] ni $scan_masters} {
        set inputs {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                if {[[$iterm getMTerm] getName] eq "CLK"} {
                    set inputs [list $iterm]
                    break
                }
                lappend inputs $iterm
            }
        }
        foreach iterm $inputs {
            set root [clock_root [$iterm getNet]]
            if {$root ne ""} {
                break
            }
        }
    }
    dict set clock_roots $net $root
    return $root
}

# Each driver of a clock net whose worst transition at its loads passes the
# aim is sized up by one step, or only listed. Returns those cells.
proc size_clock_drivers {aim {apply 1}} {
    set sizes [dict create]
    foreach small [lrange $::clock_drive_sizes 0 end-1] large [lrange $::clock_drive_sizes 1 end] {
        dict set sizes $small $large
    }
    set sized {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        set output [$inst findITerm X]
        if {![dict exists $sizes $master] || $output eq "NULL" || [$output getNet] eq "NULL" || \
            ![sta::is_clock [sta::find_pin "[$inst getName]/X"]]} {
            continue
        }
        set worst 0.0
        foreach iterm [[$output getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
                set worst [expr {max($worst, [get_property $pin slew_max])}]
            }
        }
        if {$worst > $aim} {
            if {$apply} {
                $inst swapMaster [[ord::get_db] findMaster [dict get $sizes $master]]
            }
            puts [format "Clock driver %s: %.3f ns at its loads, %s to %s" \
                [$inst getName] $worst $master [dict get $sizes $master]]
            lappend sized $inst
        }
    }
    return $sized
}

proc save_stage {name} {
    write_db $::pnr_dir/$name.odb
    write_def $::pnr_dir/$name.def
}

proc box_um {box {grow_x 0} {grow_y 0}} {
    return [list [expr {[microns [$box xMin]] - $grow_x}] [expr {[microns [$box yMin]] - $grow_y}] \
                 [expr {[microns [$box xMax]] + $grow_x}] [expr {[microns [$box yMax]] + $grow_y}]]
}

# A lane slice is the span of that lane's sliced registers, here in microns
# and with a margin around it.
proc lane_slice_boxes {margin} {
    set slices [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp $::lane_pattern [string map {\\ {}} [$inst getName]] -> lane]} {
            continue
        }
        lassign [box_um [$inst getBBox]] x0 y0 x1 y1
        if {[dict exists $slices $lane]} {
            lassign [dict get $slices $lane] sx0 sy0 sx1 sy1
            set x0 [expr {min($x0, $sx0)}]
            set y0 [expr {min($y0, $sy0)}]
            set x1 [expr {max($x1, $sx1)}]
            set y1 [expr {max($y1, $sy1)}]
        }
        dict set slices $lane [list $x0 $y0 $x1 $y1]
    }
    set boxes {}
    dict for {lane box} $slices {
        lassign $box x0 y0 x1 y1
        lappend boxes [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] \
                            [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
    }
    return $boxes
}

proc microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# ------------------------------------------------------------------------------
# Clear-pin arcs
# ------------------------------------------------------------------------------

# The stages of release 1.1 read the transition limits as well, and time the
# arcs from a clear pin to the register output, which sign-off leaves out, so
# that repair sees the paths of a reset assertion: each internal reset into
# the other domain and into the outputs. The own check check-reset-arcs times
# the same paths on the final layout.
proc add_release_constraints {} {
    read_sdc $::env(LIMITS_SDC)
    set ::sta_preset_clear_arcs_enabled 1
    reset_assertion_paths
}

# The trace of a reset pin stops at the first cell that is not a buffer or
# an inverter, at a port, or at a tie cell.
proc reset_root {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_tie* $master]} {
            return tied
        }
        if {![regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
            return [$driver getName]
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# Within its own domain, an internal reset reaches through clear arcs only
# registers that it holds cleared, or that its port's reset clears earlier,
# or that have no reset. Each reset lasts at least two cycles of its clock,
# so such a register is cleared, or takes settled data at the second edge.
# A register without reset holds nothing that the design reads after a reset
# before writing it again, which is argued, not proved (design review R35).
# The same holds for a clock gate of the domain. Those paths, from the
# reset's register through a clear pin and a register output to a data pin
# or clock gate enable of the domain, are not timed. The SRAM macros keep
# their contents through a reset, so paths into them stay timed, as do the
# recovery and removal checks at the clear pins. The stage stops if a
# register of the domain has a reset of any other kind.
proc reset_assertion_paths {} {
    set block [ord::get_db_block]
    foreach {pattern clock port} $::internal_resets {
        set source [get_cells $pattern]
        if {[llength $source] != 1} {
            error "[llength $source] registers match the internal reset $pattern"
        }
        set source_name [get_full_name $source]

        set checked [dict create tied 1 $port 1]
        set clears {}
        set ends {}
        foreach inst [$block getInsts] {
            set clock_pin [$inst findITerm CLK]
            if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" || \
                [clock_root [$clock_pin getNet]] ne $clock} {
                continue
            }
            set master [[$inst getMaster] getName]
            if {[string match *lgcp* $master]} {
                lappend ends [$inst getName]/GATE
                continue
            }
            set reset [$inst findITerm RESET_B]
            if {$reset eq "NULL"} {
                continue
            }
            foreach iterm [$inst getITerms] {
                set pin [[$iterm getMTerm] getName]
                if {[$iterm isInputSignal] && $pin ni {CLK RESET_B} && [$iterm getNet] ne "NULL"} {
                    lappend ends [$inst getName]/$pin
                }
            }
            set root [reset_root [$reset getNet]]
            if {![dict exists $checked $root]} {
                dict set checked $root [reset_root_allowed $root $source_name $port]
            }
            if {![dict get $checked $root]} {
                error "[$inst getName] on $clock is cleared by $root, neither by $source_name nor by $port"
            }
            if {$root ni [list tied $port]} {
                lappend clears [$inst getName]/RESET_B
            }
        }

        set_false_path -from [get_pins -of_objects $source -filter "name == CLK"] \
            -through [get_pins $clears] -through [all_registers -output_pins] -to [get_pins $ends]
        puts [format "Reset assertion paths of %s not timed: through %d clear pins to %d pins of %s" \
            $source_name [llength $clears] [llength $ends] $clock]
    }
}

# A reset root is allowed when one of its inputs comes, through buffers, from
# the internal reset's register, or from a register that the domain's port
# clears.
proc reset_root_allowed {root source_name port} {
    set block [ord::get_db_block]
    set inst [$block findInst $root]
    if {$inst eq "NULL"} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set driver_name [reset_root [$iterm getNet]]
        if {[string map {\\ {}} $driver_name] eq $source_name} {
            return 1
        }
        set driver [$block findInst $driver_name]
        if {$driver eq "NULL"} {
            continue
        }
        set clear [$driver findITerm RESET_B]
        if {$clear ne "NULL" && [reset_root [$clear getNet]] eq $port} {
            return 1
        }
    }
    return 0
}
