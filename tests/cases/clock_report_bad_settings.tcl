# Wrong clock tree targets for the clock report

# Expect leaves of four sinks and far more spare sinks than the tree leaves
set leaf_fanout_limit 4
set clock_skew_limit 0.05
set spare_sink_targets {
    {register file} u_register_file.* 900
}
