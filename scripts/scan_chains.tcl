# ==============================================================================
# scan_chains.tcl : chain order as a testbench include
# ==============================================================================

# tclsh scripts/scan_chains.tcl CHAINS_FILE NETLIST INCLUDE_FILE

lassign $argv chains_file netlist include_file

set file [open $chains_file]
set lines [split [read $file] \n]
close $file

# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------

set chains {}
set index -1
foreach line $lines {
    if {[regexp {^chain\s+([0-9]+)\s+(\S+)\s+([0-9]+)} $line -> index clock length]} {
        dict set chains $index clock $clock
        dict set chains $index length $length
        dict set chains $index flops {}
    } elseif {[string trim $line] ne ""} {
        dict with chains $index {
            lappend flops [string trim $line]
        }
    }
}

set longest 0
set chained 0
foreach index [dict keys $chains] {
    set flops [dict get $chains $index flops]
    if {[llength $flops] != [dict get $chains $index length]} {
        puts stderr "chain $index lists [llength $flops] flops, its header says [dict get $chains $index length]"
        exit 1
    }
    set longest [expr {max($longest, [llength $flops])}]
    incr chained [llength $flops]
}

# A scan flop that a later stage added, by cloning for instance, would be in
# no chain that the bench shifts. The spare flip-flops are the only scan
# flops outside the chains, and only while their data, scan and reset inputs
# are still on their tie nets.
set file [open $netlist]
set text [read $file]
close $file
set scan_flops [regexp -all -line {^\s*sg13g2_sdf\w*\s} $text]
set spare_flops 0
foreach {match body} [regexp -all -inline {sg13g2_sdf\w*\s+spare_\S+\s*\(([^;]*)\);} $text] {
    set tied 1
    foreach pin {D SCD SCE RESET_B} {
        if {![regexp "\\.$pin\\(spare_\\d+_low_\\d+\\)" $body]} {
            set tied 0
        }
    }
    incr spare_flops $tied
}
puts "Chains [dict size $chains], $chained flops listed, $scan_flops scan flops in [file tail $netlist],\
    $spare_flops of them spares outside the chains."
if {$scan_flops - $spare_flops != $chained} {
    puts stderr "the netlist has [expr {$scan_flops - $spare_flops}] scan flops besides the spares and the chains list $chained"
    exit 1
}

# ------------------------------------------------------------------------------
# Include
# ------------------------------------------------------------------------------

# Each flop is read through its instance's Q pin, with the instance name
# escaped as the netlist writes it.
set out [open $include_file w]
puts $out "localparam int CHAINS = [dict size $chains];"
puts $out "localparam int LONGEST = $longest;"
set lengths {}
set clocks {}
foreach index [lsort -integer [dict keys $chains]] {
    lappend lengths [dict get $chains $index length]
    lappend clocks "\"[dict get $chains $index clock]\""
}
puts $out "localparam int CHAIN_LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
puts $out "localparam string CHAIN_CLOCK \[CHAINS\] = '{[join $clocks {, }]};"
puts $out ""
puts $out "task automatic read_chains (output logic state \[CHAINS\]\[LONGEST\]);"
foreach index [lsort -integer [dict keys $chains]] {
    set position 0
    foreach flop [dict get $chains $index flops] {
        puts $out "  state\[$index\]\[$position\] = dut.\\$flop .Q;"
        incr position
    }
}
puts $out "endtask"
close $out
