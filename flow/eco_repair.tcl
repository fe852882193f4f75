source $::env(FLOW_DIR)/corners.tcl
load_checkpoint 4_route
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set reports $build_dir/reports
source $::env(FLOW_DIR)/eco_common.tcl

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/4_route.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/4_route.spef
}
report_stage 5_repair_before
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/5_repair_before_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $reports/5_repair_before_paths.txt

# REPAIR
# Only new cells and new or changed nets may be repaired, and start cells stay locked, because the repair's own
# legalisation would move them otherwise. The nets that a repair changes lose their wires and are routed again.
set new_cells [new_cells]
set touched [touched_nets]
hold_start_cells $new_cells $touched
set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
puts [format "extracted worst slack before repair: setup %.1f ps, hold %.1f ps" $setup $hold]
set pins [dict create]
foreach net [$block getNets] {
    if {![$net isDoNotTouch]} {
        set members {}
        foreach iterm [$net getITerms] {
            lappend members [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        dict set pins [$net getName] [lsort $members]
    }
}
set_routing_layers -signal M2-M7 -clock M4-M7
set_routing_adjustments
global_route -start_incremental
lock_start_cells
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement
unlock_start_cells
set rerouted 0
foreach net [$block getNets] {
    if {[$net isDoNotTouch] || [$net getSigType] in {POWER GROUND}} continue
    set members {}
    foreach iterm [$net getITerms] {
        lappend members [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    set name [$net getName]
    if {![dict exists $pins $name] || [dict get $pins $name] ne [lsort $members]} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr rerouted
    }
}
puts "repair changed $rerouted nets"
file delete $reports/5_repair_congestion.rpt
checked_global_route -end_incremental -congestion_report_file $reports/5_repair_congestion.rpt -verbose
if {$rerouted} {
    set_thread_count $::env(ROUTE_THREADS)
    detailed_route -output_drc $reports/5_repair_drc.rpt -droute_end_iter 64 -verbose 1
    set_thread_count $::env(THREADS)
    set antenna_violations [check_antennas -report_file $reports/5_repair_antenna.txt]
    if {$antenna_violations > 0} {
        fail "$antenna_violations antenna violations after detailed routing"
    }
}

release_start_cells
save_checkpoint 5_repair
