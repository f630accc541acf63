# ==============================================================================
# exchange_scan_flops.tcl : netlist with two neighbouring scan flops exchanged
# ==============================================================================

# tclsh exchange_scan_flops.tcl NETLIST OUTPUT FIRST_FLOP
#
# FIRST_FLOP and the flop after it in its chain change places, so the chain
# keeps its length and only its order is wrong. Both links must be direct
# nets from Q to SCD. Net names are kept as written, with the space that ends
# an escaped name.

lassign $argv netlist output first

set file [open $netlist]
set lines [split [read $file] \n]
close $file

# ------------------------------------------------------------------------------
# Pins of every instance
# ------------------------------------------------------------------------------

set instance ""
set line_index 0
foreach line $lines {
    regexp {^\s*[A-Za-z_]\w*\s+\\?(\S+)\s+\(\.} $line -> instance
    if {$instance ne ""} {
        foreach {match pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $line] {
            dict set pins $instance $pin [list $net $line_index]
        }
    }
    incr line_index
}

proc pin_net {instance pin} {
    return [lindex [dict get $::pins $instance $pin] 0]
}

proc scan_load {net} {
    dict for {instance pin_list} $::pins {
        if {[dict exists $pin_list SCD] && [lindex [dict get $pin_list SCD] 0] eq $net} {
            return $instance
        }
    }
    error "no scan input is on net $net"
}

# ------------------------------------------------------------------------------
# Exchange
# ------------------------------------------------------------------------------

set second [scan_load [pin_net $first Q]]
set third  [scan_load [pin_net $second Q]]
set before [pin_net $first SCD]

proc connect {instance net} {
    set line_index [lindex [dict get $::pins $instance SCD] 1]
    set line [lindex $::lines $line_index]
    regsub {\.SCD\([^()]*\)} $line ".SCD($net)" line
    lset ::lines $line_index $line
}

connect $second $before
connect $first  [pin_net $second Q]
connect $third  [pin_net $first Q]
puts "exchanged $first and $second, ahead of $third"

set file [open $output w]
puts -nonewline $file [join $lines \n]
close $file
