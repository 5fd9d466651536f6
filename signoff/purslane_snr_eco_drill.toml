# The drill of the metal-only ECO stage on a copy of the release layout, with the release's
# limits and settings. An included file can set no key that the including one sets too, so the
# settings come from their own file and not from the release's configuration.
include = ["signoff/purslane_snr.limits.toml", "signoff/purslane_snr.settings.toml"]
name = "purslane_snr-eco_drill"

design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[files]
synth = "build/synth/purslane_snr.v"
def = "build/eco_drill/purslane_snr.def"
gds = "build/eco_drill/purslane_snr.gds"

# Only wires and vias may change: the same cells in the same places, fill too, and a netlist
# that differs from the release's only by buffers. The start is the release's DEF, since the
# router writes its database in a newer schema than the sign-off's reader takes.
[frozen]
start = "build/final/purslane_snr.def"
keep = ["logic", "base_layers", "pins", "outline"]
reason = "a metal-only ECO keeps every mask below the metal and every pin of the release layout"
