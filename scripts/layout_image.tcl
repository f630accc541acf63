# ==============================================================================
# layout_image.tcl : picture of a placed or routed DEF
# ==============================================================================

source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(DEF)

# Cells, macros and pins only, so that the grid and the nets do not hide the
# floorplan. The display controls need a window, which is opened off screen
# for the one picture.
set ::resolution [expr {[ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]] / 600}]
gui::show {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Instances/Pins" visible true
    gui::set_display_controls "Misc/Instances/Names" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::fit
    save_image -resolution $::resolution $::env(IMAGE)
} false
