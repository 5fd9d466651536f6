# The drill of the metal-only ECO stage at the 1.25 GHz speed grade: the same drill layout as
# in the 1.125 GHz drill's configuration, with this grade's limits, design file and functional
# constraints, and the shared settings.
include = ["signoff/purslane_snr_1250.limits.toml", "signoff/purslane_snr.settings.toml"]
name = "purslane_snr-eco_drill_1250"

# The design file gives the grade's clock periods.
design = "design_1250.json"

[[mode]]
name = "func"
sdc = ["constraints/func_1250.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[files]
synth = "build/synth/purslane_snr.v"
def = "build/eco_drill/purslane_snr.def"
gds = "build/eco_drill/purslane_snr.gds"

# Only wires and vias may change, as in the 1.125 GHz drill's configuration: the start is the
# release's DEF, since the router writes its database in a newer schema than the sign-off's
# reader takes.
[frozen]
start = "build/final/purslane_snr.def"
keep = ["logic", "base_layers", "pins", "outline"]
reason = "a metal-only ECO keeps every mask below the metal and every pin of the release layout"
