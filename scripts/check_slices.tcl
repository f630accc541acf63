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
puts "Slice check: every lane register lies in its slice in bit order."
