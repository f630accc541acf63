# ==============================================================================
# spare_cells.tcl : spare cell clusters after global placement
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] spare_list.tcl]

load_stage 6_global_place

set block [ord::get_db_block]
set db    [$block getDb]
set core  [$block getCoreArea]
lassign [box_um $core] core_x0 core_y0 core_x1 core_y1

# A cluster stands in a few rows, each about as wide as its share of the
# cells, the tie cells included. The gates' inputs share tie cells, and the
# flip-flop's data and scan inputs get one of their own, since scan
# stitching takes them off it.
set cluster_width 0.0
set gate_inputs 0
set flop_inputs 0
foreach {master_name count} $spare_cluster_cells {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "no cell $master_name in the library"
    }
    set cluster_width [expr {$cluster_width + $count * [microns [$master getWidth]]}]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT" || [$mterm getName] eq "RESET_B"} {
            continue
        }
        if {$master_name in $scan_masters} {
            incr flop_inputs $count
        } else {
            incr gate_inputs $count
        }
    }
}
set tie_master [$db findMaster $spare_tie]
set ties [expr {int(ceil(double($gate_inputs) / $spare_tie_fanout) + ceil(double($flop_inputs) / $spare_tie_fanout))}]
set cluster_width [expr {($cluster_width + $ties * [microns [$tie_master getWidth]]) / $spare_cluster_rows}]
set row_height [microns [$tie_master getHeight]]

# ------------------------------------------------------------------------------
# Areas kept free
# ------------------------------------------------------------------------------

# Each macro with its halo, and each lane slice with a margin
lassign $fp_macro_halo halo_x halo_y
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_boxes [box_um [$inst getBBox] $halo_x $halo_y]
    }
}

set slice_boxes [lane_slice_boxes $spare_slice_margin]
puts "Lane slices kept free: [llength $slice_boxes]"

# A site whose cluster, with its clearance, would reach into a kept box, an
# earlier cluster or out of the core is moved clear of a side of that box:
# the nearest side from which no other box is reached, or else the nearest
# side, and again from there, always inside the core.
proc reaches {x y} {
    set reach_x [expr {$::cluster_width / 2.0 + $::spare_clearance}]
    set reach_y [expr {$::spare_cluster_rows * $::row_height / 2.0 + $::spare_clearance}]
    if {$x < $::core_x0 + $reach_x || $x > $::core_x1 - $reach_x || \
        $y < $::core_y0 + $reach_y || $y > $::core_y1 - $reach_y} {
        return [list $::core_x0 $::core_y0 $::core_x1 $::core_y1 $reach_x $reach_y]
    }
    foreach box [concat $::macro_boxes $::slice_boxes $::site_boxes] {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 - $reach_x && $x < $x1 + $reach_x && $y > $y0 - $reach_y && $y < $y1 + $reach_y} {
            return [list $x0 $y0 $x1 $y1 $reach_x $reach_y]
        }
    }
    return {}
}

proc free_point {x y} {
    set reach_x [expr {$::cluster_width / 2.0 + $::spare_clearance}]
    set reach_y [expr {$::spare_cluster_rows * $::row_height / 2.0 + $::spare_clearance}]
    for {set round 0} {$round < 8} {incr round} {
        set x [expr {min(max($x, $::core_x0 + $reach_x), $::core_x1 - $reach_x)}]
        set y [expr {min(max($y, $::core_y0 + $reach_y), $::core_y1 - $reach_y)}]
        set box [reaches $x $y]
        if {![llength $box]} {
            return [list $x $y]
        }
        lassign $box x0 y0 x1 y1 reach_x reach_y
        set moves [lsort -real -index 0 [list \
            [list [expr {$x - $x0}] [expr {$x0 - $reach_x}] $y] \
            [list [expr {$x1 - $x}] [expr {$x1 + $reach_x}] $y] \
            [list [expr {$y - $y0}] $x [expr {$y0 - $reach_y}]] \
            [list [expr {$y1 - $y}] $x [expr {$y1 + $reach_y}]]]]
        lassign [lindex $moves 0] distance next_x next_y
        foreach move $moves {
            lassign $move distance move_x move_y
            if {![llength [reaches $move_x $move_y]]} {
                set next_x $move_x
                set next_y $move_y
                break
            }
        }
        set x $next_x
        set y $next_y
    }
    error "no free place for a spare cluster near ($x, $y)"
}

# Each site placed becomes a kept box for the sites after it
set sites {}
set site_boxes {}
proc add_site {cells} {
    set sum_x 0.0
    set sum_y 0.0
    foreach cell $cells {
        set sum_x [expr {$sum_x + [lindex $cell 0]}]
        set sum_y [expr {$sum_y + [lindex $cell 1]}]
    }
    lassign [free_point [expr {$sum_x / [llength $cells]}] [expr {$sum_y / [llength $cells]}]] x y
    lappend ::sites [list $x $y]
    set half_x [expr {$::cluster_width / 2.0}]
    set half_y [expr {$::spare_cluster_rows * $::row_height / 2.0}]
    lappend ::site_boxes [list [expr {$x - $half_x}] [expr {$y - $half_y}] \
                               [expr {$x + $half_x}] [expr {$y + $half_y}]]
}

proc cell_centre {inst} {
    set master [$inst getMaster]
    lassign [$inst getLocation] x y
    return [list [expr {[microns $x] + [microns [$master getWidth]] / 2.0}] \
                 [expr {[microns $y] + [microns [$master getHeight]] / 2.0}] $inst]
}

# A group of cells sorted along x is cut into equal parts, and a cluster
# goes to the centre of each part.
proc add_sites {cells count} {
    set cells [lsort -real -index 0 $cells]
    set part [expr {double([llength $cells]) / $count}]
    for {set index 0} {$index < $count} {incr index} {
        add_site [lrange $cells [expr {int(round($index * $part))}] [expr {int(round(($index + 1) * $part)) - 1}]]
    }
}

# ------------------------------------------------------------------------------
# Clusters by unit
# ------------------------------------------------------------------------------

# These sites go first, so that the density sites give way to them.
set unit_cells [dict create]
foreach {unit count} $spare_extra_clusters {
    set cells {}
    foreach inst [$block getInsts] {
        if {[string match $unit.* [$inst getName]]} {
            lappend cells [cell_centre $inst]
        }
    }
    if {[llength $cells] < $count} {
        error "[llength $cells] cells of $unit for $count clusters"
    }
    dict set unit_cells $unit $cells
    add_sites $cells $count
}
set unit_sites [llength $sites]

# ------------------------------------------------------------------------------
# Clusters by logic density
# ------------------------------------------------------------------------------

# Standard cells with a signal output count as logic, in bins over the core.
# Each bin's share of the logic sets its share of the clusters, by largest
# remainder.
set columns [expr {int(ceil(($core_x1 - $core_x0) / $spare_bin))}]
set rows    [expr {int(ceil(($core_y1 - $core_y0) / $spare_bin))}]

set bin_cells [dict create]
set logic_count 0
set placed_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$master isFiller]} {
        continue
    }
    incr placed_count
    set output 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
            set output 1
        }
    }
    if {!$output} {
        continue
    }
    set cell [cell_centre $inst]
    lassign $cell x y
    set column [expr {min($columns - 1, int(($x - $core_x0) / $spare_bin))}]
    set row    [expr {min($rows - 1, int(($y - $core_y0) / $spare_bin))}]
    dict lappend bin_cells [list $column $row] $cell
    incr logic_count
}

set shares {}
set given 0
dict for {bin cells} $bin_cells {
    set quota [expr {double($spare_clusters) * [llength $cells] / $logic_count}]
    set count [expr {int($quota)}]
    lappend shares [list $bin $count [expr {$quota - $count}]]
    incr given $count
}
set shares [lsort -real -decreasing -index 2 $shares]
for {set index 0} {$given < $spare_clusters} {incr index} {
    lset shares $index 1 [expr {[lindex $shares $index 1] + 1}]
    incr given
}

foreach share [lsort -index 0 $shares] {
    lassign $share bin count
    if {$count > 0} {
        add_sites [dict get $bin_cells $bin] $count
    }
}
puts "Logic cells: $logic_count in [dict size $bin_cells] bins of $spare_bin um,\
    clusters: [llength $sites], $unit_sites of them by unit"

# Clusters are numbered in bands of one bin from the south, west to east.
# A site keeps whether it was placed by unit.
set numbered {}
set index 0
foreach site $sites {
    lassign $site x y
    lappend numbered [list [expr {int(($y - $core_y0) / $spare_bin)}] $x $y [expr {$index < $unit_sites}]]
    incr index
}
set sites {}
foreach site [lsort -integer -index 0 [lsort -real -index 1 $numbered]] {
    lappend sites [lrange $site 1 3]
}

# ------------------------------------------------------------------------------
# Clock of each site
# ------------------------------------------------------------------------------

# A spare flip-flop takes the clock of the most flip-flops among the nearest
# ones. Its clock pin joins the root net of that clock, the port's net or the
# output of a port buffer where there is one, so that the tree builder hangs
# it on a free-running leaf.
set root_nets [dict create]
foreach {clock count} $scan_chains {
    set net [[$block findBTerm $clock] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [$iterm getInst]
        }
    }
    if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[lindex $loads 0] getMaster] getName]]} {
        set net [[[lindex $loads 0] findITerm X] getNet]
    }
    dict set root_nets $clock $net
    puts "Clock root of $clock: [$net getName]"
}

set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} {
        continue
    }
    set root [clock_root [[$inst findITerm CLK] getNet]]
    lassign [$inst getLocation] x y
    lappend flops [list [microns $x] [microns $y] $root]
}

proc site_clock {x y} {
    set near {}
    foreach flop $::flops {
        lassign $flop fx fy root
        lappend near [list [expr {abs($fx - $x) + abs($fy - $y)}] $root]
    }
    set votes [dict create]
    foreach flop [lrange [lsort -real -index 0 $near] 0 [expr {$::spare_clock_vote - 1}]] {
        dict incr votes [lindex $flop 1]
    }
    set best ""
    dict for {root count} $votes {
        if {[dict exists $::root_nets $root] && ($best eq "" || $count > [dict get $votes $best])} {
            set best $root
        }
    }
    return $best
}

# ------------------------------------------------------------------------------
# Reset of each site
# ------------------------------------------------------------------------------

# A domain's internal reset reaches its clear pins from a bypass mux after the
# register that asserts it, through a buffer tree. The mux is found as the
# driver that most of the domain's clear pins trace back to, and must read
# that register.
set reset_votes [dict create]
foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    set clear [$inst findITerm RESET_B]
    if {$clock_pin eq "NULL" || $clear eq "NULL" || [$clock_pin getNet] eq "NULL" || [$clear getNet] eq "NULL"} {
        continue
    }
    set source [reset_root [$clear getNet]]
    if {$source ne "tied" && [$block findInst $source] ne "NULL"} {
        dict incr reset_votes [list [clock_root [$clock_pin getNet]] $source]
    }
}

# A spare's clear pin joins the nearest net of that tree that drives clear
# pins and has room under the fanout limit. The nets of the early reset
# branches are left alone, because their assertion paths are short of time.
# The lane registers have no reset, so the spares among them reach several
# hundred um to the nearest net, and repair buffers those wires.
set reset_nets [dict create]
foreach {pattern clock port} $internal_resets {
    set register [get_cells $pattern]
    if {[llength $register] != 1} {
        error "[llength $register] registers match the internal reset $pattern"
    }
    set register_name [get_full_name $register]

    set mux ""
    set votes 0
    dict for {key count} $reset_votes {
        lassign $key root source
        if {$root eq $clock && $count > $votes} {
            set mux $source
            set votes $count
        }
    }
    set reads 0
    if {$mux ne ""} {
        foreach iterm [[$block findInst $mux] getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && \
                [string map {\\ {}} [reset_root [$iterm getNet]]] eq $register_name} {
                set reads 1
            }
        }
    }
    if {!$reads} {
        error "no reset mux of $clock reads $register_name"
    }

    set early_pins [dict create]
    set early_patterns [expr {[dict exists $early_resets $clock] ? [dict get $early_resets $clock] : {}}]
    foreach early $early_patterns {
        foreach inst [$block getInsts] {
            if {[string match $early [string map {\\ {}} [$inst getName]]]} {
                dict set early_pins [$inst findITerm RESET_B] 1
            }
        }
    }

    set candidates {}
    set clear_count 0
    set level {}
    foreach iterm [[$block findInst $mux] getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend level [$iterm getNet]
        }
    }
    while {[llength $level]} {
        set next {}
        foreach net $level {
            set loads 0
            set clears 0
            set early 0
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                incr loads
                set inst [$iterm getInst]
                if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                    lappend next [[$inst findITerm X] getNet]
                } elseif {[[$iterm getMTerm] getName] eq "RESET_B"} {
                    incr clears
                    if {[dict exists $early_pins $iterm]} {
                        set early 1
                    }
                }
            }
            incr clear_count $clears
            if {$clears > 0 && !$early && $loads < $max_fanout} {
                set pins {}
                foreach iterm [$net getITerms] {
                    lassign [$iterm getAvgXY] found x y
                    lappend pins [list [microns $x] [microns $y]]
                }
                lappend candidates [list $net $pins $loads]
            }
        }
        set level $next
    }
    dict set reset_nets $clock $candidates
    puts [format "Internal reset of %s: %s, traced back from %d clear pins, drives %d through buffers, %d nets with room" \
        $clock $mux $votes $clear_count [llength $candidates]]
}

# The distance to a net is that to its nearest pin.
proc site_reset {x y clock} {
    set candidates [dict get $::reset_nets $clock]
    set best -1
    set best_distance 0
    set index 0
    foreach candidate $candidates {
        lassign $candidate net pins loads
        if {$loads < $::max_fanout} {
            foreach pin $pins {
                lassign $pin px py
                set distance [expr {abs($px - $x) + abs($py - $y)}]
                if {$best < 0 || $distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
            }
        }
        incr index
    }
    if {$best < 0} {
        error "no net of the $clock reset has room near ($x, $y)"
    }
    lassign [lindex $candidates $best] net pins loads
    lset candidates $best 2 [expr {$loads + 1}]
    dict set ::reset_nets $clock $candidates
    return [list $net $best_distance]
}

# ------------------------------------------------------------------------------
# Clusters
# ------------------------------------------------------------------------------

# The cells of a cluster stand side by side in rows from the site, and the
# legalizer below moves them onto free sites nearby. Every input is tied
# low, through tie cells of at most the Liberty fanout limit, and every
# output is left open. The flip-flop is clocked and reset in its domain.
set tie_pin ""
foreach mterm [$tie_master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
        set tie_pin [$mterm getName]
    }
}
set kind_count   [dict create]
set domain_count [dict create]
set reset_reach  {}
set spare_count  0
set tie_count    0
set cluster      0
set region_count [dict create lane_column 0 north_band 0]

set macro_top 0.0
set west_edge $core_x0
set east_edge $core_x1
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set macro_top [expr {max($macro_top, $y1)}]
    if {$x1 < ($core_x0 + $core_x1) / 2} {
        set west_edge [expr {max($west_edge, $x1)}]
    } else {
        set east_edge [expr {min($east_edge, $x0)}]
    }
}

foreach site $sites {
    lassign $site site_x site_y by_unit
    set name [format "spare_%02d" $cluster]
    set clock [site_clock $site_x $site_y]
    if {$clock eq ""} {
        error "no clock near $name at ($site_x, $site_y)"
    }
    lassign [site_reset $site_x $site_y $clock] reset reset_distance
    lappend reset_reach $reset_distance
    dict incr domain_count $clock

    set gate_pins {}
    set flop_pins {}
    set cells {}
    foreach {master_name count} $spare_cluster_cells {
        set master [$db findMaster $master_name]
        set short [string map {sg13g2_ {}} $master_name]
        for {set index 0} {$index < $count} {incr index} {
            set inst [odb::dbInst_create $block $master ${name}_${short}_$index]
            lappend cells $inst
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
                    continue
                }
                set iterm [$inst findITerm [$mterm getName]]
                if {[$mterm getName] eq "CLK"} {
                    $iterm connect [dict get $root_nets $clock]
                } elseif {[$mterm getName] eq "RESET_B"} {
                    $iterm connect $reset
                } elseif {$master_name in $scan_masters} {
                    lappend flop_pins $iterm
                } else {
                    lappend gate_pins $iterm
                }
            }
            dict incr kind_count $master_name
            incr spare_count
        }
    }

    # Only the gates' tie nets are kept from repair, since scan stitching
    # moves the flip-flop's pins and a marked net refuses that.
    set tie_index 0
    foreach {pins keep} [list $gate_pins 1 $flop_pins 0] {
        for {set first 0} {$first < [llength $pins]} {incr first $spare_tie_fanout} {
            set tie [odb::dbInst_create $block $tie_master ${name}_tie_$tie_index]
            set net [odb::dbNet_create $block ${name}_low_$tie_index]
            [$tie findITerm $tie_pin] connect $net
            foreach iterm [lrange $pins $first [expr {$first + $spare_tie_fanout - 1}]] {
                $iterm connect $net
            }
            if {$keep} {
                $net setDoNotTouch 1
            }
            lappend cells $tie
            incr tie_index
            incr tie_count
        }
    }

    set row_start [expr {$site_x - $cluster_width / 2.0}]
    set x $row_start
    set y [expr {$site_y - $row_height * $spare_cluster_rows / 2.0}]
    foreach inst $cells {
        set width [microns [[$inst getMaster] getWidth]]
        if {$x + $width > $row_start + $cluster_width + 1.0 && $x > $row_start} {
            set x $row_start
            set y [expr {$y + $row_height}]
        }
        $inst setLocation [dbu $x] [dbu $y]
        $inst setPlacementStatus PLACED
        set x [expr {$x + $width}]
    }

    if {$site_x > $west_edge && $site_x < $east_edge && $site_y < $macro_top} {
        dict incr region_count lane_column
    } elseif {$site_y > $macro_top} {
        dict incr region_count north_band
    }
    puts [format "%-9s at (%8.2f, %8.2f)%s, %d cells, %d tie cells, clock %s, reset %s %.0f um away" \
        $name $site_x $site_y [expr {$by_unit ? " by unit" : ""}] [llength $cells] $tie_index \
        $clock [$reset getName] $reset_distance]
    incr cluster
}

puts [format "Spare cells: %d in %d clusters, %d tie cells, %.2f%% of %d placed cells" \
    $spare_count $cluster $tie_count [expr {100.0 * $spare_count / $placed_count}] $placed_count]
dict for {master_name count} $kind_count {
    puts [format "  %-22s %4d" $master_name $count]
}
dict for {clock count} $domain_count {
    puts "Spare flip-flops on $clock: $count"
}
puts [format "Spare clear pins: %.0f um from their reset nets in all, %.0f um at most" \
    [tcl::mathop::+ {*}$reset_reach] [tcl::mathfunc::max {*}$reset_reach]]
dict for {region count} $region_count {
    puts "Clusters in the $region: $count"
    if {$count == 0} {
        error "no spare cluster in the $region"
    }
}

# A cluster is near a unit when one of the unit's cells lies within half a
# bin of its site.
dict for {unit cells} $unit_cells {
    set near 0
    set near_by_unit 0
    foreach site $sites {
        lassign $site x y by_unit
        foreach cell $cells {
            lassign $cell cx cy
            if {abs($cx - $x) + abs($cy - $y) <= $spare_bin / 2.0} {
                incr near
                incr near_by_unit $by_unit
                break
            }
        }
    }
    puts "Clusters near $unit: $near, $near_by_unit of them placed by unit"
}

# ------------------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------------------

# Every other cell is locked while the spare cells are legalized, so that
# only the spares move onto free sites, and gets its status back after. The
# lane slices are blocked meanwhile, because the free sites between their
# registers would take spares.
set statuses [dict create]
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} {
        dict set statuses $inst [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
}
set slice_blockages {}
foreach box $slice_boxes {
    lassign $box x0 y0 x1 y1
    lappend slice_blockages [odb::dbBlockage_create $block [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
}
detailed_placement
foreach blockage $slice_blockages {
    odb::dbBlockage_destroy $blockage
}
dict for {inst status} $statuses {
    $inst setPlacementStatus $status
}

# The cells of global placement stand off the site grid until the detailed
# placement stage, so the check fails on them. Its report is read instead,
# and the stage stops on any other finding. The report lists only the first
# 10,000 cells of a finding, so the spares' own alignment is checked here.
set row_origins [dict create]
foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    dict set row_origins $y [list $x [$row getSpacing] [$row getSiteCount]]
}
set findings [dict create]
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    if {![dict exists $row_origins $y]} {
        dict lappend findings Spares_off_rows [$inst getName]
        continue
    }
    lassign [dict get $row_origins $y] row_x spacing site_count
    if {($x - $row_x) % $spacing != 0 || $x < $row_x || $x >= $row_x + $site_count * $spacing} {
        dict lappend findings Spares_off_rows [$inst getName]
    }
}

set placement_report $pnr_dir/7_spare_cells.placement.rpt
catch {check_placement -report_file_name $placement_report}
set file [open $placement_report]
set category ""
foreach line [split [read $file] \n] {
    if {[regexp {^"(\w+)": \{"description"} $line -> category]} {
        continue
    }
    if {[regexp {"name": "([^"]+)"} $line -> name]} {
        set inst [$block findInst [string map [list {\\} \\] $name]]
        if {$category ne "Site_alignment_failures" || $inst eq "NULL" || \
            ![dict exists $statuses $inst] || [dict get $statuses $inst] ne "PLACED"} {
            dict lappend findings $category $name
        }
    }
}
close $file
dict for {category names} $findings {
    puts "$category: [llength $names], [lrange $names 0 9]"
}
if {[dict size $findings]} {
    error "placement check: [join [dict keys $findings] {, }]"
}

# ------------------------------------------------------------------------------
# Protection
# ------------------------------------------------------------------------------

# The gates and tie cells of the spares are kept from repair by a dont-touch
# mark. The flip-flops carry none, because the tree builder stops on a marked
# sink and scan stitching connects their pins. Repair has no reason to size
# or remove them: each drives its chain once stitched and ends no tight
# path. The spare list checks every master and count on the final layout.
# Every spare is held in place for the legalizer of later stages.
global_connect
set kept 0
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} {
        continue
    }
    if {[[$inst getMaster] getName] ni $scan_masters} {
        $inst setDoNotTouch 1
        incr kept
    }
    $inst setPlacementStatus FIRM
}
puts "Spare cells kept from repair: $kept"

write_spare_list $pnr_dir/7_spare_cells.spares.rpt 0

save_stage 7_spare_cells
