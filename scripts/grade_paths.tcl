# The tree stands, so the constraints count port budgets from the registers' mean arrival.
set ::clock_tree_built 1
source [file dirname [info script]]/../flow/read_corners.tcl
source [file dirname [info script]]/../flow/clock_arrival.tcl
source [file dirname [info script]]/../flow/path_report.tcl
set_propagated_clock [all_clocks]

# A tree-stage database is timed on placement estimates, a routed one on its own extraction, and
# a sign-off run's slow-corner SPEF where one is given.
set parasitics [expr {[info exists ::env(PATHS_PARASITICS)] ? $::env(PATHS_PARASITICS) : "extract"}]
if {$parasitics eq "placement"} {
    estimate_parasitics -placement
} elseif {$parasitics eq "extract"} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
} else {
    read_spef -corner slow $parasitics
}
# The port budgets count from the register nearest the mean arrival on these wires.
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
write_path_report $::env(PATHS_REPORT)

# REPORT BUSY TO READ DATA
# Revision 1's path from the report engine's busy state on clk to the read-data register's bit 2
# on axil_clk, as one more named path. Revision 0 has no such path, and its line says so.
set busy_state [get_cells {u_report_engine.waiting* u_report_engine.state* u_report_engine.credit*
    u_report_engine.u_stream.rpt_tvalid*}]
set read_data [get_pins -of_objects [get_cells {u_config_regs.u_slave.axil_rdata\[2\]*}] -filter "name == D"]
set path [lindex [find_timing_paths -path_delay max -scene slow -sort_by_slack -from $busy_state -to $read_data] 0]
set report [open $::env(PATHS_REPORT) a]
if {$path eq ""} {
    puts $report [format "%-30s %8s  %s" "report busy to read data" none "no timed path from the busy state to read-data bit 2"]
} else {
    puts $report [format "%-30s %8.1f  %s -> %s" "report busy to read data" [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $report
