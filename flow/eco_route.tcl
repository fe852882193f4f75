source $::env(FLOW_DIR)/corners.tcl
load_checkpoint 3_connect
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
check_constrained_on_tree

set block [ord::get_db_block]
set reports $build_dir/reports
source $::env(FLOW_DIR)/eco_common.tcl

# TOUCHED NETS
# Nets whose pins changed lose their old wires and are routed again with the new ones. Repair waits for the next
# stage, where every net has extracted wires.
set touched [touched_nets]
set rewired 0
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rewired
    }
}
puts "[llength $touched] touched nets, $rewired of them lose their wires; [llength [new_cells]] new cells"

# GLOBAL ROUTE
set_routing_layers -signal M2-M7 -clock M4-M7
set_routing_adjustments
global_route -start_incremental
file delete $reports/4_route_congestion.rpt
checked_global_route -end_incremental -congestion_report_file $reports/4_route_congestion.rpt -verbose

# DETAILED ROUTE
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $reports/4_route_drc.rpt -droute_end_iter 64 -verbose 1
set_thread_count $::env(THREADS)
set antenna_violations [check_antennas -report_file $reports/4_route_antenna.txt]
if {$antenna_violations > 0} {
    fail "$antenna_violations antenna violations after detailed routing"
}

save_checkpoint 4_route
