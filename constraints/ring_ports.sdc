# Ring clock interface

set ring_side [at_mean_arrival ring_clk]

# Register ring bytes
set_input_delay {*}$ring_side -max 20.0 [get_ports {ring_in_vld ring_in_dat[*]}]
set_input_delay {*}$ring_side -min 0.0 [get_ports {ring_in_vld ring_in_dat[*]}]
set_output_delay {*}$ring_side -max 20.0 [get_ports {ring_out_vld ring_out_dat[*]}]
set_output_delay {*}$ring_side -min 0.0 [get_ports {ring_out_vld ring_out_dat[*]}]
