source $::env(FLOW_DIR)/common.tcl
load_checkpoint 7_scan_stitch
read_constraints $::env(SDC_FILE)
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use $::env(DONT_USE_CELLS)
check_macros
check_constrained

# SPARE CELLS
source $::env(FLOW_DIR)/spares.tcl

# PLACEMENT REPAIR
pad_cones
# Ports get buffers of their own, and repair builds the buffer trees, scan_en's among them.
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
check_placement

# CHECKS
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set fanout [llength [$scan_enable getITerms]]
if {$fanout > 64} {
    fail "scan_en drives $fanout pins without a buffer tree"
}
global_connect
check_supplies
check_constrained

# REPORTS
set reports $build_dir/reports
estimate_parasitics -placement
report_worst_slack -max > $reports/8_place_slack.txt
report_tns >> $reports/8_place_slack.txt
report_design_area >> $reports/8_place_slack.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/8_place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/8_place_limits.txt
report_cell_usage > $reports/8_place_cells.txt

# Threshold mix, held to the SLVT cap at sign-off
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}
set report [open $reports/8_place_vt.txt w]
puts $report [format "cells %d, SLVT %d (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]
close $report

write_verilog $build_dir/8_place.v
save_checkpoint 8_place
