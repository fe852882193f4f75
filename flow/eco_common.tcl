# REPORTS
proc report_stage {name} {
    set file $::build_dir/reports/$name.txt
    report_worst_slack -max > $file
    report_tns >> $file
    report_worst_slack -min >> $file
    report_tns -min >> $file
    foreach corner {slow fast} {
        report_checks -path_delay min_max -scenes $corner -format slack_only >> $file
    }
    report_design_area >> $file
}
