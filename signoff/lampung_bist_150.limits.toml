# Lampung-BIST 150 MHz grade: the final revision's function at 6.666 ns, in the base's outline.
# Port budgets stay in ns, since they are the die's wires and its neighbours' logic.

kind = "block"
kit = "ihp-sg13g2"
cells = 200000                    # ceiling: twice the planned 100,000 at four plane lanes

[limits]
ir_drop_pct = 3.0                 # static drop per rail

[routing]
top_layer = "Metal5"              # signals on Metal1 to Metal5
top_supply_layer = "TopMetal2"    # TopMetal1 and TopMetal2 carry power

# Clocks by mode. Test modes shift and capture run both clocks at 25 MHz.
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 6.666
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = ["clk", "ring_clk"]
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.24]

# Port budgets in functional mode, from the mean clock arrival.
[[timing.port]]
name = ["pg*"]                    # page data, far source
modes = ["func"]
input_ns = [0.0, 4.4]

[[timing.port]]
name = ["ac_*"]                   # array controller, adjacent
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.6]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]   # register ring, on ring_clk
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# Throughput: one 8 KB page per plane every 128 cycles
[[goal]]
figure = "bench_page_cycles"
max = 128

# Read-retry budget: last page word to the next sense request
[[goal]]
figure = "bench_retry_cycles"
max = 9

# The base's outline: die 3,067.20 x 1,546.02 um
[[goal]]
figure = "die_area_um2"
max = 4742000
