// Four-state check of the control outputs

`timescale 1ns/1ps

module x_check_tb;
  logic clk = 0;
  logic ring_clk = 0;
  logic rst_n = 0;
  logic ring_rst_n = 0;
  logic pg_vld[4];
  logic [6:0] pg_col[4];
  logic [511:0] pg_dat[4];
  logic ac_req;
  logic [47:0] ac_cmd;
  logic ac_ack = 0;
  logic ring_in_vld = 0;
  logic [7:0] ring_in_dat = 0;
  logic ring_out_vld;
  logic [7:0] ring_out_dat;
  logic [23:0] scan_out;
  int errors = 0;
  bit checking = 0;

  always #4.0 clk = ~clk;

  initial begin
    #3.7;
    forever #25.0 ring_clk = ~ring_clk;
  end

  lampung_bist dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .pg0_vld(pg_vld[0]),
    .pg0_col(pg_col[0]),
    .pg0_dat(pg_dat[0]),
    .pg1_vld(pg_vld[1]),
    .pg1_col(pg_col[1]),
    .pg1_dat(pg_dat[1]),
    .pg2_vld(pg_vld[2]),
    .pg2_col(pg_col[2]),
    .pg2_dat(pg_dat[2]),
    .pg3_vld(pg_vld[3]),
    .pg3_col(pg_col[3]),
    .pg3_dat(pg_dat[3]),
    .ac_req(ac_req),
    .ac_cmd(ac_cmd),
    .ac_ack(ac_ack),
    .ring_in_vld(ring_in_vld),
    .ring_in_dat(ring_in_dat),
    .ring_out_vld(ring_out_vld),
    .ring_out_dat(ring_out_dat),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(24'b0),
    .scan_out(scan_out)
  );

  // Stream customer reads with known data
  always @(posedge clk)
    for (int p = 0; p < 4; p++) begin
      pg_vld[p] <= 1;
      pg_col[p] <= pg_col[p] + 7'd1;
      for (int w = 0; w < 16; w++)
        pg_dat[p][32 * w +: 32] <= $urandom;
    end

  initial
    for (int p = 0; p < 4; p++) begin
      pg_vld[p] = 0;
      pg_col[p] = 7'(31 * p);
      pg_dat[p] = '0;
    end

  // Pass packets for other nodes
  always @(posedge ring_clk) begin
    ring_in_vld <= 1;
    ring_in_dat <= $urandom & 8'h3F;
  end

  always @(posedge clk)
    if (checking && ($isunknown(ac_req) || $isunknown(ac_cmd))) begin
      errors++;
      $display("X CHECK: ac_req %b ac_cmd %h at %0t", ac_req, ac_cmd, $time);
    end

  always @(posedge ring_clk)
    if (checking && ($isunknown(ring_out_vld) || $isunknown(ring_out_dat))) begin
      errors++;
      $display("X CHECK: ring_out_vld %b ring_out_dat %h at %0t", ring_out_vld, ring_out_dat, $time);
    end

  // Check from the third edge of each clock after both resets fell
  initial begin
    repeat (3) @(posedge ring_clk);
    @(posedge clk);
    checking = 1;
    $display("X CHECK: outputs checked from %0t, in reset", $time);
    #400.0;
    rst_n = 1;
    ring_rst_n = 1;
    $display("X CHECK: resets released at %0t", $time);
    #4000.0;
    if (errors == 0)
      $display("X CHECK PASS");
    else
      $error("X CHECK FAIL, %0d unknown samples", errors);
    $finish;
  end
endmodule
