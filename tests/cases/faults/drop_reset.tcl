# ==============================================================================
# drop_reset.tcl : copy of the RTL with one register left unreset
# ==============================================================================

# tclsh drop_reset.tcl OUTPUT_DIR FILE REGISTER
#
# Every RTL file is copied to OUTPUT_DIR. In FILE the first assignment to
# REGISTER, which is its reset value, is removed.

lassign $argv output_dir target register

file mkdir $output_dir
foreach path [glob rtl/*.v] {
    file copy -force $path $output_dir
}

set path [file join $output_dir [file tail $target]]
set file [open $path]
set lines [split [read $file] \n]
close $file

set index [lsearch -regexp $lines "^\\s*$register\\s*<="]
if {$index < 0} {
    puts stderr "no assignment to $register in $target"
    exit 1
}
puts "removed line [expr {$index + 1}] of $target: [string trim [lindex $lines $index]]"
set lines [lreplace $lines $index $index]

set file [open $path w]
puts -nonewline $file [join $lines \n]
close $file
