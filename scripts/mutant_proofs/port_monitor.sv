// Output port trace

module port_monitor (
  input logic        clk,
  input logic        ring_clk,
  input logic        ac_req,
  input logic [47:0] ac_cmd,
  input logic        ring_out_vld,
  input logic [7:0]  ring_out_dat
);

  // Print each change of the outputs
  always @(ac_req or ac_cmd) begin
    $display("PORT %t ac_req %b ac_cmd %h", $time, ac_req, ac_cmd);
  end

  always @(ring_out_vld or ring_out_dat) begin
    $display("PORT %t ring_out_vld %b ring_out_dat %h", $time, ring_out_vld, ring_out_dat);
  end

endmodule

bind lampung_bist port_monitor u_port_monitor (
  .clk          (clk),
  .ring_clk     (ring_clk),
  .ac_req       (ac_req),
  .ac_cmd       (ac_cmd),
  .ring_out_vld (ring_out_vld),
  .ring_out_dat (ring_out_dat)
);
