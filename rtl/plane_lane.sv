// Plane lane

module plane_lane #(
  parameter int LANE = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         check_rst_n,
  input  logic         pg_vld,
  input  logic [6:0]   pg_col,
  input  logic [511:0] pg_dat,
  input  logic [31:0]  seed,
  input  logic [13:0]  limit,
  input  logic         clear,
  input  logic         flush,
  input  logic         sense_push,
  input  logic         sense_kind,
  input  logic [1:0]   sense_plane,
  input  logic [9:0]   sense_block,
  input  logic [7:0]   sense_wordline,
  input  logic         sense_page,
  input  logic [1:0]   sense_level,
  input  logic [5:0]   sense_step,
  output logic         pending,
  output logic         waiting,
  output logic         word_seen,
  output logic         res_valid,
  output logic [16:0]  res_ones,
  output logic [16:0]  res_fails,
  output logic [3:0]   res_cw_fails,
  output logic [2:0]   res_worst_index,
  output logic [13:0]  res_worst_count,
  output logic         res_protocol,
  output logic         protocol_seen,
  input  logic         rec_write,
  input  logic [23:0]  rec_valleys,
  input  logic [2:0]   rec_retries,
  output logic [9:0]   rec_count,
  output logic         rec_full,
  input  logic         rd_req,
  input  logic         rd_table,
  input  logic [9:0]   rd_addr,
  output logic         rd_done,
  output logic [31:0]  rd_data,
  output logic         rd_busy
);

  typedef enum logic [2:0] {
    READ_IDLE,
    READ_CAPTURE,
    READ_WAIT,
    READ_FIRST,
    READ_SECOND,
    READ_DONE
  } read_state_t;

  // Word attributes carried down the pipeline
  typedef struct packed {
    logic       first;
    logic       last;
    logic       error;
    logic [6:0] column;
    logic       kind;
    logic       page;
    logic [1:0] level;
    logic [5:0] step;
  } word_tag_t;

  logic [1:0]   queue_count;
  logic         head_kind;
  logic         head_page;
  logic [1:0]   head_level;
  logic [5:0]   head_step;
  logic [20:0]  key_address;
  logic         s0_valid;
  logic         s0_window;
  logic [6:0]   s0_column;
  logic [511:0] s0_data;
  logic         accept;
  logic         page_end;
  logic         column_error;
  logic [6:0]   expected_column;
  logic         in_page;
  logic         head_loaded;
  logic         expander_start;
  logic         expander_idle;
  logic         expander_ready;
  logic         load_generator;
  logic [520:0] start_state;
  logic [511:0] expected;
  logic [511:0] fail_bits;
  logic         s1_valid;
  logic         s2_valid;
  logic         s3_valid;
  word_tag_t    s0_tag;
  word_tag_t    s1_tag;
  word_tag_t    s2_tag;
  word_tag_t    s3_tag;
  logic [9:0]   s3_ones;
  logic [9:0]   s3_fails;
  logic         s4_end;
  logic         s4_kind;
  logic         s4_page;
  logic [1:0]   s4_level;
  logic [5:0]   s4_step;
  logic [16:0]  ones_total;
  logic [16:0]  fails_total;
  logic         page_protocol;
  logic [7:0]   failed;
  logic [2:0]   worst_index;
  logic [13:0]  worst_count;
  logic [3:0]   failed_count;
  logic         step_write;
  logic [7:0]   step_write_address;
  logic [31:0]  step_write_data;
  logic         step_enable;
  logic [7:0]   step_address;
  logic [31:0]  step_read_data;
  logic         record_busy;
  logic         record_write;
  logic [8:0]   record_address;
  logic [63:0]  record_data;
  logic         page_enable;
  logic [8:0]   page_address;
  logic [63:0]  page_read_data;
  read_state_t  read_state;
  logic         clear_local;
  logic [31:0]  seed_local;
  logic [13:0]  limit_local;
  logic         read_table;
  logic [9:0]   read_address;
  logic [31:0]  read_data;
  logic         table_free;
  logic         read_issue;

  // Queue the acknowledged senses of this plane
  sense_queue u_sense_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .check_rst_n (check_rst_n),
    .flush      (flush),
    .push       (sense_push),
    .kind       (sense_kind),
    .plane      (sense_plane),
    .block      (sense_block),
    .wordline   (sense_wordline),
    .page       (sense_page),
    .level      (sense_level),
    .step       (sense_step),
    .pop        (page_end),
    .select     (head_loaded),
    .count      (queue_count),
    .pending    (pending),
    .head_kind  (head_kind),
    .head_page  (head_page),
    .head_level (head_level),
    .head_step  (head_step),
    .address    (key_address)
  );

  // Register the input word behind the window gate (S0)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
      s0_window <= 1'b0;
    end else begin
      s0_valid <= pg_vld && pending;
      s0_window <= pending;
    end
  end

  always_ff @(posedge clk) begin
    s0_column <= pg_col & {7{pending}};
    s0_data <= pg_dat & {512{pending}};
  end

  // Track the page on the S0 word
  assign accept = s0_valid && pending;
  assign page_end = accept && (s0_column == 7'd127);
  assign column_error = s0_column != expected_column;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expected_column <= '0;
      in_page <= 1'b0;
    end else if (flush) begin
      expected_column <= '0;
      in_page <= 1'b0;
    end else if (accept) begin
      expected_column <= s0_column + 7'd1;
      in_page <= !page_end;
    end
  end

  assign s0_tag = '{
    first: !in_page,
    last: page_end,
    error: column_error,
    column: s0_column,
    kind: head_kind,
    page: head_page,
    level: head_level,
    step: head_step
  };

  // Expand the next page's start state
  // The generator holds the head page's state while head_loaded is set. Until then the
  // expander works on the head entry, and afterwards on the second one.
  assign expander_start = expander_idle && (queue_count > {1'b0, head_loaded});
  assign load_generator = expander_ready && (!head_loaded || page_end);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_loaded <= 1'b0;
    end else if (flush) begin
      head_loaded <= 1'b0;
    end else if (page_end) begin
      head_loaded <= expander_ready && head_loaded;
    end else if (expander_ready) begin
      head_loaded <= 1'b1;
    end
  end

  seed_expander u_seed_expander (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (flush),
    .start       (expander_start),
    .key         (seed_local ^ {11'd0, key_address}),
    .consume     (load_generator),
    .idle        (expander_idle),
    .ready       (expander_ready),
    .start_state (start_state)
  );

  pattern_generator u_pattern_generator (
    .clk         (clk),
    .load        (load_generator),
    .advance     (accept),
    .start_state (start_state),
    .expected    (expected)
  );

  // Count ones and fail bits (S1 to S3)
  assign fail_bits = s0_data ^ expected;

  // Drop the words in flight at a flush, so no result of the stopped pages comes out
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
    end else if (flush) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
    end else begin
      s1_valid <= accept;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
    end
  end

  // Report the S1 word's edge to the time-out count
  // word_seen tells whether a word came on that edge, and waiting whether a page was outstanding across it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting <= 1'b0;
    end else begin
      waiting <= s0_window && pending;
    end
  end

  assign word_seen = s1_valid;

  // Flag a column error from S1
  // The flag is taken a stage late, so that a flush drops it with the word.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      protocol_seen <= 1'b0;
    end else begin
      protocol_seen <= s1_valid && s1_tag.error && !flush;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      s1_tag <= s0_tag;
    end
    if (s1_valid) begin
      s2_tag <= s1_tag;
    end
    if (s2_valid) begin
      s3_tag <= s2_tag;
    end
  end

  population_count u_ones_count (
    .clk   (clk),
    .load  ({s2_valid, s1_valid, accept}),
    .bits  (s0_data),
    .count (s3_ones)
  );

  population_count u_fails_count (
    .clk   (clk),
    .load  ({s2_valid, s1_valid, accept}),
    .bits  (fail_bits),
    .count (s3_fails)
  );

  // Accumulate codeword sums and page totals (S4)
  codeword_accumulator u_codeword_accumulator (
    .clk         (clk),
    .load        (s3_valid),
    .first       (s3_tag.first),
    .column      (s3_tag.column),
    .fails       (s3_fails),
    .limit       (limit_local),
    .failed      (failed),
    .worst_index (worst_index),
    .worst_count (worst_count)
  );

  always_ff @(posedge clk) begin
    if (s3_valid) begin
      ones_total <= (s3_tag.first ? 17'd0 : ones_total) + {7'd0, s3_ones};
      fails_total <= (s3_tag.first ? 17'd0 : fails_total) + {7'd0, s3_fails};
      page_protocol <= (!s3_tag.first && page_protocol) || s3_tag.error;
      s4_kind <= s3_tag.kind;
      s4_page <= s3_tag.page;
      s4_level <= s3_tag.level;
      s4_step <= s3_tag.step;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_end <= 1'b0;
    end else begin
      s4_end <= s3_valid && s3_tag.last && !flush;
    end
  end

  // Register the page result (S5)
  always_comb begin
    failed_count = '0;
    for (int c = 0; c < 8; c++) begin
      failed_count = failed_count + 4'(failed[c]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= s4_end && !flush;
    end
  end

  always_ff @(posedge clk) begin
    if (s4_end) begin
      res_ones <= ones_total;
      res_fails <= fails_total;
      res_cw_fails <= failed_count;
      res_worst_index <= worst_index;
      res_worst_count <= worst_count;
      res_protocol <= page_protocol;
    end
  end

  // Copy the configuration at the lane
  // Seed and limit come from the register file across the die and stay still during a test, so
  // local copies keep the long wires out of the expander and the codeword compare.
  always_ff @(posedge clk) begin
    seed_local <= seed;
    limit_local <= limit;
  end

  // Register the start clear at the lane
  // The clear comes from the sequencer across the die, so it is taken into a local register
  // before it fans out to the record counters.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_local <= 1'b0;
    end else begin
      clear_local <= clear;
    end
  end

  // Write level sense counts to the step table
  step_accumulator u_step_accumulator (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (s4_end && !s4_kind),
    .level   (s4_level),
    .step    (s4_step),
    .ones    (res_ones),
    .write   (step_write),
    .address (step_write_address),
    .data    (step_write_data)
  );

  assign step_enable = step_write || (read_issue && !read_table);
  assign step_address = step_write ? step_write_address : read_address[7:0];

  sram_256x32 u_step_table (
    .clk        (clk),
    .check_rst_n (check_rst_n),
    .enable     (step_enable),
    .write      (step_write),
    .address    (step_address),
    .write_data (step_write_data),
    .read_data  (step_read_data)
  );

  // Append page records to the page table
  lane_record_writer u_lane_record_writer (
    .clk              (clk),
    .rst_n            (rst_n),
    .clear            (clear_local),
    .page_end         (s4_end),
    .page_read        (s4_kind),
    .page_upper       (s4_page),
    .page_protocol    (page_protocol),
    .page_fails       (fails_total),
    .page_failed      (failed),
    .page_worst_index (worst_index),
    .page_worst_count (worst_count),
    .rec_write        (rec_write),
    .rec_valleys      (rec_valleys),
    .rec_retries      (rec_retries),
    .rec_count        (rec_count),
    .rec_full         (rec_full),
    .busy             (record_busy),
    .write            (record_write),
    .address          (record_address),
    .data             (record_data)
  );

  assign page_enable = record_write || (read_issue && read_table);
  assign page_address = record_write ? record_address : read_address[9:1];

  sram_512x64 u_page_table (
    .clk        (clk),
    .check_rst_n (check_rst_n),
    .enable     (page_enable),
    .write      (record_write),
    .address    (page_address),
    .write_data (record_data),
    .read_data  (page_read_data)
  );

  // Serve ring reads between engine writes
  // A read waits while the engine has a write requested or held for the table, so the
  // engine's write never meets the idle cycle after a read.
  assign table_free = read_table ? !record_busy : !(step_write || (s4_end && !s4_kind));
  assign read_issue = (read_state == READ_WAIT) && table_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_state <= READ_IDLE;
    end else begin
      case (read_state)
        READ_IDLE: begin
          if (rd_req) begin
            read_state <= READ_WAIT;
          end
        end
        READ_WAIT: begin
          if (read_issue) begin
            read_state <= READ_FIRST;
          end
        end
        READ_FIRST: begin
          read_state <= READ_SECOND;
        end
        READ_SECOND: begin
          read_state <= READ_CAPTURE;
        end
        READ_CAPTURE: begin
          read_state <= READ_DONE;
        end
        READ_DONE: begin
          if (!rd_req) begin
            read_state <= READ_IDLE;
          end
        end
        default: begin
          read_state <= READ_IDLE;
        end
      endcase
    end
  end

  // Register the request at the lane
  // The request comes from the core access unit across the die, so its table and address are
  // taken into local registers first, and the selected half is registered before it goes back.
  always_ff @(posedge clk) begin
    if (read_state == READ_IDLE && rd_req) begin
      read_table <= rd_table;
      read_address <= rd_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (read_state == READ_CAPTURE) begin
      read_data <= read_table ? (read_address[0] ? page_read_data[63:32] : page_read_data[31:0]) : step_read_data;
    end
  end

  assign rd_done = read_state == READ_DONE;
  assign rd_busy = read_state != READ_IDLE;
  assign rd_data = read_data;

endmodule
