# ==============================================================================
# power_kinds.tcl : cell kind and unit of every instance
# ==============================================================================

source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(DEF)

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Clock network
# ------------------------------------------------------------------------------

# The walk starts at the clock ports and follows buffers, inverters and delay
# cells. A clock gate ends the part above the gates, and the walk goes on
# below it, so each tree cell is marked above or below the gates, and each
# register and macro gets its clock and its gate, or free where it has none.
set clock_ports {clk aclk}
set gate_masters {sg13g2_lgcp_1 sg13g2_slgcp_1}
set tree_pattern {sg13g2_(buf|inv|dlygate)}
set register_pattern {sg13g2_(s?df|dl[lh])}
set level [dict create]
set leaf [dict create]

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

set queue {}
foreach port $clock_ports {
    set bterm [$block findBTerm $port]
    lappend queue [list [$bterm getNet] above $port]
}
while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net side port
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[dict exists $level [$inst getName]]} {
            continue
        }
        if {$master in $gate_masters && [[$iterm getMTerm] getName] eq "CLK"} {
            dict set level [$inst getName] gate
            lappend queue [list [output_net $inst] [$inst getName] $port]
        } elseif {[regexp $register_pattern $master] || [[$inst getMaster] isBlock]} {
            dict set leaf [$inst getName] [list $port [expr {$side eq "above" ? "free" : $side}]]
        } elseif {[regexp $tree_pattern $master]} {
            dict set level [$inst getName] [expr {$side eq "above" ? "above" : "below"}]
            set next [output_net $inst]
            if {$next ne "NULL"} {
                lappend queue [list $next $side $port]
            }
        }
    }
}

# ------------------------------------------------------------------------------
# Kinds
# ------------------------------------------------------------------------------

# Flat instance names keep the unit as their first part. A cell that the
# flow added at the top takes the unit of the first load that has one.
proc unit_of {inst} {
    set name [$inst getName]
    if {[regexp {^(u_[^./]+)[./]} $name -> unit]} {
        return $unit
    }
    set net [output_net $inst]
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[regexp {^(u_[^./]+)[./]} [[$iterm getInst] getName] -> unit]} {
                return $unit
            }
        }
    }
    return top
}

set out [open $::env(OUT) w]
puts $out "instance\tkind\tunit\tclock\tleaf"
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[$master isBlock]} {
        set kind macro
    } elseif {[string match spare_* $name]} {
        set kind spare
    } elseif {[regexp {sg13g2_(decap|fill|tap|antenna)} $master_name]} {
        set kind decap_fill
    } elseif {[dict exists $level $name]} {
        set kind tree_[dict get $level $name]
    } elseif {[regexp $register_pattern $master_name]} {
        set kind register
    } elseif {[string match hold* $name]} {
        set kind hold_buffer
    } elseif {[regexp {^(rebuffer|fanout|load_slew|wire|split|max_|input|output|remap|tie_buffer)} $name]} {
        set kind repair_buffer
    } else {
        set kind logic
    }
    lassign {- -} clock side
    if {[dict exists $leaf $name]} {
        lassign [dict get $leaf $name] clock side
    }
    puts $out [join [list $name $kind [unit_of $inst] $clock $side] \t]
}
close $out
puts "KINDS [llength [$block getInsts]] instances, [dict size $level] on the clock network"
