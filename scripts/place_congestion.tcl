# Ideal clocks, as at placement; the route stage's layers and their adjustments.
source [file dirname [info script]]/../flow/read_corners.tcl
source [file dirname [info script]]/../flow/path_report.tcl
set out $::env(FLOW_OUT)
file mkdir $out

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.20

# GLOBAL ROUTE
# The placement is judged, not repaired, so the route may end with overflow.
global_route -congestion_report_file $out/congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing

# REPORTS
write_path_report $out/paths.txt
report_checks -path_delay max -scene slow -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $out/setup_paths.txt
with_output_to_variable summary {
    report_worst_slack -max -digits 1
    report_tns -max -digits 1
}
set file [open $out/slack.txt w]
puts -nonewline $file $summary
close $file
