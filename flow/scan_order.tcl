# SCAN ORDER ON THE BUILT TREE
# Sourced by the tree stage once the tree is placed. A hop between flops on different clock leaves sees their skew
# as a hold miss at FF, so the chains are stitched again from the leaves: the flops of each clock are sorted by
# the centre of their leaf, cut into chains of equal length, and each chain takes its leaves one after another.

proc scan_leaf {inst} {
    [$inst findITerm CLK] getNet
}

proc scan_location {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Nearest neighbour walk through one leaf's flops, from the point where the chain enters it
proc walk_leaf {flops x y} {
    set order {}
    set left $flops
    while {[llength $left]} {
        set best -1
        set best_distance 0
        set index 0
        foreach inst $left {
            lassign [scan_location $inst] flop_x flop_y
            set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
            if {$best < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set inst [lindex $left $best]
        set left [lreplace $left $best $best]
        lappend order $inst
        lassign [scan_location $inst] x y
    }
    return $order
}

# One chain from its flops: leaves west of the chain's middle are walked north, the others south, so that both
# ends lie near the south edge, where the scan pins are.
proc leaf_chain {flops start_x start_y} {
    set members [dict create]
    foreach inst $flops {
        dict lappend members [scan_leaf $inst] $inst
    }
    set leaves {}
    dict for {leaf insts} $members {
        set sum_x 0.0
        set sum_y 0.0
        foreach inst $insts {
            lassign [scan_location $inst] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        lappend leaves [list $leaf [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
    }
    set leaves [lsort -real -index 1 $leaves]
    set half [expr {([llength $leaves] + 1) / 2}]
    set west [lsort -real -index 2 [lrange $leaves 0 [expr {$half - 1}]]]
    set east [lsort -real -decreasing -index 2 [lrange $leaves $half end]]
    set chain {}
    set x $start_x
    set y $start_y
    foreach leaf [concat $west $east] {
        set walked [walk_leaf [dict get $members [lindex $leaf 0]] $x $y]
        lappend chain {*}$walked
        lassign [scan_location [lindex $walked end]] x y
    }
    return $chain
}

# A flop whose D comes through buffers and inverters alone from a flop of the other chain group, or from rst_n,
# is a synchronizer's first stage, and no chain may end on it.
proc scan_first_stage {inst group} {
    set net [[$inst findITerm D] getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "rst_n"} {
                return 1
            }
        }
        set driver [scan_driver_of $net]
        if {$driver eq ""} {
            return 0
        }
        set source [$driver getInst]
        if {[dict exists $group $source]} {
            return [expr {[dict get $group $source] ne [dict get $group $inst]}]
        }
        if {![regexp {^(BUF|INV|CKINV|HB)} [[$source getMaster] getName]]} {
            return 0
        }
        set net [[$source findITerm A] getNet]
    }
    return 0
}

proc scan_end_on_safe_flop {chain group} {
    for {set i [expr {[llength $chain] - 1}]} {$i >= 0} {incr i -1} {
        set inst [lindex $chain $i]
        if {![scan_first_stage $inst $group]} {
            return [concat [lreplace $chain $i $i] [list $inst]]
        }
    }
    fail "every flop of a chain is a synchronizer's first stage"
}

proc scan_driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Removes repeaters left driving nothing once their SI loads have moved.
proc remove_unread_repeater {inst} {
    if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} return
    set input ""
    set output ""
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
        if {[$iterm isOutputSignal]} {
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} return
            set output $net
        } else {
            set input $net
        }
    }
    odb::dbInst_destroy $inst
    if {$output ne ""} {
        odb::dbNet_destroy $output
    }
    if {$input ne ""} {
        set driver [scan_driver_of $input]
        if {$driver ne ""} {
            remove_unread_repeater [$driver getInst]
        }
    }
}

proc scan_port_location {chain} {
    set box [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc scan_order_chains {report_file} {
    set block [ord::get_db_block]

    # The chains as stitched: each port's net, its flops in order, and its scan_out port.
    set chains {}
    set chain 0
    while {[set port [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
        lassign [fanout_tree [$port getNet]] loads
        set first ""
        foreach load $loads {
            if {[is_scan_in [lindex $load 0]]} {
                set first [lindex $load 0]
            }
        }
        if {$first eq ""} {
            fail "scan_in\[$chain\] reaches no SI pin"
        }
        set in_net [$first getNet]
        set flops {}
        set inst [$first getInst]
        while 1 {
            lappend flops $inst
            lassign [fanout_tree [[$inst findITerm QN] getNet]] loads
            set next ""
            foreach load $loads {
                if {[is_scan_in [lindex $load 0]]} {
                    set next [[lindex $load 0] getInst]
                }
            }
            if {$next eq ""} break
            set inst $next
            if {[llength $flops] > 100000} {
                fail "chain $chain loops"
            }
        }
        lappend chains [list $in_net $flops [$block findBTerm "scan_out\[$chain\]"]]
        incr chain
    }

    # Chains 0 to 14 hold the clk flops and chain 15 the hclk flops, as stitched after placement.
    set core_flops {}
    foreach item [lrange $chains 0 end-1] {
        lappend core_flops {*}[lindex $item 1]
    }
    set fabric_flops [lindex $chains end 1]
    set core_count [expr {[llength $chains] - 1}]
    set group [dict create]
    foreach inst $core_flops {
        dict set group $inst clk
    }
    foreach inst $fabric_flops {
        dict set group $inst hclk
    }

    # Leaf centres of the clk flops
    set centre [dict create]
    foreach inst $core_flops {
        lassign [scan_location $inst] x y
        set leaf [scan_leaf $inst]
        if {[dict exists $centre $leaf]} {
            lassign [dict get $centre $leaf] sum count
            dict set centre $leaf [list [expr {$sum + $x}] [expr {$count + 1}]]
        } else {
            dict set centre $leaf [list $x 1]
        }
    }
    set keyed {}
    foreach inst $core_flops {
        lassign [dict get $centre [scan_leaf $inst]] sum count
        lassign [scan_location $inst] x y
        lappend keyed [list $inst [expr {double($sum) / $count}] [[scan_leaf $inst] getName] $x]
    }
    set keyed [lsort -real -index 3 $keyed]
    set keyed [lsort -index 2 $keyed]
    set keyed [lsort -real -index 1 $keyed]
    set sorted [lmap item $keyed {lindex $item 0}]

    set new_orders {}
    set count [llength $sorted]
    for {set chain 0} {$chain < $core_count} {incr chain} {
        set first [expr {$chain * $count / $core_count}]
        set last [expr {($chain + 1) * $count / $core_count - 1}]
        lassign [scan_port_location $chain] x y
        lappend new_orders [scan_end_on_safe_flop [leaf_chain [lrange $sorted $first $last] $x $y] $group]
    }
    lassign [scan_port_location $core_count] x y
    lappend new_orders [scan_end_on_safe_flop [leaf_chain $fabric_flops $x $y] $group]

    # Stitching again. The SI pins leave their old nets, and repeaters that then drive nothing are removed.
    set old_drivers {}
    for {set chain 0} {$chain < [llength $chains]} {incr chain} {
        foreach inst [lindex $chains $chain 1] {
            set si [$inst findITerm SI]
            set net [$si getNet]
            $si disconnect
            set driver [scan_driver_of $net]
            if {$driver ne ""} {
                lappend old_drivers [[$driver getInst] getName]
            }
        }
        # The port leaves its net, and the buffers that drove it are removed below if they drive nothing else.
        set port [lindex $chains $chain 2]
        set net [$port getNet]
        $port disconnect
        set driver [scan_driver_of $net]
        if {$driver ne ""} {
            lappend old_drivers [[$driver getInst] getName]
        } elseif {![llength [$net getITerms]]} {
            odb::dbNet_destroy $net
        }
    }
    set cross 0
    set hops 0
    for {set chain 0} {$chain < [llength $chains]} {incr chain} {
        lassign [lindex $chains $chain] in_net old_flops port
        set net $in_net
        set previous ""
        foreach inst [lindex $new_orders $chain] {
            [$inst findITerm SI] connect $net
            if {$previous ne ""} {
                incr hops
                if {[scan_leaf $previous] ne [scan_leaf $inst]} {
                    incr cross
                }
            }
            set net [[$inst findITerm QN] getNet]
            set previous $inst
        }
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] scan_out_driver_$chain]
        [$buffer findITerm A] connect $net
        set port_net [odb::dbNet_create $block scan_out_net_$chain]
        [$buffer findITerm Y] connect $port_net
        $port connect $port_net
        $buffer setLocation {*}[$previous getLocation]
        $buffer setPlacementStatus PLACED
    }
    foreach name [lsort -unique $old_drivers] {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} {
            remove_unread_repeater $inst
        }
    }
    puts "scan order: $hops hops, $cross between clock leaves"
    check_chains $report_file
    return $cross
}

# DELAY CELLS ON SCAN HOPS
# A hop that still misses hold at FF gets one delay cell in front of its SI pin rather than a string of buffers
# from hold repair: the smallest whose delay at FF, from the list of cells and delays in ps, covers the miss. A hop
# that already has its delay cell and still misses, as on global routes, gets a larger one.
proc scan_hop_delays {margin cells} {
    set block [ord::get_db_block]
    set next_index [llength [get_cells -quiet scan_delay_*]]
    set added 0
    set resized 0
    set short 0
    foreach inst [scan_flops] {
        set pin [get_pins [$inst getName]/SI]
        set slack [get_property $pin slack_min]
        if {$slack eq "" || $slack >= $margin} continue
        set driver [scan_driver_of [[$inst findITerm SI] getNet]]
        if {$driver eq ""} continue
        set source [$driver getInst]
        set master [[$source getMaster] getName]
        set miss [expr {$margin - $slack}]
        if {[string match scan_delay_* [$source getName]]} {
            set index [lsearch -exact $cells $master]
            if {$index < 0} continue
            set miss [expr {$miss + [lindex $cells [expr {$index + 1}]]}]
        } elseif {![string match SDFH* $master]} {
            continue
        }
        set chosen ""
        foreach {cell delay} $cells {
            set chosen $cell
            if {$delay >= $miss} break
        }
        if {$delay < $miss} {
            incr short
        }
        if {[string match scan_delay_* [$source getName]]} {
            if {$chosen ne $master} {
                $source swapMaster [[ord::get_db] findMaster $chosen]
                incr resized
            }
        } else {
            insert_buffer -buffer_cell $chosen -load_pins $pin -buffer_name scan_delay_$next_index \
                -net_name scan_delay_net_$next_index
            incr next_index
            incr added
        }
    }
    puts "scan hops: $added delay cells added, $resized made larger, $short with a miss over the largest cell's delay"
    return [expr {$added + $resized}]
}
