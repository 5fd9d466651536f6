# The settings that the release layout shares with its ECO variants stand in their own file.
include = ["signoff/purslane_snr.limits.toml", "signoff/purslane_snr.settings.toml"]

[files]
synth = "build/synth/purslane_snr.v"
def = "build/final/purslane_snr.def"
gds = "build/final/purslane_snr.gds"
