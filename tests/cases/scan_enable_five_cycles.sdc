# Grade flow constraints with the base's five-cycle scan enable

# Five cycles of 6.666 ns are 33.33 ns, short of the 40 ns test period, which the check must refuse.
set constraints constraints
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
set_input_delay {*}$core_side -max 8.0 [get_ports scan_en]
set_multicycle_path 5 -setup -from [get_ports scan_en]
set_multicycle_path 4 -hold -from [get_ports scan_en]
set_multicycle_path 6 -setup -from [get_ports test_mode]
set_multicycle_path 5 -hold -from [get_ports test_mode]
set_max_fanout 8 [current_design]
