# The settings that the release layout shares with its ECO variants stand in their own file.
include = ["signoff/purslane_snr.limits.toml", "signoff/purslane_snr.settings.toml"]

design = "design.json"

# Functional mode at this grade's period first, then scan shift
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[files]
synth = "build/synth/purslane_snr.v"
def = "build/final/purslane_snr.def"
gds = "build/final/purslane_snr.gds"

# Hand-off views kept with the release: each must equal the one that make views builds from the
# final layout. Both grades share the abstract and the timing models, and each has its SDC.
[[rebuilt]]
committed = "views/purslane_snr.lef"
built = "build/views/purslane_snr.lef"

[[rebuilt]]
committed = "views/purslane_snr.sdc"
built = "build/views/purslane_snr.sdc"

[[rebuilt]]
committed = "views/purslane_snr_1250.sdc"
built = "build/views/purslane_snr_1250.sdc"

[[rebuilt]]
committed = "views/purslane_snr_SS.lib"
built = "build/views/purslane_snr_SS.lib"

[[rebuilt]]
committed = "views/purslane_snr_TT.lib"
built = "build/views/purslane_snr_TT.lib"

[[rebuilt]]
committed = "views/purslane_snr_FF.lib"
built = "build/views/purslane_snr_FF.lib"
