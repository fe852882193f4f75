# PLACEMENT'S BUFFERS
# Placement buffers scan_en as a chain, 0 to 11 buffers deep, which left some SE pins on the port's own net. Its
# buffers are taken out, and every load goes back onto the port's net.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# With SCAN_ENABLE_INVERTERS set, placement's inverters are taken out as well. Repair shares them with the
# design's own inverter of scan_en (the SRAM enables take it inverted), so the loads that take scan_en inverted then
# hang on one new inverter from the port.
proc scan_enable_loads {net {parity 0}} {
    set loads {}
    set inverted {}
    set buffers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [$iterm getSigType] in {POWER GROUND}} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set inverter [expr {$::env(SCAN_ENABLE_INVERTERS) ne "" && [regexp {^(INV|CKINV)} $master]}]
        if {![string match BUF* $master] && !$inverter} {
            if {$parity} {
                lappend inverted $iterm
            } else {
                lappend loads $iterm
            }
            continue
        }
        lappend buffers $inst
        lassign [scan_enable_loads [[$inst findITerm Y] getNet] [expr {$inverter ? 1 - $parity : $parity}]] \
            more_loads more_inverted more_buffers
        lappend loads {*}$more_loads
        lappend inverted {*}$more_inverted
        lappend buffers {*}$more_buffers
    }
    list $loads $inverted $buffers
}

lassign [scan_enable_loads $scan_enable] loads inverted buffers
foreach inst $buffers {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}
foreach iterm $loads {
    $iterm connect $scan_enable
}
puts "scan_en: [llength $buffers] buffers of placement removed, [llength $loads] loads"
if {[llength $inverted]} {
    set xs [lmap iterm $inverted {lindex [[$iterm getInst] getLocation] 0}]
    set ys [lmap iterm $inverted {lindex [[$iterm getInst] getLocation] 1}]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster INVx4_ASAP7_75t_L] scan_en_inverter]
    set net [odb::dbNet_create $block scan_en_inverter_net]
    [$inst findITerm A] connect $scan_enable
    [$inst findITerm Y] connect $net
    foreach iterm $inverted {
        $iterm connect $net
    }
    $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $inst setPlacementStatus PLACED
    puts "scan_en: [llength $inverted] loads take it inverted, from scan_en_inverter"
}

# BALANCED TREE
# The loads are halved across the longer side of their box until a group fits a leaf buffer, and the buffers of
# each level are grouped the same way for the level above, up to a single root, so every load sits under the same
# number of buffers. A buffer beside the port drives the root.
proc scan_enable_point {iterm} {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm
}

proc scan_enable_groups {points limit} {
    if {[llength $points] <= $limit} {
        return [list $points]
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
    set half [expr {[llength $sorted] / 2}]
    concat [scan_enable_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
        [scan_enable_groups [lrange $sorted $half end] $limit]
}

proc scan_enable_buffer {name master x y loads} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_net]
    [$inst findITerm Y] connect $net
    foreach iterm $loads {
        $iterm connect $net
    }
    set cell [$inst getMaster]
    $inst setLocation [expr {$x - [$cell getWidth] / 2}] [expr {$y - [$cell getHeight] / 2}]
    $inst setPlacementStatus PLACED
    return $inst
}

set points [lmap iterm $loads {scan_enable_point $iterm}]
set limit $::env(SCAN_ENABLE_LEAF_SIZE)
set master $::env(SCAN_ENABLE_LEAF_BUFFER)
set level 0
while {[llength $points] > 1} {
    set next {}
    set index 0
    foreach group [scan_enable_groups $points $limit] {
        set x [expr {round([tcl::mathop::+ {*}[lmap point $group {lindex $point 0}]] / double([llength $group]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / double([llength $group]))}]
        set inst [scan_enable_buffer scan_en_buffer_${level}_$index $master $x $y \
            [lmap point $group {lindex $point 2}]]
        lappend next [list $x $y [$inst findITerm A]]
        incr index
    }
    puts "scan_en level $level: [llength $next] buffers"
    set points $next
    set limit $::env(SCAN_ENABLE_FANOUT)
    set master $::env(SCAN_ENABLE_BUFFER)
    incr level
}
# The port's buffer stands just inside the port, on the core edge nearest to it.
set port_box [[$block findBTerm scan_en] getBBox]
set core_box [$block getCoreArea]
set buffer_height [[[ord::get_db] findMaster $master] getHeight]
set x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set edges [dict create south [expr {abs($y - [$core_box yMin])}] north [expr {abs($y - [$core_box yMax])}] \
    west [expr {abs($x - [$core_box xMin])}] east [expr {abs($x - [$core_box xMax])}]]
switch [lindex [lsort -integer -stride 2 -index 1 $edges] 0] {
    south {set y [expr {[$core_box yMin] + $buffer_height}]}
    north {set y [expr {[$core_box yMax] - $buffer_height}]}
    west {set x [expr {[$core_box xMin] + $buffer_height}]}
    east {set x [expr {[$core_box xMax] - $buffer_height}]}
}

# TRUNK
# With SCAN_ENABLE_TRUNK_STEP, buffers at most that many um apart carry the port's buffer to the root, so that
# repair finds no slew to mend on the way and every load keeps the same depth.
set top [lmap point $points {lindex $point 2}]
if {$::env(SCAN_ENABLE_TRUNK_STEP) ne ""} {
    lassign [lindex $points 0] root_x root_y
    set length [expr {abs($root_x - $x) + abs($root_y - $y)}]
    set count [expr {int(ceil($length / double([ord::microns_to_dbu $::env(SCAN_ENABLE_TRUNK_STEP)]))) - 1}]
    for {set index $count} {$index >= 1} {incr index -1} {
        set fraction [expr {double($index) / ($count + 1)}]
        set name scan_en_buffer_trunk_$index
        set inst [scan_enable_buffer $name $master [expr {round($x + ($root_x - $x) * $fraction)}] \
            [expr {round($y + ($root_y - $y) * $fraction)}] $top]
        set top [list [$inst findITerm A]]
    }
    puts "scan_en trunk: $count buffers over [format %.1f [ord::dbu_to_microns $length]] um"
}
set root [scan_enable_buffer scan_en_buffer_port $master $x $y $top]
[$root findITerm A] connect $scan_enable
foreach inst [$block getInsts] {
    if {[string match scan_en_buffer_trunk_* [$inst getName]]} {
        set_dont_touch [get_cells [$inst getName]]
    }
}
# Left free, repair takes the port's buffer down to the smallest size and adds a slew buffer behind it.
set_dont_touch [get_cells scan_en_buffer_port]
detailed_placement

# SHIFT MODE
# The functional SDC holds scan_en low, so nothing else in the flow times its paths. Naming the session's mode
# func drops its constraints, which are read again, and the shift SDC is read as a second mode with a slow and a
# fast scene of its own. Hold is then repaired in all four scenes at once.
set macro_libs [lsort -unique [lmap lib [get_libs fakeram*] {get_property $lib filename}]]
set slow_libs {}
foreach lib [get_libs *] {
    set file [get_property $lib filename]
    if {$file ni $::env(FAST_LIB_FILES) && $file ni $macro_libs && $file ni $slow_libs} {
        lappend slow_libs $file
    }
}
set_mode func
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_mode shift
define_scene shift_slow -mode shift -liberty [concat $slow_libs $macro_libs]
define_scene shift_fast -mode shift -liberty [concat $::env(FAST_LIB_FILES) $macro_libs]
read_constraints $::env(SDC_SHIFT)
set_propagated_clock [all_clocks]
set_scene slow
set_wire_rc -clock -layer M5
estimate_parasitics -placement
repair_design
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement
estimate_parasitics -placement

# SHIFT TIMING OF SCAN_EN
# Every end that scan_en reaches, by kind, with its worst setup and hold slack at each corner, and the tree's
# delay from the port to its loads
proc scan_enable_kind {pin} {
    set cell [get_property [get_property $pin instance] ref_name]
    set port [get_name [get_property $pin liberty_port]]
    if {[string match SDFH* $cell]} {
        return "scan flop $port"
    } elseif {[string match ICG* $cell]} {
        return "clock gate $port"
    } elseif {[string match fakeram* $cell]} {
        return "SRAM $port"
    }
    return "$cell/$port"
}

proc scan_enable_delay {path} {
    foreach point [get_property $path points] {
        if {[get_full_name [get_property $point pin]] eq "scan_en"} {
            return [expr {[get_property $path arrival] - [get_property $point arrival]}]
        }
    }
    fail "no point of a path from scan_en at its port"
}

set reports $build_dir/reports
set report [open $reports/10_cts_scan_enable.txt w]
lassign [scan_enable_loads $scan_enable] loads inverted buffers
set depths [dict create]
foreach iterm $loads {
    set depth 0
    set net [$iterm getNet]
    while {![llength [$net getBTerms]]} {
        incr depth
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal]} {
                set net [[[$driver getInst] findITerm A] getNet]
            }
        }
    }
    dict incr depths $depth
}
puts $report "tree: [llength $buffers] buffers, [llength $loads] loads, loads by depth in buffers: $depths"
set slacks [dict create]
set kinds [dict create]
foreach scene {shift_slow shift_fast} {
    set delays {}
    foreach side {max min} {
        foreach path [find_timing_paths -from [get_ports scan_en] -path_delay $side -scenes $scene \
                          -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
            set pin [get_property $path endpoint]
            set name [get_full_name $pin]
            set slack [get_property $path slack]
            dict set kinds $name [scan_enable_kind $pin]
            if {![dict exists $slacks $name $scene $side] || $slack < [dict get $slacks $name $scene $side]} {
                dict set slacks $name $scene $side $slack
            }
            if {[regexp {^(scan flop|clock gate) SE$} [dict get $kinds $name]]} {
                lappend delays [scan_enable_delay $path]
            }
        }
    }
    if {![llength $delays]} {
        close $report
        fail "scan_en reaches no SE pin in the shift mode at $scene"
    }
    puts $report [format "%s, delay from the port to the SE pins: %.1f to %.1f ps" $scene \
        [tcl::mathfunc::min {*}$delays] [tcl::mathfunc::max {*}$delays]]
}

# Worst slack by kind of end, and every end's own in a second report
set ends [open $reports/10_cts_scan_enable_ends.txt w]
puts $ends "# end, kind, setup and hold slack in ps at SS, then at FF"
set worst [dict create]
set counts [dict create]
set missed 0
foreach name [lsort [dict keys $slacks]] {
    set kind [dict get $kinds $name]
    set line [list $name [string map {" " _} $kind]]
    foreach scene {shift_slow shift_fast} {
        foreach side {max min} {
            if {![dict exists $slacks $name $scene $side]} {
                close $ends
                close $report
                fail "$name has no [expr {$side eq "max" ? "setup" : "hold"}] check on scan_en at $scene"
            }
            set slack [dict get $slacks $name $scene $side]
            lappend line [format %.1f $slack]
            if {$slack < 0} {
                incr missed
            }
            if {![dict exists $worst $kind $scene $side] || $slack < [lindex [dict get $worst $kind $scene $side] 0]} {
                dict set worst $kind $scene $side [list $slack $name]
            }
        }
    }
    dict incr counts $kind
    puts $ends [join $line " "]
}
close $ends
foreach scene {shift_slow shift_fast} {
    dict for {kind figures} $worst {
        lassign [dict get $figures $scene max] setup setup_end
        lassign [dict get $figures $scene min] hold hold_end
        puts $report [format "%s, %s: %d ends, worst setup slack %.1f ps (%s), worst hold slack %.1f ps (%s)" \
            $scene $kind [dict get $counts $kind] $setup $setup_end $hold $hold_end]
    }
}
close $report
if {$missed} {
    fail "$missed checks on scan_en's paths miss in the shift mode"
}
