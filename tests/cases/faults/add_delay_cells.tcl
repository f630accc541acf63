# ==============================================================================
# add_delay_cells.tcl : DEF copy with unconnected delay cells added
# ==============================================================================

# tclsh add_delay_cells.tcl DEF OUTPUT COUNT
#
# COUNT delay cells are placed at the core origin under names that hold repair
# does not use, so they count as hold cells by their master alone.

lassign $argv def output count

set file [open $def]
set text [read $file]
close $file

if {![regexp {\nCOMPONENTS ([0-9]+) ;\n} $text match components]} {
    puts stderr "no COMPONENTS section in $def"
    exit 1
}
regexp {\nDIEAREA \( ([0-9-]+) ([0-9-]+) \)} $text -> x y

set added ""
for {set index 0} {$index < $count} {incr index} {
    append added "    - delay_fault_$index sg13g2_dlygate4sd3_1 + PLACED ( $x $y ) N ;\n"
}
set header "\nCOMPONENTS [expr {$components + $count}] ;\n"
set text [string map [list $match "$header$added"] $text]

set file [open $output w]
puts -nonewline $file $text
close $file
puts "added $count delay cells to $components components"
