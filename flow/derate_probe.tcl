source $::env(FLOW_DIR)/corners.tcl
load_checkpoint final
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/11_route.spef
}

# PATHS
# The worst setup path at SS, the worst hold path at FF and an SRAM read are reported with the SDC's derates and
# again after they are taken off, so the report shows whether the session applies them.
set setup_path [lindex [find_timing_paths -path_delay max -scenes slow -group_path_count 1 -sort_by_slack] 0]
set setup_from [get_property $setup_path startpoint]
set setup_to [get_property $setup_path endpoint]
set hold_path [lindex [find_timing_paths -path_delay min -scenes fast -group_path_count 1 -sort_by_slack] 0]
set hold_from [get_property $hold_path startpoint]
set hold_to [get_property $hold_path endpoint]
set sram [[lindex [macro_insts] 0] getName]
set sram_output [lindex [get_pins -of_objects [get_cells $sram] -filter "direction == output"] 0]
set sram_pin [get_full_name $sram_output]

proc slack_of {delay from to scene} {
    get_property [lindex [find_timing_paths -path_delay $delay -scenes $scene -from $from -to $to] 0] slack
}

proc sram_read_delay {output name} {
    with_output_to_variable text {report_checks -path_delay max -scenes slow -through $output -format full -digits 2}
    foreach line [split $text "\n"] {
        if {[regexp {^\s*([-\d.]+)\s+[-\d.]+\s+[\^v]\s+(\S+)} $line -> delay pin] && $pin eq $name} {
            return $delay
        }
    }
    fail "no arc to $name in the SRAM read path"
}

set report [open $build_dir/reports/derate_probe.txt w]
foreach state {derated plain} {
    if {$state eq "plain"} {
        unset_timing_derate
    }
    puts $report [format "%-8s setup at SS, %s to %s: %.2f ps" $state [get_full_name $setup_from] \
        [get_full_name $setup_to] [slack_of max $setup_from $setup_to slow]]
    puts $report [format "%-8s hold at FF, %s to %s: %.2f ps" $state [get_full_name $hold_from] \
        [get_full_name $hold_to] [slack_of min $hold_from $hold_to fast]]
    puts $report [format "%-8s SRAM clock to %s at SS: %s ps" $state $sram_pin [sram_read_delay $sram_output $sram_pin]]
}
close $report
