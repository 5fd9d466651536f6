source [file dirname [info script]]/read.tcl
set out $::env(FLOW_OUT)
file mkdir $out/reports

# GLOBAL PLACEMENT
# A first timing-driven placement gives the flops their places, the chains are stitched by
# them, and a second, incremental pass settles the scan wires.
global_placement -timing_driven -density 0.65
source [file dirname [info script]]/scan_stitch.tcl
global_placement -incremental -timing_driven -density 0.65
write_db $out/global.odb
source [file dirname [info script]]/spare_cells.tcl

# REPAIR AND LEGALISATION
estimate_parasitics -placement
repair_limits
detailed_placement
global_connect
estimate_parasitics -placement
source [file dirname [info script]]/spare_report.tcl

# CHECKS
# The flow stops on an illegal placement, a macro outside the core or over another, a supply
# pin off its net, a grid that leaves a shape unjoined, and a timing endpoint that nothing
# constrains. An endpoint that only a reset's set_max_delay times counts as constrained: its
# hold is cut by the same written exception.
check_placement
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "macro [$inst getName] leaves the core"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set next [$other getBBox]
        if {[$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
            error "macros [$inst getName] and [$other getName] overlap"
        }
    }
}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set wanted [expr {$kind eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $wanted} {
            error "[$inst getName]/[[$iterm getMTerm] getName] is not on $wanted"
        }
    }
}
foreach net {VDD VSS} {
    check_power_grid -net $net
}
with_output_to_variable unconstrained { check_setup -unconstrained_endpoints -verbose }
foreach line [split $unconstrained "\n"] {
    set pin [string trim $line]
    if {$pin eq "" || [string match Warning* $pin]} continue
    with_output_to_variable path { report_checks -to [get_pins $pin] -path_delay max -format end }
    if {![string match "*group path delay*" $path]} { error "endpoint $pin is not constrained" }
}

# REPORTS
# Slow corner, ideal clocks, the functional constraints.
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 > $out/reports/setup_paths.txt
report_checks -path_delay max -group_path_count 200 -format end -digits 1 > $out/reports/setup_ends.txt
report_worst_slack -max -digits 1 > $out/reports/slack.txt
report_wns -digits 1 >> $out/reports/slack.txt
report_tns -digits 1 >> $out/reports/slack.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/electrical.txt
check_setup -verbose > $out/reports/check_setup.txt
report_design_area > $out/reports/area.txt
report_power > $out/reports/power.txt

# RESULTS
write_db $out/place.odb
write_def $out/place.def
write_verilog $out/purslane_snr.v
