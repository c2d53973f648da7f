include = ["signoff/lampung_bist.limits.toml", "signoff/lampung_bist.common.toml", "signoff/lampung_bist.modes.toml", "signoff/feed_points.toml"]
name = "lampung_bist-eco1"
design = "design-eco1.json"
patience = 3

# The revision's build folder, and the base layout whose outline and pins it keeps
[vars]
revision = "build/eco1"
base = "build/flow"

[files]
synth = "$revision/lampung_bist.v"
def = "$revision/final.def"
gds = "$revision/final.gds"

[frozen]
start = "$base/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the revision takes the base's place on the die, so its outline and every pin stay where the base has them"
