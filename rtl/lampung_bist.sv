// Lampung-BIST top level

module lampung_bist #(
  parameter int         N_LANES = 4,
  parameter int         SCAN_CHAINS = 24,
  parameter logic [3:0] RING_NODE = 4'h5
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    ring_clk,
  input  logic                    ring_rst_n,

  // page streams
  input  logic                    pg0_vld,
  input  logic [6:0]              pg0_col,
  input  logic [511:0]            pg0_dat,
  input  logic                    pg1_vld,
  input  logic [6:0]              pg1_col,
  input  logic [511:0]            pg1_dat,
  input  logic                    pg2_vld,
  input  logic [6:0]              pg2_col,
  input  logic [511:0]            pg2_dat,
  input  logic                    pg3_vld,
  input  logic [6:0]              pg3_col,
  input  logic [511:0]            pg3_dat,

  // array controller
  output logic                    ac_req,
  output logic [47:0]             ac_cmd,
  input  logic                    ac_ack,

  // register ring
  input  logic                    ring_in_vld,
  input  logic [7:0]              ring_in_dat,
  output logic                    ring_out_vld,
  output logic [7:0]              ring_out_dat,

  // scan, stitched after synthesis
  input  logic                    scan_en,
  input  logic                    test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0]  scan_out
);

  // resets, also a synchronous clear for the port registers
  /* verilator lint_off SYNCASYNCNET */
  logic core_reset_n;
  /* verilator lint_on SYNCASYNCNET */
  logic ring_reset_n;
  logic core_running_ring;

  // page streams by plane
  logic [3:0]                  page_vld;
  logic [3:0][6:0]             page_col;
  logic [3:0][511:0]           page_dat;

  // configuration
  logic [31:0]                 seed;
  logic [9:0]                  blocks_first;
  logic [10:0]                 blocks_count;
  logic [7:0]                  wordlines_first;
  logic [8:0]                  wordlines_count;
  logic [3:0]                  planes;
  logic [13:0]                 limit;
  logic [7:0]                  sweep_start;
  logic [2:0]                  sweep_stride_exp;
  logic [5:0]                  sweep_steps;
  logic [2:0]                  retry_max;
  logic [7:0]                  retry_step;
  logic [15:0]                 timeout;

  // ring handshake
  logic                        ring_request;
  logic                        hold_write;
  logic [15:0]                 hold_address;
  logic [31:0]                 hold_data;
  logic [1:0]                  core_state;
  logic                        access_error;
  logic [31:0]                 access_read_data;

  // register file port
  logic                        register_write_next;
  logic                        register_write;
  logic [4:0]                  register_address;
  logic [31:0]                 register_write_data;
  logic                        register_mapped;
  logic                        register_configuration;
  logic [31:0]                 register_read_data;
  logic                        protocol_error;

  // engine control and status
  logic                        start_request;
  logic                        abort_request;
  logic                        running;
  logic                        busy;
  logic                        done;
  logic                        aborted;
  logic                        timed_out;
  logic [9:0]                  progress_block;
  logic [7:0]                  progress_wordline;
  logic [1:0]                  progress_pass;
  logic [23:0]                 valleys;
  logic [18:0]                 least_bin;
  logic [18:0]                 below_bin;
  logic [18:0]                 above_bin;

  // sequencer to lanes
  logic [N_LANES-1:0][1:0]     lane_plane;
  logic [N_LANES-1:0]          lane_mask;
  logic                        lane_clear;
  logic                        lane_flush;
  logic [N_LANES-1:0]          sense_push;
  logic                        sense_kind;
  logic [9:0]                  sense_block;
  logic [7:0]                  sense_wordline;
  logic                        sense_page;
  logic [1:0]                  sense_level;
  logic [5:0]                  sense_step;
  logic [N_LANES-1:0]          rec_write;
  logic [23:0]                 rec_valleys;
  logic [2:0]                  rec_retries;

  // lane results
  logic [N_LANES-1:0]          lane_pending;
  logic [N_LANES-1:0]          lane_waiting;
  logic [N_LANES-1:0]          lane_word_seen;
  logic [N_LANES-1:0]          lane_res_valid;
  logic [N_LANES-1:0][16:0]    lane_res_ones;
  logic [N_LANES-1:0][16:0]    lane_res_fails;
  logic [N_LANES-1:0][3:0]     lane_res_cw_fails;
  logic [N_LANES-1:0]          lane_res_protocol;
  logic [N_LANES-1:0]          lane_protocol_seen;
  logic [N_LANES-1:0][9:0]     lane_rec_count;
  logic [N_LANES-1:0]          lane_rec_full;

  // table reads
  logic [N_LANES-1:0]          lane_rd_req;
  logic                        lane_rd_table;
  logic [9:0]                  lane_rd_addr;
  logic [N_LANES-1:0]          lane_rd_done;
  logic [N_LANES-1:0][31:0]    lane_rd_data;
  logic [N_LANES-1:0]          lane_rd_busy;
  logic                        log_rd_req;
  logic [10:0]                 log_rd_addr;
  logic                        log_rd_done;
  logic [31:0]                 log_rd_data;
  logic                        log_rd_busy;

  // shared datapath
  logic                        sum_valid;
  logic [18:0]                 sum_ones;
  logic [N_LANES-1:0]          sum_uncorrectable;
  logic                        level_begin;
  logic [1:0]                  search_level;
  logic                        sense_taken;
  logic                        search_result;
  logic                        sweep_remaining;
  logic [7:0]                  sweep_offset;
  logic [5:0]                  search_step;
  logic                        result_decides;
  logic                        result_bisects;
  logic [7:0]                  bisect_offset;
  logic [7:0]                  valley_a;
  logic [7:0]                  valley_b;
  logic [7:0]                  valley_c;
  logic                        log_page_write;
  logic                        log_block_write;
  logic [9:0]                  record_block;
  logic [7:0]                  record_wordline;
  logic                        record_page;
  logic [N_LANES-1:0][1:0]     record_plane;
  logic [N_LANES-1:0]          record_failing;
  logic [3:0]                  record_bad;
  logic                        log_busy;
  logic [10:0]                 log_count;
  logic                        log_full;
  logic                        cmd_valid;
  logic [47:0]                 cmd;
  logic                        cmd_taken;

  // gated clocks
  logic                        shared_gate_enable;
  logic                        shared_clk;
  logic                        register_gate_enable;
  logic                        register_clk;

  // Synchronize the resets
  reset_synchronizer u_core_reset (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (core_reset_n)
  );

  reset_synchronizer u_ring_reset (
    .clk         (ring_clk),
    .reset_in_n  (ring_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (ring_reset_n)
  );

  reset_synchronizer u_core_reset_ring (
    .clk         (ring_clk),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (core_running_ring)
  );

  // Group the page streams by plane
  assign page_vld = {pg3_vld, pg2_vld, pg1_vld, pg0_vld};
  assign page_col = {pg3_col, pg2_col, pg1_col, pg0_col};
  assign page_dat = {pg3_dat, pg2_dat, pg1_dat, pg0_dat};

  // Register ring
  ring_node #(
    .RING_NODE (RING_NODE)
  ) u_ring_node (
    .clk            (ring_clk),
    .rst_n          (ring_reset_n),
    .core_running   (core_running_ring),
    .ring_in_vld    (ring_in_vld),
    .ring_in_dat    (ring_in_dat),
    .ring_out_vld   (ring_out_vld),
    .ring_out_dat   (ring_out_dat),
    .request        (ring_request),
    .hold_write     (hold_write),
    .hold_address   (hold_address),
    .hold_data      (hold_data),
    .core_state     (core_state),
    .core_error     (access_error),
    .core_read_data (access_read_data)
  );

  core_access #(
    .N_LANES (N_LANES)
  ) u_core_access (
    .clk                    (clk),
    .rst_n                  (core_reset_n),
    .ring_request           (ring_request),
    .hold_write             (hold_write),
    .hold_address           (hold_address),
    .hold_data              (hold_data),
    .core_state             (core_state),
    .access_error           (access_error),
    .access_read_data       (access_read_data),
    .register_write_next    (register_write_next),
    .register_write         (register_write),
    .register_address       (register_address),
    .register_write_data    (register_write_data),
    .register_mapped        (register_mapped),
    .register_configuration (register_configuration),
    .register_read_data     (register_read_data),
    .busy                   (busy),
    .start_request          (start_request),
    .abort_request          (abort_request),
    .running                (running),
    .protocol_seen          (lane_protocol_seen),
    .protocol_error         (protocol_error),
    .lane_rd_req            (lane_rd_req),
    .lane_rd_table          (lane_rd_table),
    .lane_rd_addr           (lane_rd_addr),
    .lane_rd_done           (lane_rd_done),
    .lane_rd_data           (lane_rd_data),
    .log_rd_req             (log_rd_req),
    .log_rd_addr            (log_rd_addr),
    .log_rd_done            (log_rd_done),
    .log_rd_data            (log_rd_data)
  );

  // Open the register-file clock for a ring write. The enable registers of
  // every gate set in reset, so that each gated domain sees clock edges while
  // its asynchronous clear is applied.
  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      register_gate_enable <= 1'b1;
    end else begin
      register_gate_enable <= register_write_next;
    end
  end

  clock_gate u_register_gate (
    .clk         (clk),
    .enable      (register_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (register_clk)
  );

  register_file #(
    .N_LANES (N_LANES)
  ) u_register_file (
    .clk               (register_clk),
    .rst_n             (core_reset_n),
    .write_enable      (register_write),
    .address           (register_address),
    .write_data        (register_write_data),
    .mapped            (register_mapped),
    .configuration     (register_configuration),
    .read_data         (register_read_data),
    .busy              (running),
    .done              (done),
    .aborted           (aborted),
    .timed_out         (timed_out),
    .page_full         (lane_rec_full),
    .log_full          (log_full),
    .protocol_error    (protocol_error),
    .progress_block    (progress_block),
    .progress_wordline (progress_wordline),
    .progress_pass     (progress_pass),
    .page_count        (lane_rec_count),
    .log_count         (log_count),
    .valleys           (valleys),
    .least_bin         (least_bin),
    .below_bin         (below_bin),
    .above_bin         (above_bin),
    .seed              (seed),
    .blocks_first      (blocks_first),
    .blocks_count      (blocks_count),
    .wordlines_first   (wordlines_first),
    .wordlines_count   (wordlines_count),
    .planes            (planes),
    .limit             (limit),
    .sweep_start       (sweep_start),
    .sweep_stride_exp  (sweep_stride_exp),
    .sweep_steps       (sweep_steps),
    .retry_max         (retry_max),
    .retry_step        (retry_step),
    .timeout           (timeout)
  );

  // Plane lanes
  for (genvar L = 0; L < N_LANES; L++) begin : g_lane
    logic         lane_gate_enable;
    logic         lane_clk;
    logic         lane_vld;
    logic [6:0]   lane_col;
    logic [511:0] lane_dat;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [2:0]   lane_worst_index;
    logic [13:0]  lane_worst_count;
    /* verilator lint_on UNUSEDSIGNAL */

    // Select the stream of the plane that the lane serves in this pass
    if (N_LANES == 4 || (N_LANES == 3 && L < 2)) begin : g_direct
      assign lane_vld = page_vld[L];
      assign lane_col = page_col[L];
      assign lane_dat = page_dat[L];
    end else begin : g_select
      localparam int FIRST = N_LANES == 3 ? L : 2 * L;

      assign lane_vld = lane_plane[L][0] ? page_vld[FIRST + 1] : page_vld[FIRST];
      assign lane_col = lane_plane[L][0] ? page_col[FIRST + 1] : page_col[FIRST];
      assign lane_dat = lane_plane[L][0] ? page_dat[FIRST + 1] : page_dat[FIRST];
    end

    // Open the lane clock for a test, an outstanding page or a table read
    always_ff @(posedge clk or negedge core_reset_n) begin
      if (!core_reset_n) begin
        lane_gate_enable <= 1'b1;
      end else begin
        lane_gate_enable <= running || lane_pending[L] || lane_rd_req[L] || lane_rd_busy[L];
      end
    end

    clock_gate u_lane_gate (
      .clk         (clk),
      .enable      (lane_gate_enable),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    plane_lane #(
      .LANE (L)
    ) u_lane (
      .clk             (lane_clk),
      .rst_n           (core_reset_n),
      .check_rst_n     (rst_n),
      .pg_vld          (lane_vld),
      .pg_col          (lane_col),
      .pg_dat          (lane_dat),
      .seed            (seed),
      .limit           (limit),
      .clear           (lane_clear),
      .flush           (lane_flush),
      .sense_push      (sense_push[L]),
      .sense_kind      (sense_kind),
      .sense_plane     (lane_plane[L]),
      .sense_block     (sense_block),
      .sense_wordline  (sense_wordline),
      .sense_page      (sense_page),
      .sense_level     (sense_level),
      .sense_step      (sense_step),
      .pending         (lane_pending[L]),
      .waiting         (lane_waiting[L]),
      .word_seen       (lane_word_seen[L]),
      .res_valid       (lane_res_valid[L]),
      .res_ones        (lane_res_ones[L]),
      .res_fails       (lane_res_fails[L]),
      .res_cw_fails    (lane_res_cw_fails[L]),
      .res_worst_index (lane_worst_index),
      .res_worst_count (lane_worst_count),
      .res_protocol    (lane_res_protocol[L]),
      .protocol_seen   (lane_protocol_seen[L]),
      .rec_write       (rec_write[L]),
      .rec_valleys     (rec_valleys),
      .rec_retries     (rec_retries),
      .rec_count       (lane_rec_count[L]),
      .rec_full        (lane_rec_full[L]),
      .rd_req          (lane_rd_req[L]),
      .rd_table        (lane_rd_table),
      .rd_addr         (lane_rd_addr),
      .rd_done         (lane_rd_done[L]),
      .rd_data         (lane_rd_data[L]),
      .rd_busy         (lane_rd_busy[L])
    );
  end

  // Open the shared clock for a test, a pending start or a log read
  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      shared_gate_enable <= 1'b1;
    end else begin
      shared_gate_enable <= running || log_rd_req || log_rd_busy;
    end
  end

  clock_gate u_shared_gate (
    .clk         (clk),
    .enable      (shared_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (shared_clk)
  );

  cross_lane_sum #(
    .N_LANES (N_LANES)
  ) u_cross_lane_sum (
    .clk               (shared_clk),
    .rst_n             (core_reset_n),
    .flush             (lane_flush),
    .lane_mask         (lane_mask),
    .res_valid         (lane_res_valid),
    .res_ones          (lane_res_ones),
    .res_cw_fails      (lane_res_cw_fails),
    .sum_valid         (sum_valid),
    .sum_ones          (sum_ones),
    .sum_uncorrectable (sum_uncorrectable)
  );

  sequencer #(
    .N_LANES (N_LANES)
  ) u_sequencer (
    .clk               (shared_clk),
    .rst_n             (core_reset_n),
    .blocks_first      (blocks_first),
    .blocks_count      (blocks_count),
    .wordlines_first   (wordlines_first),
    .wordlines_count   (wordlines_count),
    .planes            (planes),
    .sweep_start       (sweep_start),
    .retry_max         (retry_max),
    .retry_step        (retry_step),
    .timeout           (timeout),
    .start             (start_request),
    .abort             (abort_request),
    .busy              (busy),
    .done              (done),
    .aborted           (aborted),
    .timed_out         (timed_out),
    .progress_block    (progress_block),
    .progress_wordline (progress_wordline),
    .progress_pass     (progress_pass),
    .valleys           (valleys),
    .lane_plane        (lane_plane),
    .lane_mask         (lane_mask),
    .lane_clear        (lane_clear),
    .lane_flush        (lane_flush),
    .sense_push        (sense_push),
    .sense_kind        (sense_kind),
    .sense_block       (sense_block),
    .sense_wordline    (sense_wordline),
    .sense_page        (sense_page),
    .sense_level       (sense_level),
    .sense_step        (sense_step),
    .rec_write         (rec_write),
    .rec_valleys       (rec_valleys),
    .rec_retries       (rec_retries),
    .waiting           (lane_waiting),
    .word_seen         (lane_word_seen),
    .sum_valid         (sum_valid),
    .sum_uncorrectable (sum_uncorrectable),
    .level_begin       (level_begin),
    .search_level      (search_level),
    .sense_taken       (sense_taken),
    .search_result     (search_result),
    .sweep_remaining   (sweep_remaining),
    .sweep_offset      (sweep_offset),
    .search_step       (search_step),
    .result_decides    (result_decides),
    .result_bisects    (result_bisects),
    .bisect_offset     (bisect_offset),
    .valley_a          (valley_a),
    .valley_b          (valley_b),
    .valley_c          (valley_c),
    .log_page_write    (log_page_write),
    .log_block_write   (log_block_write),
    .record_block      (record_block),
    .record_wordline   (record_wordline),
    .record_page       (record_page),
    .record_plane      (record_plane),
    .record_failing    (record_failing),
    .record_bad        (record_bad),
    .log_busy          (log_busy),
    .cmd_valid         (cmd_valid),
    .cmd               (cmd),
    .cmd_taken         (cmd_taken)
  );

  valley_search u_valley_search (
    .clk              (shared_clk),
    .rst_n            (core_reset_n),
    .sweep_start      (sweep_start),
    .sweep_stride_exp (sweep_stride_exp),
    .sweep_steps      (sweep_steps),
    .level_begin      (level_begin),
    .search_level     (search_level),
    .sense_taken      (sense_taken),
    .search_result    (search_result),
    .sum_ones         (sum_ones),
    .sweep_remaining  (sweep_remaining),
    .sweep_offset     (sweep_offset),
    .search_step      (search_step),
    .result_decides   (result_decides),
    .result_bisects   (result_bisects),
    .bisect_offset    (bisect_offset),
    .valley_a         (valley_a),
    .valley_b         (valley_b),
    .valley_c         (valley_c),
    .least_bin        (least_bin),
    .below_bin        (below_bin),
    .above_bin        (above_bin)
  );

  log_writer #(
    .N_LANES (N_LANES)
  ) u_log_writer (
    .clk             (shared_clk),
    .rst_n           (core_reset_n),
    .check_rst_n     (rst_n),
    .clear           (lane_clear),
    .lane_mask       (lane_mask),
    .res_valid       (lane_res_valid),
    .res_protocol    (lane_res_protocol),
    .res_fails       (lane_res_fails),
    .res_cw_fails    (lane_res_cw_fails),
    .log_page_write  (log_page_write),
    .log_block_write (log_block_write),
    .record_block    (record_block),
    .record_wordline (record_wordline),
    .record_page     (record_page),
    .record_plane    (record_plane),
    .record_failing  (record_failing),
    .record_bad      (record_bad),
    .rec_valleys     (rec_valleys),
    .rec_retries     (rec_retries),
    .log_busy        (log_busy),
    .log_count       (log_count),
    .log_full        (log_full),
    .rd_req          (log_rd_req),
    .rd_addr         (log_rd_addr),
    .rd_done         (log_rd_done),
    .rd_data         (log_rd_data),
    .rd_busy         (log_rd_busy)
  );

  // Array controller port on the free-running clock
  command_port u_command_port (
    .clk       (clk),
    .rst_n     (core_reset_n),
    .cmd_valid (cmd_valid),
    .cmd       (cmd),
    .cmd_taken (cmd_taken),
    .ac_req    (ac_req),
    .ac_cmd    (ac_cmd),
    .ac_ack    (ac_ack)
  );

  // Tie the scan outputs low until the chains are stitched
  assign scan_out = '0;

endmodule
