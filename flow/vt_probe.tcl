source $::env(FLOW_DIR)/corners.tcl
load_checkpoint final
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/11_route.spef
}

proc vt_count {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match *_SL [[$inst getMaster] getName]] && ![string match FILLER* [[$inst getMaster] getName]]} {
            incr count
        }
    }
    return $count
}

# THRESHOLD RECOVERY
# Each SLVT cell whose worst setup slack at the slow corner is above VT_PROBE_MARGIN goes to the LVT cell of the
# same name and footprint, so no wire moves. The timer then shows what the whole swap cost.
set before [vt_count]
set kept $::env(VT_PROBE_MARGIN)
set db [ord::get_db]
set swaps {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match *_SL $master] || [string match FILLER* $master] || [$inst isDoNotTouch]} continue
    set slack ""
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
        set value [get_property $pin slack_max]
        if {$value eq "" || $value eq "INF"} continue
        if {$slack eq "" || $value < $slack} {
            set slack $value
        }
    }
    if {$slack eq "" || $slack <= $kept} continue
    set lvt [$db findMaster [string range $master 0 end-3]_L]
    if {$lvt eq "NULL"} continue
    lappend swaps [list $inst $lvt]
}
foreach swap $swaps {
    lassign $swap inst lvt
    $inst swapMaster $lvt
}
set after [vt_count]
set report [open $build_dir/reports/vt_probe.txt w]
puts $report "SLVT cells: $before before, $after after"
puts $report "worst setup slack kept in hand: [format %.1f $kept] ps"
set setup [get_property [lindex [find_timing_paths -path_delay max -scenes slow -group_path_count 1] 0] slack]
set hold [get_property [lindex [find_timing_paths -path_delay min -scenes fast -group_path_count 1] 0] slack]
puts $report [format "after: setup %.1f ps at the slow corner, hold %.1f ps at the fast corner" $setup $hold]
close $report
check_placement
write_def $::env(VT_PROBE_DEF)
