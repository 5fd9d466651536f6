# Purslane-SNR, derivative with one 256 x 256 SRAM per line: the specification's limits for the
# level purslane_snr_w256, the four-line block with four fakeram7_256x256 macros in place of
# eight fakeram_256x128. Every limit equals the four-line block's at 1.125 GHz
# (purslane_snr.limits.toml) except the cell ceiling and the power counted per SRAM. Times are
# in ns, as signoff reads them.

kind = "block"
kit = "asap7"
cells = 70000                  # ceiling: twice the estimate of about 35,000 placed cells

[limits]
ir_drop_pct = 3.0              # static IR drop per rail

[routing]
top_layer = "M7"               # signals on M1 to M7
top_supply_layer = "M9"        # M8 and M9 carry power

[power]
# Each wide SRAM counts 6 mW for IR drop: the specification's 3 mW per 256 x 128 SRAM, for
# twice the bits that each access moves.
macro_mw.fakeram7_256x256 = 6.0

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

# Outline: the four-line block's die and pins, so that the derivative drops in for it (204.8 x
# 151.2 um, core aspect 1.36, about 53% starting utilisation with the four wide macros).
[[goal]]
figure = "die_area_um2"
max = 31000
