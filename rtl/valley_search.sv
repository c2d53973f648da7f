// Valley search

module valley_search (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  sweep_start,
  input  logic [2:0]  sweep_stride_exp,
  input  logic [5:0]  sweep_steps,
  input  logic        level_begin,
  input  logic [1:0]  search_level,
  input  logic        sense_taken,
  input  logic        search_result,
  input  logic [18:0] sum_ones,
  output logic        sweep_remaining,
  output logic [7:0]  sweep_offset,
  output logic [5:0]  search_step,
  output logic        result_decides,
  output logic        result_bisects,
  output logic [7:0]  bisect_offset,
  output logic [7:0]  valley_a,
  output logic [7:0]  valley_b,
  output logic [7:0]  valley_c,
  output logic [18:0] least_bin,
  output logic [18:0] below_bin,
  output logic [18:0] above_bin
);

  logic [5:0]         step_count;
  logic [7:0]         stride;
  logic [7:0]         half_first;
  logic [5:0]         issue_step;
  logic [7:0]         issue_offset;
  logic [5:0]         result_step;
  logic [7:0]         previous_offset;
  logic [18:0]        sum_previous;
  logic               bisecting;
  logic [2:0]         bisect_count;
  logic [7:0]         half;
  logic [7:0]         low_offset;
  logic [18:0]        sum_low;
  logic [18:0]        sum_high;
  logic [18:0]        bin_min;
  logic [18:0]        bin_left;
  logic [18:0]        bin_right;
  logic [18:0]        bin_previous;
  logic               right_pending;
  logic [7:0]         candidate_stay;
  logic [7:0]         candidate_move;
  logic [19:0]        sum_total;
  logic               sum_rising;
  logic               sum_flat;
  logic signed [20:0] bound_low;
  logic signed [20:0] bound_high;
  logic signed [20:0] latest_low;
  logic signed [20:0] latest_high;
  logic               first_bin;
  logic               sweep_last;
  logic signed [20:0] sum_signed;
  logic signed [20:0] sum_reflected;
  logic               new_minimum;
  logic [19:0]        sum_twice;
  logic               high_side;
  logic               low_moves;
  logic signed [19:0] difference;
  logic [18:0]        magnitude;
  logic [7:0]         mid_offset;
  logic [7:0]         sweep_valley;
  logic [7:0]         bisect_valley;
  logic               store_valley;
  logic [7:0]         valley;

  // Sweep geometry
  // Fewer than two steps would give no histogram, so the sweep takes at least two.
  assign step_count = (sweep_steps < 6'd2) ? 6'd2 : sweep_steps;
  assign stride = 8'd1 << sweep_stride_exp;
  assign half_first = stride >> 1;

  // Issue side of the sweep
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_step <= '0;
    end else if (level_begin) begin
      issue_step <= '0;
    end else if (sense_taken && !bisecting) begin
      issue_step <= issue_step + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (level_begin) begin
      issue_offset <= sweep_start;
    end else if (sense_taken && !bisecting) begin
      issue_offset <= issue_offset + stride;
    end
  end

  assign sweep_remaining = !bisecting && (issue_step < step_count);
  assign sweep_offset = issue_offset;
  assign search_step = bisecting ? {3'b110, bisect_count} : issue_step;

  // Classify the next result
  assign first_bin = result_step == 6'd1;
  assign sweep_last = result_step == (step_count - 6'd1);
  assign result_decides = bisecting || sweep_last;
  assign result_bisects = bisecting ? ({1'b0, bisect_count} < ({1'b0, sweep_stride_exp} - 4'd1)) : (sweep_stride_exp != 3'd0);

  // Test the sweep bin against the least so far
  // The least bin is the smaller of the least before the previous result and the previous bin, so the
  // bin is a new minimum when the sum lies inside both windows around sum_previous.
  assign sum_signed = {2'b00, sum_ones};
  assign new_minimum = first_bin || ((sum_signed > bound_low) && (sum_signed < bound_high) && (sum_signed > latest_low) && (sum_signed < latest_high));

  // Test the bisection midpoint
  // |C(m) - C(lo)| <= |C(hi) - C(m)| holds when 2C(m) - C(lo) - C(hi) and C(hi) - C(lo) differ in
  // sign or either is zero, so only one compare waits for the sum.
  assign sum_twice = {sum_ones, 1'b0};
  assign high_side = sum_flat || (sum_rising ? (sum_twice <= sum_total) : (sum_twice >= sum_total));
  assign low_moves = bisecting ? !high_side : new_minimum;
  assign bisect_offset = low_moves ? candidate_move : candidate_stay;

  // Bisection candidates
  assign candidate_stay = bisecting ? low_offset + (half >> 1) : low_offset + half_first;
  assign candidate_move = bisecting ? low_offset + half + (half >> 1) : previous_offset + half_first;

  // Precompute the bracket terms
  // They follow the bracket one cycle late. Only a bisection result reads them, and its sense is issued
  // on the decision of the result before, so it never comes on the next cycle.
  always_ff @(posedge clk) begin
    sum_total <= {1'b0, sum_low} + {1'b0, sum_high};
    sum_rising <= sum_high > sum_low;
    sum_flat <= sum_high == sum_low;
  end

  // Histogram bin of this result
  assign difference = $signed({1'b0, sum_ones}) - $signed({1'b0, sum_previous});
  assign magnitude = difference[19] ? 19'(-difference) : difference[18:0];

  // Windows for the next sweep result
  // They are loaded from this result's own terms, because the next result can follow on the next cycle,
  // and none of them waits for the minimum test. This sum -/+ this bin are the previous sum and the
  // previous sum reflected about this one. The window of the least bin stays open after the first bin,
  // which has no least bin before it.
  assign sum_reflected = $signed({1'b0, sum_ones, 1'b0}) - $signed({2'b00, sum_previous});

  always_ff @(posedge clk) begin
    if (search_result && !bisecting) begin
      latest_low <= difference[19] ? sum_reflected : $signed({2'b00, sum_previous});
      latest_high <= difference[19] ? $signed({2'b00, sum_previous}) : sum_reflected;
      bound_low <= first_bin ? -21'sd1 : sum_signed - $signed({2'b00, bin_min});
      bound_high <= first_bin ? 21'sh0FFFFF : sum_signed + $signed({2'b00, bin_min});
    end
  end

  // Result side of the sweep and the bisection state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_step <= '0;
      bisecting <= 1'b0;
      bisect_count <= '0;
      right_pending <= 1'b0;
    end else if (level_begin) begin
      result_step <= '0;
      bisecting <= 1'b0;
      bisect_count <= '0;
      right_pending <= 1'b0;
    end else if (search_result && bisecting) begin
      bisect_count <= bisect_count + 3'd1;
      bisecting <= result_bisects;
    end else if (search_result) begin
      result_step <= result_step + 6'd1;
      if (result_step != 6'd0) begin
        right_pending <= new_minimum;
      end
      if (sweep_last) begin
        bisecting <= result_bisects;
        bisect_count <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (level_begin) begin
      previous_offset <= sweep_start - stride;
    end else if (search_result && !bisecting) begin
      previous_offset <= previous_offset + stride;
      sum_previous <= sum_ones;
    end
  end

  // Keep the minimum bin with both neighbours
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_previous <= '0;
      bin_min <= '0;
      bin_left <= '0;
      bin_right <= '0;
    end else if (search_result && !bisecting && (result_step != 6'd0)) begin
      bin_previous <= magnitude;
      if (new_minimum) begin
        bin_min <= magnitude;
        bin_left <= first_bin ? '1 : bin_previous;
        bin_right <= '1;
      end else if (right_pending) begin
        bin_right <= magnitude;
      end
    end
  end

  // Bracket around the minimum
  assign mid_offset = low_offset + half;

  always_ff @(posedge clk) begin
    if (search_result && !bisecting && (result_step != 6'd0) && new_minimum) begin
      low_offset <= previous_offset;
      sum_low <= sum_previous;
      sum_high <= sum_ones;
    end else if (search_result && bisecting) begin
      if (high_side) begin
        sum_high <= sum_ones;
      end else begin
        low_offset <= mid_offset;
        sum_low <= sum_ones;
      end
    end
    if (search_result && !bisecting && sweep_last) begin
      half <= half_first;
    end else if (search_result && bisecting) begin
      half <= half >> 1;
    end
  end

  // Store the valley of the level
  assign sweep_valley = new_minimum ? previous_offset : low_offset;
  assign bisect_valley = high_side ? low_offset : mid_offset;
  assign store_valley = search_result && result_decides && !result_bisects;
  assign valley = bisecting ? bisect_valley : sweep_valley;

  always_ff @(posedge clk) begin
    if (store_valley && (search_level == 2'd0)) begin
      valley_a <= valley;
    end
    if (store_valley && (search_level == 2'd1)) begin
      valley_b <= valley;
    end
    if (store_valley && (search_level == 2'd2)) begin
      valley_c <= valley;
    end
  end

  assign least_bin = bin_min;
  assign below_bin = bin_left;
  assign above_bin = bin_right;

endmodule
