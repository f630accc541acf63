# ==============================================================================
# swap_master.tcl : DEF copy with one instance on another master
# ==============================================================================

# tclsh swap_master.tcl DEF OUTPUT INSTANCE MASTER

lassign $argv def output instance master

set file [open $def]
set text [read $file]
close $file

set pattern "\n    - [string map {\\ \\\\ [ \\[ ] \\] . \\. $ \\$} $instance] (\\S+) "
if {![regexp $pattern $text match old]} {
    puts stderr "no component $instance in $def"
    exit 1
}
set text [string map [list $match "\n    - $instance $master "] $text]

set file [open $output w]
puts -nonewline $file $text
close $file
puts "$instance: $old to $master"
