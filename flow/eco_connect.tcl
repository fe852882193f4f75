source $::env(FLOW_DIR)/common.tcl
load_checkpoint 2_place

set block [ord::get_db_block]

proc db_name {name} {
    if {[string first "\\\[" $name] >= 0} {
        return $name
    }
    return [string map {[ \\[ ] \\]} $name]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    lassign [centre $a] ax ay
    lassign [centre $b] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# The clock port behind a clock pin, through tree buffers and, unless told otherwise, clock gates
proc clock_source {net {through_gates 1}} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            if {!$through_gates} {
                return ""
            }
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# The nearest start cell whose pin matches, and that pin's net
proc nearest_net {inst pattern pin {source ""}} {
    set best ""
    set best_distance 0
    foreach other [$::block getInsts] {
        if {[dict exists $::new_cells $other] || [string match spare_* [$other getName]]} continue
        if {![string match $pattern [[$other getMaster] getName]]} continue
        set iterm [$other findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        if {$source ne ""} {
            set driver [driver_of $net]
            if {$driver eq "" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} continue
            if {[clock_source $net 0] ne $source} continue
        }
        set gap [distance $inst $other]
        if {$best eq "" || $gap < $best_distance} {
            set best $net
            set best_distance $gap
        }
    }
    if {$best eq ""} {
        fail "no start cell near [$inst getName] has $pin on a usable net"
    }
    return $best
}

set new_cells [dict create]
set patch_cells [dict create]
set file [open $::env(ECO_PATCH)]
while {[gets $file line] >= 0} {
    if {[regexp {^add_inst\s+(\S+)} $line -> name]} {
        set inst [$block findInst [db_name $name]]
        dict set new_cells $inst 1
    }
}
close $file

set requests {}
set file [open $build_dir/requests.txt]
while {[gets $file line] >= 0} {
    if {[string trim $line] ne ""} {
        lappend requests [regexp -all -inline {\S+} $line]
    }
}
close $file

set touched [dict create]
proc touch {net lost} {
    set name [$net getName]
    if {![dict exists $::touched $name] || $lost} {
        dict set ::touched $name $lost
    }
}

# The synthesised netlist's net names can repeat the start's, so a gated clock net gets a name of its own.
proc gated_net_name {source} {
    return [db_name eco1_clock[string map {. _ / _} $source]]
}

# CLOCKS
# A clock gate output that the patch adds drives a net of its own. A pin on a port clock takes the leaf net of
# the nearest start cell of that clock whose pin hangs directly on the tree, so that the new sink adds no level.
foreach request $requests {
    lassign $request kind name pin source
    if {$kind ne "clock"} continue
    set inst [$block findInst [db_name $name]]
    set iterm [$inst findITerm $pin]
    if {[$iterm isOutputSignal]} {
        set net [$block findNet [gated_net_name $source]]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block [gated_net_name $source]]
        }
        if {[driver_of $net] ne ""} {
            fail "[$inst getName]/$pin: [$net getName] already has a driver"
        }
        $iterm connect $net
        $net setSigType CLOCK
    }
}
# Pins on a port clock come first, so that a new gate is on the tree before its flops are traced.
proc by_port {a b} {
    set a_port [expr {[$::block findBTerm [lindex $a 3]] ne "NULL"}]
    set b_port [expr {[$::block findBTerm [lindex $b 3]] ne "NULL"}]
    return [expr {$b_port - $a_port}]
}
foreach request [lsort -command by_port $requests] {
    lassign $request kind name pin source
    if {$kind ne "clock"} continue
    set inst [$block findInst [db_name $name]]
    set iterm [$inst findITerm $pin]
    if {[$iterm isOutputSignal]} continue
    if {[$block findBTerm $source] ne "NULL"} {
        set net [nearest_net $inst ICG* CLK $source]
        set flop_net [nearest_net $inst SDFH* CLK $source]
        if {[distance $inst [[driver_of $flop_net] getInst]] < [distance $inst [[driver_of $net] getInst]]} {
            set net $flop_net
        }
    } else {
        set net [$block findNet [gated_net_name $source]]
        if {$net eq "NULL" || [driver_of $net] eq ""} {
            fail "[$inst getName]/$pin: no new clock gate drives $source"
        }
    }
    $iterm connect $net
    touch $net 0
    puts "clock: [$inst getName]/$pin on [$net getName] ([clock_source $net])"
}

# SCAN ENABLE
# New scan flops and clock gates take the scan enable branch of the nearest start cell of their kind.
foreach request $requests {
    lassign $request kind name pin source
    if {$kind ne "scan" || $pin ne "SE"} continue
    set inst [$block findInst [db_name $name]]
    set net [nearest_net $inst [string range [[$inst getMaster] getName] 0 3]* SE]
    [$inst findITerm SE] connect $net
    touch $net 0
}

# SCAN CHAIN
# The new flops go into the chain link nearest to them, between two start flops of their clock, in an order
# that walks from the link's first flop to its second.
proc chain_of {flop} {
    set net [[$flop findITerm SI] getNet]
    set position 0
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
                return [list $chain $position]
            }
        }
        set driver [driver_of $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            incr position
            set net [[$inst findITerm SI] getNet]
        } else {
            set net [[$inst findITerm A] getNet]
        }
    }
    fail "[$flop getName] traces back to no scan input"
}

set chained {}
foreach request $requests {
    lassign $request kind name pin source
    if {$kind eq "scan" && $pin eq "SI"} {
        lappend chained [$block findInst [db_name $name]]
    }
}
if {[llength $chained]} {
    set domain [clock_source [[[lindex $chained 0] findITerm CLK] getNet]]
    set centre_x 0
    set centre_y 0
    foreach flop $chained {
        if {[clock_source [[$flop findITerm CLK] getNet]] ne $domain} {
            fail "new flops of more than one clock: [$flop getName]"
        }
        lassign [centre $flop] x y
        incr centre_x $x
        incr centre_y $y
    }
    set centre_x [expr {$centre_x / [llength $chained]}]
    set centre_y [expr {$centre_y / [llength $chained]}]

    set successor ""
    foreach other [$block getInsts] {
        if {[dict exists $new_cells $other] || ![string match SDFH* [[$other getMaster] getName]]} continue
        if {[clock_source [[$other findITerm CLK] getNet]] ne $domain} continue
        lassign [centre $other] x y
        set gap [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
        if {$successor eq "" || $gap < $best_gap} {
            set successor $other
            set best_gap $gap
        }
    }
    lassign [chain_of $successor] chain position
    set link_net [[$successor findITerm SI] getNet]

    set order {}
    set previous [[driver_of $link_net] getInst]
    set left $chained
    while {[llength $left]} {
        set best_index 0
        set best_gap -1
        for {set index 0} {$index < [llength $left]} {incr index} {
            set gap [distance $previous [lindex $left $index]]
            if {$best_gap < 0 || $gap < $best_gap} {
                set best_index $index
                set best_gap $gap
            }
        }
        set previous [lindex $left $best_index]
        lappend order $previous
        set left [lreplace $left $best_index $best_index]
    }

    [$successor findITerm SI] disconnect
    touch $link_net 1
    set feed $link_net
    foreach flop $order {
        [$flop findITerm SI] connect $feed
        touch $feed 0
        set feed [[$flop findITerm QN] getNet]
        if {$feed eq "NULL"} {
            set feed [odb::dbNet_create $block "[$flop getName]_scan"]
            [$flop findITerm QN] connect $feed
        }
    }
    [$successor findITerm SI] connect $feed
    touch $feed 0
    puts "scan: [llength $order] flops into chain $chain ahead of [$successor getName], flop $position of the chain"

    # CHAIN REPORT
    set lengths [dict create]
    set report [open $::env(ECO_CHAIN_REPORT)]
    while {[gets $report line] >= 0} {
        if {[regexp {^chain (\d+): (\d+) flops} $line -> number length]} {
            dict set lengths $number $length
        }
    }
    close $report
    dict incr lengths $chain [llength $order]
    set total 0
    set file [open $build_dir/reports/3_connect_chains.txt w]
    foreach number [lsort -integer [dict keys $lengths]] {
        puts $file "chain $number: [dict get $lengths $number] flops"
        incr total [dict get $lengths $number]
    }
    puts $file "$total of $total scan flops on [dict size $lengths] chains"
    close $file
}

# Every new pin must now be on a net.
foreach inst [dict keys $new_cells] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL" && ![$iterm isOutputSignal]} {
            fail "[$inst getName]/[[$iterm getMTerm] getName] is open"
        }
    }
}

set file [open $build_dir/touched_nets_connect.txt w]
foreach name [lsort [dict keys $touched]] {
    puts $file "$name [expr {[dict get $touched $name] ? "lost" : "gained"}]"
}
close $file

save_checkpoint 3_connect
