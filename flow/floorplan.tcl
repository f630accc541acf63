# ==============================================================================
# floorplan.tcl : outline, rows, macros and pins of twfl
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] pin_order.tcl]

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lib $slow_libs {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $top_module

set block [ord::get_db_block]
set sram  [[$block getDb] findMaster $sram_master]
set macro_width  [microns [$sram getWidth]]
set macro_height [microns [$sram getHeight]]
foreach lib [[$block getDb] getLibs] {
    if {[$lib findSite $site] ne "NULL"} {
        set row_height [microns [[$lib findSite $site] getHeight]]
        set site_width [microns [[$lib findSite $site] getWidth]]
    }
}

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
set macros     {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master getType] eq "BLOCK"} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Tier 1 stands a ring channel above tier 0, and tier 2 a tier gap above tier 1.
set tier_offsets [list 0.0 \
                       [expr {$macro_height + $fp_ring_channel}] \
                       [expr {2 * $macro_height + $fp_ring_channel + $fp_tier_gap}]]
set stack_height 0.0
foreach {pattern column tier orient} $fp_macros {
    set stack_height [expr {max($stack_height, [lindex $tier_offsets $tier] + $macro_height)}]
}

# The aspect ratio belongs to the outline, so the die is 1.6 times as wide as it
# is tall and the core is what lies inside the margins.
lassign $fp_core_margin margin_x margin_y
if {[llength $fp_core_size] == 2} {
    lassign $fp_core_size core_width core_height
    puts "Core size is frozen at $core_width x $core_height um."
} else {
    # Die height h solves (aspect * h - 2 mx) (h - 2 my) = core area.
    set core_area   [expr {($cell_area + $macro_area) / $fp_utilization}]
    set b           [expr {2 * $fp_aspect * $margin_y + 2 * $margin_x}]
    set c           [expr {4 * $margin_x * $margin_y - $core_area}]
    set die_height  [expr {($b + sqrt($b * $b - 4 * $fp_aspect * $c)) / (2 * $fp_aspect)}]
    set core_height [expr {round(($die_height - 2 * $margin_y) / $row_height) * $row_height}]
    set die_width   [expr {$fp_aspect * ($core_height + 2 * $margin_y)}]
    set core_width  [expr {round(($die_width - 2 * $margin_x) / $site_width) * $site_width}]
}
set die_width  [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set lane_column [expr {$core_width - 2 * $macro_width}]
set north_band  [expr {$core_height - $stack_height}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]

puts "Outline derivation"
puts [format "  cell area            %12.1f um2 (%d macros excluded)" $cell_area [llength $macros]]
puts [format "  macro area           %12.1f um2" $macro_area]
puts [format "  target utilization   %12.2f" $fp_utilization]
puts [format "  core                 %7.2f x %7.2f um, utilization %.3f" $core_width $core_height $utilization]
puts [format "  die                  %7.2f x %7.2f um, aspect %.3f" $die_width $die_height [expr {$die_width / $die_height}]]
puts [format "  lane column width    %12.2f um" $lane_column]
puts [format "  north band height    %12.2f um" $north_band]

if {[llength $macros] != [expr {[llength $fp_macros] / 4}]} {
    error "found [llength $macros] macros, the floorplan has places for [expr {[llength $fp_macros] / 4}]"
}
if {$lane_column < $fp_lane_column_min} {
    error "the lane column of $lane_column um is narrower than $fp_lane_column_min um"
}
if {$north_band < $fp_north_band_min} {
    error "the north band of $north_band um is lower than $fp_north_band_min um"
}

initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# ------------------------------------------------------------------------------
# Tracks
# ------------------------------------------------------------------------------

lassign $fp_track_pitch track_x track_y
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_x -y_offset 0 -y_pitch $track_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set tier_y [lmap offset $tier_offsets {expr {$core_y0 + $offset}}]

set placed {}
foreach {pattern column tier orient} $fp_macros {
    set matches {}
    foreach inst $macros {
        if {[string match $pattern [$inst getName]]} {
            lappend matches $inst
        }
    }
    if {[llength $matches] != 1} {
        error "macro pattern $pattern matches [llength $matches] instances"
    }
    set inst [lindex $matches 0]
    if {$column eq "west"} {
        set x $core_x0
    } else {
        set x [expr {$core_x1 - $macro_width}]
    }
    set y [lindex $tier_y $tier]
    $inst setOrient $orient
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
    lappend placed $inst
    puts [format "  %-40s %-4s %s at %8.2f %8.2f" [$inst getName] $column $orient $x $y]
}
if {[llength [lsort -unique $placed]] != [llength $macros]} {
    error "the macro table places [llength [lsort -unique $placed]] of [llength $macros] macros"
}

# ------------------------------------------------------------------------------
# Rows and keep-outs
# ------------------------------------------------------------------------------

lassign $fp_macro_halo halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# The ring channel between tiers 0 and 1 of a column holds the read data
# registers of the macros that face it. A density limit keeps room there for
# their pins to escape.
set channel_y0 [expr {$core_y0 + $macro_height}]
set channel_y1 [expr {$channel_y0 + $fp_ring_channel}]
foreach column {west east} x [list $core_x0 [expr {$core_x1 - $macro_width}]] {
    if {[lsearch -exact [lmap {pattern where tier orient} $fp_macros {list $where $tier}] [list $column 1]] < 0} {
        continue
    }
    create_blockage -region [list $x $channel_y0 [expr {$x + $macro_width}] $channel_y1] \
        -max_density $fp_channel_density
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

set ports {}
foreach name $pin_order {
    set bits {}
    set pattern [format {^%s(\[([0-9]+)\])?$} $name]
    foreach bterm [$block getBTerms] {
        if {[regexp $pattern [$bterm getName] -> _ index]} {
            lappend bits [list [expr {$index eq "" ? 0 : $index}] [$bterm getName]]
        }
    }
    if {$bits eq ""} {
        error "port $name of the pin order is not in the netlist"
    }
    foreach bit [lsort -integer -index 0 $bits] {
        lappend ports [lindex $bit 1]
    }
}

set signal_ports 0
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
        incr signal_ports
    }
}
if {$signal_ports != [llength $ports] || [llength [lsort -unique $ports]] != [llength $ports]} {
    error "the pin order holds [llength [lsort -unique $ports]] ports, the netlist $signal_ports"
}

set pitch [expr {$core_width / [llength $ports]}]
lassign $fp_pin_size pin_width pin_length
set y [expr {[microns [[$block getDieArea] yMax]] - $pin_length / 2}]
set track [dbu $track_x]
set index 0
foreach port $ports {
    set x [expr {$core_x0 + ($index + 0.5) * $pitch}]
    set x [microns [expr {round([dbu $x] / double($track)) * $track}]]
    set layer [lindex $fp_pin_layers [expr {$index % [llength $fp_pin_layers]}]]
    place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size $fp_pin_size
    incr index
}
puts [format "Placed %d pins on the north edge at a pitch of %.2f um." [llength $ports] $pitch]

set_routing_layers -signal $fp_signal_layers

save_stage 1_floorplan
