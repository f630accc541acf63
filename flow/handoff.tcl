# ==============================================================================
# handoff.tcl : abstract and timing view of one corner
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
read_db $pnr_dir/11_eco.odb
read_sdc $::env(SDC)
read_spef $pnr_dir/11_eco_$corner.spef

write_timing_model -library_name ${top_module}_$corner $out/${top_module}_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/$top_module.lef
}
