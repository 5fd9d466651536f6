# The four-line block's settings with the model of its 256 x 128 SRAM and, for revision 2, the
# monitor of each macro's clock, bound into the bank controller; a netlist has no such module, so
# a gate-level run simulates the model alone.
include = "signoff/purslane_snr.common.toml"

[[macro]]
name = "fakeram_256x128"
model = ["tb/macro/fakeram_256x128.sv", "tb/macro/sram_clock_monitor.sv"]
