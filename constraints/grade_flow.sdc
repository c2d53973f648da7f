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
# scan_en changes only in the test modes, whose clocks run at 40 ns, and the sign-off times its
# paths in those modes at that period. Its buffer tree then gets six core cycles here, 40 ns as before.
set_multicycle_path 6 -setup -from [get_ports scan_en]
# Keep its hold check at the launching edge.
set_multicycle_path 5 -hold -from [get_ports scan_en]

# Library fanout limit on every net
# Timing repair can leave wider rebuffered nets on the scan enable tree, which the test modes time.
set_max_fanout 8 [current_design]
