# ==============================================================================
# global_route.tcl : port diodes, global routes, antenna repair and timing
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_stage_corners 10_clock_tree
add_release_constraints

# ------------------------------------------------------------------------------
# Input port diodes
# ------------------------------------------------------------------------------

# The chip's wire to an input pin is not in this layout, so its antenna charge
# is unseen by the checks here. Every input port gets a diode on its own net,
# beside the gate that its pin reaches first, clocks and resets included.
proc box_center {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] \
                 [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_diode_name {bterm} {
    return port_diode_[string map {[ _ ] {}} [$bterm getName]]
}

proc first_gate {bterm} {
    lassign [box_center [$bterm getBBox]] pin_x pin_y
    set gate ""
    set gate_distance 0
    foreach iterm [[$bterm getNet] getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![$iterm isInputSignal] || [$master getName] eq $::antenna_cell} {
            continue
        }
        lassign [box_center [$iterm getBBox]] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$gate eq "" || $distance < $gate_distance} {
            set gate $iterm
            set gate_distance $distance
        }
    }
    return $gate
}

# A diode is made where a port has none, and one that is no longer on its
# port's net is connected back. Either is put over the gate's input pin for
# the legalizer to move to the nearest free site. Returns how many were put.
proc place_port_diodes {} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $::antenna_cell]
    set count  0
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT"} {
            continue
        }
        set net   [$bterm getNet]
        set diode [$block findInst [port_diode_name $bterm]]
        if {$diode ne "NULL" && [[$diode findITerm A] getNet] eq $net} {
            continue
        }
        set gate [first_gate $bterm]
        if {$gate eq ""} {
            continue
        }
        if {$diode eq "NULL"} {
            set diode [odb::dbInst_create $block $master [port_diode_name $bterm]]
        } else {
            [$diode findITerm A] disconnect
        }
        lassign [box_center [$gate getBBox]] x y
        $diode setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect $net
        incr count
    }
    return $count
}

# Lists each port's diode and its distance to the gate, and stops the stage if
# any input port has no diode on its net.
proc check_port_diodes {file} {
    set block [ord::get_db_block]
    set report [open $file w]
    puts $report [format "%-20s %-44s %-30s %9s %9s %9s" \
        Port Gate Diode X Y Distance]
    set distances {}
    set missing {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT"} {
            continue
        }
        set gate  [first_gate $bterm]
        set diode [$block findInst [port_diode_name $bterm]]
        if {$gate eq "" || $diode eq "NULL" || [[$diode findITerm A] getNet] ne [$bterm getNet]} {
            lappend missing [$bterm getName]
            continue
        }
        lassign [box_center [$gate getBBox]] gate_x gate_y
        lassign [box_center [$diode getBBox]] x y
        set distance [microns [expr {abs($x - $gate_x) + abs($y - $gate_y)}]]
        lappend distances $distance
        puts $report [format "%-20s %-44s %-30s %9.2f %9.2f %9.2f" \
            [$bterm getName] [[$gate getInst] getName]/[[$gate getMTerm] getName] \
            [$diode getName] [microns $x] [microns $y] $distance]
    }
    close $report

    set count [llength $distances]
    puts [format "Input port diodes: %d, %.2f um from the gate pin on average, %.2f um at most" \
        $count [expr {[tcl::mathop::+ 0.0 {*}$distances] / max(1, $count)}] \
        [tcl::mathfunc::max 0.0 {*}$distances]]
    if {[llength $missing]} {
        error "input ports without a diode: $missing"
    }
}

puts "Input port diodes placed: [place_port_diodes]"
global_connect
detailed_placement
check_port_diodes $pnr_dir/11_global_route.port_diodes.rpt

# ------------------------------------------------------------------------------
# Constant nets
# ------------------------------------------------------------------------------

# Repair buffers the nets of the tie cells with cells of the smallest drive.
# The flow's timer takes these nets for constants and checks no transition
# on them, but sign-off does, and in release 1.1 383 of their pins were over
# the limit, by up to 0.61 ns. Every buffer and inverter that a tie cell
# feeds is therefore sized up to a drive of 4 before routing.
set tie_sizes {
    sg13g2_buf_1 sg13g2_buf_4
    sg13g2_buf_2 sg13g2_buf_4
    sg13g2_inv_1 sg13g2_inv_4
    sg13g2_inv_2 sg13g2_inv_4
}
set block [ord::get_db_block]
set queue {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_tie* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        lappend queue $inst
    }
}
set visited [dict create]
set resized 0
while {[llength $queue]} {
    set queue [lassign $queue inst]
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            set cell [$load getInst]
            set master [[$cell getMaster] getName]
            if {[$load isOutputSignal] || [dict exists $visited $cell] || \
                ![regexp {^sg13g2_(buf|inv)_} $master]} {
                continue
            }
            dict set visited $cell 1
            lappend queue $cell
            if {[dict exists $tie_sizes $master]} {
                $cell swapMaster [[ord::get_db] findMaster [dict get $tie_sizes $master]]
                incr resized
            }
        }
    }
}
puts "Buffers and inverters on constant nets: [dict size $visited], sized up: $resized"

detailed_placement

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

foreach {layer adjustment} $grt_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

global_route -congestion_report_file $pnr_dir/11_global_route.congestion.rpt -verbose

estimate_parasitics -global_routing
report_corners

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

# Repair works inside an incremental session, so that the routes of the nets
# it changes are mended at its end.
global_route -start_incremental
repair_design -slew_margin $repair_slew_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Repair buffers some long port nets at their pin and carries the diode along
# behind the new buffer. It is put back on the port net, beside that buffer.
puts "Input port diodes moved after repair: [place_port_diodes]"
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_corners
report_hold_cells

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

global_route -start_incremental
repair_antennas $antenna_cell -ratio_margin $antenna_margin
detailed_placement
global_route -end_incremental
check_antennas -report_file $pnr_dir/11_global_route.antenna.rpt

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

check_placement -verbose
global_connect
check_port_diodes $pnr_dir/11_global_route.port_diodes.rpt
estimate_parasitics -global_routing
report_design_area
report_corners
report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 20

save_stage 11_global_route
