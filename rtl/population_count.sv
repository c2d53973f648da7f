// Page word population count

module population_count (
  input  logic         clk,
  input  logic [2:0]   load,
  input  logic [511:0] bits,
  output logic [9:0]   count
);

  logic [5:0] group_sum [16];
  logic [5:0] group_count [16];
  logic [7:0] quarter_sum [4];
  logic [7:0] quarter_count [4];

  // Count each 32-bit group
  always_comb begin
    for (int g = 0; g < 16; g++) begin
      group_sum[g] = '0;
      for (int b = 0; b < 32; b++) begin
        group_sum[g] = group_sum[g] + 6'(bits[32 * g + b]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load[0]) begin
      group_count <= group_sum;
    end
  end

  // Add four groups per quarter
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      quarter_sum[q] = 8'(group_count[4 * q]) + 8'(group_count[4 * q + 1]) + 8'(group_count[4 * q + 2]) + 8'(group_count[4 * q + 3]);
    end
  end

  always_ff @(posedge clk) begin
    if (load[1]) begin
      quarter_count <= quarter_sum;
    end
  end

  // Add the quarters
  always_ff @(posedge clk) begin
    if (load[2]) begin
      count <= 10'(quarter_count[0]) + 10'(quarter_count[1]) + 10'(quarter_count[2]) + 10'(quarter_count[3]);
    end
  end

endmodule
