// Test sequencer

module sequencer #(
  parameter int N_LANES = 4
) (
  input  logic                     clk,
  input  logic                     rst_n,

  // configuration
  input  logic [9:0]               blocks_first,
  input  logic [10:0]              blocks_count,
  input  logic [7:0]               wordlines_first,
  input  logic [8:0]               wordlines_count,
  input  logic [3:0]               planes,
  input  logic [7:0]               sweep_start,
  input  logic [2:0]               retry_max,
  input  logic [7:0]               retry_step,
  input  logic [15:0]              timeout,
  input  logic                     start,
  /* verilator lint_off SYMRSVDWORD */
  input  logic                     abort,
  /* verilator lint_on SYMRSVDWORD */

  // status
  output logic                     busy,
  output logic                     done,
  output logic                     aborted,
  output logic                     timed_out,
  output logic [9:0]               progress_block,
  output logic [7:0]               progress_wordline,
  output logic [1:0]               progress_pass,
  output logic [23:0]              valleys,

  // lanes
  output logic [N_LANES-1:0][1:0]  lane_plane,
  output logic [N_LANES-1:0]       lane_mask,
  output logic                     lane_clear,
  output logic                     lane_flush,
  output logic [N_LANES-1:0]       sense_push,
  output logic                     sense_kind,
  output logic [9:0]               sense_block,
  output logic [7:0]               sense_wordline,
  output logic                     sense_page,
  output logic [1:0]               sense_level,
  output logic [5:0]               sense_step,
  output logic [N_LANES-1:0]       rec_write,
  output logic [23:0]              rec_valleys,
  output logic [2:0]               rec_retries,
  input  logic [N_LANES-1:0]       waiting,
  input  logic [N_LANES-1:0]       word_seen,

  // cross-lane sum
  input  logic                     sum_valid,
  input  logic [N_LANES-1:0]       sum_uncorrectable,

  // valley search
  output logic                     level_begin,
  output logic [1:0]               search_level,
  output logic                     sense_taken,
  output logic                     search_result,
  input  logic                     sweep_remaining,
  input  logic [7:0]               sweep_offset,
  input  logic [5:0]               search_step,
  input  logic                     result_decides,
  input  logic                     result_bisects,
  input  logic [7:0]               bisect_offset,
  input  logic [7:0]               valley_a,
  input  logic [7:0]               valley_b,
  input  logic [7:0]               valley_c,

  // log writer
  output logic                     log_page_write,
  output logic                     log_block_write,
  output logic [9:0]               record_block,
  output logic [7:0]               record_wordline,
  output logic                     record_page,
  output logic [N_LANES-1:0][1:0]  record_plane,
  output logic [N_LANES-1:0]       record_failing,
  output logic [3:0]               record_bad,
  input  logic                     log_busy,

  // command port
  output logic                     cmd_valid,
  output logic [47:0]              cmd,
  input  logic                     cmd_taken
);

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_PREPARE,
    PHASE_BLOCK_BEGIN,
    PHASE_SEARCH,
    PHASE_VERIFY,
    PHASE_MARK,
    PHASE_BLOCK_END,
    PHASE_FINISH
  } phase_t;

  localparam logic [3:0] OPCODE_SENSE = 4'd1;
  localparam logic [3:0] OPCODE_READ = 4'd2;
  localparam logic [3:0] OPCODE_MARK = 4'd3;

  phase_t                       phase;
  logic                         stopping;
  logic                         abort_seen;
  logic                         timeout_seen;
  logic [9:0]                   block;
  logic [10:0]                  block_index;
  logic                         pass;
  logic [7:0]                   wordline;
  logic [8:0]                   wordline_index;
  logic [1:0]                   level;
  logic                         page;
  logic [2:0]                   attempt;
  logic [3:0]                   bad_planes;
  logic                         in_flight;
  logic [1:0]                   outstanding;
  logic [15:0]                  request_wait;
  logic [15:0]                  page_wait;
  logic [15:0]                  page_wait_next;
  logic                         page_late;
  logic [1:0]                   settle;
  logic                         wordline_final;
  logic                         block_final;
  logic [7:0]                   retry_offset_first;
  logic [7:0]                   retry_offset_second;

  logic [1:0][N_LANES-1:0][1:0] pass_lane_plane;
  logic [1:0][N_LANES-1:0]      pass_lane_used;
  logic [1:0][N_LANES-1:0]      pass_lane_mask;
  logic [1:0][3:0]              pass_planes;
  logic [1:0]                   pass_active;
  logic                         first_pass;
  logic                         next_pass;

  logic                         stop_now;
  logic                         result;
  logic                         decide;
  logic                         search_decide;
  logic                         verify_decide;
  logic                         retry;
  logic                         page_final;
  logic                         line_final;
  logic [3:0]                   failing_planes;
  logic [3:0]                   bad_next;
  logic                         block_done;
  logic                         mark_needed;
  logic                         block_close;
  logic                         block_begin_line;
  logic                         block_end_record;
  logic                         line_enter;
  logic                         line_pass;
  logic [9:0]                   line_block;
  logic [7:0]                   line_wordline;
  logic [8:0]                   line_index;
  logic                         issue_sweep;
  logic                         present;
  logic                         taken;
  logic                         taken_data;
  logic                         page_complete;
  logic                         request_stall;
  logic                         page_stall;
  logic                         timeout_hit;
  logic                         ending;
  logic                         quiet;
  logic                         finish_now;
  logic [2:0]                   next_attempt;
  logic [2:0]                   multiple;
  logic [7:0]                   magnitude;
  logic [7:0]                   delta;

  logic [3:0]                   cmd_opcode;
  logic [3:0]                   cmd_planes;
  logic [9:0]                   cmd_block;
  logic [7:0]                   cmd_wordline;
  logic                         cmd_page;
  logic [1:0]                   cmd_level;
  logic [7:0]                   cmd_offset_first;
  logic [7:0]                   cmd_offset_second;

  // Map lanes to planes in each pass
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      pass_planes[p] = '0;
      for (int lane = 0; lane < N_LANES; lane++) begin
        if (N_LANES == 2) begin
          pass_lane_plane[p][lane] = 2'(2 * lane + p);
          pass_lane_used[p][lane] = 1'b1;
        end else if (N_LANES == 3) begin
          pass_lane_plane[p][lane] = (p == 1) ? 2'd3 : 2'(lane);
          pass_lane_used[p][lane] = (p == 0) || (lane == 2);
        end else begin
          pass_lane_plane[p][lane] = 2'(lane);
          pass_lane_used[p][lane] = p == 0;
        end
        pass_lane_mask[p][lane] = pass_lane_used[p][lane] && planes[pass_lane_plane[p][lane]];
        if (pass_lane_mask[p][lane]) begin
          pass_planes[p][pass_lane_plane[p][lane]] = 1'b1;
        end
      end
      pass_active[p] = (pass_lane_mask[p] != '0) && (wordlines_count != 9'd0);
    end
  end

  assign first_pass = !pass_active[0];
  assign next_pass = !pass && pass_active[1];

  // Classify the page result
  assign stop_now = stopping || abort || timeout_hit;
  assign result = sum_valid && !stop_now && ((phase == PHASE_SEARCH) || (phase == PHASE_VERIFY));
  assign search_result = result && (phase == PHASE_SEARCH);
  assign decide = result && ((phase == PHASE_VERIFY) || result_decides);
  assign search_decide = decide && (phase == PHASE_SEARCH);
  assign verify_decide = decide && (phase == PHASE_VERIFY);
  assign retry = (sum_uncorrectable != '0) && (attempt < retry_max);
  assign page_final = verify_decide && !retry;
  assign line_final = page_final && page;

  // Gather the planes with an uncorrectable page
  always_comb begin
    failing_planes = '0;
    for (int lane = 0; lane < N_LANES; lane++) begin
      if (sum_uncorrectable[lane]) begin
        failing_planes[lane_plane[lane]] = 1'b1;
      end
    end
  end

  assign bad_next = bad_planes | failing_planes;
  assign block_done = line_final && wordline_final && !next_pass;
  assign mark_needed = block_done && (bad_next != 4'd0);
  assign block_close = block_done && !mark_needed;
  assign block_end_record = (phase == PHASE_BLOCK_END) && !stop_now && !log_busy;

  // Choose the next word line
  assign block_begin_line = (phase == PHASE_BLOCK_BEGIN) && !stop_now && (block_index != blocks_count) && (pass_active != 2'b00);
  assign line_enter = block_begin_line || (line_final && (!wordline_final || next_pass || (!mark_needed && !block_final)));

  always_comb begin
    line_pass = first_pass;
    line_block = block;
    line_wordline = wordlines_first;
    line_index = '0;
    if ((phase == PHASE_VERIFY) && !wordline_final) begin
      line_pass = pass;
      line_wordline = wordline + 8'd1;
      line_index = wordline_index + 9'd1;
    end else if ((phase == PHASE_VERIFY) && next_pass) begin
      line_pass = 1'b1;
    end else if (phase == PHASE_VERIFY) begin
      line_block = block + 10'd1;
    end
  end

  // Issue sweep senses ahead, at most two data commands outstanding
  assign issue_sweep = (phase == PHASE_SEARCH) && sweep_remaining && !in_flight && (outstanding < 2'd2) && !stop_now;

  // Select the next command
  // A decision presents its command in the sum_valid cycle, so ac_req rises on the next edge.
  always_comb begin
    present = 1'b0;
    cmd_opcode = OPCODE_SENSE;
    cmd_planes = pass_planes[pass];
    cmd_block = block;
    cmd_wordline = wordline;
    cmd_page = 1'b0;
    cmd_level = level;
    cmd_offset_first = sweep_offset;
    cmd_offset_second = 8'd0;
    if (search_decide) begin
      present = 1'b1;
      if (result_bisects) begin
        cmd_offset_first = bisect_offset;
      end else if (level != 2'd2) begin
        cmd_level = level + 2'd1;
        cmd_offset_first = sweep_start;
      end else begin
        cmd_opcode = OPCODE_READ;
        cmd_level = 2'd0;
        cmd_offset_first = valley_b;
      end
    end else if (verify_decide) begin
      present = 1'b1;
      cmd_opcode = OPCODE_READ;
      cmd_level = 2'd0;
      if (retry) begin
        cmd_page = page;
        cmd_offset_first = retry_offset_first;
        cmd_offset_second = retry_offset_second;
      end else if (!page) begin
        cmd_page = 1'b1;
        cmd_offset_first = valley_a;
        cmd_offset_second = valley_c;
      end else if (mark_needed) begin
        cmd_opcode = OPCODE_MARK;
        cmd_planes = bad_next;
        cmd_wordline = 8'd0;
        cmd_offset_first = 8'd0;
      end else begin
        present = line_enter;
        cmd_opcode = OPCODE_SENSE;
        cmd_planes = pass_planes[line_pass];
        cmd_block = line_block;
        cmd_wordline = line_wordline;
        cmd_offset_first = sweep_start;
      end
    end else begin
      present = issue_sweep;
    end
  end

  assign cmd = {cmd_opcode, cmd_planes, cmd_block, cmd_wordline, cmd_page, cmd_level, cmd_offset_first, cmd_offset_second, 3'b000};
  assign cmd_valid = in_flight || present;

  // Track the command in the port and the outstanding pages
  assign taken = cmd_taken && in_flight;
  assign taken_data = taken && (phase != PHASE_MARK);
  assign page_complete = sum_valid && (outstanding != 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= 1'b0;
      outstanding <= '0;
    end else if (timeout_hit) begin
      in_flight <= 1'b0;
      outstanding <= '0;
    end else begin
      if (taken) begin
        in_flight <= 1'b0;
      end else if (present) begin
        in_flight <= 1'b1;
      end
      outstanding <= outstanding + {1'b0, taken_data} - {1'b0, page_complete};
    end
  end

  // Drive the valley search
  assign level_begin = line_enter || (search_decide && !result_bisects && (level != 2'd2));
  assign search_level = level;
  assign sense_taken = taken && (phase == PHASE_SEARCH);

  // Watch the controller and the page streams
  // The page count holds the number of the edge that the lanes report, so it restarts at 1. A page then
  // times out on the TIMEOUT-th edge in a row that some lane waits across without a word, and at once
  // with TIMEOUT 0. The compare is registered a cycle ahead to keep it off the path from the lanes.
  assign request_stall = in_flight && !cmd_taken;
  assign page_stall = ((waiting & lane_mask) != '0) && ((word_seen & lane_mask) == '0);
  assign page_wait_next = (busy && page_stall) ? page_wait + 16'd1 : 16'd1;
  assign timeout_hit = busy && !timeout_seen && ((request_stall && (request_wait == timeout)) || (page_stall && page_late));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_wait <= '0;
      page_wait <= 16'd1;
      page_late <= 1'b0;
    end else begin
      request_wait <= (busy && request_stall) ? request_wait + 16'd1 : 16'd0;
      page_wait <= page_wait_next;
      page_late <= page_wait_next >= timeout;
    end
  end

  // Empty the lanes at a time-out
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_flush <= 1'b0;
    end else begin
      lane_flush <= timeout_hit;
    end
  end

  // End the test once nothing is left in flight
  // The settle cycles let the lanes finish their last page-table write before busy falls.
  assign ending = busy && (stopping || (phase == PHASE_FINISH));
  assign quiet = !in_flight && (outstanding == 2'd0) && !log_busy;
  assign finish_now = ending && quiet && (settle == 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= '0;
    end else if (ending && quiet) begin
      settle <= settle + 2'd1;
    end else begin
      settle <= '0;
    end
  end

  // Status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      aborted <= 1'b0;
      timed_out <= 1'b0;
      stopping <= 1'b0;
      abort_seen <= 1'b0;
      timeout_seen <= 1'b0;
    end else if ((phase == PHASE_IDLE) && start) begin
      busy <= 1'b1;
      done <= 1'b0;
      aborted <= 1'b0;
      timed_out <= 1'b0;
      stopping <= 1'b0;
      abort_seen <= 1'b0;
      timeout_seen <= 1'b0;
    end else if (finish_now) begin
      busy <= 1'b0;
      done <= 1'b1;
      aborted <= abort_seen;
      timed_out <= timeout_seen;
      stopping <= 1'b0;
    end else if (busy) begin
      if (timeout_hit) begin
        timeout_seen <= 1'b1;
      end
      if (abort || timeout_hit) begin
        stopping <= 1'b1;
        abort_seen <= 1'b1;
      end
    end
  end

  // Step through blocks, passes, word lines, levels and pages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      block <= '0;
      block_index <= '0;
      pass <= 1'b0;
      wordline <= '0;
      wordline_index <= '0;
      level <= '0;
      page <= 1'b0;
      attempt <= '0;
      bad_planes <= '0;
      lane_mask <= '0;
      lane_plane <= '0;
    end else if (finish_now) begin
      phase <= PHASE_IDLE;
      lane_mask <= '0;
    end else begin
      if (line_enter) begin
        pass <= line_pass;
        block <= line_block;
        wordline <= line_wordline;
        wordline_index <= line_index;
        level <= 2'd0;
        page <= 1'b0;
        attempt <= '0;
        lane_mask <= pass_lane_mask[line_pass];
        lane_plane <= pass_lane_plane[line_pass];
      end
      case (phase)
        PHASE_IDLE: begin
          if (start) begin
            phase <= PHASE_PREPARE;
            block <= blocks_first;
            block_index <= '0;
            bad_planes <= '0;
          end
        end
        PHASE_PREPARE: begin
          phase <= PHASE_BLOCK_BEGIN;
        end
        PHASE_BLOCK_BEGIN: begin
          if (block_begin_line) begin
            phase <= PHASE_SEARCH;
          end else if (!stop_now && (block_index == blocks_count)) begin
            phase <= PHASE_FINISH;
          end else if (!stop_now) begin
            phase <= PHASE_BLOCK_END;
          end
        end
        PHASE_SEARCH: begin
          if (search_decide && !result_bisects && (level != 2'd2)) begin
            level <= level + 2'd1;
          end else if (search_decide && !result_bisects) begin
            phase <= PHASE_VERIFY;
            page <= 1'b0;
            attempt <= '0;
          end
        end
        PHASE_VERIFY: begin
          if (verify_decide && retry) begin
            attempt <= attempt + 3'd1;
          end else if (verify_decide && !page) begin
            page <= 1'b1;
            attempt <= '0;
            bad_planes <= bad_next;
          end else if (line_final) begin
            bad_planes <= block_close ? 4'd0 : bad_next;
            if (line_enter) begin
              phase <= PHASE_SEARCH;
            end else if (mark_needed) begin
              phase <= PHASE_MARK;
            end else begin
              phase <= PHASE_FINISH;
            end
            if (block_close) begin
              block_index <= block_index + 11'd1;
            end
          end
        end
        PHASE_MARK: begin
          if (taken) begin
            phase <= PHASE_BLOCK_END;
          end
        end
        PHASE_BLOCK_END: begin
          if (block_end_record) begin
            phase <= PHASE_BLOCK_BEGIN;
            block <= block + 10'd1;
            block_index <= block_index + 11'd1;
            bad_planes <= '0;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Look ahead at the last word line and block
  always_ff @(posedge clk) begin
    wordline_final <= ({1'b0, wordline_index} + 10'd1) == {1'b0, wordlines_count};
    block_final <= ({1'b0, block_index} + 12'd1) == {1'b0, blocks_count};
  end

  // Precompute the offsets of the next retry
  // d(r) is +((r + 1) / 2) * step for odd r and -(r / 2) * step for even r.
  assign next_attempt = attempt + 3'd1;
  assign multiple = 3'((4'(next_attempt) + 4'd1) >> 1);
  assign magnitude = 8'(retry_step * multiple);
  assign delta = next_attempt[0] ? magnitude : 8'(-magnitude);

  always_ff @(posedge clk) begin
    retry_offset_first <= (page ? valley_a : valley_b) + delta;
    retry_offset_second <= page ? valley_c + delta : 8'd0;
  end

  // Push the transferred sense to the lanes of the pass
  // A page time-out can meet a transfer in one cycle. That command is dropped with the rest, so
  // it opens no window.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sense_push <= '0;
    end else begin
      sense_push <= (taken_data && !timeout_hit) ? lane_mask : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (taken) begin
      sense_kind <= phase == PHASE_VERIFY;
      sense_block <= block;
      sense_wordline <= wordline;
      sense_page <= page;
      sense_level <= (phase == PHASE_VERIFY) ? 2'd0 : level;
      sense_step <= search_step;
    end
  end

  // Page records and log events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_write <= '0;
      log_page_write <= 1'b0;
      log_block_write <= 1'b0;
    end else begin
      rec_write <= page_final ? lane_mask : '0;
      log_page_write <= page_final;
      log_block_write <= block_close || block_end_record;
    end
  end

  always_ff @(posedge clk) begin
    if (page_final) begin
      rec_retries <= attempt;
      record_wordline <= wordline;
      record_page <= page;
      record_plane <= lane_plane;
      record_failing <= sum_uncorrectable;
    end
    if (page_final || block_end_record) begin
      record_block <= block;
    end
    if (block_close) begin
      record_bad <= bad_next;
    end else if (block_end_record) begin
      record_bad <= bad_planes;
    end
  end

  assign rec_valleys = {valley_a, valley_b, valley_c};

  // Progress and the last word line's valleys
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      progress_block <= '0;
      progress_wordline <= '0;
      progress_pass <= '0;
      valleys <= '0;
      lane_clear <= 1'b0;
    end else begin
      lane_clear <= phase == PHASE_PREPARE;
      if ((phase == PHASE_IDLE) && start) begin
        progress_block <= '0;
        progress_wordline <= '0;
        progress_pass <= '0;
      end else if (line_enter) begin
        progress_block <= line_block;
        progress_wordline <= line_wordline;
        progress_pass <= {1'b0, line_pass};
      end
      if (line_final) begin
        valleys <= {valley_c, valley_b, valley_a};
      end
    end
  end

endmodule
