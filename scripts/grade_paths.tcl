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
