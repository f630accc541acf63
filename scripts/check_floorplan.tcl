# ==============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# ==============================================================================

source flow/settings.tcl
source flow/pin_order.tcl

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

# Outline, utilization and chains as the specification gives them. The layer
# limits are read from the locked limits file.
set target_aspect          1.6
set target_utilization     0.52
set placed_utilization_max 0.65
set target_chains          {clk 7 aclk 1}
set pin_layers             {Metal2 Metal4}

set limits [read [open signoff/$product.limits.toml]]
regexp {top_layer\s*=\s*"([^"]+)"} $limits -> top_layer
regexp {top_supply_layer\s*=\s*"([^"]+)"} $limits -> top_supply_layer

# The die area goal of the locked limits, with its bounds
set die_area_bounds [dict create min 0 max inf]
foreach goal [lrange [split [string map {"\[\[goal\]\]" \x01} $limits] \x01] 1 end] {
    set goal [lindex [split $goal "\["] 0]
    if {[regexp {figure\s*=\s*"die_area_um2"} $goal]} {
        foreach bound {min max} {
            if {[regexp "\\m$bound\\s*=\\s*(\[0-9.\]+)" $goal -> value]} {
                dict set die_area_bounds $bound $value
            }
        }
    }
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(DEF)

set block [ord::get_db_block]
set tech  [[$block getDb] getTech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set failures 0
proc result {name ok value target} {
    global failures
    puts [format "%-4s  %-28s %-34s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $value $target]
    if {!$ok} {
        incr failures
    }
}

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc box {rect} {
    return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc level {layer} {
    return [[$::tech findLayer $layer] getRoutingLevel]
}

puts [format "%-4s  %-28s %-34s %s" "" "check" "design" "target"]

# ------------------------------------------------------------------------------
# Outline and utilization
# ------------------------------------------------------------------------------

# The core frozen at each product's RTL freeze
set frozen_core [dict get {twfl {2221.92 1379.70} twfl_compact {2137.44 1326.78}} $product]
set core_size [list [format "%.2f" [um [$core dx]]] [format "%.2f" [um [$core dy]]]]
result "frozen core" [expr {$core_size eq $frozen_core}] "$core_size um" "$frozen_core um"

set aspect [expr {double([$die dx]) / [$die dy]}]
result "outline aspect" [expr {abs($aspect - $target_aspect) < 0.005 * $target_aspect}] \
    [format "%.4f" $aspect] "$target_aspect"
result "utilization setting" [expr {$fp_utilization == $target_utilization}] \
    $fp_utilization $target_utilization
set die_area [expr {[um [$die dx]] * [um [$die dy]]}]
result "die area" \
    [expr {$die_area >= [dict get $die_area_bounds min] && $die_area <= [dict get $die_area_bounds max]}] \
    [format "%.0f um2" $die_area] [expr {[dict get $die_area_bounds min] > 0 ? "[dict get $die_area_bounds min] to [dict get $die_area_bounds max] um2" : "at most [dict get $die_area_bounds max] um2"}]

set macros {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master getType] eq "BLOCK"} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } elseif {![string match sg13g2_fill* [$master getName]] && ![string match sg13g2_decap* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {($cell_area + $macro_area) / ([um [$core dx]] * [um [$core dy]])}]
result "placed utilization" \
    [expr {$utilization >= $target_utilization - 0.01 && $utilization <= $placed_utilization_max}] \
    [format "%.3f" $utilization] [format "%.2f to %.2f" $target_utilization $placed_utilization_max]

set unpowered 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND} && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $type)} {
            incr unpowered
        }
    }
}
result "supply pins off their net" [expr {$unpowered == 0}] $unpowered 0

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

result "macro count" [expr {[llength $macros] == [llength $fp_macros] / 4}] \
    [llength $macros] [expr {[llength $fp_macros] / 4}]

lassign $fp_macro_halo halo_x halo_y
set macro_height [um [[[$block getDb] findMaster $sram_master] getHeight]]
set tier_y [list [um [$core yMin]] \
                 [expr {[um [$core yMin]] + $macro_height + $fp_ring_channel}] \
                 [expr {[um [$core yMin]] + 2 * $macro_height + $fp_ring_channel + $fp_tier_gap}]]

# The pins lie on the south edge in R0, so MX turns them north.
set orient_faces {R0 south MX north}

foreach {pattern column tier orient} $fp_macros {
    set inst ""
    foreach macro $macros {
        if {[string match $pattern [$macro getName]]} {
            set inst $macro
        }
    }
    if {$inst eq ""} {
        result "macro $pattern" 0 "missing" "$column tier $tier"
        continue
    }
    set box [$inst getBBox]

    # Which edge the signal pins lie on, from the placed shapes.
    set pin_y 0.0
    set pins 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set shape [$iterm getBBox]
        set pin_y [expr {$pin_y + ([$shape yMin] + [$shape yMax]) / 2.0}]
        incr pins
    }
    set face [expr {$pin_y / $pins > ([$box yMin] + [$box yMax]) / 2.0 ? "north" : "south"}]

    set flush_x [expr {$column eq "west" ? [$box xMin] == [$core xMin] : [$box xMax] == [$core xMax]}]
    set flush_y [expr {abs([um [$box yMin]] - [lindex $tier_y $tier]) < 0.01}]
    set on_grid [expr {[$box xMin] % 5 == 0 && [$box yMin] % 5 == 0}]
    set name [lindex [split [$inst getName] .] 0].[lindex [split [$inst getName] .] 1]
    result "macro $name" \
        [expr {[$inst getOrient] eq $orient && $face eq [dict get $orient_faces $orient] && $flush_x && $flush_y && $on_grid}] \
        "[$inst getOrient], pins [format %-5s $face], [format %.2f,%.2f [um [$box xMin]] [um [$box yMin]]]" \
        "$orient, pins [dict get $orient_faces $orient], $column tier $tier"
}

set macro_overlaps 0
foreach a $macros {
    foreach b $macros {
        if {$a ne $b && [overlaps [box [$a getBBox]] [box [$b getBBox]]]} {
            incr macro_overlaps
        }
    }
}
result "macro overlaps" [expr {$macro_overlaps == 0}] $macro_overlaps 0

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------

# No cell within a macro's halo, and the ring channels under their density
# limit.
set keepouts {}
foreach macro $macros {
    set box [$macro getBBox]
    lappend keepouts [list \
        [expr {[$box xMin] - round($halo_x * $dbu)}] [expr {[$box yMin] - round($halo_y * $dbu)}] \
        [expr {[$box xMax] + round($halo_x * $dbu)}] [expr {[$box yMax] + round($halo_y * $dbu)}]]
}
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        continue
    }
    foreach keepout $keepouts {
        if {[overlaps [box [$inst getBBox]] $keepout]} {
            incr intruders
        }
    }
}
result "cells in macro halos" [expr {$intruders == 0}] $intruders 0

# A column has a ring channel where a macro stands in its tier 1.
set channel_y0 [expr {[$core yMin] + round($macro_height * $dbu)}]
set channel_y1 [expr {$channel_y0 + round($fp_ring_channel * $dbu)}]
set channel_columns {}
foreach {pattern column tier orient} $fp_macros {
    if {$tier == 1} {
        lappend channel_columns $column
    }
}
foreach column {west east} {
    if {$column ni $channel_columns} {
        continue
    }
    set x0 [expr {$column eq "west" ? [$core xMin] : [$core xMax] - round([um [[[$block getDb] findMaster $sram_master] getWidth]] * $dbu)}]
    set x1 [expr {$x0 + [[[$block getDb] findMaster $sram_master] getWidth]}]
    set channel [list $x0 $channel_y0 $x1 $channel_y1]
    set used 0.0
    foreach inst [$block getInsts] {
        set rect [$inst getBBox]
        if {[[$inst getMaster] getType] ne "BLOCK" && [overlaps [box $rect] $channel]} {
            set used [expr {$used + double([$rect getDX]) * [$rect getDY]}]
        }
    }
    set density [expr {100.0 * $used / (double($x1 - $x0) * ($channel_y1 - $channel_y0))}]
    result "$column ring channel density" [expr {$density <= $fp_channel_density + 5}] \
        [format "%.1f %%" $density] "$fp_channel_density % and a 5 % allowance"
}

# ------------------------------------------------------------------------------
# SRAM read data registers
# ------------------------------------------------------------------------------

# Every flip-flop whose D pin is on an A_DOUT net counts, and each must stand
# within the reach of its pin.
set read_registers 0
set far_registers 0
foreach macro $macros {
    foreach iterm [$macro getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin [$iterm getBBox]
        foreach load [[$iterm getNet] getITerms] {
            if {$load eq $iterm || [[$load getMTerm] getName] ne "D"} {
                continue
            }
            set box [[$load getInst] getBBox]
            set reach [um [expr {abs(([$box xMin] + [$box xMax] - [$pin xMin] - [$pin xMax]) / 2) + \
                                 abs(([$box yMin] + [$box yMax] - [$pin yMin] - [$pin yMax]) / 2)}]]
            if {$reach > $read_register_reach} {
                incr far_registers
            }
            incr read_registers
        }
    }
}
result "read data registers" [expr {$read_registers == $read_register_count}] \
    $read_registers $read_register_count
result "read registers off pins" [expr {$far_registers == 0}] $far_registers \
    "0 beyond $read_register_reach um"

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

set ordered {}
foreach name $pin_order {
    set bits {}
    set pattern [format {^%s(\[([0-9]+)\])?$} $name]
    foreach bterm [$block getBTerms] {
        if {[regexp $pattern [$bterm getName] -> _ index]} {
            lappend bits [list [expr {$index eq "" ? 0 : $index}] $bterm]
        }
    }
    foreach bit [lsort -integer -index 0 $bits] {
        lappend ordered [lindex $bit 1]
    }
}

set signal_ports 0
set off_north 0
set bad_layer 0
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    incr signal_ports
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
            if {[$shape yMax] != [$die yMax]} {
                incr off_north
            }
            if {[[$shape getTechLayer] getName] ni $pin_layers} {
                incr bad_layer
            }
        }
    }
}
result "pin order covers ports" [expr {[llength $ordered] == $signal_ports}] \
    "[llength $ordered] of $signal_ports" "every signal port"
result "pins off the north edge" [expr {$off_north == 0}] $off_north 0
result "pins off $pin_layers" [expr {$bad_layer == 0}] $bad_layer 0

set out_of_order 0
set previous -1
foreach bterm $ordered {
    set x [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] xMin]
    if {$x <= $previous} {
        incr out_of_order
    }
    set previous $x
}
result "pins out of order" [expr {$out_of_order == 0}] $out_of_order "0, west to east"

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------

lassign [split $fp_signal_layers -] low_layer high_layer
result "signal layer setting" [expr {[level $high_layer] <= [level $top_layer]}] \
    $fp_signal_layers "up to $top_layer"

set high_signal 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [$wire getShapes] {
            if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > [level $top_layer]} {
                incr high_signal
            }
        }
    }
}
result "signal shapes above $top_layer" [expr {$high_signal == 0}] $high_signal 0

set supply_layers {}
set supply_pin_layers {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia]} {
                lappend supply_layers [[$shape getTechLayer] getName]
            }
        }
    }
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach shape [$pin getBoxes] {
                lappend supply_pin_layers [[$shape getTechLayer] getName]
            }
        }
    }
}
set supply_layers [lsort -unique $supply_layers]
set supply_pin_layers [lsort -unique $supply_pin_layers]
set highest 0
foreach layer $supply_layers {
    set highest [expr {max($highest, [level $layer])}]
}
result "supply layers" [expr {$highest <= [level $top_supply_layer]}] $supply_layers "up to $top_supply_layer"
result "supply pin layers" [expr {$supply_pin_layers eq [list $top_supply_layer]}] \
    [expr {$supply_pin_layers eq "" ? "none" : $supply_pin_layers}] $top_supply_layer

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

set scan_masters [dict values $scan_flop_map]
set plain_flops 0
set scan_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $scan_flop_map $master]} {
        incr plain_flops
    } elseif {$master in $scan_masters} {
        lappend scan_flops $inst
    }
}
result "flops without scan" [expr {$plain_flops == 0}] $plain_flops 0

# Repair puts buffers and pairs of inverters into long nets, so both are looked
# through, and an odd number of inversions counts as a break.
proc repeater {inst} {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
        return 0
    }
    if {[string match sg13g2_inv_* $master]} {
        return 1
    }
    return -1
}

proc repeated_source {net} {
    set inversions 0
    while 1 {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || [repeater $driver] < 0} {
            return [list $net [expr {$inversions % 2}]]
        }
        incr inversions [repeater $driver]
        set net [[$driver findITerm A] getNet]
    }
}

proc repeated_loads {net {inversions 0}} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set kind [repeater $inst]
        if {$kind >= 0} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    set loads [concat $loads [repeated_loads [$output getNet] [expr {$inversions + $kind}]]]
                }
            }
        } else {
            lappend loads [list $iterm [expr {$inversions % 2}]]
        }
    }
    foreach bterm [$net getBTerms] {
        lappend loads [list $bterm [expr {$inversions % 2}]]
    }
    return $loads
}

proc clock_port {net} {
    global clock_ports
    if {[dict exists $clock_ports $net]} {
        return [dict get $clock_ports $net]
    }
    dict set clock_ports $net ""
    set port ""
    foreach bterm [$net getBTerms] {
        set port [$bterm getName]
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_*lgcp* $master]} {
                set port [clock_port [[$inst findITerm CLK] getNet]]
            } elseif {[repeater $inst] >= 0} {
                set port [clock_port [[$inst findITerm A] getNet]]
            }
        }
    }
    dict set clock_ports $net $port
    return $port
}
set clock_ports [dict create]

set enable_net [[$block findBTerm $scan_enable] getNet]
set off_enable 0
foreach inst $scan_flops {
    if {[repeated_source [[$inst findITerm SCE] getNet]] ne [list $enable_net 0]} {
        incr off_enable
    }
}
result "scan enables off $scan_enable" [expr {$off_enable == 0}] $off_enable 0

set chained 0
set chain_index 0
foreach {clock count} $target_chains {
    for {set part 0} {$part < $count} {incr part} {
        set net [[$block findBTerm "scan_in\[$chain_index\]"] getNet]
        set length 0
        set clocks {}
        set fault ""
        set last ""
        while {$fault eq ""} {
            set next {}
            set reached_out 0
            foreach item [repeated_loads $net] {
                lassign $item load inverted
                if {[string match *dbBTerm $load]} {
                    if {[$load getName] eq "scan_out\[$chain_index\]" && !$inverted} {
                        set reached_out 1
                    }
                } elseif {[[$load getMTerm] getName] eq "SCD" && !$inverted} {
                    lappend next [$load getInst]
                }
            }
            if {$reached_out && [llength $next] == 0} {
                break
            }
            if {[llength $next] != 1 || $length > [llength $scan_flops]} {
                set fault "breaks after $length flops"
                break
            }
            set last [lindex $next 0]
            lappend clocks [clock_port [[$last findITerm CLK] getNet]]
            incr length
            set net [[$last findITerm Q] getNet]
        }
        set clocks [lsort -unique $clocks]
        if {$fault eq "" && $clocks ne [list $clock]} {
            set fault "clocks $clocks"
        }
        if {$fault eq "" && $last ne ""} {
            set source [lindex [repeated_source [[$last findITerm D] getNet]] 0]
            foreach bterm [$source getBTerms] {
                if {[$bterm getName] in $scan_async_ports} {
                    set fault "ends on a synchronizer"
                }
            }
            foreach iterm [$source getITerms] {
                if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
                    set fault "ends on a synchronizer"
                }
            }
        }
        result "scan chain $chain_index" [expr {$fault eq ""}] \
            [expr {$fault eq "" ? "$length flops on $clock" : $fault}] "one clock, $clock"
        incr chained $length
        incr chain_index
    }
}
result "flops in chains" [expr {$chained == [llength $scan_flops]}] \
    "$chained of [llength $scan_flops]" "every scan flop"

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {$failures > 0} {
    puts "Floorplan check: $failures failed."
    exit 1
}
puts "Floorplan check: all passed."
