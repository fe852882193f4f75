set block [ord::get_db_block]
set db [ord::get_db]

# SPARE MIX
set flavour _ASAP7_75t_L
set tie_master [$db findMaster TIELOx1$flavour]
set tie_fanout 16

# Mixes of twelve cells. The kit has no multiplexer, so an AO22x1 with a spare inverter on its select stands in.
set mixes [dict create \
    logic {SDFHx1 INVx1 INVx1 BUFx2 NAND2x1 NOR2x1 AOI21x1 OAI21x1 AO22x1 XOR2x1 OR2x2 OA211x2} \
    wide {SDFHx1 INVx1 INVx1 OR2x2 OA332x1 NAND2x1 AND3x1 OR3x1 OA21x2 AO21x1 OA222x2 AND2x2} \
    register {SDFHx1 SDFHx1 ICGx1 FAx1 INVx1 INVx1 NAND2x1 NOR2x1 OR2x2 AO22x1 XOR2x1 OA211x2} \
    unit {SDFHx1 ICGx1 INVx1 INVx1 BUFx2 NAND2x1 NOR2x1 AOI21x1 OAI21x1 OR2x2 AO22x1 XOR2x1}]

# Units that get clusters of their own: name prefix, cluster name, clusters, mix
set units {
    u_regs regs 4 register
    u_ahb_slave slave 2 unit
    u_event_out events 2 unit
    u_validator validator 2 unit
    u_picker picker 2 unit
}
# Clusters spread over the core by cell area, alternating between the two mixes
set spread_clusters 24

# PLACEMENT GRID
set first_row [lindex [$block getRows] 0]
set site_width [[$first_row getSite] getWidth]
set row_height [[$first_row getSite] getHeight]
set rows [dict create]
foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    set width [expr {[$row getSiteCount] * [$row getSpacing]}]
    dict lappend rows $y [list $x [expr {$x + $width}] [$row getOrient]]
}

# Fixed cells, macro halos and blockages, by row. The halo box is in the macro's own frame, so its sides swap
# with a mirrored or turned macro. Clusters keep 5 um clear of the halos, where the macros' pin wires turn, and
# 10 um clear of the channel between the weight banks. At 5 um, a cluster at the channel's mouth left a track of
# global routing overflow beside it.
set obstacles [dict create]
proc add_obstacle {x0 y0 x1 y1 clearance} {
    set clearance [ord::microns_to_dbu $clearance]
    set x0 [expr {$x0 - $clearance}]
    set y0 [expr {$y0 - $clearance}]
    set x1 [expr {$x1 + $clearance}]
    set y1 [expr {$y1 + $clearance}]
    dict for {row_y pieces} $::rows {
        if {$row_y < $y1 && $row_y + $::row_height > $y0} {
            dict lappend ::obstacles $row_y [list $x0 $x1]
        }
    }
}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        set halo [$inst getHalo]
        lassign [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]] left bottom right top
        if {[$inst getOrient] in {MY R180}} {
            lassign [list $right $left] left right
        }
        if {[$inst getOrient] in {MX R180}} {
            lassign [list $top $bottom] bottom top
        }
        add_obstacle [expr {[$box xMin] - $left}] [expr {[$box yMin] - $bottom}] \
            [expr {[$box xMax] + $right}] [expr {[$box yMax] + $top}] 5.0
    } elseif {[$inst isFixed]} {
        dict lappend obstacles [$box yMin] [list [$box xMin] [$box xMax]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    add_obstacle [$box xMin] [$box yMin] [$box xMax] [$box yMax] 10.0
}

proc free_spans {row_y} {
    set taken [expr {[dict exists $::obstacles $row_y] ? [lsort -integer -index 0 [dict get $::obstacles $row_y]] : {}}]
    set spans {}
    foreach piece [dict get $::rows $row_y] {
        lassign $piece start end
        foreach span $taken {
            lassign $span x0 x1
            if {$x1 <= $start || $x0 >= $end} continue
            if {$x0 > $start} {
                lappend spans [list $start $x0]
            }
            set start [expr {max($start, $x1)}]
        }
        if {$end > $start} {
            lappend spans [list $start $end]
        }
    }
    return $spans
}

proc row_orient {row_y x} {
    foreach piece [dict get $::rows $row_y] {
        lassign $piece start end orient
        if {$x >= $start && $x < $end} {
            return [list $start $orient]
        }
    }
}

# Lower left corner of the free two-row spot of the given width nearest to a target point. Clusters keep 8 um
# apart between centres, because the small groups of several units lie side by side in the middle of the core.
set cluster_centres {}
set cluster_gap [ord::microns_to_dbu 8.0]
proc crowded {x y} {
    foreach centre $::cluster_centres {
        lassign $centre centre_x centre_y
        if {abs($x - $centre_x) + abs($y - $centre_y) < $::cluster_gap} {
            return 1
        }
    }
    return 0
}

proc find_spot {target_x target_y width} {
    set best ""
    foreach row_y [dict keys $::rows] {
        set upper_y [expr {$row_y + $::row_height}]
        if {![dict exists $::rows $upper_y]} continue
        foreach lower [free_spans $row_y] {
            foreach upper [free_spans $upper_y] {
                set start [expr {max([lindex $lower 0], [lindex $upper 0])}]
                set end [expr {min([lindex $lower 1], [lindex $upper 1])}]
                if {$end - $start < $width} continue
                set origin [lindex [row_orient $row_y $start] 0]
                set x [expr {min(max($target_x - $width / 2, $start), $end - $width)}]
                set x [expr {$origin + (($x - $origin + $::site_width - 1) / $::site_width) * $::site_width}]
                if {$x + $width > $end} {
                    set x [expr {$x - $::site_width}]
                }
                if {$x < $start} continue
                set cost [expr {abs($x + $width / 2 - $target_x) + abs($upper_y - $target_y)}]
                if {($best eq "" || $cost < [lindex $best 0]) && ![crowded [expr {$x + $width / 2}] $upper_y]} {
                    set best [list $cost $x $row_y]
                }
            }
        }
    }
    return [lrange $best 1 2]
}

# CLUSTER TARGETS
# A set of cells is cut into parts of equal cell area, across its wider side each time, and each part gets a
# cluster at its area-weighted centre.
proc centres {points count} {
    set area 0.0
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
        lassign $point x y weight
        set area [expr {$area + $weight}]
        set sum_x [expr {$sum_x + $weight * $x}]
        set sum_y [expr {$sum_y + $weight * $y}]
    }
    if {$count == 1} {
        return [list [list [expr {round($sum_x / $area)}] [expr {round($sum_y / $area)}]]]
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -integer -index $axis $points]
    set first_count [expr {$count / 2}]
    set share [expr {$area * $first_count / $count}]
    set running 0.0
    set cut 0
    foreach point $sorted {
        set running [expr {$running + [lindex $point 2]}]
        incr cut
        if {$running >= $share} break
    }
    set cut [expr {min(max($cut, 1), [llength $sorted] - 1)}]
    concat [centres [lrange $sorted 0 [expr {$cut - 1}]] $first_count] \
        [centres [lrange $sorted $cut end] [expr {$count - $first_count}]]
}

# A unit's cells can lie in separate groups (u_regs has its weight staging registers beside the banks and its
# control in the middle), so its clusters start from those centres and follow the groups by a few rounds of
# k-means.
proc group_centres {points count} {
    set centres [centres $points $count]
    for {set round 0} {$round < 20} {incr round} {
        set sums [lrepeat $count {0.0 0.0 0.0}]
        foreach point $points {
            lassign $point x y weight
            set best 0
            set best_distance inf
            for {set index 0} {$index < $count} {incr index} {
                lassign [lindex $centres $index] centre_x centre_y
                set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
                if {$distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
            }
            lassign [lindex $sums $best] area sum_x sum_y
            lset sums $best [list [expr {$area + $weight}] [expr {$sum_x + $weight * $x}] \
                [expr {$sum_y + $weight * $y}]]
        }
        set moved [lmap sum $sums centre $centres {
            lassign $sum area sum_x sum_y
            if {$area == 0} {
                set centre
            } else {
                list [expr {round($sum_x / $area)}] [expr {round($sum_y / $area)}]
            }
        }]
        if {$moved eq $centres} break
        set centres $moved
    }
    return $centres
}

set unit_prefixes [lmap {prefix name count mix} $units {set prefix}]
set all_points {}
set unit_points [dict create]
set placed_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed] || [$master getType] ne "CORE"} continue
    incr placed_cells
    set box [$inst getBBox]
    set point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
        [expr {[$master getWidth] * [$master getHeight]}]]
    lappend all_points $point
    set prefix [lindex [split [$inst getName] .] 0]
    if {$prefix in $unit_prefixes} {
        dict lappend unit_points $prefix $point
    }
}

set clusters {}
foreach {prefix name count mix} $units {
    if {![dict exists $unit_points $prefix]} {
        fail "no cells of $prefix for its spare clusters"
    }
    set index 1
    foreach centre [group_centres [dict get $unit_points $prefix] $count] {
        lappend clusters [list $name$index $prefix $mix $centre]
        incr index
    }
}
set index 1
foreach centre [centres $all_points $spread_clusters] {
    lappend clusters [list [format core%02d $index] core [expr {$index % 2 ? "logic" : "wide"}] $centre]
    incr index
}

# CLUSTERS
# Inputs are shared out over the tie cells, at most tie_fanout pins each, larger cells first and each to the
# tie with the fewest pins. A tie sits in the middle of its cells, and the row of cells is folded onto two rows.
proc input_pins {master} {
    set pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
            lappend pins [$mterm getName]
        }
    }
    return $pins
}

proc tie_groups {masters} {
    set pins 0
    foreach master $masters {
        incr pins [llength [input_pins $master]]
    }
    set count [expr {($pins + $::tie_fanout - 1) / $::tie_fanout}]
    while 1 {
        set groups [lrepeat $count {}]
        set loads [lrepeat $count 0]
        set order [lsort -integer -decreasing -index 1 [lmap index [lsearch -all $masters *] {
            list $index [llength [input_pins [lindex $masters $index]]]
        }]]
        foreach item $order {
            lassign $item index pins
            set least [lsearch $loads [tcl::mathfunc::min {*}$loads]]
            lset groups $least [concat [lindex $groups $least] $index]
            lset loads $least [expr {[lindex $loads $least] + $pins}]
        }
        if {[tcl::mathfunc::max {*}$loads] <= $::tie_fanout} {
            return [lmap group $groups {lsort -integer $group}]
        }
        incr count
    }
}

set spare_cells 0
set tie_cells 0
set spare_flops 0
set kinds [dict create]
foreach cluster $clusters {
    lassign $cluster name unit mix centre
    set masters [lmap cell [dict get $mixes $mix] {$db findMaster $cell$flavour}]

    # Cell order along the folded row, with each tie as {tie N}
    set groups [tie_groups $masters]
    set sequence {}
    set tie_index 0
    foreach group $groups {
        set half [expr {[llength $group] / 2}]
        foreach index [concat [lrange $group 0 [expr {$half - 1}]] [list "tie $tie_index"] [lrange $group $half end]] {
            lappend sequence $index
        }
        incr tie_index
    }
    set widths {}
    foreach item $sequence {
        if {[string match tie* $item]} {
            lappend widths [$tie_master getWidth]
        } else {
            lappend widths [[lindex $masters $item] getWidth]
        }
    }
    set total [tcl::mathop::+ {*}$widths]
    set running 0
    set fold 0
    foreach width $widths {
        if {$running + $width / 2 > $total / 2} break
        incr running $width
        incr fold
    }
    set lower_width $running
    set upper_width [expr {$total - $running}]
    set width [expr {max($lower_width, $upper_width)}]

    lassign $centre target_x target_y
    set spot [find_spot $target_x $target_y $width]
    if {$spot eq ""} {
        fail "no free spot for spare cluster $name"
    }
    lassign $spot x y

    # Instances, nets and places
    set ties {}
    for {set tie 0} {$tie < $tie_index} {incr tie} {
        set tie_inst [odb::dbInst_create $block $tie_master spare_${name}_tie$tie]
        set tie_net [odb::dbNet_create $block spare_${name}_tie${tie}_net]
        [$tie_inst findITerm L] connect $tie_net
        lappend ties $tie_inst
        incr tie_cells
    }
    set cells {}
    for {set index 0} {$index < [llength $masters]} {incr index} {
        lappend cells [odb::dbInst_create $block [lindex $masters $index] spare_${name}_$index]
    }
    set tie 0
    foreach group $groups {
        set tie_net [[[lindex $ties $tie] findITerm L] getNet]
        foreach index $group {
            set inst [lindex $cells $index]
            foreach pin [input_pins [$inst getMaster]] {
                [$inst findITerm $pin] connect $tie_net
            }
        }
        incr tie
    }

    set position 0
    set cursor $x
    set row_y $y
    foreach item $sequence width $widths {
        if {$position == $fold} {
            set cursor $x
            set row_y [expr {$y + $row_height}]
        }
        if {[string match tie* $item]} {
            set inst [lindex $ties [lindex $item 1]]
        } else {
            set inst [lindex $cells $item]
        }
        $inst setOrient [lindex [row_orient $row_y $cursor] 1]
        $inst setLocation $cursor $row_y
        # FIRM is FIXED in the DEF. The clusters are fixed before legalization, so the movable cells make room.
        $inst setPlacementStatus FIRM
        incr cursor $width
        incr position
    }
    lappend cluster_centres [list [expr {$x + $width / 2}] [expr {$y + $row_height}]]
    dict lappend obstacles $y [list $x [expr {$x + $lower_width}]]
    dict lappend obstacles [expr {$y + $row_height}] [list $x [expr {$x + $upper_width}]]

    # Repair must neither buffer the tie nets nor size the gates. Flops are left unmarked, because the tree
    # builder stops on a flop marked don't-touch (ODB-0370).
    foreach inst [concat $ties $cells] {
        set master_name [[$inst getMaster] getName]
        dict incr kinds $master_name
        if {[string match SDFH* $master_name]} {
            incr spare_flops
        } else {
            set_dont_touch [get_cells [$inst getName]]
        }
    }
    foreach tie $ties {
        set_dont_touch [get_nets [[[$tie findITerm L] getNet] getName]]
    }
    incr spare_cells [llength $cells]
    puts [format "spare cluster %-10s %-11s at %7.2f %7.2f um: %2d cells (%s), %d tie cells" $name $unit \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [llength $cells] $mix [llength $ties]]
}
global_connect

puts [format "spare cells: %d in %d clusters (%d flops), %d tie cells, %.2f%% of %d placed cells" $spare_cells \
    [llength $clusters] $spare_flops $tie_cells [expr {100.0 * $spare_cells / $placed_cells}] $placed_cells]
dict for {master count} [lsort -stride 2 $kinds] {
    puts [format "  %-22s %3d" $master $count]
}
