# ==============================================================================
# handoff.tcl : abstract, timing view and clock latency of one corner
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

# The functional view is timed as sign-off times the functional mode, with the
# scan enable held low. The flag is read by the functional SDC alone, and the
# test view's SDC has lost its scan enable case, which leaves that pin free.
set ::scan_enable_free 0
set ::clock_tree_built 1

# The arcs from clear pins to register outputs stay off. With them the views
# of release 1.0 gained aresetn to the five AXI outputs, but the assertion of
# the internal resets also became a late clock-to-output arc of every output
# that they clear (evt_data 6.99 ns at slow, against 2.30 ns) and a clk
# minimum period of 12.55 ns, over the period.
set sta_preset_clear_arcs_enabled 0

set corner $::env(CORNER)
set mode   $::env(MODE)
set out    $::env(HANDOFF_DIR)

foreach lib [set ${corner}_libs] {
    read_liberty $lib
}
read_db $pnr_dir/$::env(STAGE).odb
read_sdc $::env(SDC)
read_spef $out/${top_module}_$corner.spef

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

if {$mode eq "func"} {
    set library ${top_module}_$corner
} else {
    set library ${top_module}_${mode}_$corner
}
write_timing_model -library_name $library $out/$library.lib

# The abstract and the latency reports serve both modes and come from the
# functional session alone.
if {$mode ne "func"} {
    exit
}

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
