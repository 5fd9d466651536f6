set platform $::env(PLATFORM_DIR)
set_thread_count 8

# LIBRARIES
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $::env(FLOW_MACROS) {
    read_lef $platform/lef/$macro.lef
}

# The slow corner, in every flavour that synthesis used; the SRAM's typical view comes last.
foreach vt {RVT LVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
foreach macro $::env(FLOW_MACROS) {
    read_liberty $platform/lib/NLDM/$macro.lib
}

source [file dirname [info script]]/scan_controls.tcl

# DESIGN
if {[info exists ::env(FLOW_DB)]} {
    read_db $::env(FLOW_DB)
} else {
    read_verilog $::env(FLOW_NETLIST)
    link_design purslane_snr
}
read_sdc $::env(FLOW_SDC)

# WIRES
source $platform/setRC.tcl
# The platform gives M8 and M9 no resistance; these are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# CELLS
# As in synthesis: registers and clock gates stay RVT, and no flop without a scan twin.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* DFFL* DFFASR* DHL* DLL*
              DFF*_ASAP7_75t_L DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_L SDF*_ASAP7_75t_SL
              ICG*_ASAP7_75t_L ICG*_ASAP7_75t_SL}
