source $::env(FLOW_DIR)/corners.tcl
load_checkpoint 10_cts
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
check_constrained_on_tree

set reports $build_dir/reports
source $::env(FLOW_DIR)/scan_common.tcl
source $::env(FLOW_DIR)/scan_order.tcl

proc report_stage {name} {
    set file $::reports/$name.txt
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

# GLOBAL ROUTE
# Signals stay on M2 to M7 and the tree on M4 to M7. M8 and M9 carry only the supply mesh.
set_routing_layers -signal M2-M7 -clock M4-M7
set_routing_adjustments
# The router writes no report when nothing overflows, so a report from an earlier run must not remain.
file delete $reports/11_route_congestion.rpt $reports/11_route_congestion_repaired.rpt
checked_global_route -congestion_report_file $reports/11_route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage 11_route_global

# REPAIR ON GLOBAL ROUTES
# Scan hops that miss hold on the global routes get their delay cell, or a larger one, before hold repair.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
scan_hop_delays $::env(HOLD_MARGIN) $::env(SCAN_DELAY_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement
checked_global_route -end_incremental -congestion_report_file $reports/11_route_congestion_repaired.rpt -verbose
estimate_parasitics -global_routing
report_stage 11_route_repaired
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/11_route_global_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $reports/11_route_global_paths.txt

# ANTENNAS
# The kit's technology LEF states no antenna rules, so none is expected here. ASAP7 has no diode cell, so
# what is found is bridged on a higher layer.
set antenna_violations [check_antennas -report_file $reports/11_route_antenna_global.txt]
if {$antenna_violations > 0} {
    repair_antennas -jumper_only
}

# DETAILED ROUTE
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $reports/11_route_drc.rpt -droute_end_iter 64 -verbose 1
set_thread_count $::env(THREADS)
set antenna_violations [check_antennas -report_file $reports/11_route_antenna.txt]
if {$antenna_violations > 0} {
    fail "$antenna_violations antenna violations after detailed routing"
}

# FILLERS
# Plain fillers only: decap cells put in after routing can break spacing to the wires.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
check_supplies

# The router's patches are lost at extraction, so the layout is written first.
save_checkpoint 11_route
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells $::env(FILL_CELLS) $build_dir/final.v

# TIMING ON EXTRACTED WIRES
# The kit has one set of extraction rules, so both corners read the same file.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/11_route.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/11_route.spef
}
report_stage 11_route_extracted
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/11_route_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $reports/11_route_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/11_route_limits.txt
report_clock_skew > $reports/11_route_skew.txt
report_clock_latency -scenes slow > $reports/11_route_clock.txt
report_clock_latency -scenes fast >> $reports/11_route_clock.txt
report_cell_usage > $reports/11_route_cells.txt

# SRAM CLOCK OFFSETS
# The checkpoint and final views are already written, and make would take them as done, so they are removed
# before the stage fails.
source $::env(FLOW_DIR)/sram_offsets.tcl
set outside [sram_offsets_outside $reports/11_route_sram_offsets.txt]
if {[llength $outside]} {
    file delete $build_dir/11_route.odb $build_dir/11_route.def $build_dir/11_route.spef \
        $build_dir/final.odb $build_dir/final.def $build_dir/final.v
    fail "SRAM clock offset: [join $outside {; }] (SRAM_OFFSET_WINDOWS)"
}

# SHIFT HOLD ON EXTRACTED WIRES
# The tree stage repairs hold in the shift mode on placement estimates. Here the shift SDC is timed again on this
# stage's extraction, at both corners, and a miss fails the stage. As in the tree stage, naming the session's mode
# func drops its constraints, which are read again, and the shift mode gets a slow and a fast scene of its own.
set macro_libs [lsort -unique [lmap lib [get_libs fakeram*] {get_property $lib filename}]]
set slow_libs {}
foreach lib [get_libs *] {
    set file [get_property $lib filename]
    if {$file ni $::env(FAST_LIB_FILES) && $file ni $macro_libs && $file ni $slow_libs} {
        lappend slow_libs $file
    }
}
set_mode func
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_mode shift
define_scene shift_slow -mode shift -liberty [concat $slow_libs $macro_libs]
define_scene shift_fast -mode shift -liberty [concat $::env(FAST_LIB_FILES) $macro_libs]
foreach scene {shift_slow shift_fast} {
    read_spef -corner $scene $build_dir/11_route.spef
}
read_constraints $::env(SDC_SHIFT)
set_propagated_clock [all_clocks]

set report [open $reports/11_route_shift_hold.txt w]
set missed {}
foreach scene {shift_slow shift_fast} {
    set paths [find_timing_paths -path_delay min -scenes $scene -group_path_count 1000 -endpoint_path_count 1 \
                   -slack_max 0]
    set worst [find_timing_paths -path_delay min -scenes $scene -group_path_count 1 -endpoint_path_count 1]
    if {![llength $worst]} {
        close $report
        fail "no hold path in the shift mode at $scene"
    }
    set path [lindex $worst 0]
    puts $report [format "%s: worst hold slack %.1f ps, %s to %s, %d ends missing" $scene [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
        [llength $paths]]
    foreach path $paths {
        puts $report [format "  %.1f ps %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
        lappend missed [get_full_name [get_property $path endpoint]]
    }
}
close $report
puts [exec cat $reports/11_route_shift_hold.txt]
if {[llength $missed]} {
    file delete $build_dir/11_route.odb $build_dir/11_route.def $build_dir/11_route.spef \
        $build_dir/final.odb $build_dir/final.def $build_dir/final.v
    fail "[llength $missed] hold checks miss in the shift mode on the extracted layout"
}
