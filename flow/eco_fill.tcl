source $::env(FLOW_DIR)/corners.tcl
load_checkpoint 5_repair
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set reports $build_dir/reports
source $::env(FLOW_DIR)/eco_common.tcl

# FILLERS
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
check_supplies

save_checkpoint 6_fill
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells $::env(FILL_CELLS) $build_dir/final.v

# NEW CELLS
set file [open $reports/6_fill_new_cells.txt w]
foreach inst [new_cells] {
    lassign [$inst getLocation] x y
    puts $file [format "%-50s %-24s %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
close $file

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/final.spef
}
report_stage 6_fill_extracted
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/6_fill_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $reports/6_fill_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_fill_limits.txt
report_clock_skew > $reports/6_fill_skew.txt
report_clock_latency -scenes slow > $reports/6_fill_clock.txt
report_clock_latency -scenes fast >> $reports/6_fill_clock.txt
report_cell_usage > $reports/6_fill_cells.txt
