# ============================================================================
# search_window.tcl : power window of one search from a bench log
# ============================================================================

lassign $argv log number out

set file [open $log]
set text [read $file]
close $file

# Bench result
if {![regexp -line {^BENCH PASS$} $text] || [regexp {BENCH FAIL} $text]} {
    puts "the workload run in $log did not pass"
    exit 1
}

# Busy spans
set spans [dict create]
foreach {line index from to} [regexp -all -inline -line {^SEARCH (\d+) FROM_NS ([0-9.]+) TO_NS ([0-9.]+)$} $text] {
    dict set spans $index [list $from $to]
}
if {![dict exists $spans $number]} {
    puts "search $number not found in $log, which holds [dict size $spans] searches"
    exit 1
}
lassign [dict get $spans $number] from to
if {$to <= $from} {
    puts "search $number ends at $to ns, not after its start at $from ns"
    exit 1
}

# Window for the sign-off power run
set file [open $out w]
puts $file "# Busy span of search $number of [dict size $spans] in $log"
puts $file "\[power\]"
puts $file "from_ns = $from"
puts $file "to_ns   = $to"
close $file

puts [format "search %d of %d: %.3f to %.3f ns, %.3f ns long" $number [dict size $spans] $from $to [expr {$to - $from}]]
