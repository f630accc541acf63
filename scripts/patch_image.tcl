# ==============================================================================
# patch_image.tcl : picture of the metal-only change on its spares
# ==============================================================================

source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(DEF)

# Used spares from the stage's spare list
set used {}
set file [open $::env(SPARES)]
gets $file
while {[gets $file line] >= 0} {
    lassign $line name cell x y orient use
    if {$use ne "free"} {
        lappend used $name
    }
}
close $file
puts "Spares used: [llength $used]"

# Layers and standard cells are hidden, so that the new nets, the used spares
# and the free ones stand out against the macros.
set ::resolution [expr {[ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]] / 500}]
gui::show {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/StdCells/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    select -type Inst -name {spare_*} -highlight 2
    foreach name $used {
        select -type Inst -name $name -highlight 0
    }
    select -type Net -name {eco_*} -highlight 4
    select -type Net -name {u_regs.flag_mask_q*} -highlight 4
    foreach net {net11871 net11872 net11873 u_regs.rdata_q\[31\] u_regs.rdata_q\[14\] u_event.word_q\[0\]} {
        select -type Net -name $net -highlight 1
    }
    gui::clear_selections
    gui::fit
    save_image -resolution $::resolution $::env(IMAGE)
    gui::set_display_controls "Instances/StdCells/*" visible true
    gui::zoom_to 600 620 1700 1420
    save_image -area {600 620 1700 1420} -resolution [expr {$::resolution / 2.0}] $::env(DETAIL_IMAGE)
} false
