# Functional mode of the 150 MHz grade

set constraints [file dirname [info script]]
set clk_period 6.666
set ring_period 50.0
set scan_delay 2.0
# Bound crossings and reset wires by the grade's core period, as the base bounds them by its own.
set crossing_delay 6.666
set reset_delay 6.666
set free_test_controls {}
source /opt/signoff/sdc.tcl
source $constraints/clocks.sdc

# Hold scan and test mode off in normal operation
set_case_analysis 0 [get_ports scan_en]
# Test mode bypasses the reset synchronizers and is off in normal operation.
set_case_analysis 0 [get_ports test_mode]

source $constraints/core_ports.sdc
source $constraints/ring_ports.sdc
source $constraints/test_ports.sdc
source $constraints/exceptions.sdc
