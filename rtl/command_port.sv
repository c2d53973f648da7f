// Array controller command port

module command_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cmd_valid,
  input  logic [47:0] cmd,
  output logic        cmd_taken,
  output logic        ac_req,
  output logic [47:0] ac_cmd,
  input  logic        ac_ack
);

  logic ack_sampled;
  logic request_seen;

  // Register the acknowledge at the pin
  always_ff @(posedge clk) begin
    ack_sampled <= ac_ack;
  end

  // Remember whether the request was visible before the sampling edge
  // An acknowledge sampled on the edge that raises ac_req came while it was low, so it is ignored.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_seen <= 1'b0;
    end else begin
      request_seen <= ac_req;
    end
  end

  assign cmd_taken = ac_req && request_seen && ack_sampled;

  // Raise the request with its command, lower it after the transfer
  // A withdrawn cmd_valid lowers it without a transfer, which only a time-out does.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ac_req <= 1'b0;
      ac_cmd <= '0;
    end else if (ac_req) begin
      if (cmd_taken || !cmd_valid) begin
        ac_req <= 1'b0;
      end
    end else if (cmd_valid) begin
      ac_req <= 1'b1;
      ac_cmd <= cmd;
    end
  end

endmodule
