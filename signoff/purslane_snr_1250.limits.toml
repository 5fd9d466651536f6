# Purslane-SNR, 1.25 GHz speed grade: the specification's limits for the level purslane_snr
# at this grade. Every limit equals the 1.125 GHz grade's (purslane_snr.limits.toml) except the
# two periods and the SRAM power, which scales with the clock. The grade is a drop-in part: the
# same outline and pins. Times are in ns, as signoff reads them.

kind = "block"
kit = "asap7"
cells = 100000                 # ceiling: twice the planned size of about 50,000 placed cells

[limits]
ir_drop_pct = 3.0              # static IR drop per rail

[routing]
top_layer = "M7"               # signals on M1 to M7
top_supply_layer = "M9"        # M8 and M9 carry power

[power]
macro_mw.fakeram_256x128 = 3.34 # each SRAM counts 3 mW at 1.125 GHz, scaled to 1.25 GHz, for IR drop

# Clocks. The compute clock at 1.25 GHz and the AXI4-Lite clock (divided by two, synchronous)
# in func; scan shift at 100 MHz on every clock in shift.
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.800
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["axil_clk"]
modes = ["func"]
period_ns = 1.600
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Port budgets in func: the delays outside the block belong to its neighbours and stay the
# same in time at this grade. Counted from the mean clock arrival.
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

# Outline: the same die as the 1.125 GHz grade's (204.8 x 151.2 um), so the part drops in.
[[goal]]
figure = "die_area_um2"
max = 31000
