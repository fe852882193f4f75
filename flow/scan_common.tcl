# FANOUT TREES
# A register's loads are the pins that its output reaches through buffers and inverters. Parity 1 marks a
# load that sees the register's Q rather than its QN.
# Repair may also put a clock inverter (CKINVDC) on a data net.
proc is_repeater {inst} {
    regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]
}

proc fanout_tree {net {parity 0}} {
    set loads {}
    set ports {}
    set repeaters {}
    set nets [list $net]
    foreach bterm [$net getBTerms] {
        lappend ports [list $bterm $parity]
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [$iterm getSigType] in {POWER GROUND}} continue
        set inst [$iterm getInst]
        if {![is_repeater $inst]} {
            lappend loads [list $iterm $parity]
            continue
        }
        lappend repeaters $inst
        set next_parity [expr {[regexp {^(INV|CKINV)} [[$inst getMaster] getName]] ? 1 - $parity : $parity}]
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            lassign [fanout_tree [$output getNet] $next_parity] more_loads more_ports more_repeaters more_nets
            lappend loads {*}$more_loads
            lappend ports {*}$more_ports
            lappend repeaters {*}$more_repeaters
            lappend nets {*}$more_nets
        }
    }
    list $loads $ports $repeaters $nets
}

proc is_scan_in {iterm} {
    expr {[[$iterm getMTerm] getName] eq "SI"}
}

proc scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
            lappend flops $inst
        }
    }
    return $flops
}

# SCAN CHAINS
# Follows every chain from its scan_in port, through buffers, to its scan_out port, and fails unless each
# hop reaches exactly one next SI pin, without inversion, and every scan flop is on a chain.
proc check_chains {report_file} {
    set block [ord::get_db_block]
    set report [open $report_file w]
    set total 0
    set chain 0
    while {[set port [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
        set net [$port getNet]
        set length 0
        while 1 {
            lassign [fanout_tree $net] loads ports
            set next {}
            foreach load $loads {
                if {[is_scan_in [lindex $load 0]]} {
                    lappend next $load
                }
            }
            foreach item $ports {
                if {[string match scan_out* [[lindex $item 0] getName]]} {
                    lappend next $item
                }
            }
            if {[llength $next] != 1} {
                fail "chain $chain breaks after $length flops: [llength $next] next scan pins"
            }
            lassign [lindex $next 0] next_pin parity
            if {$parity} {
                fail "chain $chain inverts between flops after $length flops"
            }
            if {[string match *BTerm* $next_pin]} {
                if {[$next_pin getName] ne "scan_out\[$chain\]"} {
                    fail "chain $chain ends on [$next_pin getName]"
                }
                break
            }
            incr length
            if {$length > 100000} {
                fail "chain $chain loops"
            }
            set net [[[$next_pin getInst] findITerm QN] getNet]
        }
        puts $report "chain $chain: $length flops"
        incr total $length
        incr chain
    }
    set flops [llength [scan_flops]]
    puts $report "$total of $flops scan flops on $chain chains"
    close $report
    if {$total != $flops} {
        fail "[expr {$flops - $total}] scan flops are on no chain"
    }
}
