# Implementation constraints of the 150 MHz grade

set constraints [file dirname [info script]]
set clk_period 6.666
set ring_period 50.0
set scan_delay 2.0
set crossing_delay 6.666
set reset_delay 6.666
set control_delay 0.5
set free_test_controls {scan_en test_mode}
source /opt/signoff/sdc.tcl
source $constraints/clocks.sdc

source $constraints/core_ports.sdc
source $constraints/ring_ports.sdc
source $constraints/test_ports.sdc
source $constraints/exceptions.sdc

# Scan enable at the test period
# scan_en is held at 0 in the functional mode and at 1 in shift, so only the capture mode times its
# paths, in one 40 ns cycle with the tester's 8 ns input budget. Six core cycles are 39.996 ns, and
# scan_en gets the same budget here, so the flow never gives one of its paths more time than the
# capture mode does. The scan enable check holds the multiple, the hold edge and the budget to that.
set_input_delay {*}$core_side -max 8.0 [get_ports scan_en]
set_multicycle_path 6 -setup -from [get_ports scan_en]
# Keep its hold check at the launching edge.
set_multicycle_path 5 -hold -from [get_ports scan_en]
# Give its ring clock loads the same window. They are a crossing from the core clock, and the
# crossing bound of one core period is shorter than the tester's budget alone.
set_max_delay [expr {6 * $clk_period}] -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks ring_clk]

# Test mode at the test period
# test_mode is held in every mode that sign-off times, so no signed-off path depends on this. At the
# core period its select paths into the reset bypass crossed the die and were the only misses after
# the clock tree. rst_n keeps its bound of one core period through the bypass, whose arcs the hand-off
# views carry.
set_multicycle_path 6 -setup -from [get_ports test_mode]
# Keep its hold check at the launching edge.
set_multicycle_path 5 -hold -from [get_ports test_mode]
# Give its ring clock loads the same window, as for scan_en.
set_max_delay [expr {6 * $clk_period}] -ignore_clock_latency -from [get_ports test_mode] -to [get_clocks ring_clk]

# Library fanout limit on every net
# Timing repair can leave wider rebuffered nets on the scan enable tree, which the test modes time.
set_max_fanout 8 [current_design]
