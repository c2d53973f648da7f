// Page pattern generator

module pattern_generator (
  input  logic         clk,
  input  logic         load,
  input  logic         advance,
  input  logic [520:0] start_state,
  output logic [511:0] expected
);

  logic [520:0] state;
  logic [520:0] next_state;

  // Step x^521 + x^32 + 1 by 512 bits
  // Bits 498 to 520 need a tap from the new bits 9 to 31, so they take two gates.
  always_comb begin
    for (int k = 0; k < 9; k++) begin
      next_state[k] = state[k + 512];
    end
    for (int k = 9; k < 498; k++) begin
      next_state[k] = state[k + 23] ^ state[k - 9];
    end
    for (int k = 498; k < 521; k++) begin
      next_state[k] = state[k - 466] ^ state[k - 498] ^ state[k - 9];
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      state <= start_state;
    end else if (advance) begin
      state <= next_state;
    end
  end

  assign expected = state[511:0];

endmodule
