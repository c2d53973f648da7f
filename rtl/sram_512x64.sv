// SRAM wrapper, 512 x 64

module sram_512x64 (
  input  logic        clk,
  input  logic        check_rst_n,
  input  logic        enable,
  input  logic        write,
  input  logic [8:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic        read_first;
  logic        read_second;
  logic [63:0] macro_data;

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (write),
    .A_REN       (!write),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_data),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // Track the read through its two cycles
  always_ff @(posedge clk) begin
    read_first <= enable && !write;
    read_second <= read_first;
  end

  // Capture the macro output on the second edge
  always_ff @(posedge clk) begin
    if (read_second) begin
      read_data <= macro_data;
    end
  end

  // Check the two-cycle read rules
  // The checks follow the raw reset, because the synchronized one takes effect two edges late
  // and the state before it is arbitrary. The read tracking flushes during the reset.
  assert property (@(posedge clk) disable iff (!check_rst_n) read_first |-> !enable);
  assert property (@(posedge clk) disable iff (!check_rst_n) !read_second |=> read_data === $past(read_data));

endmodule
