# ==============================================================================
# check_hold_area.tcl : hold cell area against standard cell area
# ==============================================================================

source flow/settings.tcl

set limit_percent  $::env(HOLD_AREA_LIMIT)
set hold_prefix    hold
set delay_masters  sg13g2_dlygate*

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Areas
# ------------------------------------------------------------------------------

# Standard cells are the masters of class CORE, which leaves out macros, fill,
# decap, antenna and tap cells. A hold cell is one that hold repair named, or
# any delay cell. The delay cells of the spare clusters are counted too, so
# the share is an upper bound.
set cell_area 0.0
set cell_count 0
set hold [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
        continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
    if {[string match $hold_prefix* [$inst getName]] || [string match $delay_masters [$master getName]]} {
        dict update hold [$master getName] entry {
            if {![info exists entry]} {
                set entry {0 0.0}
            }
            lassign $entry count sum
            set entry [list [incr count] [expr {$sum + $area}]]
        }
    }
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

puts [format "%-24s %8s %12s" master cells "area um2"]
set hold_count 0
set hold_area 0.0
foreach master [lsort [dict keys $hold]] {
    lassign [dict get $hold $master] count area
    puts [format "%-24s %8d %12.1f" $master $count $area]
    incr hold_count $count
    set hold_area [expr {$hold_area + $area}]
}
set share [expr {$cell_area > 0 ? 100.0 * $hold_area / $cell_area : 0.0}]
puts [format "%-24s %8d %12.1f" "hold cells" $hold_count $hold_area]
puts [format "%-24s %8d %12.1f" "standard cells" $cell_count $cell_area]
puts [format "Hold cells take %.2f %% of the standard cell area, limit %.1f %%." $share $limit_percent]

if {$cell_count == 0 || $share >= $limit_percent} {
    puts "Hold area check: failed."
    exit 1
}
puts "Hold area check: passed."
