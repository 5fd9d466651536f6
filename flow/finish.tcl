# The tree stands, so the constraints count port budgets from the registers' mean arrival.
set ::clock_tree_built 1
source [file dirname [info script]]/read_corners.tcl
source [file dirname [info script]]/reports.tcl
set out $::env(FLOW_OUT)
file mkdir $out/reports
set_propagated_clock [all_clocks]

# FILLERS
# Every gap in the rows gets a filler of its neighbours' threshold voltage, so that wells, implants
# and rails run unbroken. Decap cells are left out, since after routing they can break the
# spacing to wires.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement
source [file dirname [info script]]/spare_report.tcl

# RESULTS
# The final database and DEF are written before extraction, which drops the router's patches.
write_db $out/purslane_snr.odb
write_def $out/purslane_snr.def
write_verilog $out/purslane_snr.v

# REPORTS
# The constraints are read again on the extracted wires, as in the ECO stage, so that the port
# budgets count from the register that sign-off takes.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
write_reports $out/reports
