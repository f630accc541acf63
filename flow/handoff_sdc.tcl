# ==============================================================================
# handoff_sdc.tcl : constraints of one mode, resolved on the routed block
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

set ::scan_enable_free 0
set ::clock_tree_built 1

# The mode's SDC, with the transition limits, takes its port budgets from the
# mean clock arrival of this layout through a helper of the sign-off command.
# Written back from the loaded design, the constraints name the reference pins
# themselves and need nothing outside the hand-off folder.
foreach lib $slow_libs {
    read_liberty $lib
}
read_db $pnr_dir/$::env(STAGE).odb
read_spef $pnr_dir/$::env(STAGE)_slow.spef
read_sdc $::env(SDC)
read_sdc $::env(LIMITS_SDC)

write_sdc -no_timestamp $::env(OUT)
