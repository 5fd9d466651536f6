# Words: output folder, SDC file, top module, RTL files
lassign $argv out_dir sdc_file top
set rtl_files [lrange $argv 3 end]
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

set_thread_count 8

# LIBRARIES
# RVT comes first and is the only flavour allowed for registers and clock gates below.
# The SRAMs' views, named by the level's design file, are read last, since the first file sets
# the units (ps, fF).
foreach vt {RVT LVT SLVT} {
    foreach group {SEQ_${vt}_SS_nldm_220123.lib INVBUF_${vt}_SS_nldm_220122.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz
                   AO_${vt}_SS_nldm_211120.lib.gz OA_${vt}_SS_nldm_211120.lib.gz} {
        read_liberty $lib_dir/asap7sc7p5t_[subst $group]
    }
}
foreach macro $::env(FLOW_MACROS) {
    read_liberty $lib_dir/$macro.lib
}
read_lef -tech $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
read_lef -library $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef

# CELLS
# DFFHQx4 has no scan twin, scan flops come in after the floorplan, and no latch or
# asynchronous reset is wanted. Registers and clock gates stay RVT, which keeps the clock
# tree and idle leakage low. The x1p and xp cells crowd the pins.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* SDF* DFFL* DFFASR* DHL* DLL*
              DFF*_ASAP7_75t_L DFF*_ASAP7_75t_SL ICG*_ASAP7_75t_L ICG*_ASAP7_75t_SL
              ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}

# DESIGN
# The design file's RTL defines come as NAME=VALUE words in SYNTH_DEFINES; the four-line block has none.
set defines {}
if {[info exists ::env(SYNTH_DEFINES)]} {
    foreach define $::env(SYNTH_DEFINES) { lappend defines -define $define }
}
read_rtl -top $top {*}$defines {*}$rtl_files

# Units stay as modules in the netlist, so that cells can be counted by unit, while logic
# is still optimised across their borders. The reset synchronisers are built where they stand,
# so that their scan bypass stays apart from the logic that the reset feeds.
set_keep_hierarchy -all -across
set_keep_hierarchy -in_place rst_sync

# Registers keep their names and polarity, so that sign-off and eqcheck pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# LVT and SLVT twins count a share of their area more, so that they go only where slack needs
# them: SLVT leaks about forty times as much as RVT, and the idle budget counts leakage.
set_layout_estimate -figures {leak_price 0.5}

# Enables of eight register bits or more get ICGx1 gates beside the gates that the RTL
# instantiates, which keeps the number of gated branches that the tree must balance down.
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 8

read_sdc -read_dir /opt/signoff $sdc_file

# Each reset reaches every synchronous reset through the scan bypass, and gatesyn gates no
# enable behind an untimed input or a path exception. For synthesis alone the reset ports and
# scan_mode are timed as data of their clocks in place of the asynchronous bounds.
unset_path_exceptions -from [get_ports {rst_n axil_rst_n}]
unset_path_exceptions -hold -from [get_ports {rst_n axil_rst_n}]
set_input_delay 0 -clock clk [get_ports {rst_n scan_mode}]
set_input_delay 0 -clock axil_clk [get_ports axil_rst_n]

# SYNTHESIS
# A level may add options of its own in SYNTH_OPTIONS, such as effort and goal.
set options [expr {[info exists ::env(SYNTH_OPTIONS)] ? $::env(SYNTH_OPTIONS) : ""}]
synthesize -stages $out_dir/stages {*}$options
write_hints $out_dir/hints

write_netlist -flat -paths $out_dir/purslane_snr.v
report_results > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/checks.txt
report_cell_usage -flat > $out_dir/cell_usage.txt
