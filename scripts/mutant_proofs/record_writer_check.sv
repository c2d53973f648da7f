// Record writer against its mutant

module record_writer_check (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        page_end,
  input  logic        page_read,
  input  logic        page_upper,
  input  logic        page_protocol,
  input  logic [16:0] page_fails,
  input  logic [7:0]  page_failed,
  input  logic [2:0]  page_worst_index,
  input  logic [13:0] page_worst_count,
  input  logic        rec_write,
  input  logic [23:0] rec_valleys,
  input  logic [2:0]  rec_retries
);

  logic [9:0]  rec_count[2];
  logic        rec_full[2];
  logic        busy[2];
  logic        write[2];
  logic [8:0]  address[2];
  logic [63:0] data[2];
  logic        waiting;

  lane_record_writer u_original (
    .clk              (clk),
    .rst_n            (rst_n),
    .clear            (clear),
    .page_end         (page_end),
    .page_read        (page_read),
    .page_upper       (page_upper),
    .page_protocol    (page_protocol),
    .page_fails       (page_fails),
    .page_failed      (page_failed),
    .page_worst_index (page_worst_index),
    .page_worst_count (page_worst_count),
    .rec_write        (rec_write),
    .rec_valleys      (rec_valleys),
    .rec_retries      (rec_retries),
    .rec_count        (rec_count[0]),
    .rec_full         (rec_full[0]),
    .busy             (busy[0]),
    .write            (write[0]),
    .address          (address[0]),
    .data             (data[0])
  );

  lane_record_writer_mutant u_mutant (
    .clk              (clk),
    .rst_n            (rst_n),
    .clear            (clear),
    .page_end         (page_end),
    .page_read        (page_read),
    .page_upper       (page_upper),
    .page_protocol    (page_protocol),
    .page_fails       (page_fails),
    .page_failed      (page_failed),
    .page_worst_index (page_worst_index),
    .page_worst_count (page_worst_count),
    .rec_write        (rec_write),
    .rec_valleys      (rec_valleys),
    .rec_retries      (rec_retries),
    .rec_count        (rec_count[1]),
    .rec_full         (rec_full[1]),
    .busy             (busy[1]),
    .write            (write[1]),
    .address          (address[1]),
    .data             (data[1])
  );

  // Compare every output in every cycle
  always_comb begin
    assert (rec_count[0] == rec_count[1]);
    assert (rec_full[0] == rec_full[1]);
    assert (busy[0] == busy[1]);
    assert (write[0] == write[1]);
    assert (address[0] == address[1]);
    assert (data[0] == data[1]);
  end

`ifdef PAGE_ORDER
  // Track a read page that still waits for its record
  always_ff @(posedge clk) begin
    if (rec_write || clear || (page_end && !page_read)) begin
      waiting <= 1'b0;
    end else if (page_end && page_read) begin
      waiting <= 1'b1;
    end
  end

  // Hold the environment to the page order of the lane
  // A record follows its own read page, and no word of another page reaches the lane in between,
  // so the page bit stays still from the page end to the record write.
  always_ff @(posedge clk) begin
    if (waiting && !rec_write) begin
      assume (page_upper == $past(page_upper));
    end
  end

  always_comb begin
    assume (!rec_write || waiting);
    assume (!(rec_write && page_end));
  end
`endif

endmodule
