source $::env(FLOW_DIR)/corners.tcl
load_checkpoint final
read_spef $::env(VIEW_SPEF)

# Mean clock arrival at the registers, which the hand-off SDC adds to its port budgets
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set arrivals [open $::env(VIEW_FILE) w]
foreach clock [lsort [lmap object [all_clocks] {get_name $object}]] {
    foreach corner {slow fast} {
        set arrival [mean_clock_arrival $clock $corner]
        if {$arrival <= 0} {
            fail "no clock arrival for $clock at the $corner corner"
        }
        puts $arrivals [format "%s %s %.3f" $clock $corner $arrival]
    }
}
close $arrivals
