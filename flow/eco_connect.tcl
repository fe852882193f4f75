source $::env(FLOW_DIR)/common.tcl
read_db $::env(ECO_START)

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

# CELLS OF THE START
# Each instance with its master and place, to show afterwards that none was added, removed, resized or moved
proc cell_list {} {
    set lines {}
    foreach inst [$::block getInsts] {
        lassign [$inst getLocation] x y
        lappend lines "[$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getPlacementStatus]"
    }
    return [lsort $lines]
}
set start_cells [cell_list]

# CONNECTIONS
# Each touched net is listed with whether it lost a pin. The route stage takes the wires off a net that lost one,
# and routes the others on from their wires.
set touched [dict create]
proc touch {net lost} {
    set name [$net getName]
    if {![dict exists $::touched $name] || $lost} {
        dict set ::touched $name $lost
    }
}

# Spares and their tie nets are held don't-touch against the repair commands: the hold is lifted for the
# patch and put back afterwards.
set held_objects {}
proc lift {object} {
    if {[$object isDoNotTouch]} {
        lappend ::held_objects $object
        $object setDoNotTouch 0
    }
}

set patch [open $::env(ECO_SPARE_PATCH)]
while {[gets $patch line] >= 0} {
    if {[string trim $line] eq "" || [string match "#*" $line]} continue
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
        add_net {
            set name [db_name [lindex $words 1]]
            if {[$block findNet $name] ne "NULL"} {
                fail "net $name exists already"
            }
            odb::dbNet_create $block $name
        }
        disconnect {
            lassign $words - inst_name pin
            set inst [find_inst $inst_name]
            set iterm [find_iterm $inst $pin]
            set old [$iterm getNet]
            if {$old eq "NULL"} {
                fail "$inst_name/$pin is on no net"
            }
            lift $inst
            lift $old
            touch $old 1
            $iterm disconnect
        }
        connect {
            lassign $words - inst_name pin net_name
            set inst [find_inst $inst_name]
            set iterm [find_iterm $inst $pin]
            if {[$iterm getNet] ne "NULL"} {
                fail "$inst_name/$pin is still on [[$iterm getNet] getName]"
            }
            set net [find_net $net_name]
            lift $inst
            lift $net
            $iterm connect $net
            touch $net 0
        }
        default {
            fail "a metal-only patch has no line like: $line"
        }
    }
}
close $patch

# TIE NETS
# A tie cell whose loads have all been taken leaves its output open, like an unused spare's.
set opened 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers $iterm
        } else {
            incr loads
        }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
        foreach iterm $drivers {
            if {![string match TIE* [[[$iterm getInst] getMaster] getName]]} {
                fail "net $name keeps its driver [[$iterm getInst] getName] and no load"
            }
            lift [$iterm getInst]
            $iterm disconnect
        }
        dict set touched $name removed
        set index [lsearch -exact $held_objects $net]
        if {$index >= 0} {
            set held_objects [lreplace $held_objects $index $index]
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        odb::dbNet_destroy $net
        incr opened
    }
}

# WIRES OF NETS THAT LOST A PIN
# A wire left at the old pin would short the net that took the pin.
dict for {name lost} $touched {
    set net [$block findNet $name]
    if {$lost eq "1" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

foreach object $held_objects {
    $object setDoNotTouch 1
}

if {[cell_list] ne $start_cells} {
    fail "the patch changed a cell, its master or its place"
}
global_connect
set lost [llength [lsearch -all -exact [dict values $touched] 1]]
puts "connect: [dict size $touched] nets touched, $lost of them lost a pin, $opened tie outputs left open; no cell added, removed, resized or moved"

set file [open $build_dir/touched_nets.txt w]
foreach name [lsort [dict keys $touched]] {
    puts $file "$name [dict get {0 gained 1 lost removed removed} [dict get $touched $name]]"
}
close $file

save_checkpoint 1_connect
