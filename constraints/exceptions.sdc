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
# Bound the ring to core crossings likewise.
set_max_delay $crossing_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]

# Hold between the clocks
# No mode captures on one clock what the other launched on the same edge. In the functional mode the
# clocks are asynchronous. In shift every flop loads its chain neighbour and a chain keeps to one clock,
# and a capture cycle pulses only one of the two clocks (integration notes, Test), so neither test
# mode has a hold relation between them.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Asynchronous resets
# Each reset passes two flip-flops of its own clock on assertion and on release, so in normal operation
# only a synchronizer's first stage samples the port, and the wires get a delay bound only. The
# test-mode bypass takes the same bound.
set_max_delay $reset_delay -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# A reset input has no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
