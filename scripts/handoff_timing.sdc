# Boundary constraints of the hand-off timing check

set constraints [file join [file dirname [info script]] .. constraints]
# A grade gives its own core period.
set clk_period 8.0
if {[info exists ::env(CORE_PERIOD_NS)] && $::env(CORE_PERIOD_NS) ne ""} { set clk_period $::env(CORE_PERIOD_NS) }
set ring_period 50.0
set scan_delay 2.0
set control_delay 0.5
set free_test_controls {scan_en test_mode}

# Refer every port to the clock edge at the block's pin
# The block's own constraints refer the ports to the mean clock arrival at its registers, which a
# design that holds the block as a timing view cannot see. Flat timing and the view share these.
proc at_mean_arrival {clock} {
    list -clock $clock
}

# Create the core and ring clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_propagated_clock [all_clocks]

# Load outputs
set_load 0.005 [all_outputs]

source $constraints/core_ports.sdc
source $constraints/ring_ports.sdc
source $constraints/test_ports.sdc

# Time the resets against their own clocks
set_input_delay -clock clk 0.0 [get_ports rst_n]
set_input_delay -clock ring_clk 0.0 [get_ports ring_rst_n]
# A reset input has no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
