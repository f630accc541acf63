# ==============================================================================
# spare_cells.tcl : spare cell clusters for metal-only changes
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_stage 11_eco

set block [ord::get_db_block]
set db    [$block getDb]
set core  [$block getCoreArea]

# The plain fill of release 1.0 is taken out, so that its sites are free
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $fill_cells} {
        odb::dbInst_destroy $inst
    }
}

# A cluster stands in a few rows, each about as wide as its share of the
# cells, the tie cells included
set cluster_width 0.0
set tied_inputs 0
foreach {master_name count} $spare_cluster_cells {
    set master [$db findMaster $master_name]
    set cluster_width [expr {$cluster_width + $count * [microns [$master getWidth]]}]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
            incr tied_inputs $count
        }
    }
}
set ties [expr {int(ceil(double($tied_inputs) / $spare_tie_fanout))}]
set cluster_width [expr {($cluster_width + $ties * [microns [[$db findMaster $spare_tie] getWidth]]) / $spare_cluster_rows}]
set row_height [microns [[$db findMaster $spare_tie] getHeight]]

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
# earlier cluster or out of the core is moved clear of a side of that box: the nearest side from
# which no other box is reached, or else the nearest side, and again from
# there, always inside the core.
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

# ------------------------------------------------------------------------------
# Logic density
# ------------------------------------------------------------------------------

# Standard cells with a signal output count as logic, in bins over the core.
# Each bin's share of the logic sets its share of the clusters, by largest
# remainder.
lassign [box_um $core] core_x0 core_y0 core_x1 core_y1
set columns [expr {int(ceil(($core_x1 - $core_x0) / $spare_bin))}]
set rows    [expr {int(ceil(($core_y1 - $core_y0) / $spare_bin))}]

set bin_cells [dict create]
set logic_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$master isFiller]} {
        continue
    }
    set output 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
            set output 1
        }
    }
    if {!$output} {
        continue
    }
    lassign [$inst getLocation] x y
    set x [expr {[microns $x] + [microns [$master getWidth]] / 2.0}]
    set y [expr {[microns $y] + [microns [$master getHeight]] / 2.0}]
    set column [expr {min($columns - 1, int(($x - $core_x0) / $spare_bin))}]
    set row    [expr {min($rows - 1, int(($y - $core_y0) / $spare_bin))}]
    dict lappend bin_cells [list $column $row] [list $x $y $inst]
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

# A bin with several clusters is cut into equal parts of its logic along x,
# and each cluster goes to the centre of its part.
# Each site placed becomes a kept box for the sites after it
set sites {}
set site_boxes {}
foreach share [lsort -index 0 $shares] {
    lassign $share bin count
    if {$count == 0} {
        continue
    }
    set cells [lsort -real -index 0 [dict get $bin_cells $bin]]
    set part  [expr {double([llength $cells]) / $count}]
    for {set index 0} {$index < $count} {incr index} {
        set group [lrange $cells [expr {int(round($index * $part))}] [expr {int(round(($index + 1) * $part)) - 1}]]
        set sum_x 0.0
        set sum_y 0.0
        foreach cell $group {
            set sum_x [expr {$sum_x + [lindex $cell 0]}]
            set sum_y [expr {$sum_y + [lindex $cell 1]}]
        }
        set site [free_point [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
        lappend sites $site
        lassign $site x y
        set half_y [expr {$spare_cluster_rows * $row_height / 2.0}]
        lappend site_boxes [list [expr {$x - $cluster_width / 2.0}] [expr {$y - $half_y}] \
                                 [expr {$x + $cluster_width / 2.0}] [expr {$y + $half_y}]]
    }
}
puts "Logic cells: $logic_count in [dict size $bin_cells] bins of $spare_bin um, clusters: [llength $sites]"

# Clusters are numbered in bands of one bin from the south, west to east
set numbered {}
foreach site $sites {
    lassign $site x y
    lappend numbered [list [expr {int(($y - $core_y0) / $spare_bin)}] $x $y]
}
set sites {}
foreach site [lsort -integer -index 0 [lsort -real -index 1 $numbered]] {
    lappend sites [lrange $site 1 2]
}

# ------------------------------------------------------------------------------
# Clock of each site
# ------------------------------------------------------------------------------

# A spare flip-flop takes the clock port of the most flip-flops among the
# nearest ones, and joins the nearest leaf net of that tree that no other
# spare has taken and whose buffer drives fewer sinks than the Liberty fanout
# limit allows. Most leaves lie behind a clock gate, and the nearest one is
# taken all the same, so that the leaf wire stays short.
set flops {}
set leaves {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} {
        continue
    }
    set net [[$inst findITerm CLK] getNet]
    set root [clock_root $net]
    lassign [$inst getLocation] x y
    lappend flops [list [microns $x] [microns $y] $root]
    lappend leaves $net
}
set leaf_nets [dict create]
set leaf_used [dict create]
foreach net [lsort -unique $leaves] {
    set driver ""
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } else {
            incr sinks
        }
    }
    if {$driver ne "" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        lassign [$driver getAvgXY] found x y
        dict set leaf_nets $net [list [microns $x] [microns $y] [clock_root $net] $sinks]
    }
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
        if {$root ne "" && ($best eq "" || $count > [dict get $votes $best])} {
            set best $root
        }
    }
    return $best
}

proc site_leaf {x y clock} {
    set best ""
    set best_distance 0
    dict for {net leaf} $::leaf_nets {
        lassign $leaf lx ly root sinks
        if {$root ne $clock || $sinks >= $::cts_cluster_size || [dict exists $::leaf_used $net]} {
            continue
        }
        set distance [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best ne ""} {
        dict set ::leaf_used $best 1
    }
    return [list $best $best_distance]
}

# ------------------------------------------------------------------------------
# Clusters
# ------------------------------------------------------------------------------

# The cells of a cluster stand side by side in rows from the site, and the
# legalizer of the next stage moves them onto free sites nearby. Every
# input is tied low, through tie cells of at most the Liberty fanout limit,
# and every output is left open. The flip-flop is held in reset and hangs
# on the clock tree of its neighbours.
set tie_master   [$db findMaster $spare_tie]
set tie_pin      ""
foreach mterm [$tie_master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
        set tie_pin [$mterm getName]
    }
}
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
    lassign $site site_x site_y
    set name [format "spare_%02d" $cluster]
    set clock [site_clock $site_x $site_y]
    lassign [site_leaf $site_x $site_y $clock] leaf leaf_distance
    if {$leaf eq ""} {
        error "no clock leaf with room for $name at ($site_x, $site_y)"
    }

    set tied {}
    set cells {}
    foreach {master_name count} $spare_cluster_cells {
        set master [$db findMaster $master_name]
        for {set index 0} {$index < $count} {incr index} {
            set short [string map {sg13g2_ {}} $master_name]
            set inst [odb::dbInst_create $block $master ${name}_${short}_$index]
            lappend cells $inst
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
                    continue
                }
                if {[$mterm getName] eq "CLK"} {
                    [$inst findITerm CLK] connect $leaf
                } else {
                    lappend tied [$inst findITerm [$mterm getName]]
                }
            }
            incr spare_count
        }
    }

    set tie_index 0
    for {set first 0} {$first < [llength $tied]} {incr first $spare_tie_fanout} {
        set tie [odb::dbInst_create $block $tie_master ${name}_tie_$tie_index]
        set net [odb::dbNet_create $block ${name}_low_$tie_index]
        [$tie findITerm $tie_pin] connect $net
        foreach iterm [lrange $tied $first [expr {$first + $spare_tie_fanout - 1}]] {
            $iterm connect $net
        }
        $net setDoNotTouch 1
        lappend cells $tie
        incr tie_index
        incr tie_count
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
    puts [format "%-9s at (%8.2f, %8.2f), %d cells, %d tie cells, clock %s leaf %s %.0f um away" \
        $name $site_x $site_y [llength $cells] $tie_index $clock [$leaf getName] $leaf_distance]
    incr cluster
}

puts [format "Spare cells: %d in %d clusters, %d tie cells" $spare_count $cluster $tie_count]
dict for {region count} $region_count {
    puts "Clusters in the $region: $count"
    if {$count == 0} {
        error "no spare cluster in the $region"
    }
}

# ------------------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------------------

# Every cell of release 1.0 is locked while the spare cells are legalized,
# so that only the spares move onto free sites, and gets its status back
# after.
set statuses [dict create]
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} {
        dict set statuses $inst [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
dict for {inst status} $statuses {
    $inst setPlacementStatus $status
}
check_placement -verbose

# ------------------------------------------------------------------------------
# Protection
# ------------------------------------------------------------------------------

# Repair leaves every spare cell as it is, and the legalizer of later stages
# moves none of them.
global_connect
set kept 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setDoNotTouch 1
        $inst setPlacementStatus FIRM
        incr kept
    }
}
puts "Spare cells kept from repair: $kept"

save_stage 12_spare_cells
