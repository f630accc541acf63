# ==============================================================================
# check_clock_tree.tcl : insertion delay and skew of each clock tree
# ==============================================================================

source flow/settings.tcl
set_thread_count 4

set corner $::env(CORNER)
set skew_limit $::env(SKEW_LIMIT)
set sparse_net 32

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

if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    set parasitics "extracted, [file tail $::env(SPEF)]"
} else {
    source $rc_script
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# ------------------------------------------------------------------------------
# Latency at register clock pins
# ------------------------------------------------------------------------------

# Latency is the late arrival of the rising clock edge at each flip-flop and
# macro clock pin, with the constraints' derates. A pin on a net that drives
# more clock pins than a few leaf clusters is taken as not reached by a tree.
# The spread is that of the flip-flops. Macro clock pins are listed apart,
# because each macro shares a buffer with the clock gates of its read data
# registers and is clocked ahead of them on purpose.
proc arrival {pin} {
    set vertex [lindex [$pin vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$path eq "NULL"} {
        return ""
    }
    return [sta::time_sta_ui [$path arrival]]
}

set failures 0
puts [format "Corner %s, parasitics %s, skew limit %.3f ns" $corner $parasitics $skew_limit]
puts ""
puts [format "%-6s %7s %8s %8s %8s %8s %13s %8s" \
    clock pins min mean max skew "macros" untreed]

sta::find_timing 1

foreach clock [all_clocks] {
    set name [get_name $clock]
    set latencies {}
    set macro_latencies {}
    set untreed 0
    set unreached 0
    foreach pin [all_registers -clock $name -edge_triggered -clock_pins] {
        set value [arrival $pin]
        if {$value eq ""} {
            incr unreached
            continue
        }
        if {[get_property [get_cells -of_objects $pin] ref_name] eq $sram_master} {
            lappend macro_latencies $value
            continue
        }
        lappend latencies $value
        if {[llength [get_pins -of_objects [get_nets -of_objects $pin]]] > $sparse_net + 1} {
            incr untreed
        }
    }

    if {[llength $latencies] == 0} {
        puts [format "%-6s no register reached" $name]
        incr failures
        continue
    }
    set latencies [lsort -real $latencies]
    set low  [lindex $latencies 0]
    set high [lindex $latencies end]
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    set skew [expr {$high - $low}]
    set macro_range [expr {[llength $macro_latencies] ? \
        [format "%.3f-%.3f" [tcl::mathfunc::min {*}$macro_latencies] [tcl::mathfunc::max {*}$macro_latencies]] : "none"}]
    puts [format "%-6s %7d %8.3f %8.3f %8.3f %8.3f %13s %8d" \
        $name [llength $latencies] $low $mean $high $skew $macro_range $untreed]
    if {$untreed > 0 || $unreached > 0} {
        puts "  $name: $untreed clock pins not reached by a tree, $unreached without an arrival"
        incr failures
    }
    if {$skew > $skew_limit} {
        puts [format "  %s: skew %.3f ns over the limit of %.3f ns" $name $skew $skew_limit]
        incr failures
    }
}

# ------------------------------------------------------------------------------
# Skew on timed paths
# ------------------------------------------------------------------------------

puts ""
report_clock_skew -setup -digits 3
report_clock_skew -hold -digits 3

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

# The worst path of each direction between the two clocks, for setup and for
# hold, with the insertion delays at both of its ends. Sign-off judges them,
# so they are listed here and not judged.
puts ""
puts [format "%-12s %-5s %8s %8s %8s  %s" crossing check slack launch capture endpoint]
foreach {launch capture} {clk aclk aclk clk} {
    foreach check {max min} {
        set paths [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $check]
        if {![llength $paths]} {
            puts [format "%-12s %-5s no path" "$launch>$capture" $check]
            incr failures
            continue
        }
        set path [lindex $paths 0]
        set start [get_property $path startpoint]
        set end [get_property $path endpoint]
        set start_clock [expr {[get_property $start is_port] ? "" : [arrival [get_pins -of_objects [get_cells -of_objects $start] -filter "name == CLK"]]}]
        set end_clock [arrival [get_pins -of_objects [get_cells -of_objects $end] -filter "name == CLK"]]
        puts [format "%-12s %-5s %8.3f %8s %8s  %s" "$launch>$capture" $check [get_property $path slack] \
            [expr {$start_clock eq "" ? "port" : [format %.3f $start_clock]}] [format %.3f $end_clock] [get_full_name $end]]
    }
}

# ------------------------------------------------------------------------------
# SRAM reads
# ------------------------------------------------------------------------------

# The worst read of each macro into its read data registers, for setup and
# for hold, with the clock arrival at the macro and at the register. Listed,
# not judged, as above.
puts ""
puts [format "%-32s %-5s %8s %8s %8s  %s" macro check slack macro register endpoint]
foreach macro [get_cells -filter "ref_name == $sram_master" *] {
    set macro_clock [arrival [get_pins -of_objects $macro -filter "name == A_CLK"]]
    foreach check {max min} {
        set paths [find_timing_paths -from $macro -path_delay $check]
        if {![llength $paths]} {
            puts [format "%-32s %-5s no path" [get_full_name $macro] $check]
            incr failures
            continue
        }
        set end [get_property [lindex $paths 0] endpoint]
        set end_clock [arrival [get_pins -of_objects [get_cells -of_objects $end] -filter "name == CLK"]]
        puts [format "%-32s %-5s %8.3f %8.3f %8.3f  %s" [get_full_name $macro] $check \
            [get_property [lindex $paths 0] slack] $macro_clock $end_clock [get_full_name $end]]
    }
}

if {$failures > 0} {
    puts "Clock tree check at $corner: $failures failed."
    exit 1
}
puts "Clock tree check at $corner: passed."
