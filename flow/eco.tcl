# The tree stands, so the constraints count port budgets from the registers' mean arrival.
set ::clock_tree_built 1
source [file dirname [info script]]/read_corners.tcl
source [file dirname [info script]]/reports.tcl
source [file dirname [info script]]/clock_arrival.tcl
set out $::env(FLOW_OUT)
file mkdir $out/reports
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7

# TIMING ON THE ROUTED WIRES
# The port budgets count from the register nearest the mean clock arrival, chosen when the
# constraints are read. Read before any wire, they would take another register than sign-off
# takes on the extracted tree, so they are read again once the wires are extracted.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
write_reports $out/reports/before

# PORT REGISTERS ON THE ROUTED TREE
# The trees are balanced on placement estimates, and routing can slow a branch against them: in
# the wide derivative the branch of the ungated registers came about 40 ps later than estimated
# and took the tone bus's valid register 55 ps past the mean. Where the level sets a limit
# (FLOW_PORT_LIMIT, ps), a port register later than that at the slow corner climbs one buffer,
# and the moved pins are routed and the wires extracted again before the repair. The resets are
# bounded with -ignore_clock_latency, so the latency of the registers behind them does not count.
if {[info exists ::env(FLOW_PORT_LIMIT)] && $::env(FLOW_PORT_LIMIT) ne ""} {
    set moved {}
    global_route -start_incremental
    foreach clock {clk axil_clk} {
        lappend moved {*}[climb_port_registers $clock $::env(FLOW_PORT_LIMIT) {rst_n axil_rst_n}]
    }
    global_route -end_incremental
    if {[llength $moved]} {
        detailed_route -output_drc $out/reports/port_route_drc.rpt -verbose 1
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
        read_sdc $::env(FLOW_SDC)
        set_propagated_clock [all_clocks]
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
        foreach pin $moved {
            puts "port registers: [[$pin getInst] getName] now at [format %.1f [pin_arrival $pin slow]] ps, the mean of\
                [clock_root $pin] at [format %.1f [mean_clock_arrival [clock_root $pin] slow]] ps"
        }
    }
}

# REPAIR ROUND
# Setup and hold that the extracted wires still miss are repaired on the routed database. Only
# the nets whose pins changed are routed again; with nothing to repair the layout stays as it is.
global_route -start_incremental
repair_limits
repair_timing -setup -setup_margin 4
repair_timing -hold -hold_margin 10 {*}$hold_options
detailed_placement
check_placement
global_route -end_incremental
detailed_route -output_drc $out/reports/route_drc.rpt -verbose 1

# RESULTS
write_db $out/eco.odb
write_def $out/eco.def
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
write_reports $out/reports
