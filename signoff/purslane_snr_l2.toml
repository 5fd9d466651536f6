# The derivative with two lines: the same RTL with LINES = 2 (four SRAM macros), on its own
# outline, signed off at 1.125 GHz. Its design file sets the define that every tool reads; the
# settings are the four-line block's, the hold goal for flat timing at the chip among them.
include = ["signoff/purslane_snr_l2.limits.toml", "signoff/purslane_snr.settings.toml"]

design = "design_l2.json"

# Functional mode first, then scan shift
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[files]
synth = "build/l2/synth/purslane_snr.v"
def = "build/l2/final/purslane_snr.def"
gds = "build/l2/final/purslane_snr.gds"

# Hand-off views kept with the release, in their own folder: each must equal the one that
# make views builds from the derivative's final layout.
[[rebuilt]]
committed = "views/l2/purslane_snr.lef"
built = "build/l2/views/purslane_snr.lef"

[[rebuilt]]
committed = "views/l2/purslane_snr.sdc"
built = "build/l2/views/purslane_snr.sdc"

[[rebuilt]]
committed = "views/l2/purslane_snr_SS.lib"
built = "build/l2/views/purslane_snr_SS.lib"

[[rebuilt]]
committed = "views/l2/purslane_snr_TT.lib"
built = "build/l2/views/purslane_snr_TT.lib"

[[rebuilt]]
committed = "views/l2/purslane_snr_FF.lib"
built = "build/l2/views/purslane_snr_FF.lib"
