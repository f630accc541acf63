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

proc save_stage {name} {
    write_db $::pnr_dir/$name.odb
    write_def $::pnr_dir/$name.def
}

proc microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}
