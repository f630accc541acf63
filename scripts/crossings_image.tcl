# ==============================================================================
# crossings_image.tcl : picture of the crossing counters' functional change
# ==============================================================================

source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(DEF)

# Cells that the stage added, with their places in um
set added {}
set xs {}
set ys {}
set file [open $::env(CELLS)]
while {[gets $file line] >= 0} {
    lassign $line name cell x y
    lappend added $name
    lappend xs $x
    lappend ys $y
}
close $file
if {![llength $added]} {
    error "$::env(CELLS) lists no cell"
}
puts "Cells added: [llength $added]"

# The detail is a square of 600 um around the median place of the new cells.
set x [lindex [lsort -real $xs] [expr {[llength $xs] / 2}]]
set y [lindex [lsort -real $ys] [expr {[llength $ys] / 2}]]
set detail [list [expr {$x - 300}] [expr {$y - 300}] [expr {$x + 300}] [expr {$y + 300}]]

# Layers and start cells are dimmed, so that the new cells stand out against
# the macros and the start logic.
set ::resolution [expr {[ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]] / 500}]
gui::show {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/StdCells/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    foreach name $added {
        select -type Inst -name $name -highlight 0
    }
    gui::clear_selections
    gui::fit
    save_image -resolution $::resolution $::env(IMAGE)
    gui::set_display_controls "Instances/StdCells/*" visible true
    save_image -area $detail -resolution [expr {$::resolution / 2.0}] $::env(DETAIL_IMAGE)
} false
