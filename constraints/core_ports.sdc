# Core clock interfaces

set core_side [at_mean_arrival clk]

# Page streams, from a far source
set page_inputs [get_ports {pg*_vld pg*_col[*] pg*_dat[*]}]
set_input_delay {*}$core_side -max 4.4 $page_inputs
set_input_delay {*}$core_side -min 0.0 $page_inputs

# Array controller, adjacent
set_input_delay {*}$core_side -max 3.2 [get_ports ac_ack]
set_input_delay {*}$core_side -min 0.0 [get_ports ac_ack]
set_output_delay {*}$core_side -max 3.6 [get_ports {ac_req ac_cmd[*]}]
set_output_delay {*}$core_side -min 0.0 [get_ports {ac_req ac_cmd[*]}]
