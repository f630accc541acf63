# ==============================================================================
# scan_swap.tcl : every flip-flop becomes a scan flip-flop
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 1_floorplan

set block [ord::get_db_block]
set db    [$block getDb]

set enable_net [[$block findBTerm $scan_enable] getNet]
if {$enable_net eq "NULL"} {
    error "port $scan_enable has no net"
}

# ------------------------------------------------------------------------------
# Flops already scan
# ------------------------------------------------------------------------------

# A scan flop from synthesis would use its scan mux as a functional enable,
# which stitching would break.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_masters} {
        error "[$inst getName] is a [[$inst getMaster] getName] in the netlist"
    }
}

# ------------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------------

# The scan masters have two pins more, so each flop is made anew, its nets moved
# over and its name kept.
set swapped [dict create]
foreach inst [$block getInsts] {
    set old_master [[$inst getMaster] getName]
    if {![dict exists $scan_flop_map $old_master]} {
        continue
    }
    set new_master [dict get $scan_flop_map $old_master]
    set name [$inst getName]
    set scan [odb::dbInst_create $block [$db findMaster $new_master] "${name}__scan"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        $iterm disconnect
        [$scan findITerm $pin] connect $net
    }
    odb::dbInst_destroy $inst
    $scan rename $name
    [$scan findITerm SCE] connect $enable_net
    dict incr swapped "$old_master -> $new_master"
}

dict for {pair count} $swapped {
    puts [format "  %-40s %6d" $pair $count]
}
set total [tcl::mathop::+ 0 {*}[dict values $swapped]]
puts "Swapped $total flip-flops to scan flip-flops."
if {$total == 0} {
    error "no flip-flop was found to swap"
}

save_stage 2_scan_swap
