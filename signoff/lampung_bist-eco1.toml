include = ["signoff/lampung_bist.limits.toml", "signoff/lampung_bist.common.toml", "signoff/lampung_bist.modes.toml", "signoff/feed_points.toml"]
name = "lampung_bist-eco1"
design = "design-eco1.json"
patience = 3

# The base layout that the round starts from
[vars]
start = "build/flow"

[files]
synth = "build/eco1/lampung_bist.v"
def = "build/eco1/final.def"
gds = "build/eco1/final.gds"

[frozen]
start = "$start/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_register_file.spare_exclude*", "g_lane*.u_lane.spare_copy*"]
reason = "the spare exclusion bit and its four lane copies are new flops on spare sinks of existing clock leaves"

# Instance budget of an engineering change round
# One percent of the base layout's placed cells (96,046), fill cells apart
[[goal]]
figure = "cells_added"
max = 300

[[goal]]
figure = "cells_moved"
max = 960
