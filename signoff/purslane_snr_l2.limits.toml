# Purslane-SNR, derivative with two lines: the specification's limits for the level
# purslane_snr_l2, the same RTL with LINES = 2 (four SRAM macros). Every limit equals the
# four-line block's at 1.125 GHz (purslane_snr.limits.toml) except the cell ceiling; the
# outline is the derivative's own. Times are in ns, as signoff reads them.

kind = "block"
kit = "asap7"
cells = 50000                  # ceiling: twice the estimate of about 25,000 cells at LINES = 2

[limits]
ir_drop_pct = 3.0              # static IR drop per rail

[routing]
top_layer = "M7"               # signals on M1 to M7
top_supply_layer = "M9"        # M8 and M9 carry power

[power]
macro_mw.fakeram_256x128 = 3.0 # each SRAM counts 3 mW for IR drop

# Clocks. The compute clock and the AXI4-Lite clock (divided by two, synchronous) in func;
# scan shift at 100 MHz on every clock in shift.
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["axil_clk"]
modes = ["func"]
period_ns = 1.778
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Port budgets in func. Delays outside the block, counted from the mean clock arrival.
[[timing.port]]
name = ["tone_*"]              # tone bus from the adjacent equalizer
modes = ["func"]
input_ns = [0.0, 0.355]

[[timing.port]]
name = ["rpt_*"]               # report stream to the management DMA across the die
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = ["axil_*"]              # AXI4-Lite configuration
modes = ["func"]
input_ns = [0.0, 0.800]
output_ns = [0.0, 0.800]

# Throughput: every report drains within 8,192 cycles of its window's close.
[[goal]]
figure = "bench_max_drain_cycles"
max = 8192

# Outline, fixed from the trial synthesis: the core that holds the cells and the four macros at
# 53% starting utilisation, aspect 1.34, plus the pin margin (154.656 x 116.64 um).
[[goal]]
figure = "die_area_um2"
max = 18100
