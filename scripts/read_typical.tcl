# The typical corner alone, for reports of the final layout: the flow's stages read the slow and
# the fast corner (flow/read_corners.tcl), and a corner is read in a session of its own so that
# its delays are not mixed with another's.
set platform $::env(PLATFORM_DIR)
set_thread_count 8

define_corners typical
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $::env(FLOW_MACROS) {
    read_lef $platform/lef/$macro.lef
}
foreach vt {RVT LVT SLVT} {
    read_liberty -corner typical $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
    read_liberty -corner typical $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz
    read_liberty -corner typical $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz
    read_liberty -corner typical $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz
    read_liberty -corner typical $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz
}
foreach macro $::env(FLOW_MACROS) {
    read_liberty -corner typical $platform/lib/NLDM/$macro.lib
}

source [file dirname [info script]]/../flow/scan_controls.tcl

read_db $::env(FLOW_DB)
read_sdc $::env(FLOW_SDC)

source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_extraction_rules_file $platform/rcx_patterns.rules
