# The four-line block's settings with the model of its 256 x 128 SRAM and, for revision 2, the
# monitors of each macro's clock: one bound into the model, which runs wherever the model runs,
# and one bound into the bank controller, which a netlist or a mutated copy does not have.
include = "signoff/purslane_snr.common.toml"

[[macro]]
name = "fakeram_256x128"
model = ["tb/macro/fakeram_256x128.sv", "tb/macro/sram_clock_monitor.sv", "tb/macro/sram_request_monitor.sv"]
