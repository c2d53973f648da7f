// Page table record writer

module lane_record_writer (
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
  input  logic [2:0]  rec_retries,
  output logic [9:0]  rec_count,
  output logic        rec_full,
  output logic        busy,
  output logic        write,
  output logic [8:0]  address,
  output logic [63:0] data
);

  logic        source_upper;
  logic        source_uncorrectable;
  logic [2:0]  source_worst_index;
  logic [12:0] source_worst_count;
  logic [15:0] source_fails;
  logic        wordline_protocol;
  logic        record_protocol;
  logic [23:0] record_valleys;
  logic [2:0]  record_retries;
  logic        accept;

  // Keep the result of the last page read
  always_ff @(posedge clk) begin
    if (page_end && page_read) begin
      source_upper <= page_upper;
      source_uncorrectable <= page_failed != 8'd0;
      source_worst_index <= page_worst_index;
      source_worst_count <= page_worst_count[13] ? 13'h1FFF : page_worst_count[12:0];
      source_fails <= page_fails[16] ? 16'hFFFF : page_fails[15:0];
    end
  end

  // Flag a protocol error in any sense of the word line
  // The upper page record closes the word line, so only it clears the flag.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wordline_protocol <= 1'b0;
    end else if (clear) begin
      wordline_protocol <= 1'b0;
    end else if (page_end && page_protocol) begin
      wordline_protocol <= 1'b1;
    end else if (rec_write && source_upper) begin
      wordline_protocol <= 1'b0;
    end
  end

  // Append a record unless the table is full
  assign accept = rec_write && !rec_count[9];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_count <= '0;
      rec_full <= 1'b0;
      write <= 1'b0;
    end else if (clear) begin
      rec_count <= '0;
      rec_full <= 1'b0;
      write <= 1'b0;
    end else begin
      write <= accept;
      if (accept) begin
        rec_count <= rec_count + 10'd1;
      end
      if (rec_write && rec_count[9]) begin
        rec_full <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      record_protocol <= wordline_protocol;
      record_valleys <= rec_valleys;
      record_retries <= rec_retries;
    end
  end

  // Write the record on the edge after the request
  // The count has already moved on, so the record goes one entry below it.
  assign address = rec_count[8:0] - 9'd1;
  assign data = {record_valleys, 3'd0, record_protocol, source_uncorrectable, record_retries, source_worst_index, source_worst_count, source_fails};
  assign busy = rec_write || write;

endmodule
