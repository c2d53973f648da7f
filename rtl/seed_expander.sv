// Page start-state expander

module seed_expander (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clear,
  input  logic         start,
  input  logic [31:0]  key,
  input  logic         consume,
  output logic         idle,
  output logic         ready,
  output logic [520:0] start_state
);

  localparam logic [31:0] GOLDEN = 32'h9E3779B9;
  localparam logic [31:0] MIX_FIRST = 32'h85EBCA6B;
  localparam logic [31:0] MIX_SECOND = 32'hC2B2AE35;

  logic        key_valid;
  logic [4:0]  key_index;
  logic [31:0] word_key;
  logic        first_partial_valid;
  logic [31:0] first_partial [4];
  logic        first_valid;
  logic [31:0] first_product;
  logic [31:0] first_shifted;
  logic        second_partial_valid;
  logic [31:0] second_partial [4];
  logic        second_valid;
  logic [31:0] second_product;
  logic [31:0] word_shifted;
  logic [4:0]  word_index;
  logic [31:0] mixed;

  // Count the 17 word keys
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      key_valid <= 1'b0;
      key_index <= '0;
    end else if (clear) begin
      key_valid <= 1'b0;
    end else if (start) begin
      key_valid <= 1'b1;
      key_index <= '0;
    end else if (key_valid) begin
      key_valid <= key_index != 5'd16;
      key_index <= key_index + 5'd1;
    end
  end

  // Step the word key by the golden ratio
  always_ff @(posedge clk) begin
    if (start) begin
      word_key <= key;
    end else if (key_valid) begin
      word_key <= word_key + GOLDEN;
    end
  end

  // Mix the word key over four stages
  // Each constant product is split by the bytes of the constant, registered, and summed in
  // the next stage, so no stage holds a whole 32-bit multiplier.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_partial_valid <= 1'b0;
      first_valid <= 1'b0;
      second_partial_valid <= 1'b0;
      second_valid <= 1'b0;
    end else if (clear) begin
      first_partial_valid <= 1'b0;
      first_valid <= 1'b0;
      second_partial_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      first_partial_valid <= key_valid;
      first_valid <= first_partial_valid;
      second_partial_valid <= first_valid;
      second_valid <= second_partial_valid;
    end
  end

  assign word_shifted = word_key ^ (word_key >> 16);
  assign first_shifted = first_product ^ (first_product >> 13);

  always_ff @(posedge clk) begin
    if (key_valid) begin
      for (int b = 0; b < 4; b++) begin
        first_partial[b] <= (word_shifted * {24'b0, MIX_FIRST[8 * b +: 8]}) << (8 * b);
      end
    end
    if (first_partial_valid) begin
      first_product <= first_partial[0] + first_partial[1] + first_partial[2] + first_partial[3];
    end
    if (first_valid) begin
      for (int b = 0; b < 4; b++) begin
        second_partial[b] <= (first_shifted * {24'b0, MIX_SECOND[8 * b +: 8]}) << (8 * b);
      end
    end
    if (second_partial_valid) begin
      second_product <= second_partial[0] + second_partial[1] + second_partial[2] + second_partial[3];
    end
  end

  assign mixed = second_product ^ (second_product >> 16);

  // Store each word in its slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_index <= '0;
      ready <= 1'b0;
    end else if (clear) begin
      word_index <= '0;
      ready <= 1'b0;
    end else if (start) begin
      word_index <= '0;
    end else if (second_valid) begin
      word_index <= word_index + 5'd1;
      ready <= word_index == 5'd16;
    end else if (consume) begin
      ready <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (second_valid) begin
      for (int i = 0; i < 16; i++) begin
        if (word_index == 5'(i)) begin
          start_state[32 * i +: 32] <= mixed;
        end
      end
      if (word_index == 5'd16) begin
        start_state[520:512] <= mixed[8:0];
      end
    end
  end

  assign idle = !key_valid && !first_partial_valid && !first_valid && !second_partial_valid && !second_valid && !ready;

endmodule
