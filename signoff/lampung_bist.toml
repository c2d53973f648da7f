include = ["signoff/lampung_bist.limits.toml", "signoff/lampung_bist.common.toml", "signoff/lampung_bist.modes.toml", "signoff/feed_points.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/flow/lampung_bist.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"
