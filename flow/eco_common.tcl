# START AND NEW CELLS
# The patch stage lists the start's cells, so that later stages know the patch's cells and the repair's buffers.
proc start_cell_names {} {
    if {![info exists ::start_names]} {
        set ::start_names [dict create]
        set file [open $::build_dir/start_cells.txt]
        while {[gets $file name] >= 0} {
            dict set ::start_names $name 1
        }
        close $file
    }
    return $::start_names
}

proc new_cells {} {
    set names [start_cell_names]
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $names [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
            lappend cells $inst
        }
    }
    return $cells
}

# Nets whose pins the patch and the connect stage changed, or only those that lost a pin
proc touched_nets {{lost_only 0}} {
    set nets [dict create]
    foreach name [list $::build_dir/touched_nets.txt $::build_dir/touched_nets_connect.txt] {
        set file [open $name]
        while {[gets $file line] >= 0} {
            lassign $line net_name kind
            set net [[ord::get_db_block] findNet $net_name]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            if {!$lost_only || $kind eq "lost"} {
                dict set nets $net 1
            }
        }
        close $file
    }
    return [dict keys $nets]
}

# REPAIR SCOPE
# Start cells, and start nets that the patch left alone, are marked don't-touch for the repair commands.
proc hold_start_cells {new_cells touched} {
    set free [dict create]
    foreach inst $new_cells {
        dict set free $inst 1
    }
    set free_nets [dict create]
    foreach net $touched {
        dict set free_nets $net 1
    }
    foreach inst $new_cells {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                dict set free_nets $net 1
            }
        }
    }
    set ::held_cells 0
    set ::held_nets 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $free $inst]} {
            $inst setDoNotTouch 1
            incr ::held_cells
        }
    }
    foreach net [[ord::get_db_block] getNets] {
        if {![dict exists $free_nets $net] && [$net getSigType] ni {POWER GROUND}} {
            $net setDoNotTouch 1
            incr ::held_nets
        }
    }
    puts "repair scope: $::held_cells cells and $::held_nets nets held"
}

proc release_start_cells {} {
    foreach inst [[ord::get_db_block] getInsts] {
        $inst setDoNotTouch 0
    }
    foreach net [[ord::get_db_block] getNets] {
        $net setDoNotTouch 0
    }
}

# Start cells are locked around each legalisation, so that only new cells move.
proc lock_start_cells {} {
    set names [start_cell_names]
    set ::start_status [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $names [$inst getName]] && ![$inst isFixed]} {
            dict set ::start_status $inst [$inst getPlacementStatus]
            $inst setPlacementStatus LOCKED
        }
    }
}

proc unlock_start_cells {} {
    dict for {inst status} $::start_status {
        $inst setPlacementStatus $status
    }
}

# REPORTS
proc report_stage {name} {
    set file $::build_dir/reports/$name.txt
    report_worst_slack -max > $file
    report_tns >> $file
    report_worst_slack -min >> $file
    report_tns -min >> $file
    foreach corner {slow fast} {
        report_checks -path_delay min_max -scenes $corner -format slack_only >> $file
    }
    report_design_area >> $file
}

# Detailed routing starts only from a global route within the overflow limit.
proc checked_global_route {args} {
    utl::redirectStringBegin
    global_route {*}$args
    set log [utl::redirectStringEnd]
    puts -nonewline $log
    if {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $log -> overflow]} {
        fail "no congestion report from global routing"
    }
    puts "global route overflow: $overflow tracks"
    if {$overflow > $::env(ROUTE_OVERFLOW_LIMIT)} {
        fail "global routing left $overflow tracks of overflow, over the limit of $::env(ROUTE_OVERFLOW_LIMIT)"
    }
}

# Nets named in a detailed route's violation report
proc violation_nets {report} {
    set nets [dict create]
    set file [open $report]
    while {[gets $file line] >= 0} {
        foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
            set net [[ord::get_db_block] findNet $name]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set nets $net 1
            }
        }
    }
    close $file
    return [dict keys $nets]
}
