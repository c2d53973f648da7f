# Scan shift mode

set constraints [file dirname [info script]]
set clk_period 40.0
set ring_period 40.0
set scan_delay 8.0
# Bound crossings by the test period, since both clocks come from the tester at 40 ns here.
set crossing_delay 40.0
set reset_delay 20.0
set free_test_controls {}
source /opt/signoff/sdc.tcl
source $constraints/clocks.sdc

# Hold scan enable on while the chains shift
set_case_analysis 1 [get_ports scan_en]
# Test mode bypasses the reset synchronizers during the whole test.
set_case_analysis 1 [get_ports test_mode]

source $constraints/core_ports.sdc
source $constraints/ring_ports.sdc
source $constraints/test_ports.sdc
source $constraints/exceptions.sdc
