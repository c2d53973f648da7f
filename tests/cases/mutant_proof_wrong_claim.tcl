# Mutant proof that must fail

# The record writer's source_uncorrectable loaded in every cycle changes the record, so the claim that
# the page order hides it is wrong.
proof source_uncorrectable_page_order {
    mutant none
    title "record writer source_uncorrectable, claimed hidden by the lane's page order"
    unit lane_record_writer
    change lane_record_writer \
        "    if (page_end && page_read) begin\n      source_upper <= page_upper;\n      source_uncorrectable <= page_failed != 8'd0;\n" \
        "    source_uncorrectable <= page_failed != 8'd0;\n    if (page_end && page_read) begin\n      source_upper <= page_upper;\n"
    harness record_writer_check.sv
    defines PAGE_ORDER
    expect pass
}
