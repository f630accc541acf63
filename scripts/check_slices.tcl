# ==============================================================================
# check_slices.tcl : lane registers still in their slices, in bit order
# ==============================================================================

source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(DEF)

set block [ord::get_db_block]
set core  [$block getCoreArea]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Lane registers
# ------------------------------------------------------------------------------

set registers [dict create]
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp $lane_pattern $name -> lane register bit]} {
        dict set registers $lane $register $bit $inst
    }
}
set lanes [lsort -integer [dict keys $registers]]
set lane_count [llength $lanes]
if {$lane_count == 0} {
    puts "Slice check: no lane register matches $lane_pattern."
    exit 1
}

# ------------------------------------------------------------------------------
# Slices
# ------------------------------------------------------------------------------

# The lane column lies between the two macro columns, less their halos, and is
# cut into one slice a lane from west to east.
set column_x0 [$core xMin]
set column_x1 [$core xMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
    }
    set box [$inst getBBox]
    if {[$box xMin] == [$core xMin]} {
        set column_x0 [expr {max($column_x0, [$box xMax])}]
    } else {
        set column_x1 [expr {min($column_x1, [$box xMin])}]
    }
}
lassign $fp_macro_halo halo_x halo_y
set column_x0 [expr {$column_x0 + round($halo_x * $dbu)}]
set column_x1 [expr {$column_x1 - round($halo_x * $dbu)}]
set slice_width [expr {double($column_x1 - $column_x0) / $lane_count}]

# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------

set faults {}
set checked 0
foreach lane $lanes {
    set slice_x0 [expr {$column_x0 + $lane * $slice_width}]
    set slice_x1 [expr {$slice_x0 + $slice_width}]
    foreach {register width} $lane_widths {
        set previous_y ""
        for {set bit 0} {$bit < $width} {incr bit} {
            if {![dict exists $registers $lane $register $bit]} {
                lappend faults "lane $lane $register\[$bit\] is missing"
                continue
            }
            set box [[dict get $registers $lane $register $bit] getBBox]
            if {[$box xMin] < $slice_x0 || [$box xMax] > $slice_x1} {
                lappend faults [format "lane %d %s\[%d\] at x %.2f lies outside its slice %.2f to %.2f" \
                    $lane $register $bit [expr {double([$box xMin]) / $dbu}] \
                    [expr {$slice_x0 / $dbu}] [expr {$slice_x1 / $dbu}]]
            }
            if {$previous_y ne "" && [$box yMin] <= $previous_y} {
                lappend faults "lane $lane $register\[$bit\] is not north of bit [expr {$bit - 1}]"
            }
            set previous_y [$box yMin]
            incr checked
        }
    }
}

# ------------------------------------------------------------------------------
# SRAM read data registers
# ------------------------------------------------------------------------------

# Every A_DOUT net reaches only flip-flops, each within the reach of its pin,
# with a routed wire within the limit. The macro clock pin and the clock gates
# of those flip-flops share one buffer of their own.
proc center {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Routed length of a net, from the points of each path of its wire. Every
# path, a branch at a junction too, begins at a point of its own.
proc wire_length {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set length 0
    set last {}
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} {
            break
        }
        if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
            set last {}
        } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            lassign [$decoder getPoint] x y
            if {[llength $last]} {
                set length [expr {$length + abs($x - [lindex $last 0]) + abs($y - [lindex $last 1])}]
            }
            set last [list $x $y]
        }
    }
    return [expr {double($length) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# The clock buffer of a macro, found from a clock pin up through the tree's
# buffers and the clock input of a gate, or "" where the trace leaves the tree
# without meeting it
proc shared_buffer {iterm macro_name} {
    set prefix [string map {. _} $macro_name]_clock
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {[string match ${prefix}* [$inst getName]]} {
            return [$inst getName]
        }
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            set input [$inst findITerm CLK]
        }
        if {$input eq "NULL" || ![regexp {^sg13g2_(buf|slgcp|lgcp)} [[$inst getMaster] getName]]} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

set read_registers 0
set worst_reach 0.0
set worst_wire  0.0
foreach macro [$block getInsts] {
    if {[[$macro getMaster] getName] ne $sram_master} {
        continue
    }
    set macro_name [$macro getName]
    set shared [shared_buffer [$macro findITerm A_CLK] $macro_name]
    if {$shared eq ""} {
        lappend faults "$macro_name/A_CLK is not below a clock buffer of its own"
    } elseif {[[[$block findInst $shared] getMaster] getName] ne $read_clock_buffer} {
        lappend faults "$shared is a [[[$block findInst $shared] getMaster] getName], not a $read_clock_buffer"
    }
    set gates {}
    foreach iterm [$macro getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        lassign [center [$iterm getBBox]] pin_x pin_y
        set wire [$net getWire]
        set length [expr {$wire eq "NULL" ? 0.0 : [wire_length $wire]}]
        if {$wire eq "NULL" || $length > $read_wire_limit} {
            lappend faults [format "%s/%s has %s um of wire, limit %.0f" $macro_name \
                [[$iterm getMTerm] getName] [expr {$wire eq "NULL" ? "no" : [format %.1f $length]}] $read_wire_limit]
        }
        set worst_wire [expr {max($worst_wire, $length)}]
        foreach load [$net getITerms] {
            if {$load eq $iterm} {
                continue
            }
            set inst [$load getInst]
            if {[[$inst getMaster] getName] ni [dict values $scan_flop_map] || [[$load getMTerm] getName] ne "D"} {
                lappend faults "$macro_name/[[$iterm getMTerm] getName] reaches [$inst getName]/[[$load getMTerm] getName]"
                continue
            }
            lassign [center [$load getBBox]] x y
            set reach [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]
            if {$reach > $read_register_reach} {
                lappend faults [format "%s lies %.1f um from %s/%s, limit %.0f" [$inst getName] $reach \
                    $macro_name [[$iterm getMTerm] getName] $read_register_reach]
            }
            set worst_reach [expr {max($worst_reach, $reach)}]
            if {$shared eq "" || [shared_buffer [$inst findITerm CLK] $macro_name] ne $shared} {
                lappend faults "[$inst getName] is not clocked from below the buffer of $macro_name ([shared_buffer [$inst findITerm CLK] $macro_name] against $shared)"
            }
            incr read_registers
        }
    }
}
puts [format "SRAM read data registers %d, furthest %.1f um from its pin (limit %.0f), longest A_DOUT wire %.1f um (limit %.0f)." \
    $read_registers $worst_reach $read_register_reach $worst_wire $read_wire_limit]
if {$read_registers == 0} {
    lappend faults "no SRAM read data register found"
}

puts [format "Lanes %d, slices %.2f um wide from %.2f to %.2f um, %d registers checked." \
    $lane_count [expr {$slice_width / $dbu}] [expr {double($column_x0) / $dbu}] \
    [expr {double($column_x1) / $dbu}] $checked]
if {[llength $faults] > 0} {
    foreach fault [lrange $faults 0 19] {
        puts "  $fault"
    }
    puts "Slice check: [llength $faults] faults."
    exit 1
}
puts "Slice check: every lane register lies in its slice in bit order, and every SRAM read data register beside its macro."
