source $::env(FLOW_DIR)/common.tcl
read_db $::env(ECO_START)
read_constraints $::env(SDC_FILE)

set block [ord::get_db_block]
set db [ord::get_db]

# The database keeps the brackets of bus bits escaped in instance and net names.
proc db_name {name} {
    if {[string first "\\\[" $name] >= 0} {
        return $name
    }
    return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
    set inst [$::block findInst [db_name $name]]
    if {$inst eq "NULL"} {
        set inst [$::block findInst $name]
    }
    if {$inst eq "NULL"} {
        fail "the patch names a missing instance $name"
    }
    return $inst
}

proc find_net {name} {
    set net [$::block findNet [db_name $name]]
    if {$net eq "NULL"} {
        set net [$::block findNet $name]
    }
    if {$net eq "NULL"} {
        fail "the patch names a missing net $name"
    }
    return $net
}

proc find_iterm {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        fail "[$inst getName] has no pin $pin"
    }
    return $iterm
}

# START CELLS
set file [open $build_dir/start_cells.txt w]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
        puts $file [$inst getName]
    }
}
close $file

# FUNCTIONAL PATCH
# Each touched net is listed with whether it lost a pin. The route stage takes the wires off a net that lost one,
# and routes the others on from their wires.
set touched [dict create]
proc touch {net lost} {
    set name [$net getName]
    if {![dict exists $::touched $name] || $lost} {
        dict set ::touched $name $lost
    }
}
set added 0
set removed 0
set requests {}
set patch [open $::env(ECO_PATCH)]
while {[gets $patch line] >= 0} {
    if {[string trim $line] eq "" || [string match "#*" $line]} continue
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
        add_inst {
            lassign $words - name master_name
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} {
                fail "no cell $master_name for $name"
            }
            odb::dbInst_create $block $master [db_name $name]
            incr added
        }
        add_net {
            odb::dbNet_create $block [db_name [lindex $words 1]]
        }
        connect {
            lassign $words - inst_name pin net_name
            set iterm [find_iterm [find_inst $inst_name] $pin]
            set old [$iterm getNet]
            if {$old ne "NULL"} {
                touch $old 1
                $iterm disconnect
            }
            set net [find_net $net_name]
            $iterm connect $net
            touch $net 0
        }
        disconnect {
            lassign $words - inst_name pin
            set iterm [find_iterm [find_inst $inst_name] $pin]
            set old [$iterm getNet]
            if {$old ne "NULL"} {
                touch $old 1
                $iterm disconnect
            }
        }
        remove_inst {
            set inst [find_inst [lindex $words 1]]
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                    touch $net 1
                }
            }
            odb::dbInst_destroy $inst
            incr removed
        }
        clock - scan {
            lappend requests $line
        }
        default {
            fail "unknown patch line: $line"
        }
    }
}
close $patch

# Nets that the sweep left without any pin go too.
set emptied 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset touched $name
        odb::dbNet_destroy $net
        incr emptied
    }
}

global_connect
puts "patch: $added cells added, $removed removed, $emptied empty nets removed, [dict size $touched] nets touched, [llength $requests] clock and scan requests"

set file [open $build_dir/touched_nets.txt w]
foreach name [lsort [dict keys $touched]] {
    puts $file "$name [expr {[dict get $touched $name] ? "lost" : "gained"}]"
}
close $file
set file [open $build_dir/requests.txt w]
puts $file [join $requests "\n"]
close $file

save_checkpoint 1_patch
