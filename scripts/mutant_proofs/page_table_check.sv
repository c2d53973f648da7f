// Page table wrapper against its mutant

module page_table_check (
  input  logic        clk,
  input  logic        check_rst_n,
  input  logic        enable,
  input  logic        write,
  input  logic [8:0]  address,
  input  logic [63:0] write_data
);

  logic [63:0] read_data[2];
  logic        read_last;

  sram_512x64 u_original (
    .clk         (clk),
    .check_rst_n (check_rst_n),
    .enable      (enable),
    .write       (write),
    .address     (address),
    .write_data  (write_data),
    .read_data   (read_data[0])
  );

  sram_512x64_mutant u_mutant (
    .clk         (clk),
    .check_rst_n (check_rst_n),
    .enable      (enable),
    .write       (write),
    .address     (address),
    .write_data  (write_data),
    .read_data   (read_data[1])
  );

  // Compare the read data in every cycle
  always_comb begin
    assert (read_data[0] == read_data[1]);
  end

  // Keep the wrapper's own read rule: no access in the cycle after a read
  always_ff @(posedge clk) begin
    read_last <= enable && !write;
  end

  always_comb begin
    assume (!(read_last && enable));
  end

endmodule
