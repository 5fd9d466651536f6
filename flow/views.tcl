set platform $::env(PLATFORM_DIR)
set corner $::env(VIEW_CORNER)
set out $::env(FLOW_OUT)
set_thread_count 4

# LIBRARIES
# One corner a session: with several loaded, every timing model takes the slow corner's delays.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $::env(FLOW_MACROS) {
    read_lef $platform/lef/$macro.lef
}
foreach vt {RVT LVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
}
# The SRAM has a typical view only, which serves every corner.
foreach macro $::env(FLOW_MACROS) {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# DESIGN
read_db $::env(FLOW_DB)

# PARASITICS
# The platform's extraction rules, with the via resistances of its RC settings. The platform
# gives M8 and M9 no resistance, so they take the extraction rules' values.
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set constraints_only [expr {[info exists ::env(VIEW_CONSTRAINTS_ONLY)] && $::env(VIEW_CONSTRAINTS_ONLY)}]
if {!$constraints_only} {
    write_spef $out/purslane_snr_${corner}.spef
    read_spef $out/purslane_snr_${corner}.spef
}

# CONSTRAINTS
# The tree stands, so the port budgets count from the registers' mean arrival.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# TIMING MODEL
# A session of its own writes the other speed grade's constraints and nothing else.
if {!$constraints_only} {
    write_timing_model -library_name purslane_snr_${corner} -cell_name purslane_snr $out/purslane_snr_${corner}.lib
}

# VIEWS WITHOUT A CORNER
# The slow session also writes the abstract, the netlist and the constraints, whose port
# budgets it counts from the slow corner's mean clock arrival.
if {$constraints_only} {
    source $::env(VIEW_DRIVERS)
    write_sdc $::env(VIEW_SDC_OUT)
} elseif {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $out/purslane_snr.lef

    # Fill and tap cells carry no signal, and the kit's cell models have no supply pins.
    write_verilog -remove_cells {FILLER* TAPCELL*} $out/purslane_snr.v

    # The functional constraints for integration, with the ports' driving cell back in place.
    source $::env(VIEW_DRIVERS)
    write_sdc $::env(VIEW_SDC_OUT)
}
