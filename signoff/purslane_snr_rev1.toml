# Revision 1 of the four-line block at 1.125 GHz: the release layout changed in metal only, with
# the release's limits and settings. An included file can set no key that the including one
# sets too, so the settings come from their own file and not from the release's configuration.
include = ["signoff/purslane_snr.limits.toml", "signoff/purslane_snr.settings.toml"]
name = "purslane_snr-rev1"

design = "design_rev1.json"

# Functional mode at this grade's period first, then scan shift
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The equivalence reference is the resynthesised copy of the patched RTL.
[files]
synth = "build/rev1/synth/purslane_snr.v"
def = "build/rev1/final/purslane_snr.def"
gds = "build/rev1/final/purslane_snr.gds"

# Only wires and vias below V5 may change. The start is the release's DEF, since the router
# writes its database in a newer schema than the sign-off's reader takes. The netlist, and so
# the logic, changes by the spare gates that the ECO wires in, so neither is kept.
[frozen]
start = "build/final/purslane_snr.def"
keep = ["ports", "clock_tree", "base_layers", "pins", "pin_order", "outline"]
layers = ["V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = """
ports, pins, pin order and outline: revision 1 drops in for revision 0 at the same ports and pin shapes.
clock_tree: the ECO adds no clock cell and moves no sink, so both grades keep the release's clock balance.
base_layers: a metal-only ECO keeps every cell, fill included, in its place, so the masks below the metal stay.
layers: the ECO routes its nets on M2 to M6, so the masks from V6 up to the pad layer, power grid included, stay as released.
"""

# Hand-off views kept with revision 1: each must equal the one that make views builds from its
# layout. Both grades share the abstract, which equals revision 0's, and the timing models,
# and each has its SDC.
[[rebuilt]]
committed = "views/rev1/purslane_snr.lef"
built = "build/rev1/views/purslane_snr.lef"

[[rebuilt]]
committed = "views/rev1/purslane_snr.sdc"
built = "build/rev1/views/purslane_snr.sdc"

[[rebuilt]]
committed = "views/rev1/purslane_snr_1250.sdc"
built = "build/rev1/views/purslane_snr_1250.sdc"

[[rebuilt]]
committed = "views/rev1/purslane_snr_SS.lib"
built = "build/rev1/views/purslane_snr_SS.lib"

[[rebuilt]]
committed = "views/rev1/purslane_snr_TT.lib"
built = "build/rev1/views/purslane_snr_TT.lib"

[[rebuilt]]
committed = "views/rev1/purslane_snr_FF.lib"
built = "build/rev1/views/purslane_snr_FF.lib"
