# Surviving mutants

# Record writer, source_upper loaded in every cycle (mutant 12 of the sign-off draw, lane 3)
proof source_upper_unit {
    mutant 12
    title "record writer source_upper, at the unit's ports"
    unit lane_record_writer
    change lane_record_writer "    if (page_end && page_read) begin\n      source_upper <= page_upper;\n" \
        "    source_upper <= page_upper;\n    if (page_end && page_read) begin\n"
    harness record_writer_check.sv
    expect fail
}

proof source_upper_page_order {
    mutant 12
    title "record writer source_upper, under the lane's page order"
    unit lane_record_writer
    change lane_record_writer "    if (page_end && page_read) begin\n      source_upper <= page_upper;\n" \
        "    source_upper <= page_upper;\n    if (page_end && page_read) begin\n"
    harness record_writer_check.sv
    defines PAGE_ORDER
    expect pass
}

# Page table read tracking with enable inverted (mutant 16, lane 2)
proof page_table_unit {
    mutant 16
    title "page table read tracking, at the wrapper's ports under its read rule"
    unit sram_512x64
    macros RM_IHPSG13_1P_512x64_c2_bm_bist
    change sram_512x64 "    read_first <= enable && !write;\n" "    read_first <= !enable && !write;\n"
    harness page_table_check.sv
    expect fail
}

proof page_table_lane {
    mutant 16
    title "page table read tracking, at the lane's ports"
    unit {plane_lane sense_queue seed_expander pattern_generator population_count codeword_accumulator
          step_accumulator sram_256x32 sram_512x64 lane_record_writer}
    macros {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
    change sram_512x64 "    read_first <= enable && !write;\n" "    read_first <= !enable && !write;\n"
    mode bmc
    depth 10
    expect fail
}

# Clock-gate enables held open, compared at the top ports over every bench run
ports lane2_gate_rd_busy {
    mutant 1
    title "lane 2 clock-gate enable, rd_busy term held at 1"
    change lampung_bist \
        "lane_gate_enable <= running || lane_pending\[L\] || lane_rd_req\[L\] || lane_rd_busy\[L\];" \
        "lane_gate_enable <= running || lane_pending\[L\] || lane_rd_req\[L\] || (lane_rd_busy\[L\] || (L == 2 && mutant_select == 1));"
    expect fail
}

ports lane3_gate_pin {
    mutant 21
    title "lane 3 clock-gate GATE pin held at 1"
    change lampung_bist "      .enable      (lane_gate_enable),\n" \
        "      .enable      (lane_gate_enable || (L == 3 && mutant_select == 21)),\n"
    expect fail
}

ports shared_gate_rd_busy {
    mutant 110
    title "shared clock-gate enable, log_rd_busy term held at 1"
    change lampung_bist "shared_gate_enable <= running || log_rd_req || log_rd_busy;" \
        "shared_gate_enable <= running || log_rd_req || (log_rd_busy || mutant_select == 110);"
    expect fail
}

# Controls: the unchanged unit proves equal, and a rerun gives the same port trace
proof record_writer_unchanged {
    mutant none
    title "record writer against an unchanged copy"
    unit lane_record_writer
    harness record_writer_check.sv
    defines PAGE_ORDER
    expect pass
}

proof page_table_unchanged {
    mutant none
    title "page table wrapper against an unchanged copy"
    unit sram_512x64
    macros RM_IHPSG13_1P_512x64_c2_bm_bist
    harness page_table_check.sv
    expect pass
}

ports rerun {
    mutant 999
    title "the original design again, under a select value that no change uses"
    expect pass
}
