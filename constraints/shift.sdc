# CLOCKS
# Both clock ports shift at 100 MHz from the tester, edges aligned.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name axil_clk -period 10000 [get_ports axil_clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set port_skew 20
set_clock_uncertainty -setup [expr {27 + $port_skew}] -from [get_clocks clk] -to [get_clocks axil_clk]
set_clock_uncertainty -setup [expr {27 + $port_skew}] -from [get_clocks axil_clk] -to [get_clocks clk]
set_clock_uncertainty -hold [expr {8 + $port_skew}] -from [get_clocks clk] -to [get_clocks axil_clk]
set_clock_uncertainty -hold [expr {8 + $port_skew}] -from [get_clocks axil_clk] -to [get_clocks clk]

# DERATES
set_timing_derate -cell_delay -early 0.95
set_timing_derate -cell_delay -late 1.05
set_timing_derate -net_delay -early 0.95
set_timing_derate -net_delay -late 1.05

# The SRAMs have a typical view only, so they take 10% at every corner, their setup and hold
# checks growing both ways.
set sram_cells [get_lib_cells -of_objects [get_cells -hierarchical -filter "is_memory == 1" *]]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late 1.10 $sram_cells
set_timing_derate -cell_check -early 1.10 $sram_cells
set_timing_derate -cell_check -late 1.10 $sram_cells

# TEST MODE
# Shift: every scan flip-flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# Test mode bypasses the reset synchronisers, so the reset port drives the resets directly.
set_case_analysis 1 [get_ports scan_mode]

# DRIVERS AND LOADS
# The tester reaches the block through the chip's test multiplexers, taken as the same buffer.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT DELAYS
# The tester's budget is 3 ns of the 10 ns cycle on each side, on every data port.
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set axil_outside [at_mean_arrival axil_clk]
set tester_delay 3000

set clk_inputs [get_ports {rst_n tone_* rpt_tready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_outputs [get_ports {rpt_tdata* rpt_tvalid rpt_tlast scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$clk_outside -max $tester_delay $clk_inputs
set_input_delay {*}$clk_outside -min 0 $clk_inputs
set_output_delay {*}$clk_outside -max $tester_delay $clk_outputs
set_output_delay {*}$clk_outside -min 0 $clk_outputs

set axil_inputs [get_ports {axil_rst_n axil_awaddr* axil_awvalid axil_wdata* axil_wstrb* axil_wvalid axil_bready axil_araddr* axil_arvalid axil_rready scan_in[7]}]
set axil_outputs [get_ports {axil_awready axil_wready axil_bresp* axil_bvalid axil_arready axil_rdata* axil_rresp* axil_rvalid scan_out[7]}]
set_input_delay {*}$axil_outside -max $tester_delay $axil_inputs
set_input_delay {*}$axil_outside -min 0 $axil_inputs
set_output_delay {*}$axil_outside -max $tester_delay $axil_outputs
set_output_delay {*}$axil_outside -min 0 $axil_outputs
