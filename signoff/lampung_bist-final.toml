include = ["signoff/lampung_bist.limits.toml", "signoff/lampung_bist.common.toml", "signoff/lampung_bist.modes.toml", "signoff/feed_points.toml"]
name = "lampung_bist-final"
design = "design-final.json"
patience = 3

# The eco1 layout that the round starts from
[vars]
start = "build/eco1"

[files]
synth = "build/final/lampung_bist.v"
def = "build/final/final.def"
gds = "build/final/final.gds"

[frozen]
start = "$start/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_register_file.margin*", "u_register_file.widen_start*", "u_sequencer.valley_flags*",
          "u_valley_search.margin_set*", "u_valley_search.widened*", "u_valley_search.issue_done*",
          "u_valley_search.test_*", "u_valley_search.carry*", "u_valley_search.neighbour_*",
          "u_valley_search.level_flags*"]
reason = "MARGIN, WIDEN_START, the margin test, the level flags and the widened search's state are new flops on spare sinks of existing clock leaves"

# Instance budget of an engineering change round
# One percent of the eco1 layout's placed cells (96,112), fill cells apart
[[goal]]
figure = "cells_added"
max = 300

[[goal]]
figure = "cells_moved"
max = 961
