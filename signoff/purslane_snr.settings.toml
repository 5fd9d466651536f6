# The four-line block's settings with the model of its 256 x 128 SRAM. Another SRAM's level takes
# the common settings with its own macro, since a macro table here would add to its own.
include = "signoff/purslane_snr.common.toml"

[[macro]]
name = "fakeram_256x128"
model = ["tb/macro/fakeram_256x128.sv"]
