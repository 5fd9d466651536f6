# The tree stands, so the constraints count port budgets from the registers' mean arrival.
set ::clock_tree_built 1
source [file dirname [info script]]/read_corners.tcl
source [file dirname [info script]]/clock_arrival.tcl
set out $::env(FLOW_OUT)
file mkdir $out/reports
set_propagated_clock [all_clocks]

# LAYERS
# Signals on M2 to M7, clock trunks on M4 and up; M8 and M9 carry only power.
set_routing_layers -signal M2-M7 -clock M4-M7
# The lower layers hold the cells' pins and the rails' vias, so they keep more room in hand.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.20

# GLOBAL ROUTE
# The route must end without overflow: global_route stops the stage otherwise.
global_route -guide_file $out/route.guide -congestion_report_file $out/reports/congestion.rpt
estimate_parasitics -global_routing

# SRAM CLOCK LEAD ON GLOBAL ROUTES
# Routed clock wires change the macros' lead from its placement estimate, so each gate of the
# macros' clock, a copy of a bank's gate or a macro's own gate, is checked again: it climbs the
# free tree while hold into the macro pins at the fast corner misses the repair margin, and goes
# down while setup into them at the slow corner has less than 30 ps.
set block [ord::get_db_block]
set macro_gates [macro_clock_gates $block]
global_route -start_incremental
foreach copy [$block getInsts] {
    if {$copy ni $macro_gates} continue
    tune_sram_clock $copy 10.0 30.0 {
        global_route -end_incremental
        estimate_parasitics -global_routing
        global_route -start_incremental
    }
}
global_route -end_incremental
estimate_parasitics -global_routing

# AXI4-LITE TREE ON GLOBAL ROUTES
# The routes speed the small axil_clk tree up by 15 to 30 ps against the clk tree's placement
# estimate, so its port takes another delay buffer while its registers arrive more than half a
# buffer (16 ps) ahead of clk's at the slow corner.
set dbu [$block getDbUnitsPerMicron]
set axil_port [$block findBTerm axil_clk]
set port_box [[lindex [$axil_port getBPins] 0] getBBox]
set delays [llength [lmap inst [$block getInsts] { expr {[string match axil_clk_delay* [$inst getName]] ? $inst : [continue]} }]]
for {set count 0} {$count < 4} {incr count} {
    set gap [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival axil_clk slow]}]
    puts "clock balance: axil_clk arrives [format %.1f $gap] ps before clk on the global routes"
    if {$gap < 16.0} break
    global_route -start_incremental
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [[$axil_port getNet] getName] \
        -buffer_name axil_clk_delay -net_name axil_clk_delay \
        -location [list [expr {[$port_box xMin] / double($dbu) - 3.0 - $delays - $count}] [expr {[$port_box yMin] / double($dbu)}]]
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
}
# The port budgets count from the register nearest the mean arrival, chosen when the constraints
# are read, so they are read again on the routed trees.
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# REPAIR ON GLOBAL ROUTES
# Setup at the slow corner and hold at the fast one, on the wires as routed; the changed nets are
# routed again before the detailed route. This is the first functional hold repair, made once
# both trees are balanced. Hold keeps 10 ps in hand, since the block must keep at least 6 ps at
# sign-off for flat timing at the chip.
global_route -start_incremental
repair_limits
repair_timing -setup -setup_margin 8
repair_timing -hold -hold_margin 10 {*}$hold_options
detailed_placement
check_placement
global_route -end_incremental
estimate_parasitics -global_routing
source [file dirname [info script]]/reports.tcl
write_reports $out/reports/global

# DETAILED ROUTE
detailed_route -output_drc $out/reports/route_drc.rpt -verbose 1
write_db $out/route.odb
write_def $out/route.def

# REPORTS
# The routed wires, extracted with the platform's rules.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
write_reports $out/reports
