source [file dirname [info script]]/path_report.tcl

# STAGE REPORTS
# Setup at the slow corner, hold at the fast one, the clock trees at both, the limits, and the
# failing endpoints by unit with the named paths.
proc write_reports {folder} {
    file mkdir $folder
    report_checks -path_delay max -scene slow -group_path_count 10 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 > $folder/setup_paths.txt
    report_checks -path_delay min -scene fast -group_path_count 10 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 > $folder/hold_paths.txt
    report_checks -path_delay max -scene slow -group_path_count 100 -format end -digits 1 > $folder/setup_ends.txt
    report_checks -path_delay min -scene fast -group_path_count 100 -format end -digits 1 > $folder/hold_ends.txt
    with_output_to_variable summary {
        report_worst_slack -max -digits 1
        report_tns -max -digits 1
        report_worst_slack -min -digits 1
        report_tns -min -digits 1
    }
    set file [open $folder/slack.txt w]
    puts -nonewline $file $summary
    close $file
    report_clock_latency -scenes slow -digits 1 > $folder/clock_latency_slow.txt
    report_clock_latency -scenes fast -digits 1 > $folder/clock_latency_fast.txt
    report_clock_skew -scenes slow -digits 1 > $folder/clock_skew_slow.txt
    report_clock_skew -hold -scenes fast -digits 1 > $folder/clock_skew_fast.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes {slow fast} > $folder/electrical.txt
    report_design_area > $folder/area.txt
    write_path_report $folder/paths.txt
}
