# ==============================================================================
# common.tcl : settings and checkpoint procedures of every stage
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]

set pnr_dir $::env(PNR_DIR)

# Scan paths stay timed in the functional SDC while the flow runs, so that
# they get hold repair.
set ::scan_enable_free 1

proc load_stage {name} {
    foreach lib $::slow_libs {
        read_liberty $lib
    }
    read_db $::pnr_dir/$name.odb
    read_sdc $::env(SDC)
    source $::rc_script
    set_routing_layers -signal $::fp_signal_layers
}

proc save_stage {name} {
    write_db $::pnr_dir/$name.odb
    write_def $::pnr_dir/$name.def
}

proc microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}
