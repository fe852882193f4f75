source $::env(FLOW_DIR)/corners.tcl
read_def $build_dir/2_route.def
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
check_constrained_on_tree

set block [ord::get_db_block]
set reports $build_dir/reports
check_placement
check_supplies
set antenna_violations [check_antennas -report_file $reports/3_final_antenna.txt]
if {$antenna_violations > 0} {
    fail "$antenna_violations antenna violations on the routed change"
}

write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells $::env(FILL_CELLS) $build_dir/final.v

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/final.spef
}
source $::env(FLOW_DIR)/eco_common.tcl
report_stage 3_final_extracted
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/3_final_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $reports/3_final_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_final_limits.txt
report_clock_skew > $reports/3_final_skew.txt
report_clock_latency -scenes slow > $reports/3_final_clock.txt
report_clock_latency -scenes fast >> $reports/3_final_clock.txt
report_cell_usage > $reports/3_final_cells.txt

# PATHS OF THE CHANGE
# Every path through a used spare, at each corner
set used {}
set file [open $::env(ECO_SPARES_USED)]
while {[gets $file line] >= 0} {
    if {[string match "#*" $line]} continue
    lappend used [lindex $line 0]
}
close $file
set paths $reports/3_final_change_paths.txt
file delete $paths
foreach name $used {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set pin [get_pins $name/[[$iterm getMTerm] getName]]
            foreach corner {slow fast} {
                set kind [expr {$corner eq "slow" ? "max" : "min"}]
                report_checks -through $pin -path_delay $kind -scenes $corner -format full_clock_expanded >> $paths
                set slack [get_property [lindex [find_timing_paths -through $pin -path_delay $kind -scenes $corner] 0] slack]
                puts [format "change path: through %-22s %s %-4s slack %8.1f ps" $name/[[$iterm getMTerm] getName] $corner $kind $slack]
            }
        }
    }
    if {[[$inst getMaster] isSequential]} {
        foreach corner {slow fast} {
            set kind [expr {$corner eq "slow" ? "max" : "min"}]
            report_checks -to [get_pins $name/D] -path_delay $kind -scenes $corner -format full_clock_expanded >> $paths
            set slack [get_property [lindex [find_timing_paths -to [get_pins $name/D] -path_delay $kind -scenes $corner] 0] slack]
            puts [format "change path: to      %-22s %s %-4s slack %8.1f ps" $name/D $corner $kind $slack]
        }
    }
}
