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
# A net that lost a pin loses its wires and global route, since a wire left at the old pin would short the net
# that took the pin. A net that only gained pins keeps them, and the routers go on from its wires: with every
# touched net taken off, the start's global routes already overflowed by 7 tracks and the reroute by 5.
set lost [touched_nets 1]
foreach net $lost {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    foreach guide [$net getGuides] {
        odb::dbGuide_destroy $guide
    }
}
puts "[llength [touched_nets]] touched nets, [llength $lost] of them lose their wires; [llength [new_cells]] new cells"

# GLOBAL ROUTE
set_routing_layers -signal M2-M7 -clock M4-M7
set_routing_adjustments
global_route -start_incremental
file delete $reports/4_route_congestion.rpt
checked_global_route -end_incremental -congestion_report_file $reports/4_route_congestion.rpt -verbose

# DETAILED ROUTE
# New cells stand where start wires pass over free sites. Nets that are still in a violation after the first
# route lose their wires and are routed once more.
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $reports/4_route_drc.rpt -droute_end_iter 64 -verbose 1
set crossing [violation_nets $reports/4_route_drc.rpt]
if {[llength $crossing]} {
    puts "[llength $crossing] nets in violations are routed again: [lrange $crossing 0 9]"
    foreach net $crossing {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    detailed_route -output_drc $reports/4_route_drc_again.rpt -droute_end_iter 64 -verbose 1
    if {[llength [violation_nets $reports/4_route_drc_again.rpt]]} {
        fail "detailed routing left violations ($reports/4_route_drc_again.rpt)"
    }
}
set_thread_count $::env(THREADS)
set antenna_violations [check_antennas -report_file $reports/4_route_antenna.txt]
if {$antenna_violations > 0} {
    fail "$antenna_violations antenna violations after detailed routing"
}

save_checkpoint 4_route
