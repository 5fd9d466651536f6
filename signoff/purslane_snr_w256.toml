# The derivative with one 256 x 256 SRAM per line in place of two 256 x 128: revision 1's function
# on the four-line block's outline and ports, signed off at 1.125 GHz. Its design file sets the
# define that every tool reads; the settings are the four-line block's with the wide SRAM's
# model, the hold goal for flat timing at the chip among them.
include = ["signoff/purslane_snr_w256.limits.toml", "signoff/purslane_snr_w256.settings.toml"]

design = "design_w256.json"

# Functional mode first, then scan shift
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[files]
synth = "build/w256/synth/purslane_snr.v"
def = "build/w256/final/purslane_snr.def"
gds = "build/w256/final/purslane_snr.gds"

# Hand-off views kept with the release, in their own folder: each must equal the one that
# make views builds from the derivative's final layout.
[[rebuilt]]
committed = "views/w256/purslane_snr.lef"
built = "build/w256/views/purslane_snr.lef"

[[rebuilt]]
committed = "views/w256/purslane_snr.sdc"
built = "build/w256/views/purslane_snr.sdc"

[[rebuilt]]
committed = "views/w256/purslane_snr_SS.lib"
built = "build/w256/views/purslane_snr_SS.lib"

[[rebuilt]]
committed = "views/w256/purslane_snr_TT.lib"
built = "build/w256/views/purslane_snr_TT.lib"

[[rebuilt]]
committed = "views/w256/purslane_snr_FF.lib"
built = "build/w256/views/purslane_snr_FF.lib"
