source $::env(FLOW_DIR)/common.tcl
load_checkpoint $::env(CENSUS_STAGE)
read_constraints $::env(SDC_FILE)
set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement

# ENDPOINTS UNDER THE MARGIN
# One line an endpoint: its worst path's slack in ps, start, end and their clocks.
set out [open $::env(CENSUS_FILE) w]
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $::env(CENSUS_SLACK)]
foreach path $paths {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set start_clock [get_property $path startpoint_clock]
    set end_clock [get_property $path endpoint_clock]
    puts $out [join [list [format %.2f [get_property $path slack]] [get_full_name $start] [get_full_name $end] \
        [expr {$start_clock eq "" ? "-" : [get_full_name $start_clock]}] \
        [expr {$end_clock eq "" ? "-" : [get_full_name $end_clock]}]] "\t"]
}
close $out
puts "census: [llength $paths] endpoints under $::env(CENSUS_SLACK) ps at $::env(CENSUS_STAGE)"
