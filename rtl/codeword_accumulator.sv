// Codeword fail accumulator

module codeword_accumulator (
  input  logic        clk,
  input  logic        load,
  input  logic        first,
  input  logic [6:0]  column,
  input  logic [9:0]  fails,
  input  logic [13:0] limit,
  output logic [7:0]  failed,
  output logic [2:0]  worst_index,
  output logic [13:0] worst_count
);

  logic        codeword_enable;
  logic        restart;
  logic [9:0]  addend;
  logic [14:0] total;
  logic [13:0] sum;
  logic        overflow;
  logic [13:0] next_sum;
  logic        next_overflow;
  logic        exceeds;
  logic [14:0] worst_value;
  logic [14:0] worst_base;
  logic        worse;
  logic [7:0]  failed_base;

  // Gate the word's fail count into its codeword
  assign codeword_enable = load;
  assign addend = codeword_enable ? fails : 10'd0;

  // Add and compare in one cycle
  // A sum past 14 bits keeps a sticky overflow bit, so the limit compare stays exact.
  assign restart = first || (column[3:0] == 4'd0);
  assign total = {1'b0, restart ? 14'd0 : sum} + {5'd0, addend};
  assign next_sum = total[13:0];
  assign next_overflow = total[14] || (!restart && overflow);
  assign exceeds = next_overflow || (next_sum > limit);

  // Keep the first codeword to reach the largest sum
  assign worst_base = first ? 15'd0 : worst_value;
  assign worse = {next_overflow, next_sum} > worst_base;
  assign failed_base = first ? 8'd0 : failed;

  always_ff @(posedge clk) begin
    if (load) begin
      sum <= next_sum;
      overflow <= next_overflow;
      failed <= failed_base | ({7'd0, exceeds} << column[6:4]);
      if (worse) begin
        worst_value <= {next_overflow, next_sum};
        worst_index <= column[6:4];
      end else if (first) begin
        worst_value <= 15'd0;
        worst_index <= 3'd0;
      end
    end
  end

  assign worst_count = worst_value[14] ? 14'h3FFF : worst_value[13:0];

endmodule
