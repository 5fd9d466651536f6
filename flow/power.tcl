set platform $::env(PLATFORM_DIR)
set out $::env(POWER_OUT)
set_thread_count 4

# LIBRARIES
# The typical corner, where power is measured, in every flavour; the SRAM's one view comes last.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $::env(FLOW_MACROS) {
    read_lef $platform/lef/$macro.lef
}
foreach vt {RVT LVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz
}
foreach macro $::env(FLOW_MACROS) {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# DESIGN AND PARASITICS
# A routed design brings its extracted SPEF; a placed one gets wires estimated from placement.
read_def $::env(POWER_DEF)
read_sdc $::env(POWER_SDC)
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
}
if {[llength [all_clocks]] == 0} { error "no clock after reading $::env(POWER_SDC)" }
foreach clock [all_clocks] {
    if {[llength [get_property $clock sources]] && ![$clock is_virtual]} { set_propagated_clock $clock }
}

# ACTIVITY
# The netlist simulation's SAIF over one window, scoped to the design under the bench.
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_activity_annotation > $out/annotation.txt

# REPORTS
report_power -digits 6 > $out/power.txt
report_power -instances [get_cells *] -digits 9 > $out/instances.txt

# Cells that drive a clock, so that the breakdown can tell the tree and the gates from other cells
set clock_cells [open $out/clock_cells.txt w]
foreach pin [get_pins -of_objects [get_cells *] -filter "direction == output"] {
    if {[sta::is_clock $pin]} { puts $clock_cells [get_full_name [$pin instance]] }
}
close $clock_cells
