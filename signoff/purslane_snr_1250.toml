# The 1.25 GHz speed grade: the same layout as the 1.125 GHz release, signed off with the grade's
# limits and its own functional constraints.
include = ["signoff/purslane_snr_1250.limits.toml", "signoff/purslane_snr.settings.toml"]

# Functional mode at this grade's period
[[mode]]
name = "func"
sdc = ["constraints/func_1250.sdc"]

[files]
synth = "build/synth/purslane_snr.v"
def = "build/final/purslane_snr.def"
gds = "build/final/purslane_snr.gds"
