# ==============================================================================
# spares_image.tcl : picture of the spare cells and decap
# ==============================================================================

source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(DEF)

# Standard cells are hidden, so that the highlighted spare cells and decap
# stand out against the macros and the lane slices.
set ::resolution [expr {[ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]] / 500}]
gui::show {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/StdCells/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Instances/Names" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    select -type Inst -name {decap_*} -highlight 4
    select -type Inst -name {u_search.lane_gen*} -highlight 2
    select -type Inst -name {spare_*} -highlight 0
    gui::clear_selections
    gui::fit
    save_image -resolution $::resolution $::env(IMAGE)
} false
