# ==============================================================================
# lane_place.tcl : bit-sliced placement of the correlation lanes
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 3_power_grid

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Lane registers
# ------------------------------------------------------------------------------

set registers [dict create]
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp $lane_pattern $name -> lane register bit]} {
        if {[dict exists $registers $lane $register $bit]} {
            error "lane $lane holds $register bit $bit twice"
        }
        dict set registers $lane $register $bit $inst
    }
}

set lanes [lsort -integer [dict keys $registers]]
set lane_count [llength $lanes]
lassign $lane_count_range lanes_min lanes_max
if {$lane_count == 0} {
    error "no lane register matches $lane_pattern"
}
if {$lane_count < $lanes_min || $lane_count > $lanes_max || [lindex $lanes end] != $lane_count - 1} {
    error "found lanes $lanes, expected 0 to N-1 with N from $lanes_min to $lanes_max"
}
foreach lane $lanes {
    foreach {register width} $lane_widths {
        if {![dict exists $registers $lane $register]} {
            error "lane $lane has no $register"
        }
        set bits [lsort -integer [dict keys [dict get $registers $lane $register]]]
        if {[llength $bits] != $width || [lindex $bits end] != $width - 1} {
            error "lane $lane $register has bits [lindex $bits 0] to [lindex $bits end], expected 0 to [expr {$width - 1}]"
        }
    }
}

# Slot order from the south: the record shift stage, then product and
# accumulator bits interleaved.
set shift_width   [dict get $lane_widths shift_q]
set product_width [dict get $lane_widths product_q]
set acc_width     [dict get $lane_widths acc_q]
set slots {}
for {set bit 0} {$bit < $shift_width} {incr bit} {
    lappend slots [list shift_q $bit]
}
for {set bit 0} {$bit < max($product_width, $acc_width)} {incr bit} {
    if {$bit < $product_width} {
        lappend slots [list product_q $bit]
    }
    if {$bit < $acc_width} {
        lappend slots [list acc_q $bit]
    }
}

# ------------------------------------------------------------------------------
# Lane column
# ------------------------------------------------------------------------------

# The column lies between the macro columns and their halos, from the south
# core edge to the top of the macro stacks.
set core [$block getCoreArea]
set column_x0 [$core xMin]
set column_x1 [$core xMax]
set column_y1 [$core yMin]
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
    set column_y1 [expr {max($column_y1, [$box yMax])}]
}
lassign $fp_macro_halo halo_x halo_y
set site_width [[lindex [$block getRows] 0] getSpacing]
set column_x0 [expr {$column_x0 + [dbu $halo_x]}]
set column_x1 [expr {$column_x1 - [dbu $halo_x]}]
set column_x0 [expr {[$core xMin] + (($column_x0 - [$core xMin] + $site_width - 1) / $site_width) * $site_width}]
set column_x1 [expr {[$core xMin] + (($column_x1 - [$core xMin]) / $site_width) * $site_width}]
set slice_width [expr {($column_x1 - $column_x0) / $lane_count}]

# Rows that span the whole column, from the south.
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] <= $column_x0 && [$box xMax] >= $column_x1 && [$box yMax] <= $column_y1} {
        lappend rows [list [$box yMin] $row]
    }
}
set rows [lsort -integer -index 0 $rows]
set row_pitch [expr {min([llength $rows] / [llength $slots], $lane_row_pitch_max)}]
if {$row_pitch < 1} {
    error "the lane column has [llength $rows] rows for [llength $slots] slots"
}
set first_row [expr {([llength $rows] - $row_pitch * [llength $slots]) / 2}]

puts [format "Lane column %.2f to %.2f um, %d lanes of %.2f um" \
    [microns $column_x0] [microns $column_x1] $lane_count [microns $slice_width]]
puts [format "%d slots a lane, one every %d rows of %d, from row %d" \
    [llength $slots] $row_pitch [llength $rows] $first_row]

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# Lane 0 is furthest west. Each register is held FIRM on a legal site, so
# global placement builds the lane logic around it.
set placed 0
foreach lane $lanes {
    set slice_x0 [expr {$column_x0 + $lane * $slice_width}]
    set slot_index 0
    foreach slot $slots {
        lassign $slot register bit
        set inst [dict get $registers $lane $register $bit]
        set width [[$inst getMaster] getWidth]
        if {$width > $slice_width} {
            error "[$inst getName] is wider than a lane slice"
        }
        set row [lindex $rows [expr {$first_row + $slot_index * $row_pitch}] 1]
        set row_x0 [[$row getBBox] xMin]
        set x [expr {$slice_x0 + ($slice_width - $width) / 2}]
        set x [expr {$row_x0 + (($x - $row_x0) / $site_width) * $site_width}]
        $inst setOrient [$row getOrient]
        $inst setLocation $x [[$row getBBox] yMin]
        $inst setPlacementStatus FIRM
        incr slot_index
        incr placed
    }
}
puts "Placed $placed lane registers in $lane_count slices."

save_stage 4_lane_place
