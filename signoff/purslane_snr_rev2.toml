# Revision 2 of the four-line block at 1.125 GHz: revision 1's function with a clock gate for each
# SRAM macro, laid out again in revision 0's die, with this grade's limits and revision 2's
# settings. Both grades are signed off from one layout.
include = ["signoff/purslane_snr.limits.toml", "signoff/purslane_snr_rev2.settings.toml"]
name = "purslane_snr-rev2"

design = "design_rev2.json"

# Functional mode at this grade's period first, then scan shift
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[files]
synth = "build/rev2/synth/purslane_snr.v"
def = "build/rev2/final/purslane_snr.def"
gds = "build/rev2/final/purslane_snr.gds"

# Hand-off views kept with revision 2: each must equal the one that make views builds from its
# layout. Both grades share the abstract, which equals revision 0's, and the timing models, and
# each has its SDC.
[[rebuilt]]
committed = "views/rev2/purslane_snr.lef"
built = "build/rev2/views/purslane_snr.lef"

[[rebuilt]]
committed = "views/rev2/purslane_snr.sdc"
built = "build/rev2/views/purslane_snr.sdc"

[[rebuilt]]
committed = "views/rev2/purslane_snr_1250.sdc"
built = "build/rev2/views/purslane_snr_1250.sdc"

[[rebuilt]]
committed = "views/rev2/purslane_snr_SS.lib"
built = "build/rev2/views/purslane_snr_SS.lib"

[[rebuilt]]
committed = "views/rev2/purslane_snr_TT.lib"
built = "build/rev2/views/purslane_snr_TT.lib"

[[rebuilt]]
committed = "views/rev2/purslane_snr_FF.lib"
built = "build/rev2/views/purslane_snr_FF.lib"
