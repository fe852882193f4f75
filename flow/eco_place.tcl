source $::env(FLOW_DIR)/common.tcl
load_checkpoint 1_patch
read_constraints $::env(SDC_FILE)

set block [ord::get_db_block]

proc find_new {name} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
        fail "the patch names a missing instance $name"
    }
    return $inst
}

# NEW AND START CELLS
# Every cell of the routed start is locked, so that legalisation moves only the new ones.
set new_cells {}
set start_status [dict create]
foreach inst [$block getInsts] {
    set status [$inst getPlacementStatus]
    if {$status in {NONE UNPLACED}} {
        lappend new_cells $inst
    } else {
        dict set start_status [$inst getName] $status
    }
}
if {![llength $new_cells]} {
    fail "the patch added no cell"
}

# CLOCK GATE SIZE
# A new clock gate with more than 8 flops gets the start's gate for such a load before it is placed: the tree
# builder gave the 32 read data registers an ICGx8DC without a buffer below it.
set sinks [dict create]
set file [open $build_dir/requests.txt]
while {[gets $file line] >= 0} {
    lassign [regexp -all -inline {\S+} $line] kind name pin source
    if {$kind eq "clock" && $pin eq "CLK" && [$block findBTerm $source] eq "NULL"} {
        dict incr sinks $source
    }
}
close $file
set file [open $build_dir/requests.txt]
while {[gets $file line] >= 0} {
    lassign [regexp -all -inline {\S+} $line] kind name pin source
    if {$kind eq "clock" && $pin eq "GCLK" && [dict exists $sinks $source] && [dict get $sinks $source] > 8} {
        set gate [find_new $name]
        $gate swapMaster [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_L]
        puts "clock gate [$gate getName]: [dict get $sinks $source] flops, ICGx8DC_ASAP7_75t_L"
    }
}
close $file

# Fill is taken out where the new cells are legalised and put back after routing.
remove_fillers
foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]] && ![$inst isFixed]} {
        $inst setPlacementStatus LOCKED
    }
}

# FIRST POSITIONS
# A new cell starts at the median of the pins that it connects to, with the other new cells' positions taken from
# the round before. The median follows the most connections, so the counter settles beside the 32 read data
# registers that it feeds and not halfway to the two strobe flops. Nets of more than 16 pins (scan enable,
# resets) are left out. A new clock gate and its flops are not on one net until the connect stage, so the patch's
# clock requests join them here.
proc pin_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc median {values} {
    set sorted [lsort -integer $values]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

set is_new [dict create]
foreach inst $new_cells {
    dict set is_new $inst 1
}
set neighbours [dict create]
foreach inst $new_cells {
    set list {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 16} continue
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst} continue
            if {[dict exists $is_new $other_inst]} {
                lappend list $other_inst
            } else {
                lappend list [pin_centre $other_inst]
            }
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend list [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    dict set neighbours $inst $list
}
set gated [dict create]
set file [open $build_dir/requests.txt]
while {[gets $file line] >= 0} {
    lassign [regexp -all -inline {\S+} $line] kind name pin source
    if {$kind ne "clock" || [$block findBTerm $source] ne "NULL"} continue
    dict lappend gated $source [find_new $name]
}
close $file
dict for {source members} $gated {
    foreach inst $members {
        foreach other $members {
            if {$other ne $inst} {
                dict lappend neighbours $inst $other
            }
        }
    }
}

set core [$block getCoreArea]
set position [dict create]
foreach inst $new_cells {
    dict set position $inst [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
}
for {set round 0} {$round < 30} {incr round} {
    set next [dict create]
    foreach inst $new_cells {
        set xs {}
        set ys {}
        foreach neighbour [dict get $neighbours $inst] {
            if {[llength $neighbour] == 2} {
                lassign $neighbour x y
            } else {
                lassign [dict get $position $neighbour] x y
            }
            lappend xs $x
            lappend ys $y
        }
        if {[llength $xs]} {
            dict set next $inst [list [median $xs] [median $ys]]
        } else {
            dict set next $inst [dict get $position $inst]
        }
    }
    set position $next
}
# SPREADING
# Medians gather the patch into one spot, which the router could not serve (10 tracks of overflow on the first
# try). The core is cut into bins, and each new cell goes to the nearest bin whose cells stay under the density
# limit with it, largest cells first.
set bin [ord::microns_to_dbu $::env(ECO_BIN)]
set limit $::env(ECO_DENSITY)
set columns [expr {([$core xMax] - [$core xMin] + $bin - 1) / $bin}]
set rows [expr {([$core yMax] - [$core yMin] + $bin - 1) / $bin}]
set used [dict create]
foreach inst [$block getInsts] {
    if {[dict exists $is_new $inst]} continue
    set box [$inst getBBox]
    for {set column [expr {max(0, ([$box xMin] - [$core xMin]) / $bin)}]} \
        {$column <= min($columns - 1, ([$box xMax] - 1 - [$core xMin]) / $bin)} {incr column} {
        for {set row [expr {max(0, ([$box yMin] - [$core yMin]) / $bin)}]} \
            {$row <= min($rows - 1, ([$box yMax] - 1 - [$core yMin]) / $bin)} {incr row} {
            set x0 [expr {max([$box xMin], [$core xMin] + $column * $bin)}]
            set x1 [expr {min([$box xMax], [$core xMin] + ($column + 1) * $bin)}]
            set y0 [expr {max([$box yMin], [$core yMin] + $row * $bin)}]
            set y1 [expr {min([$box yMax], [$core yMin] + ($row + 1) * $bin)}]
            if {$x1 > $x0 && $y1 > $y0} {
                dict incr used "$column $row" [expr {($x1 - $x0) * ($y1 - $y0)}]
            }
        }
    }
}
proc by_area {a b} {
    set area_a [expr {[[$a getMaster] getWidth] * [[$a getMaster] getHeight]}]
    set area_b [expr {[[$b getMaster] getWidth] * [[$b getMaster] getHeight]}]
    return [expr {$area_a < $area_b ? 1 : ($area_a > $area_b ? -1 : 0)}]
}
set capacity [expr {$limit * $bin * $bin}]
foreach inst [lsort -command by_area $new_cells] {
    lassign [dict get $position $inst] x y
    set area [expr {[[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
    set home_column [expr {max(0, min($columns - 1, ($x - [$core xMin]) / $bin))}]
    set home_row [expr {max(0, min($rows - 1, ($y - [$core yMin]) / $bin))}]
    set found 0
    for {set ring 0} {$ring < max($columns, $rows) && !$found} {incr ring} {
        set best ""
        set best_gap 0
        for {set column [expr {$home_column - $ring}]} {$column <= $home_column + $ring} {incr column} {
            for {set row [expr {$home_row - $ring}]} {$row <= $home_row + $ring} {incr row} {
                if {$column < 0 || $row < 0 || $column >= $columns || $row >= $rows} continue
                if {max(abs($column - $home_column), abs($row - $home_row)) != $ring} continue
                set key "$column $row"
                set taken [expr {[dict exists $used $key] ? [dict get $used $key] : 0}]
                if {$taken + $area > $capacity} continue
                set centre_x [expr {[$core xMin] + $column * $bin + $bin / 2}]
                set centre_y [expr {[$core yMin] + $row * $bin + $bin / 2}]
                set gap [expr {abs($centre_x - $x) + abs($centre_y - $y)}]
                if {$best eq "" || $gap < $best_gap} {
                    set best $key
                    set best_gap $gap
                    set best_x $centre_x
                    set best_y $centre_y
                }
            }
        }
        if {$best ne ""} {
            dict incr used $best $area
            if {$ring > 0} {
                set x $best_x
                set y $best_y
            }
            set found 1
        }
    }
    if {!$found} {
        fail "no bin has room for [$inst getName]"
    }
    dict set position $inst [list $x $y]
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

# LEGALISATION
detailed_placement
check_placement -verbose

set file [open $build_dir/reports/2_place_cells.txt w]
set total 0.0
foreach inst $new_cells {
    lassign [dict get $position $inst] x y
    lassign [$inst getLocation] placed_x placed_y
    set shift [expr {([expr {abs($placed_x + [[$inst getMaster] getWidth] / 2 - $x)}] + \
        [expr {abs($placed_y + [[$inst getMaster] getHeight] / 2 - $y)}])}]
    set total [expr {$total + $shift}]
    puts $file [format "%-50s %-24s %9.3f %9.3f %7.2f" [$inst getName] [[$inst getMaster] getName] \
        [ord::dbu_to_microns $placed_x] [ord::dbu_to_microns $placed_y] [ord::dbu_to_microns [expr {round($shift)}]]]
}
close $file
puts [format "placed %d new cells, %.2f um from their first positions on average" [llength $new_cells] \
    [ord::dbu_to_microns [expr {round($total / [llength $new_cells])}]]]

# The start cells get their own status back.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_status $name]} {
        $inst setPlacementStatus [dict get $start_status $name]
    }
}

save_checkpoint 2_place
