# Test interface

set core_side [at_mean_arrival clk]
set ring_side [at_mean_arrival ring_clk]

# Scan chains 0 to 22 on clk
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 23} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_side -max $scan_delay [get_ports $core_scan_in]
set_input_delay {*}$core_side -min 0.0 [get_ports $core_scan_in]
set_output_delay {*}$core_side -max $scan_delay [get_ports $core_scan_out]
set_output_delay {*}$core_side -min 0.0 [get_ports $core_scan_out]

# Scan chain 23 on ring_clk
set_input_delay {*}$ring_side -max $scan_delay [get_ports {scan_in[23]}]
set_input_delay {*}$ring_side -min 0.0 [get_ports {scan_in[23]}]
set_output_delay {*}$ring_side -max $scan_delay [get_ports {scan_out[23]}]
set_output_delay {*}$ring_side -min 0.0 [get_ports {scan_out[23]}]

# Test controls that no case analysis holds
# They are timed from the core clock. Their ring clock loads are then bounded as a crossing.
foreach port $free_test_controls {
    set_input_delay {*}$core_side -max $control_delay [get_ports $port]
    set_input_delay {*}$core_side -min 0.0 [get_ports $port]
}
