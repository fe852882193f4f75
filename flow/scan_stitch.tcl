source $::env(FLOW_DIR)/common.tcl
load_checkpoint 6_global_place
read_constraints $::env(SDC_FILE)

set block [ord::get_db_block]
set db [ord::get_db]

# CLOCK DOMAINS
# Chains 0 to 14 take the clk registers and chain 15 the hclk registers, so no chain mixes clocks.
set domain [dict create]
foreach clock {clk hclk} {
    foreach cell [all_registers -clock [get_clocks $clock] -cells] {
        set inst [$block findInst [get_full_name $cell]]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            if {[dict exists $domain $inst]} {
                fail "register [$inst getName] is clocked by both clocks"
            }
            dict set domain $inst $clock
        }
    }
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
if {$scan_flops != [dict size $domain]} {
    fail "[expr {$scan_flops - [dict size $domain]}] scan flops have no clock"
}

# SYNCHRONIZER FIRST STAGES
# A flop whose D comes, through buffers and inverters alone, from a flop of the other clock or from rst_n
# is the first stage of a synchronizer, and no chain may end on it.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc first_stage {inst} {
    set net [[$inst findITerm D] getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "rst_n"} {
                return 1
            }
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return 0
        }
        set source [$driver getInst]
        set master [[$source getMaster] getName]
        if {[dict exists $::domain $source]} {
            return [expr {[dict get $::domain $source] ne [dict get $::domain $inst]}]
        }
        if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
            return 0
        }
        set net [[$source findITerm A] getNet]
    }
    return 0
}

# CHAIN ORDER
# A column of flops is walked north along its west half and back south along its east half, so that both
# ends of the chain lie near its pins on the south edge.
proc by_x {a b} {
    expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
}

proc loop_order {flops} {
    set by_x [lsort -command by_x $flops]
    set half [expr {[llength $by_x] / 2}]
    set west [lrange $by_x 0 [expr {$half - 1}]]
    set east [lrange $by_x $half end]
    set up [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}}}} $west]
    set down [lsort -command {apply {{a b} {expr {[lindex [$b getLocation] 1] - [lindex [$a getLocation] 1]}}}} $east]
    return [concat $up $down]
}

proc end_on_safe_flop {chain} {
    for {set i [expr {[llength $chain] - 1}]} {$i >= 0} {incr i -1} {
        set inst [lindex $chain $i]
        if {![first_stage $inst]} {
            return [concat [lreplace $chain $i $i] [list $inst]]
        }
    }
    fail "every flop of a chain is a synchronizer's first stage"
}

set core_flops {}
set fabric_flops {}
dict for {inst clock} $domain {
    if {$clock eq "clk"} {
        lappend core_flops $inst
    } else {
        lappend fabric_flops $inst
    }
}
set core_flops [lsort -command by_x $core_flops]

set core_chains 15
set chains {}
set count [llength $core_flops]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $count / $core_chains}]
    set last [expr {($chain + 1) * $count / $core_chains - 1}]
    lappend chains [end_on_safe_flop [loop_order [lrange $core_flops $first $last]]]
}
lappend chains [end_on_safe_flop [loop_order $fabric_flops]]

# STITCHING
# SDFH has only QN, so each flop shifts the complement of the one before it. The pattern inverts once per
# flop along the chain, which the shift test expects.
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]

proc port_net {name} {
    [[ord::get_db_block] findBTerm $name] getNet
}

proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
        $iterm connect $net
    }
    return $net
}

# Removes cells that drive nothing any more, such as the tie cell and buffers that held scan_out low.
proc remove_if_unread {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
        if {[$iterm isOutputSignal]} {
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
                return
            }
        } else {
            lappend inputs $net
        }
    }
    odb::dbInst_destroy $inst
    foreach net $inputs {
        set driver [driver_of $net]
        if {$driver ne ""} {
            remove_if_unread [$driver getInst]
        }
    }
}

for {set chain 0} {$chain < 16} {incr chain} {
    set flops [lindex $chains $chain]
    set net [port_net "scan_in\[$chain\]"]
    foreach inst $flops {
        [$inst findITerm SI] connect $net
        set net [output_net $inst]
    }

    set out [port_net "scan_out\[$chain\]"]
    set old_driver [driver_of $out]
    if {$old_driver ne ""} {
        $old_driver disconnect
        remove_if_unread [$old_driver getInst]
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    $buffer setLocation {*}[[lindex $flops end] getLocation]
    $buffer setPlacementStatus PLACED
    puts "chain $chain: [llength $flops] flops, [dict get $domain [lindex $flops 0]]"
}

global_connect
check_supplies
save_checkpoint 7_scan_stitch
