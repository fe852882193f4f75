# One corner a session: with both corners loaded, the fast model takes the slow clock-to-output.
if {$::env(VIEW_CORNER) eq "ff"} {
    set ::env(LIB_FILES) $::env(FAST_LIB_FILES)
}
source $::env(FLOW_DIR)/common.tcl
load_checkpoint final
read_spef $::env(VIEW_SPEF)

# The port budgets count from the clock arrival on the extracted tree, so the wires are read first.
set ::clock_tree_built 1
read_constraints $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

write_timing_model -library_name ${design_top}_$::env(VIEW_CORNER) -cell_name $design_top $::env(VIEW_FILE)
