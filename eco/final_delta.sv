// Valley margin netlist delta

// The new logic of the final revision, written against the eco1 netlist. Inputs are register outputs
// and nets that the eco1 database already has, outputs replace nets or feed the new registers' D pins.
// The round synthesizes this module alone and imports its cells (eco/final.tcl), and the equivalence
// proof of the round compares the result with the patched RTL.
module valley_margin_delta (
  // new registers
  input  logic [7:0]  margin,
  input  logic        widened,
  input  logic        restart,
  input  logic        widen_on_stay,
  input  logic        left_ok,
  input  logic        issue_done,
  input  logic        valley_stored,
  input  logic [2:0]  level_flags,
  input  logic [2:0]  valley_flags,

  // existing registers
  input  logic [7:0]  sweep_start,
  input  logic [2:0]  sweep_stride_exp,
  input  logic [7:0]  half,
  input  logic [7:0]  issue_offset,
  input  logic [7:0]  previous_offset,
  input  logic [5:0]  issue_step,
  input  logic [5:0]  result_step,
  input  logic [18:0] bin_min,
  input  logic [18:0] bin_left,
  input  logic [18:0] bin_right,
  input  logic        right_pending,
  input  logic        bisecting,
  input  logic [4:0]  address,
  input  logic [7:0]  write_data,

  // existing nets
  input  logic        search_result,
  input  logic        sense_step,
  input  logic        level_begin,
  input  logic        new_minimum,
  input  logic        store_valley,
  input  logic        line_final,
  input  logic        register_write_n,
  input  logic        valleys_select,
  input  logic        read_cycle_n,
  input  logic        sweep_last_base,
  input  logic        bisects_n_base,
  input  logic        remaining_base,
  input  logic [7:0]  issue_offset_next,
  input  logic [7:0]  previous_offset_next,
  input  logic [7:0]  half_next,
  input  logic [7:0]  candidate_stay_next,
  input  logic [7:0]  candidate_move_next,
  input  logic [20:19] bound_low_next,
  input  logic [20:19] bound_high_next,
  input  logic [7:0]  read_term_n,
  input  logic [2:0]  valley_term_n,

  // replaced nets
  output logic [2:0]  stride_exp,
  output logic        clear,
  output logic        clear_n,
  output logic        sweep_last,
  output logic        bisects_n,
  output logic        remaining,
  output logic [18:0] bound_bin_low,
  output logic [7:0]  read_term_n_new,
  output logic [2:0]  valley_term_n_new,

  // D pins of changed registers
  output logic [7:0]  issue_offset_d,
  output logic [7:0]  previous_offset_d,
  output logic [7:0]  half_d,
  output logic [7:0]  candidate_stay_d,
  output logic [7:0]  candidate_move_d,
  output logic [20:19] bound_low_d,
  output logic [20:19] bound_high_d,

  // D pins of new registers
  output logic [7:0]  margin_d,
  output logic        widened_d,
  output logic        restart_d,
  output logic        widen_on_stay_d,
  output logic        left_ok_d,
  output logic        issue_done_d,
  output logic        valley_stored_d,
  output logic [2:0]  level_flags_d,
  output logic [2:0]  valley_flags_d
);

  logic [7:0]  stride;
  logic [7:0]  stride_first;
  logic [7:0]  half_first;
  logic [7:0]  stride_below;
  logic        issue_last;
  logic        range_last;
  logic        margin_set;
  logic        can_widen;
  logic        widen_armed;
  logic        widen_now;
  logic        floor_armed;
  logic        start_moving;
  logic [7:0]  start_step;
  logic [8:0]  start_lowered;
  logic [7:0]  start_next;
  logic        widened_first;
  logic [7:0]  level_start;
  logic [19:0] bin_floor;
  logic [18:0] neighbour;
  logic        neighbour_low;
  logic        left_now;
  logic        margin_fails;
  logic [19:0] bound_bin;

  // Widen the stride
  assign stride_exp = sweep_stride_exp + {2'b00, widened};
  assign stride = 8'd1 << stride_exp;
  assign stride_first = 8'd1 << sweep_stride_exp;
  assign half_first = stride >> 1;
  assign stride_below = stride - 8'd1;

  // Restart the issue and result sides
  assign clear = level_begin || restart;
  assign clear_n = !clear;

  // End the widened sweep at +127
  assign issue_last = &({~issue_offset[7], issue_offset[6:0]} | stride_below);
  assign issue_done_d = level_begin ? 1'b0 : (issue_done || (sense_step && widened && issue_last));
  assign remaining = remaining_base && !issue_done;
  assign range_last = widened && (result_step != 6'd0) &&
                      (&({~previous_offset[7], previous_offset[6:0]} | {stride_below[6:0], 1'b1}));
  assign sweep_last = sweep_last_base || range_last;

  // Decide the widening
  assign margin_set = margin != 8'd0;
  assign can_widen = !(&({~half[7], half[6:0]} | {stride_below[6:0], 1'b1}));
  assign widen_armed = margin_set && !widened && !bisecting && sweep_last && can_widen;
  assign widen_now = search_result && widen_armed && (new_minimum || widen_on_stay);
  assign bisects_n = bisects_n_base && !widen_now;
  assign widened_d = !level_begin && (widened || widen_now);
  assign restart_d = widen_now;

  // Lower the widened start in half as the first sweep issues
  assign start_moving = margin_set && sense_step && !widened;
  assign start_step = half_first | {7'd0, stride[0] && !issue_step[0]};
  assign start_lowered = {1'b0, ~half[7], half[6:0]} - {1'b0, start_step};
  assign start_next = start_lowered[8] ? 8'h80 : {~start_lowered[7], start_lowered[6:0]};
  assign half_d = start_moving ? ((issue_step == 6'd0) ? sweep_start : start_next) :
                  (widen_now ? half : half_next);

  // Start the widened sweep from half
  // The level start keeps the first stride, which the moved stride loads no longer give.
  assign widened_first = search_result && !bisecting && widened && (result_step == 6'd0);
  assign level_start = sweep_start - stride_first;
  assign issue_offset_d = restart ? half : issue_offset_next;
  assign previous_offset_d = widened_first ? half : ((level_begin && widened) ? level_start : previous_offset_next);
  assign candidate_stay_d = widen_on_stay ? half : candidate_stay_next;
  assign candidate_move_d = widen_armed ? half : candidate_move_next;

  // Test the margin on the registered bins
  assign bin_floor = {1'b0, bin_min} + {12'd0, margin};
  assign neighbour = right_pending ? bin_left : bin_right;
  assign neighbour_low = {1'b0, neighbour} < bin_floor;
  assign left_now = !neighbour_low && (result_step != 6'd2);
  assign left_ok_d = right_pending ? left_now : left_ok;
  assign margin_fails = margin_set && (right_pending || !left_ok || neighbour_low);
  assign widen_on_stay_d = widen_armed && (right_pending ? !left_now : (!left_ok || neighbour_low));

  // Feed the floor to the bound adders
  // The adders take bits 18 to 0, and bit 19 is added to their upper two bits here.
  assign floor_armed = widen_armed && right_pending;
  assign bound_bin = floor_armed ? bin_floor : {1'b0, bin_min};
  assign bound_bin_low = bound_bin[18:0];
  assign bound_low_d = bound_low_next - {1'b0, bound_bin[19]};
  assign bound_high_d = bound_high_next + {1'b0, bound_bin[19]};

  // Shift in the level flags
  assign valley_stored_d = store_valley;
  assign level_flags_d = valley_stored ? {margin_fails, level_flags[2:1]} : level_flags;
  assign valley_flags_d = line_final ? level_flags : valley_flags;

  // Write and read MARGIN, read the flags in VALLEYS
  assign margin_d = (!register_write_n && (address == 5'h0A)) ? write_data : margin;
  // The new read terms take the qualifier of the TIMEOUT term, since the SEED term that they join
  // is qualified further on for some bits only.
  assign read_term_n_new = read_term_n & ~(margin & {8{!read_cycle_n && (address == 5'h0A)}});
  assign valley_term_n_new = valley_term_n & ~(valley_flags & {3{!read_cycle_n && valleys_select}});

endmodule
