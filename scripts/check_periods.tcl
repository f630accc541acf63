# ==============================================================================
# check_periods.tcl : clock periods of release 2.0 in every setting
# ==============================================================================

source flow/settings.tcl
package require json

set failures 0
proc verdict {label value bound ok} {
    puts [format "%-44s %10s %10s  %s" $label $value $bound [expr {$ok ? "ok" : "FAIL"}]]
    if {!$ok} {
        incr ::failures
    }
}

set bounds [dict create clk $::env(CORE_PERIOD_MAX) aclk $::env(AXI_PERIOD_MAX)]
puts [format "%-44s %10s %10s" setting period bound]

# ------------------------------------------------------------------------------
# Constraints as the flow and sign-off read them
# ------------------------------------------------------------------------------

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lib $slow_libs {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $top_module
foreach sdc $::env(SDC) {
    read_sdc $sdc
}
dict for {clock bound} $bounds {
    set found [get_clocks -quiet $clock]
    if {[llength $found] != 1} {
        verdict "constraints: clock $clock" missing $bound 0
        continue
    }
    set period [get_property $found period]
    verdict "constraints: clock $clock" [format %.3f $period] $bound [expr {$period <= $bound + 1e-9}]
}

# ------------------------------------------------------------------------------
# Design file and testbench period
# ------------------------------------------------------------------------------

set file [open $::env(DESIGN)]
set design [json::json2dict [read $file]]
close $file
dict for {clock bound} $bounds {
    set entries [lsearch -all -inline -index 1 [lmap entry [dict get $design clocks] {list $entry [dict get $entry port]}] $clock]
    if {[llength $entries] != 1} {
        verdict "design file: clock $clock" missing $bound 0
        continue
    }
    set entry [lindex $entries 0 0]
    foreach key {period_ns target_ns} {
        set value [dict get $entry $key]
        verdict "design file: $clock $key" $value $bound [expr {$value <= $bound + 1e-9}]
    }
}

# Every bench run sets the clk period, since the bench's own default is the
# period of release 1.x.
set core_bound [dict get $bounds clk]
foreach run [dict get $design bench plusargs] {
    if {![regexp {\+period_ns=([0-9.]+)} $run -> period]} {
        verdict "bench run '$run'" none $core_bound 0
        continue
    }
    verdict "bench run '$run'" $period $core_bound [expr {$period <= $core_bound + 1e-9}]
}

# ------------------------------------------------------------------------------
# Sign-off configuration
# ------------------------------------------------------------------------------

# A mode's variables could set other periods in sign-off than in the flow, so
# the configuration of release 2.0 may have none.
set file [open $::env(CONFIG)]
set lines [split [read $file] \n]
close $file
set vars [lsearch -all -regexp $lines {^\s*vars\s*=}]
verdict "sign-off modes with variables" [llength $vars] 0 [expr {[llength $vars] == 0}]

if {$failures} {
    puts "Period check: $failures settings longer than the periods of release 2.0"
    exit 1
}
puts "Period check: passed."
