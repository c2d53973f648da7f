include = ["signoff/lampung_bist_150.limits.toml", "signoff/lampung_bist.common.toml", "signoff/lampung_bist_150.modes.toml",
           "signoff/feed_points.toml"]
design = "design-150.json"
patience = 3

# The grade's build folder, and the base layout whose outline and pins the grade keeps
[vars]
grade = "build/grade"
base = "build/flow"

[files]
synth = "$grade/lampung_bist.v"
def = "$grade/final.def"
gds = "$grade/final.gds"

[frozen]
start = "$base/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the grade takes the base's place on the die, so its outline and every pin stay where the base has them"
