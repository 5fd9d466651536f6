# The tree stands, so the constraints count port budgets from the registers' mean arrival.
set ::clock_tree_built 1
source [file dirname [info script]]/read_corners.tcl
source [file dirname [info script]]/reports.tcl
set out $::env(FLOW_OUT)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# HOLD IN SCAN SHIFT
# Shift bypasses the reset synchronisers and times the reset ports as data of their clocks, so
# hold on those paths is repaired under the shift constraints, which this session reads in place
# of the functional ones. Setup in shift has ten times the functional period.
repair_timing -hold -hold_margin 10 {*}$hold_options
detailed_placement
check_placement
estimate_parasitics -placement
write_reports $out/reports/shift

# RESULTS
write_db $out/cts.odb
write_def $out/cts.def
