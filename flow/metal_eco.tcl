# ==============================================================================
# metal_eco.tcl : metal-only change of release 1.1 onto its spares
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
set start_db $::env(START_DB)
set patch_file $::env(ECO_PATCH)
# A later change names its own stage and starts from this one's database
set stage [expr {[info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : "14_metal_eco"}]

define_corners slow fast
foreach lib $slow_libs {
    read_liberty -corner slow $lib
}
foreach lib $fast_libs {
    read_liberty -corner fast $lib
}
read_db $start_db
read_constraints
add_release_constraints
source $rc_script
set_extraction_rules_file $rcx_rules
set_routing_layers -signal $fp_signal_layers

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Start
# ------------------------------------------------------------------------------

# Places and masters of every cell, fill included, so that the stage can
# show at its end that none was added, removed, moved or resized.
proc cell_table {} {
    set table [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set table [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $table
}
set start_cells [cell_table]

proc wire_layers {net} {
    set layers {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $layers
    }
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    set shape [odb::dbShape]
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            foreach box [$via getBoxes] {
                set layer [[$box getTechLayer] getName]
                if {$layer ni $layers} {
                    lappend layers $layer
                }
            }
        } else {
            set layer [[$shape getTechLayer] getName]
            if {$layer ni $layers} {
                lappend layers $layer
            }
        }
    }
    return $layers
}

# ------------------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------------------

set spares [dict create]
set used [dict create]
set clocks [dict create]
set steps {}

proc spare_kind {inst} {
    if {[regexp {^spare_\d+_(.+)_\d+$} [$inst getName] -> kind]} {
        return $kind
    }
    return ""
}

namespace eval patch {}

proc patch::spare {name kind args} {
    global spares used block
    if {[lindex $args 0] eq "="} {
        set inst [$block findInst [lindex $args 1]]
        if {$inst eq "NULL" || [spare_kind $inst] ne $kind || [dict exists $used [$inst getName]]} {
            error "spare $name: [lindex $args 1] is no free spare of kind $kind"
        }
    } else {
        set anchor [$block findInst [lindex $args 0]]
        if {$anchor eq "NULL"} {
            error "spare $name: no cell [lindex $args 0]"
        }
        lassign [$anchor getLocation] ax ay
        set inst ""
        set best ""
        foreach candidate [$block getInsts] {
            if {[spare_kind $candidate] ne $kind || [dict exists $used [$candidate getName]]} {
                continue
            }
            lassign [$candidate getLocation] x y
            set distance [expr {abs($x - $ax) + abs($y - $ay)}]
            if {$best eq "" || $distance < $best} {
                set best $distance
                set inst $candidate
            }
        }
        if {$inst eq ""} {
            error "spare $name: no free spare of kind $kind is left"
        }
    }
    dict set spares $name $inst
    dict set used [$inst getName] $name
}

proc patch::clock {name gate} {
    dict set ::clocks $name $gate
}

proc patch::connect {name pin net} {
    lappend ::steps [list [dict get $::spares $name] $pin $net]
}

proc patch::move {cell pin net} {
    set inst [$::block findInst $cell]
    if {$inst eq "NULL"} {
        error "move: no cell $cell"
    }
    lappend ::steps [list $inst $pin $net]
}

namespace eval patch {
    source $::patch_file
}

# Every net that a pin names is looked up before any pin moves, so that
# pin:CELL/PIN always means the net of release 1.1. New nets are made once
# the incremental global route records changes.
set nets [dict create]
foreach step $steps {
    set reference [lindex $step 2]
    if {[dict exists $nets $reference] || [regexp {^(new|net):} $reference]} {
        continue
    }
    if {[regexp {^pin:(.+)/([^/]+)$} $reference -> cell pin]} {
        set inst [$block findInst $cell]
        if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL" || [[$inst findITerm $pin] getNet] eq "NULL"} {
            error "no net on $cell/$pin"
        }
        dict set nets $reference [[$inst findITerm $pin] getNet]
    } else {
        error "unknown net $reference"
    }
}

# Each net that the patch reads is traced back to the logic that drives it,
# with the number of inverters on the way, so that its polarity is on record.
proc trace_source {net} {
    set inversions 0
    set chain {}
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return "port [$net getName], $inversions inversions"
        }
        set master [[$driver getMaster] getName]
        if {[regexp {^sg13g2_inv} $master]} {
            incr inversions
        } elseif {![regexp {^sg13g2_(buf|dlygate)} $master]} {
            return "[$driver getName] ($master), $inversions inversions, [llength $chain] cells between"
        }
        lappend chain [$driver getName]
        set net [[$driver findITerm A] getNet]
    }
}
set source_nets [dict create]
foreach step $steps {
    set reference [lindex $step 2]
    if {[string match pin:* $reference] && ![dict exists $source_nets $reference]} {
        dict set source_nets $reference [trace_source [dict get $nets $reference]]
    }
}

# The wires of every net that gains or loses a pin are removed and routed
# again. Their layers before and after give the changed masks.
set touched [dict create]
proc touch {net} {
    if {$net ne "NULL" && ![dict exists $::touched [$net getName]]} {
        dict set ::touched [$net getName] [list $net [wire_layers $net]]
    }
}

global_route -start_incremental

foreach step $steps {
    set reference [lindex $step 2]
    if {[dict exists $nets $reference]} {
        continue
    }
    if {[regexp {^new:(.+)$} $reference -> name]} {
        dict set nets $reference [odb::dbNet_create $block eco_$name]
    } elseif {[regexp {^net:(.+)$} $reference -> name]} {
        if {[$block findNet $name] ne "NULL"} {
            error "net $name exists already"
        }
        dict set nets $reference [odb::dbNet_create $block $name]
    }
}

# The spares and their tie nets are kept from repair by a dont-touch mark,
# which is lifted while the pins move and set again after.
set marked {}
foreach step $steps {
    set inst [lindex $step 0]
    set net [[$inst findITerm [lindex $step 1]] getNet]
    set target [expr {[dict exists $nets [lindex $step 2]] ? [dict get $nets [lindex $step 2]] : "NULL"}]
    foreach object [list $inst $net $target] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend marked $object
        }
    }
}

set created [dict create]
dict for {reference net} $nets {
    if {[regexp {^(new|net):} $reference]} {
        dict set created [$net getName] 1
    }
}

set moved 0
set untied 0
foreach step $steps {
    lassign $step inst pin reference
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "[$inst getName] has no pin $pin"
    }
    set old [$iterm getNet]
    set new [dict get $nets $reference]
    touch $old
    touch $new
    if {$old ne "NULL"} {
        if {[string match spare_*_low_* [$old getName]]} {
            incr untied
        }
        $iterm disconnect
    }
    $iterm connect $new
    incr moved
}
foreach object [lsort -unique $marked] {
    $object setDoNotTouch 1
}
puts "Patch: [dict size $spares] spare cells, $moved pins connected, $untied of them taken off tie cells"

dict for {name entry} $touched {
    set net [lindex $entry 0]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental

# ------------------------------------------------------------------------------
# Checks of the patch
# ------------------------------------------------------------------------------

# Each new net has one driver and loads, each touched net at most the
# fanout limit, and each used spare flip-flop the clock that the patch names.
set problems {}
dict for {name entry} $touched {
    set net [lindex $entry 0]
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        } else {
            incr loads
        }
    }
    incr drivers [llength [$net getBTerms]]
    if {[dict exists $created $name] && ($drivers != 1 || $loads == 0)} {
        lappend problems "$name has $drivers drivers and $loads loads"
    }
    if {$loads > $max_fanout} {
        lappend problems "$name has $loads loads"
    }
}

proc leaf_gate {net} {
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            return free
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return undriven
        }
        if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            return [$driver getName]
        }
        set net [[$driver findITerm A] getNet]
    }
    return undriven
}

dict for {name inst} $spares {
    if {[[$inst getMaster] getName] ni $scan_masters} {
        continue
    }
    set gate [leaf_gate [[$inst findITerm CLK] getNet]]
    if {![dict exists $clocks $name] || [dict get $clocks $name] ne $gate} {
        lappend problems "$name ([$inst getName]) is clocked from $gate"
    }
    foreach pin {D SCD SCE RESET_B} {
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL" || [string match spare_*_low_* [$net getName]]} {
            lappend problems "$name ([$inst getName]) has $pin tied"
        }
    }
}
if {[llength $problems]} {
    error "patch: [join $problems {; }]"
}

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# Only the touched nets lack wires, so the router takes them on and leaves
# the rest. Fill stays where it is, and filler placement must add nothing.
lassign $drt_layers bottom_layer top_layer
set drc_report $pnr_dir/$stage.drc.rpt
detailed_route -output_drc $drc_report \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer \
    -verbose 1

set fill_before [llength [$block getInsts]]
filler_placement $fill_cells
set fill_added [expr {[llength [$block getInsts]] - $fill_before}]
puts "Fill cells added: $fill_added"
global_connect

set violations [router_violations $drc_report]
puts "Router violations: $violations"
check_antennas -report_file $pnr_dir/$stage.antenna.rpt

# ------------------------------------------------------------------------------
# Frozen base layers
# ------------------------------------------------------------------------------

set end_cells [cell_table]
set changed {}
dict for {name entry} $start_cells {
    if {![dict exists $end_cells $name]} {
        lappend changed "$name removed"
    } elseif {[dict get $end_cells $name] ne $entry} {
        lappend changed "$name changed"
    }
}
dict for {name entry} $end_cells {
    if {![dict exists $start_cells $name]} {
        lappend changed "$name added"
    }
}
puts "Cells added, removed, moved or resized: [llength $changed]"

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set layers_before {}
set layers_after {}
dict for {name entry} $touched {
    lassign $entry net before
    foreach layer $before {
        if {$layer ni $layers_before} {
            lappend layers_before $layer
        }
    }
    foreach layer [wire_layers $net] {
        if {$layer ni $layers_after} {
            lappend layers_after $layer
        }
    }
}
set order {}
foreach layer [[ord::get_db_tech] getLayers] {
    lappend order [$layer getName]
}
proc in_order {names} {
    set result {}
    foreach layer $::order {
        if {$layer in $names} {
            lappend result $layer
        }
    }
    return $result
}
set layers_changed [in_order [concat $layers_before $layers_after]]

set report [open $pnr_dir/$stage.patch.rpt w]
puts $report "Patch [file tail $patch_file] on [file tail $start_db]"
puts $report ""
puts $report [format "%-16s %-24s %10s %10s %s" Name Spare X Y "Clock leaf and its gate"]
dict for {name inst} $spares {
    lassign [box_um [$inst getBBox]] x y
    set clock ""
    if {[[$inst getMaster] getName] in $scan_masters} {
        set leaf [[$inst findITerm CLK] getNet]
        set clock "[$leaf getName] [leaf_gate $leaf]"
    }
    puts $report [format "%-16s %-24s %10.2f %10.2f %s" $name [$inst getName] $x $y $clock]
}
puts $report ""
puts $report "Nets of release 1.1 that the patch reads, traced back through buffers,"
puts $report "inverters and delay cells to the logic that drives them"
dict for {reference net} $source_nets {
    puts $report [format "  %-44s %s" $reference $net]
}
puts $report ""
puts $report "Nets routed again: [dict size $touched]"
dict for {name entry} $touched {
    lassign $entry net before
    puts $report [format "  %-40s before %-28s after %s" $name [join [in_order $before] ,] [join [in_order [wire_layers $net]] ,]]
}
puts $report ""
puts $report "Layers with changed shapes: [join $layers_changed {, }]"
puts $report "Cells added, removed, moved or resized: [llength $changed]"
puts $report "Fill cells added: $fill_added"
puts $report "Router violations: $violations"
close $report
puts "Layers with changed shapes: [join $layers_changed {, }]"

# Every spare with its place, the clock leaf of a flop, and the patch cell
# that took it, for the hand-off
set report [open $pnr_dir/$stage.spares.rpt w]
puts $report [format "%-24s %-16s %10s %10s %-6s %-16s %s" Instance Cell X Y Orient Use "Clock, leaf net and its gate"]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] eq $spare_tie} {
        continue
    }
    lassign [box_um [$inst getBBox]] x0 y0
    set clock ""
    if {[[$inst getMaster] getName] in $scan_masters} {
        set leaf [[$inst findITerm CLK] getNet]
        set clock "[clock_root $leaf] [$leaf getName] [leaf_gate $leaf]"
    }
    set use [expr {[dict exists $used [$inst getName]] ? [dict get $used [$inst getName]] : "free"}]
    puts $report [format "%-24s %-16s %10.2f %10.2f %-6s %-16s %s" \
        [$inst getName] [[$inst getMaster] getName] $x0 $y0 [$inst getOrient] $use $clock]
}
close $report

# Scan chains with the new flops where the patch put them
proc write_chains {} {
    set file [open $::env(START_CHAINS)]
    set lines [split [string trimright [read $file]] \n]
    close $file
    set next [dict create]
    dict for {name inst} $::spares {
        if {[[$inst getMaster] getName] ni $::scan_masters} {
            continue
        }
        set driver ""
        foreach iterm [[[$inst findITerm SCD] getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [string map {\\ {}} [[$iterm getInst] getName]]
            }
        }
        dict set next $driver [string map {\\ {}} [$inst getName]]
    }
    set chains {}
    set inserted 0
    foreach line $lines {
        if {[regexp {^chain\s+(\d+)\s+(\S+)\s+(\d+)} $line -> index clock length]} {
            lappend chains [list $index $clock {}]
            continue
        }
        set flop [string trim $line]
        set chain [lindex $chains end]
        set flops [lindex $chain 2]
        lappend flops $flop
        if {[dict exists $next $flop]} {
            lappend flops [dict get $next $flop]
            incr inserted
        }
        lset chains end 2 $flops
    }
    set file [open $::pnr_dir/$::stage.chains w]
    foreach chain $chains {
        lassign $chain index clock flops
        puts $file "chain $index $clock [llength $flops]"
        foreach flop $flops {
            puts $file "  $flop"
        }
    }
    close $file
    return $inserted
}
set inserted [write_chains]
puts "Spare flip-flops stitched into the chains: $inserted"

# ------------------------------------------------------------------------------
# Views and timing
# ------------------------------------------------------------------------------

save_stage $stage
write_verilog $pnr_dir/$stage.v
extract_routed
write_corner_parasitics $pnr_dir/$stage

report_design_area
report_corners
report_hold_cells
report_check_types -max_slew -max_capacitance -max_fanout -violators > $pnr_dir/$stage.limits.rpt

# The worst paths through the patch, at each corner
set patch_pins {}
dict for {name inst} $spares {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend patch_pins [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
}
set timing [open $pnr_dir/$stage.timing.rpt w]
close $timing
foreach corner {slow fast} {
    foreach check {max min} {
        report_checks -corner $corner -path_delay $check -through [get_pins $patch_pins] \
            -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 3 \
            >> $pnr_dir/$stage.timing.rpt
    }
}
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set limit_count 0
set file [open $pnr_dir/$stage.limits.rpt]
foreach line [split [read $file] \n] {
    if {[string match *VIOLATED* $line]} {
        incr limit_count
    }
}
close $file
puts [format "Metal change: setup %.3f ns, hold %.3f ns, %d limit violations" $setup $hold $limit_count]

if {$fill_added > 0 || [llength $changed] > 0} {
    error "the base layers changed: [lrange $changed 0 20]"
}
if {$inserted != [llength [dict keys $clocks]]} {
    error "$inserted spare flip-flops stitched, [llength [dict keys $clocks]] used"
}
if {$violations > 0} {
    error "the router left $violations violations, see $drc_report"
}
if {$setup < 0 || $hold < 0 || $limit_count > 0} {
    error "the metal change misses setup, hold or a limit, see $stage.timing.rpt and $stage.limits.rpt"
}
