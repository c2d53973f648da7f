# Timing exceptions

# SRAM read data
# The wrapper captures A_DOUT on the second edge after a read, and nothing accesses the macro in the
# cycle after a read (wrapper assertions hold both rules), so the read data has two cycles for setup.
set sram_read_data [get_pins -hierarchical {*u_macro/A_DOUT[*]}]
set_multicycle_path 2 -setup -through $sram_read_data
# Keep the hold check on the launching edge to match the two-cycle setup.
set_multicycle_path 1 -hold -through $sram_read_data

# Clock domain crossings
# The handshake passes only stable holding registers and two-flop synchronizers between the clocks,
# so each crossing is bounded by one core period instead of a common edge.
set_max_delay $crossing_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# No hold relation exists between the asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# Bound the ring to core crossings likewise.
set_max_delay $crossing_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# No hold relation exists between the asynchronous clocks.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Asynchronous resets
# Both resets are asserted without a clock and released through synchronizers, so their wires get a
# delay bound only.
set_max_delay $reset_delay -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# A reset input has no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
