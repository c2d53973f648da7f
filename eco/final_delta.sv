// Valley margin netlist delta

// The new logic of the final revision, written against the eco1 netlist. Inputs are register outputs
// and nets that the eco1 database already has, and outputs replace nets or feed D pins. The round
// synthesizes this module alone, keeping each part apart so that its cells can be counted by part,
// and imports the cells (eco/final.tcl). The round's equivalence proof compares the result with the
// patched RTL.
module valley_margin_delta (
  // new registers
  input  logic [7:0]  margin,
  input  logic [7:0]  margin_n,
  input  logic [7:0]  widen_start,
  input  logic [7:0]  widen_start_n,
  input  logic        margin_set,
  input  logic        widened,
  input  logic        issue_done,
  input  logic        test_run,
  input  logic        test_end,
  input  logic        test_side,
  input  logic [4:0]  test_bit,
  input  logic        carry,
  input  logic        neighbour_ge,
  input  logic        neighbour_ones,
  input  logic        test_fails,
  input  logic [2:0]  level_flags,
  input  logic [2:0]  valley_flags,
  input  logic [2:0]  valley_flags_n,

  // existing registers
  input  logic [7:0]  sweep_start,
  input  logic [2:0]  sweep_stride_exp,
  input  logic [7:0]  issue_offset,
  input  logic [5:0]  issue_step,
  input  logic [5:0]  result_step,
  input  logic [7:0]  low_offset,
  input  logic [18:0] bin_min,
  input  logic [18:0] bin_left,
  input  logic [18:0] bin_right,
  input  logic        bisecting,
  input  logic [2:0]  phase,
  input  logic        stopping,
  input  logic [1:0]  outstanding,
  input  logic [4:0]  address,
  input  logic [15:0] write_data,

  // existing nets
  input  logic        search_result,
  input  logic        sense_step,
  input  logic        level_begin,
  input  logic        sweep_last_base,
  input  logic        remaining_base,
  input  logic        stop_clear,
  input  logic        line_final,
  input  logic        register_write_n,
  input  logic        read_cycle_n,
  input  logic        valleys_select,
  input  logic [1:0]  issue_offset_next,
  input  logic [7:0]  previous_offset_next,
  input  logic [15:0] read_term_n,
  input  logic [2:0]  valley_term_n,

  // replaced nets
  output logic [2:0]  stride_exp,
  output logic        decide,
  output logic        clear,
  output logic        clear_n,
  output logic        remaining,
  output logic [15:0] read_term_n_new,
  output logic [2:0]  valley_term_n_new,

  // D pins of changed registers, and the start that the issue offset loads
  output logic [7:2]  issue_start,
  output logic [1:0]  issue_offset_d,
  output logic [7:0]  previous_offset_d,

  // D pins of new registers
  output logic        margin_set_d,
  output logic [7:0]  margin_d,
  output logic [7:0]  widen_start_d,
  output logic        widened_d,
  output logic        issue_done_d,
  output logic        test_run_d,
  output logic        test_end_d,
  output logic        test_side_d,
  output logic [4:0]  test_bit_d,
  output logic        carry_d,
  output logic        neighbour_ge_d,
  output logic        neighbour_ones_d,
  output logic        test_fails_d,
  output logic [2:0]  level_flags_d,
  output logic [2:0]  valley_flags_d
);

  logic       range_last;
  logic       sweep_last;
  logic       restart;
  logic       test_start;

  margin_fields u_fields (
    .margin           (margin),
    .margin_n         (margin_n),
    .widen_start      (widen_start),
    .widen_start_n    (widen_start_n),
    .address          (address),
    .write_data       (write_data),
    .register_write_n (register_write_n),
    .read_cycle_n     (read_cycle_n),
    .read_term_n      (read_term_n),
    .margin_set_d     (margin_set_d),
    .margin_d         (margin_d),
    .widen_start_d    (widen_start_d),
    .read_term_n_new  (read_term_n_new)
  );

  margin_range_end u_range_end (
    .margin_set       (margin_set),
    .widened          (widened),
    .issue_done       (issue_done),
    .sweep_stride_exp (sweep_stride_exp),
    .issue_offset     (issue_offset),
    .issue_step       (issue_step),
    .outstanding      (outstanding),
    .sense_step       (sense_step),
    .restart          (restart),
    .sweep_last_base  (sweep_last_base),
    .remaining_base   (remaining_base),
    .stride_exp       (stride_exp),
    .issue_done_d     (issue_done_d),
    .remaining        (remaining),
    .range_last       (range_last),
    .sweep_last       (sweep_last)
  );

  margin_start_select u_start_select (
    .widened              (widened),
    .test_run             (test_run),
    .sweep_start          (sweep_start),
    .widen_start          (widen_start),
    .low_offset           (low_offset),
    .result_step          (result_step),
    .bisecting            (bisecting),
    .restart              (restart),
    .issue_offset_next    (issue_offset_next),
    .previous_offset_next (previous_offset_next),
    .issue_start          (issue_start),
    .issue_offset_d       (issue_offset_d),
    .previous_offset_d    (previous_offset_d)
  );

  margin_test u_test (
    .margin_set     (margin_set),
    .margin         (margin),
    .level_begin    (level_begin),
    .bin_min        (bin_min),
    .bin_left       (bin_left),
    .bin_right      (bin_right),
    .search_result  (search_result),
    .bisecting      (bisecting),
    .sweep_last     (sweep_last),
    .test_run       (test_run),
    .test_end       (test_end),
    .test_side      (test_side),
    .test_bit       (test_bit),
    .carry          (carry),
    .neighbour_ge   (neighbour_ge),
    .neighbour_ones (neighbour_ones),
    .test_fails     (test_fails),
    .test_start     (test_start),
    .test_run_d     (test_run_d),
    .test_end_d     (test_end_d),
    .test_side_d    (test_side_d),
    .test_bit_d     (test_bit_d),
    .carry_d        (carry_d),
    .neighbour_ge_d (neighbour_ge_d),
    .neighbour_ones_d (neighbour_ones_d),
    .test_fails_d   (test_fails_d)
  );

  margin_wait u_wait (
    .margin_set    (margin_set),
    .widened       (widened),
    .widen_start   (widen_start),
    .sweep_stride_exp (sweep_stride_exp),
    .test_end      (test_end),
    .test_fails    (test_fails),
    .search_result (search_result),
    .bisecting     (bisecting),
    .sweep_last_base (sweep_last_base),
    .range_last    (range_last),
    .phase         (phase),
    .stopping      (stopping),
    .stop_clear    (stop_clear),
    .level_begin   (level_begin),
    .decide        (decide),
    .restart       (restart),
    .clear         (clear),
    .clear_n       (clear_n),
    .widened_d     (widened_d)
  );

  margin_flags u_flags (
    .margin_set        (margin_set),
    .test_end          (test_end),
    .restart           (restart),
    .test_fails        (test_fails),
    .level_flags       (level_flags),
    .valley_flags      (valley_flags),
    .valley_flags_n    (valley_flags_n),
    .line_final        (line_final),
    .read_cycle_n      (read_cycle_n),
    .valleys_select    (valleys_select),
    .valley_term_n     (valley_term_n),
    .level_flags_d     (level_flags_d),
    .valley_flags_d    (valley_flags_d),
    .valley_term_n_new (valley_term_n_new)
  );

endmodule

// MARGIN and WIDEN_START: write and read back
// The read-back takes the place of the SEED term at each bit while MARGIN is read, since no other
// register of the term is selected then. The inverted register outputs spare an inverter a bit.
module margin_fields (
  input  logic [7:0]  margin,
  input  logic [7:0]  margin_n,
  input  logic [7:0]  widen_start,
  input  logic [7:0]  widen_start_n,
  input  logic [4:0]  address,
  input  logic [15:0] write_data,
  input  logic        register_write_n,
  input  logic        read_cycle_n,
  input  logic [15:0] read_term_n,
  output logic        margin_set_d,
  output logic [7:0]  margin_d,
  output logic [7:0]  widen_start_d,
  output logic [15:0] read_term_n_new
);

  logic        selected;
  logic        write;
  logic        read;
  logic [15:0] fields;
  logic [15:0] fields_n;
  logic [15:0] fields_d;

  assign margin_set_d = margin != 8'd0;
  assign selected = address == 5'h0A;
  assign write = !register_write_n && selected;
  assign read = !read_cycle_n && selected;
  assign fields = {widen_start, margin};
  assign fields_n = {widen_start_n, margin_n};

  for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : g_bit
    sg13g2_mux2_1 u_write (.A0(fields[bit_index]), .A1(write_data[bit_index]), .S(write), .X(fields_d[bit_index]));
    sg13g2_mux2_1 u_read (.A0(read_term_n[bit_index]), .A1(fields_n[bit_index]), .S(read), .X(read_term_n_new[bit_index]));
  end

  assign margin_d = fields_d[7:0];
  assign widen_start_d = fields_d[15:8];

endmodule

// Widened stride and the end of a sweep at +127
// In offset binary, o + 2^e passes +127 exactly when bits 7 to e of o are all ones.
module margin_range_end (
  input  logic       margin_set,
  input  logic       widened,
  input  logic       issue_done,
  input  logic [2:0] sweep_stride_exp,
  input  logic [7:0] issue_offset,
  input  logic [5:0] issue_step,
  input  logic [1:0] outstanding,
  input  logic       sense_step,
  input  logic       restart,
  input  logic       sweep_last_base,
  input  logic       remaining_base,
  output logic [2:0] stride_exp,
  output logic       issue_done_d,
  output logic       remaining,
  output logic       range_last,
  output logic       sweep_last
);

  logic [7:0] stride_below;
  logic       issue_last;

  assign stride_exp = sweep_stride_exp + {2'b00, widened};
  assign stride_below = (8'd1 << stride_exp) - 8'd1;
  assign issue_last = &({~issue_offset[7], issue_offset[6:0]} | stride_below);
  assign issue_done_d = (sense_step && margin_set && issue_last) || (issue_done && !restart && (issue_step != 6'd0));
  assign remaining = remaining_base && !issue_done;
  assign range_last = margin_set && issue_done && (outstanding == 2'd1);
  assign sweep_last = sweep_last_base || range_last;

endmodule

// Starts of the widened sweep, and the low offset held through the wait
module margin_start_select (
  input  logic       widened,
  input  logic       test_run,
  input  logic [7:0] sweep_start,
  input  logic [7:0] widen_start,
  input  logic [7:0] low_offset,
  input  logic [5:0] result_step,
  input  logic       bisecting,
  input  logic       restart,
  input  logic [1:0] issue_offset_next,
  input  logic [7:0] previous_offset_next,
  output logic [7:2] issue_start,
  output logic [1:0] issue_offset_d,
  output logic [7:0] previous_offset_d
);

  logic sweep_begins;
  logic low_or_widened;

  // Hold the sweep's start until its first result, which the base would reach by adding a stride
  assign sweep_begins = !bisecting && (result_step == 6'd0);
  assign low_or_widened = sweep_begins ? widened : (test_run && !widened);

  // Restart the issue offset from WIDEN_START: in place of the start that level_begin loads at bits
  // 7 to 2, which keeps the mux off the late sum, and at the D pin at bits 1 and 0, whose start
  // the base shares with other logic
  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_bit
    if (bit_index >= 2) begin : g_start
      sg13g2_mux2_1 u_issue (.A0(sweep_start[bit_index]), .A1(widen_start[bit_index]), .S(restart),
                             .X(issue_start[bit_index]));
    end else begin : g_next
      sg13g2_mux2_1 u_issue (.A0(issue_offset_next[bit_index]), .A1(widen_start[bit_index]), .S(restart),
                             .X(issue_offset_d[bit_index]));
    end
    sg13g2_mux4_1 u_previous (.A0(previous_offset_next[bit_index]), .A1(low_offset[bit_index]),
                              .A2(sweep_start[bit_index]), .A3(widen_start[bit_index]),
                              .S0(low_or_widened), .S1(sweep_begins), .X(previous_offset_d[bit_index]));
  end

endmodule

// Bit-serial margin test on the registered bins
module margin_test (
  input  logic        margin_set,
  input  logic [7:0]  margin,
  input  logic        level_begin,
  input  logic [18:0] bin_min,
  input  logic [18:0] bin_left,
  input  logic [18:0] bin_right,
  input  logic        search_result,
  input  logic        bisecting,
  input  logic        sweep_last,
  input  logic        test_run,
  input  logic        test_end,
  input  logic        test_side,
  input  logic [4:0]  test_bit,
  input  logic        carry,
  input  logic        neighbour_ge,
  input  logic        neighbour_ones,
  input  logic        test_fails,
  output logic        test_start,
  output logic        test_run_d,
  output logic        test_end_d,
  output logic        test_side_d,
  output logic [4:0]  test_bit_d,
  output logic        carry_d,
  output logic        neighbour_ge_d,
  output logic        neighbour_ones_d,
  output logic        test_fails_d
);

  logic       test_last_bit;
  logic       side_end;
  logic [4:0] left_quad;
  logic [4:0] right_quad;
  logic [4:0] least_quad;
  logic       left_low;
  logic       right_low;
  logic       least_low;
  logic [1:0] margin_quad;
  logic       margin_low;
  logic       neighbour_bit;
  logic       least_bit;
  logic       margin_bit;
  logic       floor_bit;
  logic       carry_next;
  logic       ge_next;
  logic       ones_next;
  logic       side_fails;
  logic       begin_side;

  assign test_start = search_result && !bisecting && sweep_last && margin_set;
  assign test_last_bit = test_bit == 5'd18;
  assign side_end = test_run && test_last_bit;

  // Step through the bits of each side
  assign test_end_d = side_end && test_side && !level_begin;
  assign test_run_d = !level_begin && (test_start || (test_run && !(side_end && test_side)));
  assign test_side_d = !test_start && (test_side || side_end);
  assign test_bit_d = (test_start || side_end) ? 5'd0 : test_bit + 5'd1;

  // Select the bit of each bin, four bits at a time, then by bit 4 and the side
  for (genvar quad = 0; quad < 5; quad++) begin : g_quad
    localparam int Low = 4 * quad;
    localparam int High = (quad == 4) ? 18 : Low + 3;
    sg13g2_mux4_1 u_left (.A0(bin_left[Low]), .A1(bin_left[Low + 1]), .A2(bin_left[Low + 2]), .A3(bin_left[High]),
                          .S0(test_bit[0]), .S1(test_bit[1]), .X(left_quad[quad]));
    sg13g2_mux4_1 u_right (.A0(bin_right[Low]), .A1(bin_right[Low + 1]), .A2(bin_right[Low + 2]), .A3(bin_right[High]),
                           .S0(test_bit[0]), .S1(test_bit[1]), .X(right_quad[quad]));
    sg13g2_mux4_1 u_least (.A0(bin_min[Low]), .A1(bin_min[Low + 1]), .A2(bin_min[Low + 2]), .A3(bin_min[High]),
                           .S0(test_bit[0]), .S1(test_bit[1]), .X(least_quad[quad]));
  end
  sg13g2_mux4_1 u_left_low (.A0(left_quad[0]), .A1(left_quad[1]), .A2(left_quad[2]), .A3(left_quad[3]),
                            .S0(test_bit[2]), .S1(test_bit[3]), .X(left_low));
  sg13g2_mux4_1 u_right_low (.A0(right_quad[0]), .A1(right_quad[1]), .A2(right_quad[2]), .A3(right_quad[3]),
                             .S0(test_bit[2]), .S1(test_bit[3]), .X(right_low));
  sg13g2_mux4_1 u_least_low (.A0(least_quad[0]), .A1(least_quad[1]), .A2(least_quad[2]), .A3(least_quad[3]),
                             .S0(test_bit[2]), .S1(test_bit[3]), .X(least_low));
  sg13g2_mux4_1 u_neighbour (.A0(left_low), .A1(left_quad[4]), .A2(right_low), .A3(right_quad[4]),
                             .S0(test_bit[4]), .S1(test_side), .X(neighbour_bit));
  sg13g2_mux2_1 u_least (.A0(least_low), .A1(least_quad[4]), .S(test_bit[4]), .X(least_bit));

  // MARGIN has bits 0 to 7 only
  for (genvar quad = 0; quad < 2; quad++) begin : g_margin
    sg13g2_mux4_1 u_margin (.A0(margin[4 * quad]), .A1(margin[4 * quad + 1]), .A2(margin[4 * quad + 2]),
                            .A3(margin[4 * quad + 3]), .S0(test_bit[0]), .S1(test_bit[1]), .X(margin_quad[quad]));
  end
  sg13g2_mux2_1 u_margin_low (.A0(margin_quad[0]), .A1(margin_quad[1]), .S(test_bit[2]), .X(margin_low));
  assign margin_bit = margin_low && !test_bit[3] && !test_bit[4];

  // Compare one bit of neighbour and floor
  assign floor_bit = least_bit ^ margin_bit ^ carry;
  assign carry_next = (least_bit && margin_bit) || (carry && (least_bit || margin_bit));
  assign ge_next = (neighbour_bit && !floor_bit) || (!(neighbour_bit ^ floor_bit) && neighbour_ge);
  assign ones_next = neighbour_ones && neighbour_bit;
  assign side_fails = !ge_next || carry_next || ones_next;

  assign begin_side = test_start || side_end;
  assign carry_d = !begin_side && carry_next;
  assign neighbour_ge_d = begin_side || ge_next;
  assign neighbour_ones_d = begin_side || ones_next;
  assign test_fails_d = side_end ? (side_fails || (test_side && test_fails)) : test_fails;

endmodule

// Hold the decision after the first sweep, then bisect or widen
module margin_wait (
  input  logic       margin_set,
  input  logic       widened,
  input  logic [7:0] widen_start,
  input  logic [2:0] sweep_stride_exp,
  input  logic       test_end,
  input  logic       test_fails,
  input  logic       search_result,
  input  logic       bisecting,
  input  logic       sweep_last_base,
  input  logic       range_last,
  input  logic [2:0] phase,
  input  logic       stopping,
  input  logic       stop_clear,
  input  logic       level_begin,
  output logic       decide,
  output logic       restart,
  output logic       clear,
  output logic       clear_n,
  output logic       widened_d
);

  logic [7:0] stride_below;
  logic holding;
  logic can_widen;
  logic release_now;
  logic release_open;
  logic not_holding;
  logic decides_early;
  logic decides_late;
  logic decide_n;

  assign holding = margin_set && !widened;
  // Only the first sweep widens, so its own stride gives the widened one
  assign stride_below = (8'd1 << sweep_stride_exp) - 8'd1;
  assign can_widen = !(&({~widen_start[7], widen_start[6:0]} | {stride_below[6:0], 1'b1}));
  assign release_now = test_end && !widened && !bisecting && (!test_fails || !can_widen);
  assign restart = test_end && !widened && test_fails && can_widen;

  // Let the sequencer take the held decision while it searches and no stop is on
  // The stop request comes late from the time-out count, so it joins at the last gate.
  assign release_open = release_now && !stopping && (phase == 3'd3);
  // Keep the late search result and last step two gates from the decision, as the base has them
  assign not_holding = !holding;
  assign decides_early = bisecting || (range_last && not_holding);
  sg13g2_a21o_1 u_decides_late (.A1(sweep_last_base), .A2(not_holding), .B1(decides_early), .X(decides_late));
  sg13g2_a22oi_1 u_decide_n (.A1(search_result), .A2(decides_late), .B1(release_open), .B2(stop_clear), .Y(decide_n));
  sg13g2_inv_2 u_decide (.A(decide_n), .Y(decide));

  assign clear = level_begin || restart;
  assign clear_n = !clear;
  assign widened_d = !level_begin && (widened || restart);

endmodule

// Level flags and their read-back in VALLEYS
module margin_flags (
  input  logic       margin_set,
  input  logic       test_end,
  input  logic       restart,
  input  logic       test_fails,
  input  logic [2:0] level_flags,
  input  logic [2:0] valley_flags,
  input  logic [2:0] valley_flags_n,
  input  logic       line_final,
  input  logic       read_cycle_n,
  input  logic       valleys_select,
  input  logic [2:0] valley_term_n,
  output logic [2:0] level_flags_d,
  output logic [2:0] valley_flags_d,
  output logic [2:0] valley_term_n_new
);

  logic       flag_write;
  logic [2:0] flags_shifted;
  logic [2:0] level_flags_held;
  logic       read;

  // Shift in each level's result, so that A, B and C stand in bits 0, 1 and 2 after level C
  assign flag_write = test_end && !restart;
  assign flags_shifted = {test_fails, level_flags[2:1]};

  for (genvar index = 0; index < 3; index++) begin : g_level
    sg13g2_mux2_1 u_shift (.A0(level_flags[index]), .A1(flags_shifted[index]), .S(flag_write), .X(level_flags_held[index]));
  end
  assign level_flags_d = level_flags_held & {3{margin_set}};

  // Join the read terms of SEED at bits 26 to 24 while VALLEYS is read
  assign read = !read_cycle_n && valleys_select;

  for (genvar index = 0; index < 3; index++) begin : g_flag
    sg13g2_mux2_1 u_line (.A0(valley_flags[index]), .A1(level_flags[index]), .S(line_final), .X(valley_flags_d[index]));
  end

  for (genvar index = 0; index < 3; index++) begin : g_read
    sg13g2_mux2_1 u_read (.A0(valley_term_n[index]), .A1(valley_flags_n[index]), .S(read), .X(valley_term_n_new[index]));
  end

endmodule
