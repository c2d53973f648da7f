// Cross-lane page sum

module cross_lane_sum #(
  parameter int N_LANES = 4
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [N_LANES-1:0]        lane_mask,
  input  logic [N_LANES-1:0]        res_valid,
  input  logic [N_LANES-1:0][16:0]  res_ones,
  input  logic [N_LANES-1:0][3:0]   res_cw_fails,
  output logic                      sum_valid,
  output logic [18:0]               sum_ones,
  output logic [N_LANES-1:0]        sum_uncorrectable
);

  logic [N_LANES-1:0] arrived;
  logic [N_LANES-1:0] arrived_next;
  logic               complete;
  logic [3:0][16:0]   term;
  logic [17:0]        pair_low;
  logic [17:0]        pair_high;
  logic [N_LANES-1:0] failing;

  // Collect the page ends of the masked lanes
  // A lane outside the mask never counts, and a cleared mask empties the collection.
  assign arrived_next = (arrived | res_valid) & lane_mask;
  assign complete = ((arrived_next | ~lane_mask) == '1) && ((res_valid & lane_mask) != '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrived <= '0;
      sum_valid <= 1'b0;
    end else begin
      arrived <= complete ? '0 : arrived_next;
      sum_valid <= complete;
    end
  end

  // Mask the lane counts, padded to four terms
  always_comb begin
    term = '0;
    for (int lane = 0; lane < N_LANES; lane++) begin
      term[lane] = lane_mask[lane] ? res_ones[lane] : 17'd0;
    end
  end

  // Add in two balanced pairs
  assign pair_low = {1'b0, term[0]} + {1'b0, term[1]};
  assign pair_high = {1'b0, term[2]} + {1'b0, term[3]};

  // Flag lanes with a failing codeword
  always_comb begin
    for (int lane = 0; lane < N_LANES; lane++) begin
      failing[lane] = lane_mask[lane] && (res_cw_fails[lane] != 4'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (complete) begin
      sum_ones <= {1'b0, pair_low} + {1'b0, pair_high};
      sum_uncorrectable <= failing;
    end
  end

endmodule
