set_thread_count $::env(THREADS)

# LIBRARIES
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
foreach lib $::env(MACRO_LIB_FILES) {
    read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
set_dont_use $::env(DONT_USE_CELLS)
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# DESIGN
read_rtl -top $::env(TOP) {*}$::env(RTL_FILES)

# Registers stay one to one with the RTL and keep their polarity, so that sign-off's checks and the
# equivalence check pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# BUILD
# A later change builds its operators as the run named by SYNTH_LIKE did, so that its netlist can be proved against
# that run's netlist and layout.
set like {}
if {[info exists ::env(SYNTH_LIKE)] && $::env(SYNTH_LIKE) ne ""} {
    set like [list -like $::env(SYNTH_LIKE)]
}
synthesize -effort medium -stages $::env(STAGES_DIR) {*}$like
report_choices > $::env(REPORT_DIR)/synth_choices.txt
report_results > $::env(REPORT_DIR)/synth_results.txt
report_cell_usage > $::env(REPORT_DIR)/synth_cells.txt
report_estimate > $::env(REPORT_DIR)/synth_estimate.txt
write_register_record $::env(REPORT_DIR)/synth_registers.tsv
write_netlist $::env(NETLIST)
