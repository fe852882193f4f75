source $::env(FLOW_DIR)/common.tcl
load_checkpoint 8_place
read_constraints $::env(SDC_FILE)
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use $::env(DONT_USE_CELLS)
check_constrained

set block [ord::get_db_block]
set db [ord::get_db]
set reports $build_dir/reports
source $::env(FLOW_DIR)/scan_common.tcl

proc pin_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    list $x $y
}

proc centroid {loads} {
    set sum_x 0.0
    set sum_y 0.0
    foreach load $loads {
        lassign [pin_location [lindex $load 0]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $loads]
    list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
}

# Loads are split by location with a few rounds of k-means, seeded at equal steps along the wider axis.
proc split_loads {loads count} {
    set points {}
    foreach load $loads {
        lappend points [concat [pin_location [lindex $load 0]] [list $load]]
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -integer -index $axis $points]
    set centers {}
    for {set i 0} {$i < $count} {incr i} {
        set point [lindex $sorted [expr {(2 * $i + 1) * [llength $sorted] / (2 * $count)}]]
        lappend centers [lrange $point 0 1]
    }

    for {set round 0} {$round < 20} {incr round} {
        set groups [lrepeat [llength $centers] {}]
        foreach point $points {
            lassign $point x y
            set best 0
            set best_distance inf
            for {set i 0} {$i < [llength $centers]} {incr i} {
                lassign [lindex $centers $i] cx cy
                set distance [expr {abs($x - $cx) + abs($y - $cy)}]
                if {$distance < $best_distance} {
                    set best $i
                    set best_distance $distance
                }
            }
            lset groups $best [concat [lindex $groups $best] [list $point]]
        }
        set moved {}
        foreach group $groups {
            if {![llength $group]} continue
            lappend moved [centroid [lmap point $group {lindex $point 2}]]
        }
        if {$moved eq $centers} break
        set centers $moved
    }
    set result {}
    foreach group $groups {
        if {[llength $group]} {
            lappend result [lmap point $group {lindex $point 2}]
        }
    }
    return $result
}

# Worst setup slack of the paths that start at any of the registers, and of those that end at them
proc worst_slack_of {insts direction} {
    set cells [lmap inst $insts {sta::db_to_sta_inst $inst}]
    set ends [find_timing_paths -$direction $cells -path_delay max -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        return inf
    }
    get_property [lindex $ends 0] slack
}

# SLACK BEFORE
estimate_parasitics -placement
set before_wns [worst_slack -max]
set before_tns [total_negative_slack -max]

# CANDIDATES
# Registers that start a clk path within 100 ps of failing and reach more than 64 loads through their
# buffer trees. Each copy takes up to 256 loads.
set slack_window 100
set fanout_limit 64
set loads_per_copy 256
set candidates {}
foreach path_end [find_timing_paths -path_delay max -path_group clk -group_path_count 20000 \
                      -endpoint_path_count 1 -slack_max $slack_window] {
    set iterm [sta::sta_to_db_pin [get_property $path_end startpoint]]
    if {$iterm eq "" || $iterm eq "NULL"} continue
    set inst [$iterm getInst]
    if {[string match SDFH* [[$inst getMaster] getName]] && $inst ni $candidates} {
        lappend candidates $inst
    }
}

set cloned {}
set before [dict create]
foreach inst $candidates {
    lassign [fanout_tree [[$inst findITerm QN] getNet]] loads ports
    set scan_loads 0
    foreach load $loads {
        incr scan_loads [is_scan_in [lindex $load 0]]
    }
    set functional [expr {[llength $loads] - $scan_loads}]
    if {$functional <= $fanout_limit} continue
    # The requantization shift is left single. With its clones, the sign-off's random runs started the copies
    # apart from the original and saw act_broadcast differ from the RTL in cycle 0 (first cloned pass).
    if {[string match {u_engine.requant_shift*} [$inst getName]]} {
        puts "not cloned: [$inst getName] is kept single"
        continue
    }
    # A chain's last flop reaches its scan_out port through the tree, so it keeps its tree.
    if {[llength $ports] || $scan_loads != 1} {
        puts "not cloned: [$inst getName] reaches a port or $scan_loads scan inputs"
        continue
    }
    lappend cloned $inst
    dict set before [$inst getName] [list $functional [worst_slack_of [list $inst] from] [worst_slack_of [list $inst] to]]
}
puts "[llength $cloned] of [llength $candidates] near-critical registers are cloned"

set paths_before $reports/9_clone_paths_before.txt
set paths_after $reports/9_clone_paths_after.txt
file delete $paths_before $paths_after
foreach inst $cloned {
    report_checks -path_delay max -from [sta::db_to_sta_inst $inst] -format full >> $paths_before
}

# CLONING
# The register's buffer tree is taken out, its loads are split by location, and each group gets a copy
# placed at the group's centroid. The original keeps its place and the group nearest it. Repair rebuffers
# the copies' nets afterwards.
set inverter_master [$db findMaster INVx2_ASAP7_75t_L]

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} {
        fail "net $name exists already"
    }
    return $net
}

proc place_at {inst location} {
    set master [$inst getMaster]
    lassign $location x y
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

set copies [dict create]
foreach inst $cloned {
    set name [$inst getName]
    set output [[$inst findITerm QN] getNet]
    lassign [fanout_tree $output] loads ports repeaters nets
    set functional {}
    foreach load $loads {
        if {[is_scan_in [lindex $load 0]]} {
            set successor [lindex $load 0]
        } else {
            lappend functional $load
        }
    }
    set count [expr {max(2, ([llength $functional] + $loads_per_copy - 1) / $loads_per_copy)}]
    set groups [split_loads $functional $count]

    # Old tree
    foreach load $loads {
        [lindex $load 0] disconnect
    }
    foreach repeater $repeaters {
        odb::dbInst_destroy $repeater
    }
    foreach net $nets {
        if {$net ne $output} {
            odb::dbNet_destroy $net
        }
    }

    # Group nearest the original first
    lassign [$inst getLocation] original_x original_y
    set order [lsort -real -index 0 [lmap group $groups {
        lassign [centroid $group] x y
        list [expr {hypot($x - $original_x, $y - $original_y)}] $group
    }]]
    set groups [lmap item $order {lindex $item 1}]

    # Copies and their loads
    set names {}
    set index 0
    foreach group $groups {
        if {$index == 0} {
            set copy $inst
            set net $output
        } else {
            set copy [odb::dbInst_create $block [$inst getMaster] "${name}_clone$index"]
            foreach pin {CLK D SE} {
                [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
            }
            set net [new_net "${name}_clone${index}_qn"]
            [$copy findITerm QN] connect $net
            place_at $copy [centroid $group]
        }
        lappend names [$copy getName]

        set inverted {}
        foreach load $group {
            lassign $load iterm parity
            if {$parity} {
                lappend inverted $load
            } else {
                $iterm connect $net
            }
        }
        # SDFH has no Q, so loads that took Q through the old tree get an inverter beside them.
        if {[llength $inverted]} {
            set inverter [odb::dbInst_create $block $inverter_master "[$copy getName]_inverter"]
            [$inverter findITerm A] connect $net
            set q_net [new_net "[$copy getName]_q"]
            [$inverter findITerm Y] connect $q_net
            place_at $inverter [centroid $inverted]
            foreach load $inverted {
                [lindex $load 0] connect $q_net
            }
        }
        incr index
    }

    # The copies join the chain right after the original and hand its SI connection on to the last copy.
    # Each flop inverts once, as on the rest of the chain.
    set previous $output
    foreach copy_name [lrange $names 1 end] {
        set copy [$block findInst $copy_name]
        [$copy findITerm SI] connect $previous
        set previous [[$copy findITerm QN] getNet]
    }
    $successor connect $previous

    dict set copies $name $names
    puts "cloned $name: [llength $functional] loads in [llength $groups] groups ([join [lmap group $groups {llength $group}] {, }])"
}

# LEGALIZING AND REPAIR
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
# The copies' new buffer trees are slower than the trees they replace, and with every path still meeting timing
# repair would leave them so. Repair therefore works to the worst slack that placement had.
repair_timing -setup -setup_margin [expr {max(0.0, $before_wns)}] -repair_tns 100
detailed_placement
check_placement

# CHECKS
dict for {name names} $copies {
    foreach copy_name $names {
        if {[$block findInst $copy_name] eq "NULL"} {
            fail "copy $copy_name of $name was removed by repair"
        }
    }
}
check_chains $reports/9_clone_chains.txt
set scan_enable [[$block findBTerm scan_en] getNet]
set fanout [llength [$scan_enable getITerms]]
if {$fanout > 64} {
    fail "scan_en drives $fanout pins without a buffer tree"
}
global_connect
check_supplies
check_constrained

# REPORTS
estimate_parasitics -placement
set register_report [open $reports/9_clone_registers.txt w]
puts $register_report [format "%-42s %6s %6s  %-30s %8s %8s %8s %8s" register loads copies "loads of each copy" \
    "from ps" after "to ps" after]
dict for {name names} $copies {
    set insts [lmap copy_name $names {$block findInst $copy_name}]
    set per_copy {}
    foreach copy $insts {
        lassign [fanout_tree [[$copy findITerm QN] getNet]] loads
        set count 0
        foreach load $loads {
            if {![is_scan_in [lindex $load 0]]} {
                incr count
            }
        }
        lappend per_copy $count
    }
    lassign [dict get $before $name] loads from_before to_before
    puts $register_report [format "%-42s %6d %6d  %-30s %8.1f %8.1f %8.1f %8.1f" $name $loads [llength $names] \
        [join $per_copy ,] $from_before [worst_slack_of $insts from] $to_before [worst_slack_of $insts to]]
    report_checks -path_delay max -from [lmap copy $insts {sta::db_to_sta_inst $copy}] -format full >> $paths_after
}
close $register_report

set slack_report [open $reports/9_clone_slack.txt w]
puts $slack_report [format "before: worst slack max %.2f, tns max %.2f" $before_wns $before_tns]
puts $slack_report [format "after: worst slack max %.2f, tns max %.2f" [worst_slack -max] [total_negative_slack -max]]
close $slack_report
report_design_area >> $reports/9_clone_slack.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/9_clone_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/9_clone_limits.txt
report_cell_usage > $reports/9_clone_cells.txt

write_verilog $build_dir/9_clone.v
save_checkpoint 9_clone
