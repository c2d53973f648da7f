# Spare exclusion edits

# Find LIMIT's write enable in the load gate of LIMIT[0]
set limit_low [eco_register {u_register_file.limit\[0\]}]
set limit_next [[eco_driver [[$limit_low findITerm D] getNet]] getInst]
eco_expect $limit_next sg13g2_inv_* {}
set limit_load [[eco_driver [[$limit_next findITerm A] getNet]] getInst]
eco_expect $limit_load sg13g2_a22oi_* {A2 u_register_file.limit[0] B1 u_ring_node.u_ring_handshake.hold_data[0]}
set limit_write [[$limit_load findITerm B2] getNet]

# Find LIMIT's read select beside LIMIT[13] in the read multiplexer
set limit_high [eco_register {u_register_file.limit\[13\]}]
set limit_read [eco_load_reaching [[$limit_high findITerm Q] getNet] {u_core_access.access_read_data\[13\]*}]
eco_expect [$limit_read getInst] sg13g2_a22oi_* {A2 u_register_file.limit[13]}
set limit_select [[[$limit_read getInst] findITerm A1] getNet]

# Find the sum of the register file's read terms for bit 16, one gate past SEED[16]'s term
set seed_bit [eco_register {u_register_file.seed\[16\]}]
set seed_read [eco_load_reaching [[$seed_bit findITerm Q] getNet] {u_core_access.access_read_data\[16\]*}]
set read_sum_gate [eco_next [eco_output [$seed_read getInst]]]
eco_expect $read_sum_gate sg13g2_nand4_* {}
set read_sum [eco_output $read_sum_gate]
set read_sum_loads [eco_loads $read_sum]

# Add SPARE_EXCLUDE beside LIMIT, loaded by LIMIT's write enable and reset like it
set write_bit [[[eco_register {u_ring_node.u_ring_handshake.hold_data\[16\]}] findITerm Q] getNet]
set spare_exclude [eco_flop {u_register_file.spare_exclude$_DFFE_PP0P_} sg13g2_sdfrbpq_1 $limit_low \
    [eco_anchor {u_register_file.limit\[*\]$_*}] ""]
set spare_exclude_net [[$spare_exclude findITerm Q] getNet]
eco_cell eco1_spare_exclude_load sg13g2_mux2_1 [list \
    A0 $spare_exclude_net A1 $write_bit S $limit_write X eco1_spare_exclude_next]
eco_connect [$spare_exclude findITerm D] [eco_net eco1_spare_exclude_next]

# Read the bit back at LIMIT[16]
eco_cell eco1_spare_exclude_read sg13g2_a21o_1 [list \
    A1 $limit_select A2 $spare_exclude_net B1 $read_sum X eco1_read_sum_16]
eco_move_loads $read_sum_loads [eco_net eco1_read_sum_16]

# Copy the bit at each lane's S4, loaded every cycle like the limit copy
for {set lane 0} {$lane < $lanes} {incr lane} {
    set prefix "g_lane\\\[$lane\\\].u_lane"
    set limit_copy [eco_register "$prefix.limit_local\\\[0\\\]"]
    set spare_copy [eco_flop "$prefix.spare_copy\$_DFF_P_" sg13g2_sdfrbpq_1 $limit_copy \
        "" $spare_exclude_net]

    # Decode the spare codeword (column[6:4] = 7) with the bit set
    # The S3 tag packs first, last, error and column at [19:10], so column[6:4] is s3_tag[16:14].
    set column_bits {}
    foreach bit {14 15 16} {
        lappend column_bits [[[eco_register "$prefix.s3_tag\\\[$bit\\\]"] findITerm Q] getNet]
    }
    lassign $column_bits column_4 column_5 column_6
    eco_cell eco1_lane${lane}_spare_decode sg13g2_nand4_1 [list \
        A [[$spare_copy findITerm Q] getNet] B $column_4 C $column_5 D $column_6 Y eco1_lane${lane}_keep]
    set keep [eco_net eco1_lane${lane}_keep]

    # Clear codeword 7's flag term with the bit set
    # A missing column 112 carries codeword 6's sum into codeword 7 with nothing added, so the flag
    # term is gated as well. Column[4] enters that term on a pin that reaches failed[7] alone.
    set flag_pattern "$prefix.u_codeword_accumulator.failed\\\[7\\\]*"
    array unset eco_reach_memo
    set flag_term [eco_load_reaching $column_4 $flag_pattern]
    if {[llength [eco_reach $flag_term]] != 1} {
        error "[[$flag_term getInst] getName] reaches [llength [eco_reach $flag_term]] registers, not failed\[7\] alone"
    }
    eco_cell eco1_lane${lane}_flag_gate sg13g2_and2_1 [list \
        A [$flag_term getNet] B $keep X eco1_lane${lane}_flag_column]
    eco_connect $flag_term [eco_net eco1_lane${lane}_flag_column]

    # Gate each fail count bit on its way into the codeword sum, and only there
    # The accumulator reads the count only through its addend, so gating the count's loads on the
    # accumulator's side gates the addend. The page fail total and the count register keep the bit.
    for {set bit 0} {$bit < 10} {incr bit} {
        set count [[[eco_register "$prefix.u_fails_count.count\\\[$bit\\\]"] findITerm Q] getNet]
        eco_gate_loads $count $keep "$prefix.u_codeword_accumulator.*" eco1_lane${lane}_addend_$bit
    }
}
