# Constraints for the timing views

set constraints [file join [file dirname [info script]] .. constraints]
# A grade gives its own core period.
set clk_period 8.0
if {[info exists ::env(CORE_PERIOD_NS)] && $::env(CORE_PERIOD_NS) ne ""} { set clk_period $::env(CORE_PERIOD_NS) }
set ring_period 50.0
set scan_delay 2.0
set crossing_delay $clk_period
set reset_delay $clk_period
set control_delay 0.5

# Leave scan_en and test_mode free
# Case analysis would remove every arc through the scan muxes and the reset bypass, so the view
# would have no scan_en, test_mode or scan_in checks. The other ports reach the same pins in every
# mode, so their arcs equal the functional ones. Only rst_n and ring_rst_n gain the recovery arcs
# of the test-mode bypass.
set free_test_controls {scan_en test_mode}
source /opt/signoff/sdc.tcl

# Create the core and ring clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_propagated_clock [all_clocks]

# Load outputs only
# Derates, clock uncertainty and input driving cells are left to the integrating design, which
# applies its own. A view that held them would count them twice, and a driving cell on the clock
# ports would add its delay to every arc.
set_load 0.005 [all_outputs]

source $constraints/core_ports.sdc
source $constraints/ring_ports.sdc
source $constraints/test_ports.sdc
source $constraints/exceptions.sdc
