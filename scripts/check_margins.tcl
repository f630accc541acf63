# ==============================================================================
# check_margins.tcl : routed transitions against the own margins
# ==============================================================================

source flow/settings.tcl
set_thread_count 4

set corner      $::env(CORNER)
set data_limit  $::env(DATA_SLEW_LIMIT)
set clock_limit $::env(CLOCK_SLEW_LIMIT)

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
read_spef $::env(SPEF)

# ------------------------------------------------------------------------------
# Transitions
# ------------------------------------------------------------------------------

# Every input pin of a cell or macro is read. A pin in the clock network
# (the tree, the clock pins of gates, registers and macros) is held to the
# clock margin, and every other pin to the data margin.
sta::find_timing 1

set worst [dict create data {0.0 none} clock {0.0 none}]
set pins 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} {
            continue
        }
        set slew [get_property $pin slew_max]
        if {$slew eq ""} {
            continue
        }
        incr pins
        set kind [expr {[sta::is_clock $pin] ? "clock" : "data"}]
        if {$slew > [lindex [dict get $worst $kind] 0]} {
            dict set worst $kind [list $slew $name]
        }
    }
}

if {$pins == 0} {
    puts "No pin has a transition: the check could not run."
    exit 1
}

set failures 0
puts [format "Corner %s, %d pins, parasitics %s" $corner $pins [file tail $::env(SPEF)]]
foreach {kind limit} [list data $data_limit clock $clock_limit] {
    lassign [dict get $worst $kind] slew name
    set verdict [expr {$slew <= $limit ? "met" : "over"}]
    puts [format "Worst %-5s transition %.3f ns at %s, margin %.3f ns: %s" $kind $slew $name $limit $verdict]
    if {$slew > $limit} {
        incr failures
    }
}

if {$failures > 0} {
    puts "Margin check at $corner: $failures failed."
    exit 1
}
puts "Margin check at $corner: passed."
