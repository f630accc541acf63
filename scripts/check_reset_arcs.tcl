# ==============================================================================
# check_reset_arcs.tcl : reset paths through clear pins, one corner
# ==============================================================================

source flow/settings.tcl
set_thread_count 4

set corner       $::env(CORNER)
set output_limit $::env(RESET_OUTPUT_LIMIT)

# Static timing leaves the arcs from a clear pin to Q out by default, so the
# assertion of an internal reset is not timed into the other domain, nor the
# fall of the AXI outputs after aresetn. Both are timed here with the arcs in.
sta::set_preset_clr_arcs_enabled 1

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lib [expr {$corner eq "fast" ? $fast_libs : $slow_libs}] {
    read_liberty $lib
}
read_def $::env(DEF)

set ::clock_tree_built 1
read_sdc $::env(SDC)

# After the clock tree the wires are estimated from the placement, and after
# routing they are read from the extraction.
if {$::env(SPEF) eq "placement"} {
    source $rc_script
    estimate_parasitics -placement
} elseif {![file exists $::env(SPEF)]} {
    puts "Reset arc check at $corner: no parasitics $::env(SPEF)"
    exit 1
} else {
    read_spef $::env(SPEF)
}

set failures 0
puts [format "Corner %s, parasitics %s" $corner [file tail $::env(SPEF)]]
puts ""

# ------------------------------------------------------------------------------
# Internal resets into the other domain
# ------------------------------------------------------------------------------

# Each internal reset is the output of one register. Paths from its clock pin
# reach the other domain's registers through the clear pins that it drives.
proc reset_register {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[string match $pattern [string map {\\ ""} $name]]} {
            lappend found $name
        }
    }
    if {[llength $found] != 1} {
        puts "[llength $found] registers match $pattern"
        exit 1
    }
    return [sta::find_pin "[lindex $found 0]/CLK"]
}

# The core reset also clears the registers of the trip flags and the event
# stream, whose outputs must settle within the budget of their clock.
set axi_reset  [reset_register {u_reset_sync_axi.stage_q\[1\]*}]
set core_reset [reset_register {u_core_reset.internal_n_q*}]
set core_outputs [get_ports {trig_flag[*] evt_valid evt_last evt_data[*]}]

# The ring macros keep their contents through a core reset, so their enables
# must settle before the macro's clock edge after the reset clears the
# registers that drive them.
set macro_inputs [get_pins -of_objects [get_cells -filter "ref_name == $sram_master" *] \
    -filter "direction == input"]
set crossings [list \
    "AXI reset into the core"  $axi_reset  [get_clocks clk] \
    "core reset into AXI"      $core_reset [get_clocks aclk] \
    "core reset into outputs"  $core_reset $core_outputs \
    "core reset into macros"   $core_reset $macro_inputs]

# After the clock tree only setup is judged, because the stages of global
# and detailed routing repair hold again, on the wires that they estimate
# and extract. Hold is judged on the routed layout.
set judged_checks [expr {$::env(SPEF) eq "placement" ? {max} : {max min}}]

puts [format "%-24s %-5s %10s %10s  %s" path check slack paths endpoint]
foreach {label start ends_at} $crossings {
    foreach check {max min} {
        set ends [find_timing_paths -from $start -to $ends_at \
            -path_delay $check -group_path_count 1000 -endpoint_path_count 1]
        if {[llength $ends] == 0} {
            puts [format "%-24s %-5s no path found" $label $check]
            incr failures
            continue
        }
        set worst [lindex $ends 0]
        foreach end $ends {
            if {[get_property $end slack] < [get_property $worst slack]} {
                set worst $end
            }
        }
        set slack [get_property $worst slack]
        set judged [expr {$check in $judged_checks}]
        puts [format "%-24s %-5s %10.3f %10d  %s%s" $label $check $slack [llength $ends] \
            [get_full_name [get_property $worst endpoint]] [expr {$judged ? "" : " (not judged)"}]]
        if {$judged && $slack < 0.0} {
            incr failures
        }
    }
}

# ------------------------------------------------------------------------------
# AXI outputs after aresetn falls
# ------------------------------------------------------------------------------

puts ""
puts [format "%-16s %10s %10s" output delay limit]
foreach port {s_axi_awready s_axi_wready s_axi_arready s_axi_bvalid s_axi_rvalid} {
    set ends [find_timing_paths -fall_from [get_ports aresetn] -to [get_ports $port] \
        -path_delay max -unconstrained]
    if {[llength $ends] == 0} {
        puts [format "%-16s no path from aresetn" $port]
        incr failures
        continue
    }
    set points [get_property [lindex $ends 0] points]
    set delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
    puts [format "%-16s %10.3f %10.3f" $port $delay $output_limit]
    if {$delay > $output_limit} {
        incr failures
    }
}

puts ""
if {$failures > 0} {
    puts "Reset arc check at $corner: $failures failed."
    exit 1
}
puts "Reset arc check at $corner: passed."
