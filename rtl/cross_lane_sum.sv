// Cross-lane page sum

module cross_lane_sum #(
  parameter int N_LANES = 4
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      flush,
  input  logic [N_LANES-1:0]        lane_mask,
  input  logic [N_LANES-1:0]        res_valid,
  input  logic [N_LANES-1:0][16:0]  res_ones,
  input  logic [N_LANES-1:0][3:0]   res_cw_fails,
  output logic                      sum_valid,
  output logic [18:0]               sum_ones,
  output logic [N_LANES-1:0]        sum_uncorrectable
);

  logic [N_LANES-1:0][1:0]    held;
  logic [N_LANES-1:0][1:0]    held_next;
  logic [N_LANES-1:0][16:0]   held_ones [2];
  logic [N_LANES-1:0]         held_failing [2];
  logic [N_LANES-1:0]         present;
  logic [N_LANES-1:0]         push;
  logic [N_LANES-1:0]         pop;
  logic                       complete;
  logic [3:0][16:0]           term;
  logic [17:0]                pair_low;
  logic [17:0]                pair_high;
  logic [N_LANES-1:0]         failing;

  // Complete a command once every masked lane has its page result
  // A lane can end the pages of both outstanding commands before a slower lane ends the first, so each
  // lane holds up to two results in command order. A result that completes its command is used at once.
  always_comb begin
    for (int lane = 0; lane < N_LANES; lane++) begin
      present[lane] = (held[lane] != 2'd0) || res_valid[lane];
    end
  end

  assign complete = ((present | ~lane_mask) == '1) && ((res_valid & lane_mask) != '0) && !flush;

  always_comb begin
    for (int lane = 0; lane < N_LANES; lane++) begin
      pop[lane] = complete && (held[lane] != 2'd0);
      push[lane] = res_valid[lane] && lane_mask[lane] && !(complete && (held[lane] == 2'd0));
      held_next[lane] = held[lane] + {1'b0, push[lane]} - {1'b0, pop[lane]};
    end
  end

  // Count the held results
  // A lane outside the mask never counts, and a cleared mask or a flush empties the lane.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= '0;
      sum_valid <= 1'b0;
    end else begin
      for (int lane = 0; lane < N_LANES; lane++) begin
        held[lane] <= (lane_mask[lane] && !flush) ? held_next[lane] : 2'd0;
      end
      sum_valid <= complete;
    end
  end

  // Shift out the head and append at the tail
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < N_LANES; lane++) begin
      if (pop[lane]) begin
        held_ones[0][lane] <= held_ones[1][lane];
        held_failing[0][lane] <= held_failing[1][lane];
      end
      if (push[lane] && (held[lane] == (pop[lane] ? 2'd1 : 2'd0))) begin
        held_ones[0][lane] <= res_ones[lane];
        held_failing[0][lane] <= res_cw_fails[lane] != 4'd0;
      end
      if (push[lane] && (held[lane] == (pop[lane] ? 2'd2 : 2'd1))) begin
        held_ones[1][lane] <= res_ones[lane];
        held_failing[1][lane] <= res_cw_fails[lane] != 4'd0;
      end
    end
  end

  // Mask the head counts, padded to four terms
  always_comb begin
    term = '0;
    for (int lane = 0; lane < N_LANES; lane++) begin
      if (!lane_mask[lane]) begin
        term[lane] = 17'd0;
      end else if (held[lane] != 2'd0) begin
        term[lane] = held_ones[0][lane];
      end else begin
        term[lane] = res_ones[lane];
      end
    end
  end

  // Add in two balanced pairs
  assign pair_low = {1'b0, term[0]} + {1'b0, term[1]};
  assign pair_high = {1'b0, term[2]} + {1'b0, term[3]};

  // Flag lanes with a failing codeword
  always_comb begin
    for (int lane = 0; lane < N_LANES; lane++) begin
      if (!lane_mask[lane]) begin
        failing[lane] = 1'b0;
      end else if (held[lane] != 2'd0) begin
        failing[lane] = held_failing[0][lane];
      end else begin
        failing[lane] = res_cw_fails[lane] != 4'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (complete) begin
      sum_ones <= {1'b0, pair_low} + {1'b0, pair_high};
      sum_uncorrectable <= failing;
    end
  end

endmodule
