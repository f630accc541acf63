# ==============================================================================
# metal_eco.tcl : metal-only change of a routed layout onto its spares
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] spare_list.tcl]

set ::clock_tree_built 1
set start_db     $::env(START_DB)
set start_chains $::env(START_CHAINS)
set patch_file   $::env(ECO_PATCH)
# A later change names its own stage and starts from this one's database
set stage [expr {[info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : "14_metal_eco"}]

foreach file_name [list $start_db $start_chains $patch_file] {
    if {![file readable $file_name]} {
        error "cannot read $file_name"
    }
}
if {[file normalize $pnr_dir/$stage.odb] eq [file normalize $start_db]} {
    error "stage $stage would write over its starting database $start_db"
}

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

# Chains of the starting layout, each as index, clock and flops in order
proc read_chains {file_name} {
    set file [open $file_name]
    set lines [split [string trimright [read $file]] \n]
    close $file
    set chains {}
    set flops {}
    foreach line $lines {
        if {[regexp {^chain\s+(\d+)\s+(\S+)\s+(\d+)} $line -> index clock length]} {
            if {[llength $chains]} {
                lset chains end 3 $flops
            }
            lappend chains [list $index $clock $length {}]
            set flops {}
        } elseif {[string trim $line] ne ""} {
            if {![llength $chains]} {
                error "$file_name lists a flop before its first chain"
            }
            lappend flops [string trim $line]
        }
    }
    if {![llength $chains]} {
        error "$file_name lists no chain"
    }
    lset chains end 3 $flops
    foreach chain $chains {
        lassign $chain index clock length flops
        if {[llength $flops] != $length} {
            error "chain $index of $file_name lists [llength $flops] flops against $length in its header"
        }
    }
    return $chains
}
set start_chain_list [read_chains $start_chains]

# ------------------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------------------

# spare NAME KIND ANCHOR      the free spare of KIND nearest the cell ANCHOR
# spare NAME KIND = SPARE     that spare cell
# clock NAME GATE             the gate ahead of a used spare flop's leaf,
#                             free where none is named
# connect NAME PIN NET        a pin of a spare onto NET
# move CELL PIN NET           a pin of any other cell onto NET
#
# NET is new:NAME (a new net eco_NAME), net:NAME (a new net of that name) or
# pin:CELL/PIN, the net on that pin before any move.
set spares [dict create]
set used [dict create]
set clocks [dict create]
set steps {}

# Spare kinds are the cluster cells without their library prefix. Tie cells
# are no spares.
set spare_kinds {}
foreach {master_name count} $spare_cluster_cells {
    lappend spare_kinds [string map {sg13g2_ {}} $master_name]
}

proc spare_kind {inst} {
    if {[regexp {^spare_\d+_(.+)_\d+$} [$inst getName] -> kind] && $kind in $::spare_kinds} {
        return $kind
    }
    return ""
}

namespace eval patch {}

proc patch::spare {name kind args} {
    global spares used block spare_kinds
    if {$kind ni $spare_kinds} {
        error "spare $name: no spare kind $kind, the kinds are [join $spare_kinds {, }]"
    }
    if {[dict exists $spares $name]} {
        error "spare $name is named twice"
    }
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
    if {![dict exists $::spares $name]} {
        error "connect: no spare $name"
    }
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

# A patch without a connection would only copy the starting layout under a
# new stage name, so it is taken for a wrong or truncated file.
if {![llength $steps]} {
    error "patch [file tail $patch_file] connects no pin, so stage $stage stops without a database"
}
set taken [dict create]
foreach step $steps {
    dict set taken [lindex $step 0] 1
}
dict for {name inst} $spares {
    if {![dict exists $taken $inst]} {
        error "spare $name ([$inst getName]) takes no pin"
    }
}
dict for {name gate} $clocks {
    if {![dict exists $spares $name] || [[[dict get $spares $name] getMaster] getName] ni $scan_masters} {
        error "clock $name: no spare flip-flop $name"
    }
}
foreach step $steps {
    lassign $step inst pin
    if {[$inst findITerm $pin] eq "NULL"} {
        error "[$inst getName] has no pin $pin"
    }
}

# Every net that a pin names is looked up before any pin moves, so that
# pin:CELL/PIN always means the net of the starting layout. New nets are
# made once the incremental global route records changes.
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

# A spare output that drives a net already keeps it, and the new or named
# net of the patch becomes that net under the patch's name. The Q of a
# spare flip-flop drives its chain, so the flip-flop keeps its chain place.
set created [dict create]
set kept_outputs 0
foreach step $steps {
    lassign $step inst pin reference
    set iterm [$inst findITerm $pin]
    if {![dict exists $used [$inst getName]] || ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" || \
        ![regexp {^(new|net):(.+)$} $reference -> kind name]} {
        continue
    }
    if {[dict exists $nets $reference]} {
        error "$reference has two drivers"
    }
    set net_name [expr {$kind eq "new" ? "eco_$name" : $name}]
    if {[$block findNet $net_name] ne "NULL"} {
        error "net $net_name exists already"
    }
    set net [$iterm getNet]
    puts "[$inst getName]/$pin keeps its net [$net getName], now $net_name"
    $net rename $net_name
    dict set nets $reference $net
    dict set created $net_name 1
    incr kept_outputs
}

foreach step $steps {
    set reference [lindex $step 2]
    if {[dict exists $nets $reference]} {
        continue
    }
    if {[regexp {^new:(.+)$} $reference -> name]} {
        set net_name eco_$name
    } elseif {[regexp {^net:(.+)$} $reference -> name]} {
        set net_name $name
    }
    if {[$block findNet $net_name] ne "NULL"} {
        error "net $net_name exists already"
    }
    dict set nets $reference [odb::dbNet_create $block $net_name]
    dict set created $net_name 1
}

# The spares and their tie nets are kept from repair by a dont-touch mark,
# which is lifted while the pins move and set again after.
set marked {}
foreach step $steps {
    set inst [lindex $step 0]
    set net [[$inst findITerm [lindex $step 1]] getNet]
    set target [dict get $nets [lindex $step 2]]
    foreach object [list $inst $net $target] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend marked $object
        }
    }
}

set moved 0
set untied 0
foreach step $steps {
    lassign $step inst pin reference
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    set new [dict get $nets $reference]
    if {$old eq $new} {
        continue
    }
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
puts "Patch: [dict size $spares] spare cells, $moved pins connected, $untied of them taken off tie cells,\
    $kept_outputs spare outputs on their own nets"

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

# Each touched net with loads has one driver, each new net loads, and each
# touched net at most the fanout limit.
set problems {}
dict for {name entry} $touched {
    set net [lindex $entry 0]
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        } elseif {[$iterm isInputSignal]} {
            incr loads
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            incr drivers
        } else {
            incr loads
        }
    }
    if {$drivers > 1 || ($drivers == 0 && $loads > 0) || ([dict exists $created $name] && $loads == 0)} {
        lappend problems "$name has $drivers drivers and $loads loads"
    }
    if {$loads > $max_fanout} {
        lappend problems "$name has $loads loads"
    }
}

# A used spare flip-flop stays on a free-running leaf unless the patch names
# the gate of its leaf. Its clear pin must come from its domain's internal
# reset, or from a tie through an inverter or a tie-high cell where the new
# register has no reset. No used flip-flop keeps a pin on its tie net.
set reset_sources [dict create]
foreach {pattern clock port} $internal_resets {
    dict set reset_sources $clock [list [get_full_name [get_cells $pattern]] $port]
}
dict for {name inst} $spares {
    if {[[$inst getMaster] getName] ni $scan_masters} {
        continue
    }
    set leaf [[$inst findITerm CLK] getNet]
    if {$leaf eq "NULL"} {
        lappend problems "$name ([$inst getName]) has no clock"
        continue
    }
    set gate [spare_clock_gate $leaf]
    set expected [expr {[dict exists $clocks $name] ? [dict get $clocks $name] : "free"}]
    if {$gate ne $expected} {
        lappend problems "$name ([$inst getName]) is clocked from $gate, not $expected"
    }
    foreach pin {D SCD SCE RESET_B} {
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL" || [string match spare_*_low_* [$net getName]]} {
            lappend problems "$name ([$inst getName]) has $pin tied"
        }
    }
    set domain [clock_root $leaf]
    set reset [[$inst findITerm RESET_B] getNet]
    if {![dict exists $reset_sources $domain]} {
        lappend problems "$name ([$inst getName]) is clocked from no clock port"
    } elseif {$reset ne "NULL" && [set reset_source [reset_root $reset]] ne "tied"} {
        lassign [dict get $reset_sources $domain] source_name port
        if {![reset_root_allowed $reset_source $source_name $port]} {
            lappend problems "$name ([$inst getName]) takes RESET_B from $reset_source, not the internal reset of $domain"
        }
    }
}

# Each chain is traced on the changed layout from its scan input port, flop
# by flop from Q to SCD past the buffers, inverters and delay cells of
# repair. Every other flop keeps its chain and order. A used spare flip-flop
# keeps the place where the starting chains hold it, or takes the place that
# the patch stitches, and is on the chain's clock either way.
proc scan_source {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {$master in $::scan_masters && [[$driver getMTerm] getName] eq "Q"} {
            return [string map {\\ {}} [$inst getName]]
        }
        if {![regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

set successors [dict create]
set flop_clocks [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} {
        continue
    }
    set flop [string map {\\ {}} [$inst getName]]
    dict lappend successors [scan_source [[$inst findITerm SCD] getNet]] $flop
    dict set flop_clocks $flop [clock_root [[$inst findITerm CLK] getNet]]
}
set start_places [dict create]
foreach chain $start_chain_list {
    lassign $chain index clock length start_order
    set previous "scan_in\[$index\]"
    foreach flop $start_order {
        dict set start_places $flop [list $index $previous]
        set previous $flop
    }
}

set chains {}
set chained [dict create]
set stitched 0
foreach chain $start_chain_list {
    lassign $chain index clock length start_order
    set flops {}
    set previous "scan_in\[$index\]"
    while {[dict exists $successors $previous]} {
        set next [dict get $successors $previous]
        if {[llength $next] > 1} {
            lappend problems "chain $index: [join $next {, }] all follow $previous"
            break
        }
        set flop [lindex $next 0]
        if {[dict exists $chained $flop]} {
            lappend problems "chain $index: $flop is reached twice"
            break
        }
        dict set chained $flop $index
        lappend flops $flop
        if {[dict exists $used $flop] && \
            (![dict exists $start_places $flop] || [dict get $start_places $flop] ne [list $index $previous])} {
            incr stitched
        }
        set previous $flop
    }
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    if {$scan_out eq "NULL" || [scan_source [$scan_out getNet]] ne $previous} {
        lappend problems "chain $index does not end at scan_out\[$index\]"
    }

    set kept {}
    foreach flop $flops {
        if {![dict exists $used $flop]} {
            if {[dict exists $start_places $flop]} {
                lappend kept $flop
            } else {
                lappend problems "chain $index: $flop is no flop of the starting chains and no spare of the patch"
            }
        }
        if {[dict get $flop_clocks $flop] ne $clock} {
            lappend problems "chain $index of $clock holds $flop, clocked from [dict get $flop_clocks $flop]"
        }
    }
    set start_kept {}
    foreach flop $start_order {
        if {![dict exists $used $flop]} {
            lappend start_kept $flop
        }
    }
    if {$kept ne $start_kept} {
        lappend problems "chain $index lost flops of the starting layout or changed their order"
    }
    lappend chains [list $index $clock $flops]
}
set used_flops 0
dict for {name inst} $spares {
    if {[[$inst getMaster] getName] ni $scan_masters} {
        continue
    }
    incr used_flops
    if {![dict exists $chained [$inst getName]]} {
        lappend problems "$name ([$inst getName]) is in no chain"
    }
}

if {[llength $problems]} {
    puts [join $problems \n]
    error "patch: [llength $problems] problems, the first: [lindex $problems 0]"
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
        set clock "[$leaf getName] [spare_clock_gate $leaf]"
    }
    puts $report [format "%-16s %-24s %10.2f %10.2f %s" $name [$inst getName] $x $y $clock]
}
puts $report ""
puts $report "Nets of [file tail $start_db] that the patch reads, traced back through"
puts $report "buffers, inverters and delay cells to the logic that drives them"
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
puts $report "Scan chains"
foreach chain $start_chain_list item $chains {
    lassign $chain index clock length
    puts $report [format "  %-3d %-5s %6d flops, %6d before" $index $clock [llength [lindex $item 2]] $length]
}
puts $report "Used spare flip-flops: $used_flops, $stitched of them stitched into new chain places"
puts $report ""
puts $report "Layers with changed shapes: [join $layers_changed {, }]"
puts $report "Cells added, removed, moved or resized: [llength $changed]"
puts $report "Fill cells added: $fill_added"
puts $report "Router violations: $violations"
close $report
puts "Layers with changed shapes: [join $layers_changed {, }]"

# Every spare with its place, the clock leaf of a flop, and the patch cell
# that took it, for the hand-off
set spare_names {}
foreach inst [$block getInsts] {
    if {[spare_kind $inst] ne ""} {
        lappend spare_names [$inst getName]
    }
}
set report [open $pnr_dir/$stage.spares.rpt w]
puts $report [format "%-24s %-20s %10s %10s %-6s %-16s %s" Instance Cell X Y Orient Use "Clock, leaf net and its gate"]
foreach name [lsort $spare_names] {
    set inst [$block findInst $name]
    lassign [box_um [$inst getBBox]] x0 y0
    set clock ""
    if {[[$inst getMaster] getName] in $scan_masters} {
        set leaf [[$inst findITerm CLK] getNet]
        set clock "[clock_root $leaf] [$leaf getName] [spare_clock_gate $leaf]"
    }
    set use [expr {[dict exists $used $name] ? [dict get $used $name] : "free"}]
    puts $report [format "%-24s %-20s %10.2f %10.2f %-6s %-16s %s" \
        $name [[$inst getMaster] getName] $x0 $y0 [$inst getOrient] $use $clock]
}
close $report

# Scan chains as traced above
set file [open $pnr_dir/$stage.chains w]
foreach chain $chains {
    lassign $chain index clock flops
    puts $file "chain $index $clock [llength $flops]"
    foreach flop $flops {
        puts $file "  $flop"
    }
}
close $file
puts "Used spare flip-flops: $used_flops, $stitched of them stitched into new chain places"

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

# The worst paths through the patch at each corner: through every pin that
# it connects and every output of a used spare
set patch_pins {}
foreach step $steps {
    lassign $step inst pin
    lappend patch_pins [$inst getName]/$pin
}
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
        report_checks -corner $corner -path_delay $check -through [get_pins [lsort -unique $patch_pins]] \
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
if {$violations > 0} {
    error "the router left $violations violations, see $drc_report"
}
if {$setup < 0 || $hold < 0 || $limit_count > 0} {
    error "the metal change misses setup, hold or a limit, see $stage.timing.rpt and $stage.limits.rpt"
}
