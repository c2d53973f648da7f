// Log writer

module log_writer #(
  parameter int N_LANES = 4
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     check_rst_n,
  input  logic                     clear,

  // lane results
  input  logic [N_LANES-1:0]       lane_mask,
  input  logic [N_LANES-1:0]       res_valid,
  input  logic [N_LANES-1:0]       res_protocol,
  input  logic [N_LANES-1:0][16:0] res_fails,
  input  logic [N_LANES-1:0][3:0]  res_cw_fails,

  // record events
  input  logic                     log_page_write,
  input  logic                     log_block_write,
  input  logic [9:0]               record_block,
  input  logic [7:0]               record_wordline,
  input  logic                     record_page,
  input  logic [N_LANES-1:0][1:0]  record_plane,
  input  logic [N_LANES-1:0]       record_failing,
  input  logic [3:0]               record_bad,
  input  logic [23:0]              rec_valleys,
  input  logic [2:0]               rec_retries,
  output logic                     log_busy,
  output logic [10:0]              log_count,
  output logic                     log_full,

  // ring read
  input  logic                     rd_req,
  input  logic [10:0]              rd_addr,
  output logic                     rd_done,
  output logic [31:0]              rd_data,
  output logic                     rd_busy
);

  typedef enum logic [1:0] {
    READ_IDLE,
    READ_ISSUED,
    READ_CAPTURE
  } read_state_t;

  logic [N_LANES-1:0]       protocol_line;
  logic [N_LANES-1:0]       protocol_record;
  logic [N_LANES-1:0]       page_pending;
  logic                     block_pending;
  logic [3:0]               block_bad;
  logic [2:0][7:0]          valley_low;
  logic [2:0][7:0]          valley_high;
  logic [2:0][7:0]          valley_new;
  logic [N_LANES-1:0]       lane_first;
  logic [1:0]               select_plane;
  logic [3:0]               select_cw_fails;
  logic                     select_protocol;
  logic [16:0]              select_fails;
  logic                     write_wanted;
  logic                     write_now;
  logic                     write_block;
  logic                     accept;
  logic [15:0]              fails_held;
  logic [63:0]              page_record;
  logic [63:0]              block_record;
  logic [63:0]              write_data;
  read_state_t              read_state;
  logic                     read_issue;
  logic                     enable_low;
  logic                     enable_high;
  logic [8:0]               address;
  logic [63:0]              read_data_low;
  logic [63:0]              read_data_high;
  logic [63:0]              read_entry;

  // Flag a protocol error in any sense of the word line
  // The upper page record closes the word line, as in the lanes' page records.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      protocol_line <= '0;
    end else if (clear) begin
      protocol_line <= '0;
    end else if (log_page_write && record_page) begin
      protocol_line <= '0;
    end else begin
      protocol_line <= protocol_line | (res_valid & res_protocol & lane_mask);
    end
  end

  // Take the record events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      page_pending <= '0;
      block_pending <= 1'b0;
    end else if (clear) begin
      page_pending <= '0;
      block_pending <= 1'b0;
    end else begin
      if (log_page_write) begin
        page_pending <= record_failing;
      end else if (write_now && !write_block) begin
        page_pending <= page_pending & ~lane_first;
      end
      if (log_block_write) begin
        block_pending <= 1'b1;
      end else if (write_now && write_block) begin
        block_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (log_page_write) begin
      protocol_record <= protocol_line;
    end
    if (log_block_write) begin
      block_bad <= record_bad;
    end
  end

  assign log_busy = log_page_write || log_block_write || (page_pending != '0) || block_pending;

  // Keep the least and greatest valley offsets of the block
  assign valley_new = {rec_valleys[7:0], rec_valleys[15:8], rec_valleys[23:16]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valley_low <= {3{8'h7F}};
      valley_high <= {3{8'h80}};
    end else if (clear || (write_now && write_block)) begin
      valley_low <= {3{8'h7F}};
      valley_high <= {3{8'h80}};
    end else if (log_page_write) begin
      for (int level = 0; level < 3; level++) begin
        if ($signed(valley_new[level]) < $signed(valley_low[level])) begin
          valley_low[level] <= valley_new[level];
        end
        if ($signed(valley_new[level]) > $signed(valley_high[level])) begin
          valley_high[level] <= valley_new[level];
        end
      end
    end
  end

  // Write failing pages in lane order, then the block record
  always_comb begin
    lane_first = '0;
    select_plane = '0;
    select_cw_fails = '0;
    select_protocol = 1'b0;
    select_fails = '0;
    for (int lane = N_LANES - 1; lane >= 0; lane--) begin
      if (page_pending[lane]) begin
        lane_first = '0;
        lane_first[lane] = 1'b1;
        select_plane = record_plane[lane];
        select_cw_fails = res_cw_fails[lane];
        select_protocol = protocol_record[lane];
        select_fails = res_fails[lane];
      end
    end
  end

  assign fails_held = select_fails[16] ? 16'hFFFF : select_fails[15:0];
  assign page_record = {2'b10, select_plane, record_block, record_wordline, record_page, select_cw_fails, rec_retries, select_protocol, fails_held, 17'd0};
  assign block_record = {2'b01, block_bad, record_block, valley_low[0], valley_high[0], valley_low[1], valley_high[1], valley_low[2], valley_high[2]};

  assign write_block = page_pending == '0;
  assign write_data = write_block ? block_record : page_record;

  // Engine writes win, except in the cycle after a read
  assign write_wanted = (page_pending != '0) || block_pending;
  assign write_now = write_wanted && (read_state != READ_ISSUED);
  assign accept = write_now && !log_count[10];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      log_count <= '0;
      log_full <= 1'b0;
    end else if (clear) begin
      log_count <= '0;
      log_full <= 1'b0;
    end else begin
      if (accept) begin
        log_count <= log_count + 11'd1;
      end
      if (write_now && log_count[10]) begin
        log_full <= 1'b1;
      end
    end
  end

  // Ring read, four-phase in clk
  assign read_issue = rd_req && !rd_done && (read_state == READ_IDLE) && !write_wanted;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_state <= READ_IDLE;
      rd_done <= 1'b0;
    end else begin
      case (read_state)
        READ_IDLE: begin
          if (read_issue) begin
            read_state <= READ_ISSUED;
          end
        end
        READ_ISSUED: begin
          read_state <= READ_CAPTURE;
        end
        default: begin
          read_state <= READ_IDLE;
        end
      endcase
      if (read_state == READ_CAPTURE) begin
        rd_done <= 1'b1;
      end else if (!rd_req) begin
        rd_done <= 1'b0;
      end
    end
  end

  assign rd_busy = (read_state != READ_IDLE) || rd_done;

  // Log memories, entries 0 to 511 low and 512 to 1023 high
  assign enable_low = (accept && !log_count[9]) || (read_issue && !rd_addr[10]);
  assign enable_high = (accept && log_count[9]) || (read_issue && rd_addr[10]);
  assign address = accept ? log_count[8:0] : rd_addr[9:1];

  sram_512x64 u_log0 (
    .clk        (clk),
    .check_rst_n (check_rst_n),
    .enable     (enable_low),
    .write      (accept),
    .address    (address),
    .write_data (write_data),
    .read_data  (read_data_low)
  );

  sram_512x64 u_log1 (
    .clk        (clk),
    .check_rst_n (check_rst_n),
    .enable     (enable_high),
    .write      (accept),
    .address    (address),
    .write_data (write_data),
    .read_data  (read_data_high)
  );

  assign read_entry = rd_addr[10] ? read_data_high : read_data_low;
  assign rd_data = rd_addr[0] ? read_entry[63:32] : read_entry[31:0];

endmodule
