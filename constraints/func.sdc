# CLOCKS
create_clock -name clk -period 889 [get_ports clk]
create_generated_clock -name axil_clk -divide_by 2 -source [get_ports clk] [get_ports axil_clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The two clock ports come from separate branches of the chip's tree. The integration keeps their
# skew within 20 ps, which is added to the uncertainty between the two clocks in both directions.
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
# Scan shift and the reset bypass are off in functional operation.
set_case_analysis 0 [get_ports scan_en]
# Functional mode keeps the reset synchronisers in the path.
set_case_analysis 0 [get_ports scan_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT DELAYS
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set axil_outside [at_mean_arrival axil_clk]

# Tone bus from the adjacent equalizer
set tone_inputs [get_ports {tone_valid tone_line* tone_index* tone_type* tone_rx_* tone_dec_*}]
set_input_delay {*}$clk_outside -max 355 $tone_inputs
set_input_delay {*}$clk_outside -min 0 $tone_inputs

# Report stream to the management DMA
set_input_delay {*}$clk_outside -max 445 [get_ports rpt_tready]
set_input_delay {*}$clk_outside -min 0 [get_ports rpt_tready]
set report_outputs [get_ports {rpt_tdata* rpt_tvalid rpt_tlast}]
set_output_delay {*}$clk_outside -max 445 $report_outputs
set_output_delay {*}$clk_outside -min 0 $report_outputs

# AXI4-Lite configuration
set axil_inputs [get_ports {axil_awaddr* axil_awvalid axil_wdata* axil_wstrb* axil_wvalid axil_bready axil_araddr* axil_arvalid axil_rready}]
set axil_outputs [get_ports {axil_awready axil_wready axil_bresp* axil_bvalid axil_arready axil_rdata* axil_rresp* axil_rvalid}]
set_input_delay {*}$axil_outside -max 800 $axil_inputs
set_input_delay {*}$axil_outside -min 0 $axil_inputs
set_output_delay {*}$axil_outside -max 800 $axil_outputs
set_output_delay {*}$axil_outside -min 0 $axil_outputs

# Scan ports carry no data here, since scan_en is held 0. They get half a period of their
# chain's clock on each side so that the chain ends stay near their pins.
set clk_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$clk_outside -max 445 $clk_scan_inputs
set_input_delay {*}$clk_outside -min 0 $clk_scan_inputs
set_output_delay {*}$clk_outside -max 445 $clk_scan_outputs
set_output_delay {*}$clk_outside -min 0 $clk_scan_outputs
set_input_delay {*}$axil_outside -max 889 [get_ports {scan_in[7]}]
set_input_delay {*}$axil_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$axil_outside -max 889 [get_ports {scan_out[7]}]
set_output_delay {*}$axil_outside -min 0 [get_ports {scan_out[7]}]

# RESETS
# Both resets are asynchronous at the ports and reach only the first stage of their synchroniser.
# The bound keeps that wire within one period of the domain, and hold has no meaning there.
set_max_delay -ignore_clock_latency 889 -from [get_ports rst_n]
# Asynchronous input, see the bound above
set_false_path -hold -from [get_ports rst_n]
# Asynchronous input, bounded to one AXI4-Lite period
set_max_delay -ignore_clock_latency 1778 -from [get_ports axil_rst_n]
# Asynchronous input, see the bound above
set_false_path -hold -from [get_ports axil_rst_n]
