// Lampung-BIST lane-count regression bench

`timescale 1ns/1ps

module lane_count_tb #(parameter int LANES = 2);

  `include "lampung_bist_bench.svh"

  lampung_bist #(.N_LANES(LANES)) dut (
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
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
endmodule
