# ==============================================================================
# global_place.tcl : early reset branches, timing-driven global placement
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 5_read_place
add_release_constraints

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Early reset branches
# ------------------------------------------------------------------------------

# The clear pins of the registers that drive the trip and event outputs, and
# of the AXI request, leave the wide reset net for a branch of their own that
# starts at its root. At 7.69 ns the assertion of a reset through the end of
# the wide tree reached those outputs and the core up to 0.7 ns late.
foreach {clock patterns} $early_resets {
    set pins {}
    set nets {}
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set clear [$inst findITerm RESET_B]
                if {$clear eq "NULL" || [$clear getNet] eq "NULL"} {
                    error "$name has no clear pin on a net"
                }
                lappend pins [get_pins "[$inst getName]/RESET_B"]
                lappend nets [[$clear getNet] getName]
                break
            }
        }
    }
    set nets [lsort -unique $nets]
    if {[llength $pins] == 0 || [llength $nets] != 1} {
        error "early reset of $clock: [llength $pins] clear pins on nets $nets"
    }
    set root [[[$block findNet [lindex $nets 0]] getFirstOutput] getInst]
    lassign [$root getLocation] x y
    set buffer [insert_buffer -buffer_cell $early_reset_buffer -load_pins $pins \
        -location [list [microns $x] [microns $y]] \
        -buffer_name reset_early_$clock -net_name reset_early_${clock}_net]

    # Timing-driven placement rebuilds the buffers of a reset net, those put
    # in here included, so the branch buffer is marked to keep it.
    set_dont_touch $buffer
    puts [format "Early reset branch of %s: %d clear pins, from %s" \
        $clock [llength $pins] [$root getName]]
}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

global_placement -timing_driven -routability_driven -density $gp_density

# The legalizer takes the ring channels' density limits for full blockages and
# would empty the channels, so the limits are dropped once global placement
# has used them.
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
    }
}

estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 3
report_tns -digits 3

save_stage 6_global_place
