# ==============================================================================
# equiv.tcl : eqcheck job for a twfl netlist against RTL
# ==============================================================================

set options [dict create {*}$argv]
set top     [dict get $options top]
set work    [dict get $options work]

# ------------------------------------------------------------------------------
# Candidate without the scan outputs
# ------------------------------------------------------------------------------

# The reference has no scan outputs, so they come off a copy of the netlist.
# The ports turn into plain wires and keep their drivers.
set source [open [dict get $options netlist]]
set text [read $source]
close $source

if {![regexp -indices "module\\s+$top\\s*\\(\[^;\]*\\);" $text header]} {
    error "no module $top in [dict get $options netlist]"
}
lassign $header first last
set ports [string range $text $first $last]

foreach port [dict get $options remove] {
    set pattern "(\\s*,\\s*$port\\M|\\m$port\\s*,\\s*|\\m$port\\M)"
    if {![regsub $pattern $ports "" ports]} {
        error "port $port is missing from module $top"
    }
    set text [string replace $text $first $last $ports]
    set last [expr {$first + [string length $ports] - 1}]

    set declaration "output\\s*(\\\[\[^\]\]*\\\])?\\s*$port\\s*;"
    if {![regexp $declaration $text match range]} {
        error "no output declaration of $port"
    }
    set replacement "wire $range $port;"
    if {[regexp "wire\\s*(\\\[\[^\]\]*\\\])?\\s*$port\\s*;" $text]} {
        set replacement ""
    }
    set text [string map [list $match $replacement] $text]
}

file mkdir $work/in
set candidate [open $work/in/$top.v w]
puts -nonewline $candidate $text
close $candidate

# ------------------------------------------------------------------------------
# Job file
# ------------------------------------------------------------------------------

proc quoted {items} {
    return "\[[join [lmap item $items { string cat ' $item ' }] {, }]\]"
}

# Reads past the end of an array and undriven bits are x in the reference, and
# the netlist may give any value there. Such an x is then taken as a don't-care,
# as the sign-off equivalence does.
set golden_x free
set findings [open [dict get $options findings]]
foreach line [split [read $findings] "\n"] {
    if {[regexp {^(x|undriven|full_case|parallel_case)\s} $line]} {
        set golden_x dont_care
    }
}
close $findings

set constants [join [lmap {name value} [dict get $options constants] { string cat "$name: $value" }] {, }]

set job [open $work/job.yaml w]
puts $job "input_paths:"
puts $job "  - [quoted {in/reference.v in/reference.v.boxes}]"
puts $job "  - [quoted [list in/$top.v in/reference.v.boxes]]"
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: [quoted [dict get $options libs]]"
puts $job "mode: replace"
puts $job "golden_x: $golden_x"
puts $job "coarse_cells: true"
puts $job "clock: [quoted [dict get $options clocks]]"
puts $job "constants: {$constants}"
puts $job "control_rule: off"
if {[file isdirectory [dict get $options hints]]} {
    puts $job "hints: [quoted [dict get $options hints]]"
}
puts $job "threads: [dict get $options threads]"
puts $job "budget_wall_s: [dict get $options wall]"
puts $job "report_json: 'report.json'"
puts $job "log_file: 'eqcheck.log'"
close $job
