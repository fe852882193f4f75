source $::env(FLOW_DIR)/corners.tcl
load_checkpoint $::env(PLACED)
read_constraints $::env(SDC_FILE)
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use $::env(DONT_USE_CELLS)
check_macros
check_constrained

# The tree is routed on M5 and above, so it is estimated as M5 rather than with the platform's blended clock wire.
set_wire_rc -clock -layer M5

# SRAM CLOCK GATES
# Each SRAM's clock comes through a clock gate of its own. The tree builder would put those gates on a tree of
# their own, which reaches them well before the registers, so their clock pins leave the clock net for the build
# and are hung on the register tree afterwards.
set block [ord::get_db_block]
set sram_gate_pins {}
foreach inst [macro_insts] {
    set gated_net [[$inst findITerm clk] getNet]
    set gate_pin ""
    foreach iterm [$gated_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set gate_pin [[$iterm getInst] findITerm CLK]
        }
    }
    if {$gate_pin eq "" || ![string match ICG* [[[$gate_pin getInst] getMaster] getName]]} {
        fail "[$inst getName]/clk is not driven by a clock gate"
    }
    if {[[$gate_pin getNet] getName] ne "clk"} {
        fail "[[$gate_pin getInst] getName]/CLK is not on clk"
    }
    lappend sram_gate_pins $gate_pin
    $gate_pin disconnect
}

# CLOCK TREES
# The tree builder puts its root at the middle of the sinks and leaves the port to drive the trunk. A root
# buffer just inside the clk port, on the core edge nearest to it, drives the trunk instead. It must not be
# touched, or the builder sizes it, copies it and moves it to the middle.
set port_box [[$block findBTerm clk] getBBox]
set core_box [$block getCoreArea]
set port_x [ord::dbu_to_microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set port_y [ord::dbu_to_microns [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
set edges [dict create \
    south [expr {abs($port_y - [ord::dbu_to_microns [$core_box yMin]])}] \
    north [expr {abs($port_y - [ord::dbu_to_microns [$core_box yMax]])}] \
    west [expr {abs($port_x - [ord::dbu_to_microns [$core_box xMin]])}] \
    east [expr {abs($port_x - [ord::dbu_to_microns [$core_box xMax]])}]]
set root_x $port_x
set root_y $port_y
switch [lindex [lsort -real -stride 2 -index 1 $edges] 0] {
    south {set root_y [expr {[ord::dbu_to_microns [$core_box yMin]] + 0.5}]}
    north {set root_y [expr {[ord::dbu_to_microns [$core_box yMax]] - 0.5}]}
    west {set root_x [expr {[ord::dbu_to_microns [$core_box xMin]] + 0.5}]}
    east {set root_x [expr {[ord::dbu_to_microns [$core_box xMax]] - 0.5}]}
}
puts [format "clock root buffer at %.3f %.3f" $root_x $root_y]
set root [insert_buffer -buffer_cell $::env(CLOCK_ROOT_BUFFER) -net [get_nets clk] -location [list $root_x $root_y] \
    -buffer_name clkbuf_root -net_name clknet_root]
set_dont_touch $root
# Leaf clusters as large as the clock slew allows, since every leaf buffer switches in each cycle that its
# gate is open.
set cluster_args {}
if {$::env(CLOCK_CLUSTER_SIZE) ne ""} {
    lappend cluster_args -sink_clustering_size $::env(CLOCK_CLUSTER_SIZE) \
        -sink_clustering_max_diameter $::env(CLOCK_CLUSTER_DIAMETER)
}
if {$::env(CLOCK_LEAF_SLEW) ne ""} {
    lappend cluster_args -max_slew $::env(CLOCK_LEAF_SLEW)
}
clock_tree_synthesis -root_buf $::env(CLOCK_ROOT_BUFFER) -buf_list $::env(CLOCK_BUFFERS) \
    -max_skew $::env(CLOCK_MAX_SKEW) {*}$cluster_args

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# A net is on the ungated tree when buffers alone lead up from it to a clock port.
proc ungated {net} {
    while {![llength [$net getBTerms]]} {
        set driver [driver_of $net]
        if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 1
}

proc pin_center {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Each SRAM's gate takes the place of a leaf buffer. It is fed from the net above the leaf of its nearest ungated
# register, or from a net further up by the SRAM's planned offset in tree levels, so that the SRAM is clocked
# earlier than the registers around it and its inputs meet the SRAM's hold time without buffers. The gate stays
# where placement put it, beside its enable logic and the SRAM's clock pin, and gets the drive of the leaf buffer
# it replaces, since the builder sizes no cell that it does not see.
proc sram_clock_levels {name} {
    foreach {pattern levels} $::env(SRAM_CLOCK_LEVELS) {
        if {[string match $pattern $name]} {
            return $levels
        }
    }
    fail "SRAM_CLOCK_LEVELS names no offset for $name"
}

set register_pins {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    set iterm [$block findITerm [get_full_name $pin]]
    if {$iterm ne "NULL" && [ungated [$iterm getNet]]} {
        lappend register_pins $iterm
    }
}
foreach pin $sram_gate_pins {
    set gate [$pin getInst]
    set macro_pin ""
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set macro_pin $iterm
        }
    }
    lassign [pin_center $macro_pin] x y
    set nearest ""
    foreach iterm $register_pins {
        lassign [pin_center $iterm] register_x register_y
        set distance [expr {abs($register_x - $x) + abs($register_y - $y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $iterm
            set nearest_distance $distance
        }
    }
    set leaf [[driver_of [$nearest getNet]] getInst]
    set branch [[$leaf findITerm A] getNet]
    set levels [sram_clock_levels [[$macro_pin getInst] getName]]
    for {set level 0} {$level < $levels} {incr level} {
        set parent [driver_of $branch]
        if {$parent eq "" || ![string match BUF* [[[$parent getInst] getMaster] getName]]} {
            fail "the tree above [$branch getName] has fewer than $levels levels"
        }
        set branch [[[$parent getInst] findITerm A] getNet]
    }
    # Above the leaves, the gate hangs from a tap buffer beside the branch's driver, so that the long wire to the
    # gate loads the tap and not the branch, whose other registers would otherwise be clocked later.
    if {$levels > 0} {
        set tap_name "[$gate getName]_tap"
        set tap [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SRAM_CLOCK_TAP)] $tap_name]
        [$tap findITerm A] connect $branch
        set tap_net [odb::dbNet_create $block "${tap_name}_net"]
        $tap_net setSigType CLOCK
        [$tap findITerm Y] connect $tap_net
        $tap setLocation {*}[[[driver_of $branch] getInst] getLocation]
        $tap setPlacementStatus PLACED
        set_dont_touch [get_cells $tap_name]
        set branch $tap_net
        lappend sram_taps [list $tap_name [[$macro_pin getInst] getName]]
    }
    $pin connect $branch
    $gate swapMaster [[ord::get_db] findMaster $::env(SRAM_CLOCK_GATE)]
    puts "[$gate getName] for [[$macro_pin getInst] getName] under [$branch getName], beside [[$nearest getInst] getName]"
}

# A tree level's delay differs from branch to branch, so a fixed count of levels can leave an SRAM too little
# ahead of the registers. With SRAM_CLOCK_OFFSET_AIM (least offset in ps at SS, then at FF, on placement
# estimates), a tap whose SRAM falls short moves up the tree a level at a time.
if {$::env(SRAM_CLOCK_OFFSET_AIM) ne ""} {
    source $::env(FLOW_DIR)/sram_offsets.tcl
    lassign $::env(SRAM_CLOCK_OFFSET_AIM) aim_slow aim_fast
    # The mean register arrival is taken on the built tree, as the port budgets are below.
    set ::clock_tree_built 1
    read_constraints $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
    foreach pass {1 2 3 4} {
        estimate_parasitics -placement
        set moved 0
        foreach entry $sram_taps {
            lassign $entry tap_name macro_name
            set short 0
            foreach corner {slow fast} aim [list $aim_slow $aim_fast] {
                set offset [expr {[mean_clock_arrival clk $corner] - [sram_clock_arrival [get_pins $macro_name/clk] $corner]}]
                puts [format "pass %d: %s offset %.1f ps at %s" $pass $macro_name $offset $corner]
                if {$offset < $aim} {
                    set short 1
                }
            }
            if {!$short} continue
            set tap [$block findInst $tap_name]
            set parent [driver_of [[$tap findITerm A] getNet]]
            if {$parent eq "" || ![string match BUF* [[[$parent getInst] getMaster] getName]]} {
                fail "no tree level above the tap of $macro_name"
            }
            set up [[[$parent getInst] findITerm A] getNet]
            unset_dont_touch [get_cells $tap_name]
            [$tap findITerm A] disconnect
            [$tap findITerm A] connect $up
            set_dont_touch [get_cells $tap_name]
            $tap setLocation {*}[[$parent getInst] getLocation]
            puts "$tap_name moves up to [$up getName]"
            incr moved
        }
        if {!$moved} break
    }
}

# Small clocks may be left without a tree, which sign-off rejects.
foreach port {clk hclk} {
    set net [[$block findBTerm $port] getNet]
    if {[llength [$net getITerms]] != 1} {
        fail "$port drives [llength [$net getITerms]] pins with no tree between"
    }
}
detailed_placement

# SCAN ORDER
source $::env(FLOW_DIR)/scan_common.tcl
source $::env(FLOW_DIR)/scan_order.tcl
scan_order_chains $build_dir/reports/10_cts_chains.txt
detailed_placement

# PORT BUDGETS ON THE BUILT TREE
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# SETUP REPAIR
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
detailed_placement

# HOLD REPAIR
# Both corners are loaded, so hold is repaired where it is worst. The SRAM inputs' 50 ps hold time comes from
# their Liberty view. Scan hops that miss get their delay cell first.
estimate_parasitics -placement
# A second pass on the new cells' own wires makes too small a cell larger.
foreach pass {1 2} {
    scan_hop_delays $::env(HOLD_MARGIN) $::env(SCAN_DELAY_CELLS)
    detailed_placement
    estimate_parasitics -placement
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement

# SCAN ENABLE
# scan_en's balanced tree, timed and repaired in the shift mode too from here on
source $::env(FLOW_DIR)/scan_enable.tcl

# CHECKS
global_connect
check_supplies
check_constrained_on_tree

# Registers at the ports must stay within the sign-off's port skew of their clock's mean arrival, which is
# 5% of the period, and never under 30 ps.
proc is_register {inst} {
    expr {[$inst findITerm CLK] ne "NULL"}
}

proc port_registers {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    set seen [dict create]
    set found {}
    set nets [list [$bterm getNet]]
    set inward [expr {[$bterm getIoType] eq "INPUT"}]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] == $inward} continue
            set inst [$iterm getInst]
            if {[dict exists $seen $inst] || [[$inst getMaster] isBlock]} continue
            dict set seen $inst 1
            if {[is_register $inst]} {
                lappend found $inst
                continue
            }
            foreach other [$inst getITerms] {
                if {[$other isOutputSignal] != $inward || [$other getNet] eq "NULL"} continue
                if {[$other getSigType] in {POWER GROUND}} continue
                lappend nets [$other getNet]
            }
        }
    }
    return $found
}

proc clock_arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
        fail "no rising clock arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2.0}
}

set reports $build_dir/reports
set report [open $reports/10_cts_port_skew.txt w]
set port_groups {clk {s_valid s_data* ev_valid* ev_data*} hclk {ahb_* hresetn}}
dict for {clock patterns} $port_groups {
    set period [get_property [get_clocks $clock] period]
    set allowed [expr {max(0.05 * $period, 30.0)}]
    set registers {}
    foreach port [get_ports $patterns] {
        lappend registers {*}[port_registers [get_full_name $port]]
    }
    set registers [lsort -unique $registers]
    foreach corner {slow fast} {
        set mean [mean_clock_arrival $clock $corner]
        set worst 0.0
        set worst_name ""
        foreach inst $registers {
            set offset [expr {abs([clock_arrival [get_pins [$inst getName]/CLK] $corner] - $mean)}]
            if {$offset > $worst} {
                set worst $offset
                set worst_name [$inst getName]
            }
        }
        puts $report [format "%s %s: %d port registers, mean %.1f ps, worst %.1f ps off (%s), allowed %.1f ps" \
            $clock $corner [llength $registers] $mean $worst $worst_name $allowed]
        if {$worst > $allowed} {
            close $report
            fail "port register $worst_name is [format %.1f $worst] ps off the mean arrival of $clock at $corner"
        }
    }
}
foreach inst [macro_insts] {
    set name [$inst getName]
    foreach corner {slow fast} {
        puts $report [format "%s/clk %s: %.1f ps, clk mean %.1f ps" $name $corner \
            [clock_arrival [get_pins $name/clk] $corner] [mean_clock_arrival clk $corner]]
    }
}
close $report

# REPORTS
estimate_parasitics -placement
report_clock_skew > $reports/10_cts_skew.txt
report_clock_latency -scenes slow > $reports/10_cts_clock.txt
report_clock_latency -scenes fast >> $reports/10_cts_clock.txt
report_worst_slack -max > $reports/10_cts_slack.txt
report_tns >> $reports/10_cts_slack.txt
report_worst_slack -min >> $reports/10_cts_slack.txt
report_tns -min >> $reports/10_cts_slack.txt
foreach corner {slow fast} {
    report_checks -path_delay min_max -scenes $corner -format slack_only >> $reports/10_cts_slack.txt
}
report_design_area >> $reports/10_cts_slack.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/10_cts_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $reports/10_cts_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/10_cts_limits.txt
report_cell_usage > $reports/10_cts_cells.txt

# SRAM CLOCK OFFSETS
source $::env(FLOW_DIR)/sram_offsets.tcl
set outside [sram_offsets_outside $reports/10_cts_sram_offsets.txt]
if {[llength $outside]} {
    fail "SRAM clock offset: [join $outside {; }] (SRAM_OFFSET_WINDOWS)"
}

save_checkpoint 10_cts
