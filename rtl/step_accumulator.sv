// Step table writer

module step_accumulator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        request,
  input  logic [1:0]  level,
  input  logic [5:0]  step,
  input  logic [16:0] ones,
  output logic        write,
  output logic [7:0]  address,
  output logic [31:0] data
);

  // Hold one write for the next edge
  // Ring reads wait while a write is requested or held, so the held write never waits.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write <= 1'b0;
    end else begin
      write <= request;
    end
  end

  always_ff @(posedge clk) begin
    if (request) begin
      address <= {level, step};
    end
  end

  assign data = {15'd0, ones};

endmodule
