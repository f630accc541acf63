# ==============================================================================
# read_place.tcl : SRAM read data registers beside their macros
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 4_lane_place

set block [ord::get_db_block]
set db    [$block getDb]
set site_width [[lindex [$block getRows] 0] getSpacing]

# ------------------------------------------------------------------------------
# Registers of each macro
# ------------------------------------------------------------------------------

# A read data register is a flip-flop whose D pin is on an A_DOUT net. The
# stage stops if such a net reaches anything else, because the read keeps
# no logic in front of its register at this clock.
proc read_registers {macro} {
    set registers {}
    foreach iterm [$macro getITerms] {
        if {![regexp {^A_DOUT\[([0-9]+)\]$} [[$iterm getMTerm] getName] -> bit]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            error "[$macro getName]/A_DOUT\[$bit\] is not connected"
        }
        lassign [box_um [$iterm getBBox]] x0 y0 x1 y1
        foreach load [$net getITerms] {
            if {$load eq $iterm} {
                continue
            }
            set inst [$load getInst]
            if {[[$inst getMaster] getName] ni $::scan_masters || [[$load getMTerm] getName] ne "D"} {
                error "A_DOUT\[$bit\] of [$macro getName] reaches [$inst getName]/[[$load getMTerm] getName]"
            }
            lappend registers [list $bit [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}] $inst]
        }
    }
    return $registers
}

# The clock gate ahead of a register, found through its clock net
proc register_gate {inst} {
    set net [[$inst findITerm CLK] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "the clock of [$inst getName] has no driver"
}

# Rows under or over the macro on the side of its pins, nearest first
proc pin_side_rows {macro pin_y} {
    lassign [box_um [$macro getBBox]] mx0 my0 mx1 my1
    set north [expr {abs($pin_y - $my1) < abs($pin_y - $my0)}]
    set rows {}
    foreach row [$::block getRows] {
        lassign [box_um [$row getBBox]] rx0 ry0 rx1 ry1
        if {$rx0 > $mx0 + 1.0 || $rx1 < $mx1 - 1.0} {
            continue
        }
        if {$north && $ry0 >= $my1} {
            lappend rows [list [expr {$ry0 - $my1}] $row]
        } elseif {!$north && $ry1 <= $my0} {
            lappend rows [list [expr {$my0 - $ry1}] $row]
        }
    }
    set nearest {}
    foreach entry [lsort -real -index 0 $rows] {
        lappend nearest [lindex $entry 1]
    }
    return $nearest
}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# Bits alternate between two groups of rows, so that the registers of one
# row stand two pin pitches apart. Within a group each bank of the macro has
# a row of its own, the host bank nearest the macro. Each register is centred
# on its pin where the row allows, and held FIRM.
set report [open $pnr_dir/5_read_place.rpt w]
puts $report [format "%-40s %-52s %4s %10s %10s %9s" Macro Register Bit X Y Distance]
set placed 0
set gates_placed 0
set worst_distance 0.0
foreach macro [$block getInsts] {
    if {[[$macro getMaster] getName] ne $sram_master} {
        continue
    }
    set registers [read_registers $macro]
    if {![llength $registers]} {
        error "no read data register on [$macro getName]"
    }

    set banks {}
    foreach entry $registers {
        set name [[lindex $entry 3] getName]
        regexp {(host|search)_bank} $name -> bank
        if {![info exists bank]} {
            error "read data register $name belongs to no host or search bank"
        }
        if {$bank ni $banks} {
            lappend banks $bank
        }
        unset bank
    }
    set banks [lsort $banks]

    set rows [pin_side_rows $macro [lindex $registers 0 2]]
    set rows_needed [expr {2 * [llength $banks] + 1}]
    if {[llength $rows] < $rows_needed} {
        error "[$macro getName] has [llength $rows] rows on its pin side, $rows_needed needed"
    }
    set row_end [dict create]

    foreach entry [lsort -real -index 1 $registers] {
        lassign $entry bit pin_x pin_y inst
        regexp {(host|search)_bank} [$inst getName] -> bank
        set row_index [expr {($bit % 2) * [llength $banks] + [lsearch $banks $bank]}]
        set row [lindex $rows $row_index]
        set row_box [$row getBBox]
        set width [[$inst getMaster] getWidth]
        set x [expr {[dbu $pin_x] - $width / 2}]
        set x [expr {[$row_box xMin] + (($x - [$row_box xMin]) / $site_width) * $site_width}]
        if {[dict exists $row_end $row_index]} {
            set x [expr {max($x, [dict get $row_end $row_index])}]
        }
        $inst setOrient [$row getOrient]
        $inst setLocation $x [$row_box yMin]
        $inst setPlacementStatus FIRM
        dict set row_end $row_index [expr {$x + $width}]

        set center_x [expr {[microns $x] + [microns $width] / 2.0}]
        set center_y [expr {[microns [$row_box yMin]] + [microns [[$inst getMaster] getHeight]] / 2.0}]
        set distance [expr {abs($center_x - $pin_x) + abs($center_y - $pin_y)}]
        set worst_distance [expr {max($worst_distance, $distance)}]
        puts $report [format "%-40s %-52s %4d %10.2f %10.2f %9.2f" \
            [$macro getName] [$inst getName] $bit $center_x $center_y $distance]
        incr placed
    }

    # The clock gates of the banks stand in the next row out, beside the
    # macro clock pin, so that they and the macro can share a clock buffer.
    set clock_pin [$macro findITerm A_CLK]
    lassign [box_um [$clock_pin getBBox]] cx0 cy0 cx1 cy1
    set row [lindex $rows [expr {2 * [llength $banks]}]]
    set row_box [$row getBBox]
    set x [dbu [expr {($cx0 + $cx1) / 2.0}]]
    set gates {}
    foreach entry $registers {
        set gate [register_gate [lindex $entry 3]]
        if {$gate ni $gates} {
            lappend gates $gate
        }
    }
    foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates] {
        set x [expr {[$row_box xMin] + (($x - [$row_box xMin]) / $site_width) * $site_width}]
        $gate setOrient [$row getOrient]
        $gate setLocation $x [$row_box yMin]
        $gate setPlacementStatus FIRM
        set x [expr {$x + [[$gate getMaster] getWidth] + $site_width}]
        incr gates_placed
    }
    # One buffer drives the macro clock pin and the clock pins of its gates,
    # so that the macro is never clocked after its read registers.
    set load_pins [list [get_pins "[$macro getName]/A_CLK"]]
    foreach gate $gates {
        lappend load_pins [get_pins "[$gate getName]/CLK"]
    }
    set buffer_name [string map {. _} "[$macro getName]_clock"]
    insert_buffer -buffer_cell $read_clock_buffer -load_pins $load_pins \
        -location [list [expr {($cx0 + $cx1) / 2.0}] [microns [expr {[$row_box yMin]}]]] \
        -buffer_name $buffer_name -net_name ${buffer_name}_net
    set buffer [[[$clock_pin getNet] getFirstOutput] getInst]
    if {![string match ${buffer_name}* [$buffer getName]]} {
        error "[$macro getName]/A_CLK is driven by [$buffer getName], not by its own buffer"
    }
    $buffer setPlacementStatus PLACED

    puts [format "%-40s %3d read registers in %d banks, gates %s" \
        [$macro getName] [llength $registers] [llength $banks] \
        [join [lmap gate $gates {$gate getName}] " "]]
}
close $report
puts [format "Read data registers placed: %d, clock gates: %d, furthest %.2f um from its pin" \
    $placed $gates_placed $worst_distance]

save_stage 5_read_place
