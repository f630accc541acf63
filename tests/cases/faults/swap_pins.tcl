# ==============================================================================
# swap_pins.tcl : DEF copy with two ports at each other's place
# ==============================================================================

# tclsh swap_pins.tcl DEF OUTPUT FIRST_PORT SECOND_PORT
#
# The two pins exchange layer and location, so both stay on the north edge and
# on a pin layer, and only the order along the edge is wrong.

lassign $argv def output first second

set file [open $def]
set text [read $file]
close $file

proc pin_shape {text port} {
    set pattern [format {\n    - %s \+ NET [^\n]*\n      \+ PORT\n        (\+ LAYER [^\n]*\n        \+ (?:FIXED|PLACED) [^\n]*)\n} \
        [string map {[ \\[ ] \\]} $port]]
    if {![regexp $pattern $text -> shape]} {
        puts stderr "no pin of port $port"
        exit 1
    }
    return $shape
}

set first_shape  [pin_shape $text $first]
set second_shape [pin_shape $text $second]
set text [string map [list $first_shape "@first@" $second_shape "@second@"] $text]
set text [string map [list "@first@" $second_shape "@second@" $first_shape] $text]

set file [open $output w]
puts -nonewline $file $text
close $file
puts "exchanged the pins of $first and $second"
