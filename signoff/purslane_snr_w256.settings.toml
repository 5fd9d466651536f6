# The four-line block's settings with the model of the 256 x 256 SRAM. Its files hold the check of
# every group write-back, bound into the wide bank's controller; a netlist has no such module,
# so a gate-level run simulates the model alone.
include = "signoff/purslane_snr.common.toml"

[[macro]]
name = "fakeram7_256x256"
model = ["tb/macro/fakeram7_256x256.sv", "tb/macro/wide_write_check.sv"]
