# Functional mode for the timing views

# This file restates the functional constraints with the clocks propagated and without the
# input driving cell. A timing model counts that cell's delay into every arc from an input,
# the clock ports included, and the integrating design times its own drivers.
set constraints [file join [file dirname [info script]] .. constraints]
set clk_period 8.0
set ring_period 50.0
set scan_delay 2.0
set crossing_delay 8.0
set reset_delay 8.0
set free_test_controls {}
source /opt/signoff/sdc.tcl

# Create the core and ring clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_propagated_clock [all_clocks]

# Set margins and derates as the functional mode does
set_clock_uncertainty -setup 0.24 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Load outputs
set_load 0.005 [all_outputs]

# Hold scan and test mode off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source $constraints/core_ports.sdc
source $constraints/ring_ports.sdc
source $constraints/test_ports.sdc
source $constraints/exceptions.sdc
