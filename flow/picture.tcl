set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $::env(FLOW_MACROS) {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# Cells, macros and pins without the power grid, which would hide them. Cells narrower than a
# few pixels are not drawn, so the picture needs about 1,000 pixels across.
save_image -width 1000 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names false} $::env(PICTURE_PNG)
