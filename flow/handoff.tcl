# ==============================================================================
# handoff.tcl : abstract, timing view and clock latency of one corner
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

# The views are timed as sign-off times the functional mode, with the scan
# enable held low.
set ::scan_enable_free 0
set ::clock_tree_built 1

set corner $::env(CORNER)
set out    $::env(HANDOFF_DIR)

foreach lib [set ${corner}_libs] {
    read_liberty $lib
}
read_db $pnr_dir/12_eco.odb
read_sdc $::env(SDC)
read_spef $out/${top_module}_$corner.spef

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

write_timing_model -library_name ${top_module}_$corner $out/${top_module}_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/$top_module.lef
}

# ------------------------------------------------------------------------------
# Clock latency
# ------------------------------------------------------------------------------

# The clocks have no source latency, so this is the tree's own delay from the
# port to the register and macro clock pins. It is given first with the early
# and late derates of the SDC, and then without them, as the clock tree arcs
# of the timing view hold it.
set report $out/clock_latency_$corner.rpt
set file [open $report w]
puts $file "Clock latency at the $corner corner, with the derates of the SDC"
close $file
report_clock_latency -digits 3 >> $report

set file [open $report a]
puts $file "Clock latency at the $corner corner, without derates"
close $file
unset_timing_derate
report_clock_latency -digits 3 >> $report
