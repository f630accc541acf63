# ==============================================================================
# floorplan_image.tcl : picture of the placed units by region
# ==============================================================================

source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(DEF)

# Unit groups
# Each group is one highlight colour. Cells are found by their instance path,
# which the flat netlist keeps for registers and named cells.
set groups {
    0 {u_search.lane_gen*}
    1 {u_frontend.* u_detector_*}
    2 {u_search.u_peak.* u_search.u_energy.*}
    3 {u_search.branch* u_search.template* u_search.*_q* u_distance.* u_event.*}
    4 {u_axi.* u_regs.* u_core_reset.* u_reset_*}
    5 {u_ring_*}
}

set ::resolution [expr {[ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]] / 500}]
gui::show {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Instances/Names" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    foreach {group patterns} $::groups {
        foreach pattern $patterns {
            select -type Inst -name $pattern -highlight $group
        }
    }
    gui::clear_selections
    gui::fit
    save_image -resolution $::resolution $::env(IMAGE)
} false
