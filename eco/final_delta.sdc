# Valley margin delta timing

# Core clock at 125 MHz, with the setup uncertainty of the design's constraints
create_clock -name clk -period 8.0
set_clock_uncertainty -setup 0.24 [get_clocks clk]

# Inputs come from register outputs and the base's logic, and outputs feed D pins and the base's logic
# The delta's share of the period is what the two budgets leave, 3.76 ns.
set_input_delay 1.5 -clock clk [all_inputs]
set_output_delay 2.5 -clock clk [all_outputs]

# The search result, the sweep's last step and the stop request come late through the base's logic, and level_begin
# later still, behind the decision
set_input_delay 4.0 -clock clk [get_ports {search_result sweep_last_base stop_clear}]
set_input_delay 5.5 -clock clk [get_ports level_begin]
set_output_delay 1.0 -clock clk [get_ports {clear clear_n issue_done_d widened_d test_run_d test_end_d}]
