set platform $::env(PLATFORM_DIR)
set_thread_count 8

# CORNERS
# From the clock tree on, setup is repaired at the slow corner and hold at the fast one, in one
# session. The SRAM has a typical view only, so the same view serves both corners.
define_corners slow fast
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $::env(FLOW_MACROS) {
    read_lef $platform/lef/$macro.lef
}

foreach {corner process} {slow SS fast FF} {
    foreach vt {RVT LVT SLVT} {
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
    }
    foreach macro $::env(FLOW_MACROS) {
        read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
    }
}

# REPAIR OPTIONS
# Options of the router's own for hold repair, given by the tool settings.
set hold_options [expr {[info exists ::env(FLOW_HOLD_OPTIONS)] ? $::env(FLOW_HOLD_OPTIONS) : ""}]

source [file dirname [info script]]/scan_controls.tcl

# DESIGN
read_db $::env(FLOW_DB)
read_sdc $::env(FLOW_SDC)

# WIRES
source $platform/setRC.tcl
# The platform gives M8 and M9 no resistance; these are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_extraction_rules_file $platform/rcx_patterns.rules

# CELLS
# As in placement: registers and clock gates stay RVT, and no flop without a scan twin.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* DFFL* DFFASR* DHL* DLL*
              DFF*_ASAP7_75t_L DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_L SDF*_ASAP7_75t_SL
              ICG*_ASAP7_75t_L ICG*_ASAP7_75t_SL}
