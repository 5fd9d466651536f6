set database $::env(GDS_DB)
set gds $::env(GDS_OUT)
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $::env(FLOW_MACROS) {
    read_lef $platform/lef/$macro.lef
}
read_db $database

# The cells' layouts are copied in as instances. The SRAMs have no layout in the platform and
# stay empty cells, black boxes for sign-off.
write_gds -tech $platform/KLayout/asap7.lyt \
    -cells [glob $platform/gds/asap7sc7p5t_28_{R,L,SL}_220121a.gds] \
    -allow_empty $::env(FLOW_MACROS) $gds
