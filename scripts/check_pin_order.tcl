# ==============================================================================
# check_pin_order.tcl : pin edges and order against an earlier layout
# ==============================================================================

# The outlines may differ, so only the edge of each signal pin and the order
# of the pins along each edge are compared, west to east and south to north.
lassign $argv start_def final_def

# ------------------------------------------------------------------------------
# Pins of a DEF
# ------------------------------------------------------------------------------

# Returns {edge name} pairs, sorted by edge and by place along it. A pin
# belongs to the die edge nearest its placed point.
proc edge_pins {path} {
    if {![file readable $path]} {
        puts "Pin order check: $path cannot be read."
        exit 1
    }
    set file [open $path]
    set text [read $file]
    close $file

    if {![regexp {DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $text -> x0 y0 x1 y1]} {
        error "no DIEAREA in $path"
    }
    if {![regexp {\nPINS\s+\d+\s*;(.*?)\nEND PINS} $text -> section]} {
        error "no PINS section in $path"
    }

    set pins {}
    foreach entry [lrange [split [string map {"\n    - " \x01} $section] \x01] 1 end] {
        set name [lindex [split [string trim $entry]] 0]
        if {[regexp {\+\s*USE\s+(POWER|GROUND)} $entry]} {
            continue
        }
        if {![regexp {\+\s*(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $entry -> x y]} {
            error "pin $name in $path is not placed"
        }
        set distances [list [list south [expr {$y - $y0}]] [list north [expr {$y1 - $y}]] \
                            [list west [expr {$x - $x0}]] [list east [expr {$x1 - $x}]]]
        set edge [lindex [lsort -integer -index 1 $distances] 0 0]
        set along [expr {$edge in {north south} ? $x : $y}]
        lappend pins [list $edge $along [string map {\\ {}} $name]]
    }
    set ordered {}
    foreach pin [lsort -index 0 [lsort -integer -index 1 $pins]] {
        lappend ordered [list [lindex $pin 0] [lindex $pin 2]]
    }
    return $ordered
}

# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

set before [edge_pins $start_def]
set after  [edge_pins $final_def]

set edges {}
foreach pin $after {
    dict incr edges [lindex $pin 0]
}
puts [format "Start %s: %d signal pins" $start_def [llength $before]]
puts [format "Final %s: %d signal pins, %s" $final_def [llength $after] \
    [join [lmap {edge count} $edges {string cat "$count $edge"}] ", "]]

set differences 0
for {set index 0} {$index < max([llength $before], [llength $after])} {incr index} {
    set was [lindex $before $index]
    set now [lindex $after $index]
    if {$was ne $now} {
        if {$differences < 10} {
            puts [format "  place %d: %s, was %s" $index \
                [expr {$now eq "" ? "none" : [join $now " "]}] [expr {$was eq "" ? "none" : [join $was " "]}]]
        }
        incr differences
    }
}

if {$differences} {
    puts "Pin order check: $differences places differ."
    exit 1
}
puts "Pin order check: every pin keeps its edge and its place in the order."
