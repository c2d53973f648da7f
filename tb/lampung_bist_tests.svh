// Lampung-BIST testbench runs

function automatic nand_array new_array(test_config_t settings);
  nand_array pages;
  pages = new(settings.seed);
  return pages;
endfunction

// Check the paired-page hazard on the patterns of one word line
task automatic check_pattern_states();
  page_pattern lower;
  page_pattern upper;
  bit [31:0] key;
  int count[4];
  word_t low;
  word_t up;
  key = page_key(32'h5EED0001 ^ 32'(seed), 1, 20, 3, 0);
  lower = new(key);
  key = page_key(32'h5EED0001 ^ 32'(seed), 1, 20, 3, 1);
  upper = new(key);
  count = '{0, 0, 0, 0};
  for (int j = 0; j < PAGE_WORDS; j++) begin
    low = lower.word(j);
    up = upper.word(j);
    count[0] += $countones(low & up);
    count[1] += $countones(low & ~up);
    count[2] += $countones(~low & ~up);
    count[3] += $countones(~low & up);
  end
  foreach (count[s])
    if (count[s] < 15800 || count[s] > 16968)
      fail($sformatf("paired pages put %0d cells in state %0d", count[s], s));
  $display("%0t: state shares of one word line: %0d %0d %0d %0d", $time, count[0], count[1], count[2], count[3]);
endtask

task automatic test_workload();
  test_config_t settings;
  settings = base_config();
  settings.wordline_count = 2;
  ack_delay_max = 3;
  page_jitter_max = 3;
  full_test(settings, new_array(settings), 60000, 1, 10);
  check_back_to_back();
  if (figure_page_cycles != 128)
    fail($sformatf("page interval %0d cycles under back-to-back streams, expected 128", figure_page_cycles));
endtask

task automatic test_idle();
  bit [31:0] value;
  longint ring_start;
  customer_reads = 1;
  foreign_on = 1;
  foreign_gap_max = 0;
  ring_start = ring_cycle;
  repeat (5000) @(posedge clk);

  // keep the foreign traffic on for 790 ring cycles at least, which 5000 core cycles give only at 8 ns or more
  while (ring_cycle - ring_start < 790)
    @(posedge clk);
  foreign_on = 0;
  repeat (400) @(posedge clk);
  if (issued.size() != 0)
    fail("commands issued while idle");
  if (ring_passed < 100)
    fail($sformatf("only %0d packets passed the node", ring_passed));
  expect_register(ADDRESS_ID, 32'h4C420001, "ID");
  expect_register(ADDRESS_STATUS, 0, "STATUS");
endtask

task automatic test_retry();
  test_config_t settings;
  settings = base_config();
  settings.first_block = 100;
  settings.block_count = 2;
  settings.first_wordline = 9;
  settings.wordline_count = 2;
  settings.planes = 4'hB;
  settings.limit = 40;
  settings.sweep_start = 8'hF8;
  settings.stride_exp = 2;
  settings.steps = 7;
  settings.retry_max = 3;
  settings.retry_step = 8'd5;
  ack_delay_max = 6;
  page_jitter_max = 20;
  stray_ack_percent = 20;
  prepare(settings, new_array(settings));
  report_model();
  full_test(settings, array, 60000);

  // two blocks that close without a bad-block mark, one after the other
  settings = base_config();
  settings.first_block = 40;
  settings.block_count = 2;
  settings.first_wordline = 17;
  settings.planes = 4'b1101;
  settings.limit = 16383;
  settings.sweep_start = 8'hF4;
  settings.stride_exp = 1;
  settings.steps = 6;
  settings.retry_max = 2;
  ack_delay_max = 2;
  page_jitter_max = 5;
  stray_ack_percent = 5;
  test_name = "retry blocks";
  prepare(settings, new_array(settings));
  report_model();
  foreach (expected.entry[i])
    if (expected.entry[i].kind == KIND_MARK)
      fail("model marks a block in the run without failing pages");
  full_test(settings, array, 60000);

  // blocks in which no word line is tested, once without planes and once without word lines
  settings = base_config();
  settings.first_block = 610;
  settings.block_count = 3;
  settings.planes = 4'h0;
  test_name = "retry no planes";
  untested_blocks(settings);
  settings = base_config();
  settings.first_block = 700;
  settings.block_count = 2;
  settings.wordline_count = 0;
  test_name = "retry no word lines";
  untested_blocks(settings);

  // the same, aborted while the blocks go by, at four abort times one cycle apart in the block step
  settings = base_config();
  settings.first_block = 300;
  settings.block_count = 400;
  settings.wordline_count = 0;
  test_name = "retry no word lines, aborted";
  for (int shift = 0; shift < 4; shift++)
    aborted_blocks(settings, 25 * shift);
  test_name = "retry";
endtask

// Abort a test that tests no word line while its blocks go by
task automatic aborted_blocks(test_config_t settings, int delay_cycles);
  bit [31:0] status;
  bit [31:0] count;

  prepare(settings, new_array(settings));
  configure(settings);
  start_test();
  repeat (delay_cycles) @(posedge clk);
  write_register(ADDRESS_CONTROL, 32'h2);
  wait_done(20000, status);
  if (status[3:0] != 4'b0110)
    fail($sformatf("STATUS %h after an abort", status));
  read_register(ADDRESS_LOG_COUNT, count);
  if (count == 0 || count >= settings.block_count)
    fail($sformatf("LOG_COUNT %0d after an abort among %0d blocks", count, settings.block_count));
  for (int e = 0; e < count; e++)
    check_log_record(e);
  if (issued.size() != 0)
    fail($sformatf("%0d commands in a test without a tested word line", issued.size()));
  $display("%0t: %s: abort %0d cycles after the start, %0d block records, STATUS %h", $time, test_name,
           delay_cycles, count, status);
endtask

// Run a test that tests no word line. Every block still gets a block record with the empty valley fields, and
// no command reaches the controller.
task automatic untested_blocks(test_config_t settings);
  bit [31:0] status;
  bit [63:0] record;
  int data_commands;
  int marks;

  // hold the model to the block records first
  prepare(settings, new_array(settings));
  if (expected.entry.size() != 0)
    fail($sformatf("model issues %0d commands in a test without a tested word line", expected.entry.size()));
  if (expected.log_table.size() != settings.block_count)
    fail($sformatf("model writes %0d log records for %0d blocks", expected.log_table.size(), settings.block_count));
  foreach (expected.log_table[e]) begin
    record = {2'd1, 4'd0, 10'(settings.first_block + e), {3{8'h7F, 8'h80}}};
    if (expected.log_table[e].value != record)
      fail($sformatf("model log record %0d is %h, expected %h", e, expected.log_table[e].value, record));
  end

  configure(settings);
  start_test();
  wait_done(20000, status);

  // compare with the model
  if (status != expected.status_word())
    fail($sformatf("STATUS %h, expected %h", status, expected.status_word()));
  expect_register(ADDRESS_LOG_COUNT, expected.log_table.size(), "LOG_COUNT");
  for (int lane = 0; lane < LANES; lane++)
    expect_register(ADDRESS_PAGE_COUNT + 16'(lane), expected.page_count(lane), $sformatf("PAGE_COUNT%0d", lane));
  for (int e = 0; e < expected.log_table.size(); e++)
    check_log_record(e);

  // count what reached the controller
  data_commands = 0;
  marks = 0;
  foreach (issued[i])
    if (issued[i].command.opcode == OP_MARK)
      marks++;
    else
      data_commands++;
  if (data_commands != 0 || marks != 0)
    fail($sformatf("%0d data commands and %0d bad-block marks in a test without a tested word line", data_commands,
                   marks));
  $display("%0t: %s: %0d block records, STATUS %h, %0d commands", $time, test_name, expected.log_table.size(),
           status, issued.size());
endtask

task automatic report_model();
  int retries;
  int marks;
  retries = 0;
  marks = 0;
  foreach (expected.entry[i]) begin
    if (expected.entry[i].kind == KIND_READ && expected.entry[i].decided)
      retries++;
    if (expected.entry[i].kind == KIND_MARK)
      marks++;
  end
  $display("%0t: %s: %0d retries, %0d bad-block marks, least bins A %p B %p C %p, %0d falling steps", $time,
           test_name, retries, marks, expected.sweep_minimum[0], expected.sweep_minimum[1],
           expected.sweep_minimum[2], expected.negative_differences);
endtask

task automatic test_valley();
  test_config_t settings;
  nand_array pages;

  // falling counts, valley at the high end of the sweep
  settings = base_config();
  settings.first_wordline = 40;
  settings.sweep_start = 8'hE0;
  settings.stride_exp = 2;
  settings.steps = 8;
  settings.retry_max = 1;
  pages = new_array(settings);
  pages.invert_sense = 1;
  test_name = "valley falling";
  prepare(settings, pages);
  report_model();
  full_test(settings, pages, 40000);

  // noisy floor of a deep valley, stride 1
  settings = base_config();
  settings.first_wordline = 41;
  settings.sweep_start = 8'hE8;
  settings.stride_exp = 1;
  settings.steps = 24;
  settings.retry_max = 1;
  pages = new_array(settings);
  pages.spread_terms = 2;
  pages.flip_exponent = 9;
  pages.read_voltage = '{143, 303, 463};
  test_name = "valley noisy floor";
  prepare(settings, pages);
  report_model();
  full_test(settings, pages, 40000);

  // valley at the low end of the sweep
  settings = base_config();
  settings.first_wordline = 42;
  settings.sweep_start = 8'd24;
  settings.stride_exp = 2;
  settings.steps = 6;
  settings.retry_max = 1;
  pages = new_array(settings);
  test_name = "valley low end";
  prepare(settings, pages);
  report_model();
  full_test(settings, pages, 40000);

  // flat histogram
  settings = base_config();
  settings.first_wordline = 43;
  settings.sweep_start = 8'hF0;
  settings.stride_exp = 2;
  settings.steps = 6;
  settings.retry_max = 0;
  pages = new_array(settings);
  pages.flat = 1;
  test_name = "valley flat";
  prepare(settings, pages);
  report_model();
  full_test(settings, pages, 40000);
  test_name = "valley";
endtask

// Fill the page tables of a two-plane test and the log past their ends, reading the page tables next to the
// record writes. Below four lanes planes 0 and 1 can share lane 0 in two passes, which leaves lane 1 empty.
task automatic test_full();
  test_config_t settings;
  bit [31:0] status;
  int samples[$];
  settings = base_config();
  settings.first_block = 300;
  settings.block_count = 2;
  settings.first_wordline = 0;
  settings.wordline_count = 129;
  settings.planes = 4'h3;
  settings.limit = 0;
  settings.sweep_start = 8'hFC;
  settings.stride_exp = 0;
  settings.steps = 2;
  settings.retry_max = 0;
  ack_delay_max = 1;
  page_jitter_max = 0;
  prepare(settings, new_array(settings));
  configure(settings);
  start_test();
  read_pages_at_records(400000 * PASSES);
  wait_done(400000 * PASSES, status);
  check_results(status, 0);

  // sample the records around the ends
  samples = '{0, 1, 2, 100, 255, 256, 257, 400, 509, 510, 511};
  for (int lane = 0; lane < LANES; lane++)
    foreach (samples[i])
      if (samples[i] < expected.page_count(lane))
        check_page_record(lane, samples[i]);
  samples = '{0, 1, 2, 3, 500, 511, 512, 513, 1000, 1021, 1022, 1023};
  foreach (samples[i])
    check_log_record(samples[i]);
  check_step_tables();

  // the same reads while all four lanes write
  settings.first_block = 310;
  settings.block_count = 1;
  settings.wordline_count = 48;
  settings.planes = 4'hF;
  test_name = "full four lanes";
  prepare(settings, new_array(settings));
  configure(settings);
  start_test();
  read_pages_at_records(200000 * PASSES);
  wait_done(200000 * PASSES, status);
  check_results(status, 0);
  test_name = "full";
endtask

// Ring access rules, then reads of every table during and after a test
task automatic test_ring();
  test_config_t settings;
  bit [31:0] value;
  bit [31:0] status;
  bit [3:0] code;
  int count;
  int lane;
  int e;

  expect_code(1, ADDRESS_ID, 32'h1234, CODE_ERROR, "write of ID");
  expect_code(1, ADDRESS_STATUS, 32'h1, CODE_ERROR, "write of STATUS");
  expect_code(1, ADDRESS_PROGRESS, 32'h1, CODE_ERROR, "write of PROGRESS");
  expect_code(1, 16'h1003, 32'h1, CODE_ERROR, "write of a step table");
  expect_code(1, 16'h2004, 32'h1, CODE_ERROR, "write of a page table");
  expect_code(1, 16'h3004, 32'h1, CODE_ERROR, "write of the log");
  expect_code(0, 16'h000C, 0, CODE_ERROR, "read of 000C");
  expect_code(0, 16'h001A, 0, CODE_ERROR, "read of 001A");
  expect_code(1, ADDRESS_LEAST_BIN, 32'h1, CODE_ERROR, "write of LEAST_BIN");
  expect_code(1, 16'h0020, 5, CODE_ERROR, "write of 0020");
  expect_code(0, 16'h3800, 0, CODE_ERROR, "read past the log");
  expect_code(0, 16'h4000, 0, CODE_ERROR, "read of 4000");
  expect_code(0, 16'h1000 + 16'(256 * LANES), 0, CODE_ERROR, "read of a step table past the lanes");
  if (LANES < 4)
    expect_code(0, 16'h2000 + 16'(1024 * LANES), 0, CODE_ERROR, "read of a page table past the lanes");

  // unused bits
  write_register(ADDRESS_BLOCKS, 32'hFC00FFFF);
  expect_register(ADDRESS_BLOCKS, 32'h040003FF, "BLOCKS");
  write_register(ADDRESS_WORDLINES, 32'hFFFF00FF);
  expect_register(ADDRESS_WORDLINES, 32'h000100FF, "WORDLINES");
  write_register(ADDRESS_PLANES, 32'hFFFFFFF5);
  expect_register(ADDRESS_PLANES, 32'h5, "PLANES");
  write_register(ADDRESS_LIMIT, 32'hFFFFFFFF);
  expect_register(ADDRESS_LIMIT, HAS_SPARE_FIELD ? 32'h13FFF : 32'h3FFF, "LIMIT");
  write_register(ADDRESS_SWEEP, 32'hFFF0FDFF);
  expect_register(ADDRESS_SWEEP, 32'h003005FF, "SWEEP");
  write_register(ADDRESS_RETRY, 32'hFFFFFFFF);
  expect_register(ADDRESS_RETRY, 32'h0000FF07, "RETRY");
  write_register(ADDRESS_TIMEOUT, 32'hFFFFFFFF);
  expect_register(ADDRESS_TIMEOUT, 32'hFFFF, "TIMEOUT");
  write_register(ADDRESS_MARGIN, 32'hFFFFFFFF);
  expect_register(ADDRESS_MARGIN, HAS_MARGIN_FIELD ? 32'hFFFF : 0, "MARGIN");
  write_register(ADDRESS_MARGIN, 0);
  write_register(ADDRESS_SEED, 32'hA5A5F00F);
  expect_register(ADDRESS_SEED, 32'hA5A5F00F, "SEED");
  write_register(ADDRESS_CONTROL, 32'h100);
  expect_register(ADDRESS_CONTROL, 0, "CONTROL");
  expect_register(ADDRESS_STATUS, 0, "STATUS");

  // a test with table reads while it runs
  settings = base_config();
  settings.wordline_count = 3;
  settings.sweep_start = 8'hF0;
  settings.stride_exp = 2;
  settings.steps = 8;
  prepare(settings, new_array(settings));
  configure(settings);
  foreign_on = 1;
  foreign_gap_max = 6;
  start_test();
  expect_code(1, ADDRESS_SEED, 32'h1, CODE_ERROR, "write of SEED while running");
  expect_code(1, ADDRESS_SWEEP, 32'h1, CODE_ERROR, "write of SWEEP while running");
  write_register(ADDRESS_CONTROL, 32'h1);
  read_register(ADDRESS_STATUS, value);
  if (!value[0])
    fail($sformatf("STATUS %h while running", value));
  forever begin
    read_steps_during_traffic(1);
    lane = random_range(0, LANES - 1);
    read_register(ADDRESS_PAGE_COUNT + 16'(lane), value);
    if (value > expected.page_count(lane))
      fail($sformatf("PAGE_COUNT%0d reads %0d during traffic", lane, value));
    else if (value > 0)
      check_page_record(lane, random_range(0, value - 1));
    read_register(ADDRESS_LOG_COUNT, value);
    if (value > expected.log_table.size())
      fail($sformatf("LOG_COUNT reads %0d during traffic", value));
    else if (value > 0)
      check_log_record(random_range(0, value - 1));
    read_register(ADDRESS_STATUS, status);
    if (status[1] && !status[0])
      break;
    if (cycle > 400000) begin
      fail("test in the ring run never ended");
      break;
    end
  end
  foreign_on = 0;
  expect_register(ADDRESS_SEED, settings.seed, "SEED after the refused write");
  check_results(status, 1);
endtask

// Start and abort among customer pages
task automatic test_abort();
  test_config_t settings;
  bit [31:0] status;
  bit [31:0] value;
  int commands_before;
  int floor[4];
  longint abort_edge;

  // plane 3 is left out, so its stream carries customer pages throughout
  settings = base_config();
  settings.wordline_count = 3;
  settings.planes = 4'b0111;
  prepare(settings, new_array(settings));
  configure(settings);
  while (customer_column[3] != 57)
    @(posedge clk);
  start_test();
  repeat (random_range(4000, 9000)) @(posedge clk);

  // records whose pages ended before the abort write must stand
  abort_edge = cycle;
  for (int lane = 0; lane < LANES; lane++) begin
    floor[lane] = 0;
    foreach (expected.page_table[lane][e])
      if (expected.page_table[lane][e].trigger < issued.size() &&
          issued[expected.page_table[lane][e].trigger].page_end_edge > 0 &&
          issued[expected.page_table[lane][e].trigger].page_end_edge + 40 < abort_edge)
        floor[lane] = e + 1;
  end
  write_register(ADDRESS_CONTROL, 32'h2);
  commands_before = issued.size();
  wait_done(20000, status);
  if (status[3:0] != 4'b0110)
    fail($sformatf("STATUS %h after an abort", status));
  repeat (2000) @(posedge clk);
  if (issued.size() > commands_before + 1)
    fail($sformatf("%0d commands after the abort write", issued.size() - commands_before));
  for (int lane = 0; lane < LANES; lane++) begin
    read_register(ADDRESS_PAGE_COUNT + 16'(lane), value);
    if (value < floor[lane] || value > expected.page_count(lane))
      fail($sformatf("PAGE_COUNT%0d reads %0d after the abort, expected %0d to %0d", lane, value, floor[lane],
                     expected.page_count(lane)));
    else
      for (int e = 0; e < value; e++)
        check_page_record(lane, e);
  end
  $display("%0t: abort after %0d of %0d commands", $time, issued.size(), expected.entry.size());

  // a new test runs clean
  settings.first_wordline = 30;
  settings.wordline_count = 1;
  while (customer_column[2] != 99)
    @(posedge clk);
  full_test(settings, new_array(settings), 40000);
endtask

// Each reset alone in mid-traffic
task automatic test_resets();
  test_config_t settings;
  bit [31:0] status;
  bit [31:0] value;
  bit [3:0] code;

  // core reset during a test
  settings = base_config();
  settings.wordline_count = 2;
  prepare(settings, new_array(settings));
  configure(settings);
  start_test();
  repeat (random_range(3000, 6000)) @(posedge clk);

  // hold the next request unacknowledged so that the reset meets it
  hold_ack = 1;
  repeat (3) @(posedge clk);
  while (ac_req !== 1'b1)
    @(posedge clk);
  @(posedge clk);
  pulse_core_reset(reset_minimum_ns());
  expected = null;
  write_register(ADDRESS_SEED, 32'h600DF00D);
  expect_register(ADDRESS_SEED, 32'h600DF00D, "SEED after the core reset");
  write_register(ADDRESS_SEED, 32'h0);
  check_reset_values();

  // ring reset during a test, then an access on the first edge
  settings.first_wordline = 50;
  prepare(settings, new_array(settings));
  configure(settings);
  foreign_on = 1;
  start_test();
  foreign_gap_max = 0;
  repeat (random_range(3000, 6000)) @(posedge clk);
  pulse_ring_reset(reset_minimum_ns());
  expect_register(ADDRESS_ID, 32'h4C420001, "ID on the first edge after the ring reset");
  if (ring_expected.size() > 0 && ring_expected[0].first_edge != ring_send_from + 1 && verbose)
    $display("first packet after the ring reset sampled at %0d", ring_expected[0].first_edge);
  wait_done(60000, status);
  check_results(status, 1);
  if (resets_mid_command == 0)
    fail("no core reset met a raised ac_req");

  test_mode_reset();
endtask

// Both resets in test mode, where the synchronizers are bypassed, so the reset acts at once and the output
// registers load their cleared value on the first edge
task automatic test_mode_reset();
  test_config_t settings;
  bit [47:0] command;

  settings = base_config();
  settings.first_wordline = 70;
  prepare(settings, new_array(settings));
  configure(settings);
  hold_ack = 1;
  start_test();
  while (ac_req !== 1'b1)
    @(posedge clk);
  @(posedge clk);
  #(0.7);
  command = ac_cmd;
  test_mode = 1;
  #(0.5);
  ring_stop_side();
  rst_n = 0;
  ring_rst_n = 0;
  fork
    for (int tick = 1; tick <= 2; tick++) begin
      @(posedge clk);
      if (tick == 1 && (ac_req !== 1'b1 || ac_cmd !== command))
        fail($sformatf("ac_req %b ac_cmd %h on the first edge after rst_n fell in test mode", ac_req, ac_cmd));
      if (tick == 2 && (ac_req !== 1'b0 || ac_cmd !== '0))
        fail($sformatf("ac_req %b ac_cmd %h on the second edge after rst_n fell in test mode", ac_req, ac_cmd));
    end
    for (int tick = 1; tick <= 2; tick++) begin
      @(posedge ring_clk);
      if (tick == 2 && (ring_out_vld !== 1'b0 || ring_out_dat !== '0))
        fail($sformatf("ring_out_vld %b ring_out_dat %h on the second edge after ring_rst_n fell in test mode",
                       ring_out_vld, ring_out_dat));
    end
  join
  core_reset_active = 1;
  flush_controller();
  expected = null;
  #(reset_minimum_ns());
  rst_n = 1;
  ring_rst_n = 1;

  // leave test mode only once the synchronizers have filled, so their outputs do not fall again
  repeat (4) @(posedge ring_clk);
  #(1.3);
  test_mode = 0;
  flush_controller();
  core_reset_active = 0;
  hold_ack = 0;
  ring_send_from = ring_cycle + 2;
  ring_reset_active = 0;
  check_reset_values();

  settings.first_wordline = 71;
  test_name = "resets test mode";
  full_test(settings, new_array(settings), 40000);
  test_name = "resets";
endtask

// Both resets at their minimum length, from a random start and in each cycle of a ring transfer
task automatic test_reset_minimum();
  bit [31:0] seed_value;
  bit [31:0] value;
  bit [3:0] code;
  bit [31:0] unused;
  bit [31:0] written;
  int kind;
  bit done;
  int outcome[3][16];
  int span;
  realtime pause;

  foreach (outcome[i, j])
    outcome[i][j] = 0;

  // measure one undisturbed write, first request byte to last response byte
  ring_access(1, ADDRESS_SEED, 32'h0, code, unused);
  span = int'(access_answer_edge - access_first_edge);
  $display("%0t: a register write spans %0d ring cycles", $time, span);
  access_first_edge = 0;
  seed_value = 0;

  for (int k = -1; k <= span + 1; k++)
    for (kind = 0; kind < 3; kind++) begin
      written = $urandom;
      done = 0;
      access_first_time = 0;
      fork
        begin
          ring_access(1, ADDRESS_SEED, written, code, unused);
          done = 1;
        end
        begin
          // assert the reset in ring cycle k of the transfer, counted from the edge that samples the first byte
          while (!(access_pending && access_first_time > 0))
            @(posedge ring_clk);
          pause = access_first_time + RING_PERIOD_NS * k + random_range(1, 40) - $realtime;
          #(pause > 0.0 ? pause : 0.0);
          if (verbose)
            $display("%0t: reset kind %0d in ring cycle %0d of the transfer", $time, kind, k);
          if (kind == 1)
            pulse_core_reset(reset_minimum_ns());
          else if (kind == 0)
            pulse_ring_reset(reset_minimum_ns());
          else
            fork
              pulse_core_reset(reset_minimum_ns());
              pulse_ring_reset(reset_minimum_ns());
            join
        end
      join
      repeat (30) @(posedge ring_clk);
      read_register(ADDRESS_SEED, value);

      // outcome rules of a reset during an access
      if (kind == 0) begin
        if (code == CODE_ERROR || (code == CODE_WRITE_DONE && value != written) ||
            (code == CODE_NONE && value != written && value != seed_value))
          fail($sformatf("ring reset %0d cycles into a write: response %h, SEED %h, written %h, before %h", k,
                         code, value, written, seed_value));
      end else begin
        if ((code == CODE_WRITE_DONE && value != written && value != 0) ||
            (code != CODE_WRITE_DONE && value != 0) || (kind == 1 && code == CODE_NONE))
          fail($sformatf("%s reset %0d cycles into a write: response %h, SEED %h, written %h",
                         kind == 1 ? "core" : "both", k, code, value, written));
      end
      seed_value = value;
      outcome[kind][code]++;
      expect_register(ADDRESS_ID, 32'h4C420001, "ID after the reset");
    end
  for (kind = 0; kind < 3; kind++)
    $display("%0t: %s reset during a write: %0d dropped, %0d done, %0d error", $time,
             kind == 0 ? "ring" : kind == 1 ? "core" : "both", outcome[kind][CODE_NONE],
             outcome[kind][CODE_WRITE_DONE], outcome[kind][CODE_ERROR]);
endtask

// A write while clk is stopped times out and is performed when clk resumes
task automatic test_clock_stop();
  bit [3:0] code;
  bit [31:0] value;
  longint sent;
  write_register(ADDRESS_SEED, 32'h11111111);
  clock_stopped = 1;
  repeat (4) @(posedge ring_clk);
  sent = ring_cycle;
  ring_access(1, ADDRESS_SEED, 32'h22222222, code, value, 400);
  if (code != CODE_ERROR)
    fail($sformatf("write with clk stopped answered %h", code));
  if (ring_cycle - sent < 64 + 7 || ring_cycle - sent > 64 + 40)
    fail($sformatf("time-out answered after %0d ring cycles", ring_cycle - sent));
  sent = ring_cycle;
  ring_access(0, ADDRESS_ID, 0, code, value, 400);
  if (code != CODE_ERROR || ring_cycle - sent > 30)
    fail($sformatf("request behind a timed-out access answered %h after %0d cycles", code, ring_cycle - sent));
  repeat (100) @(posedge ring_clk);
  clock_stopped = 0;
  repeat (40) @(posedge ring_clk);
  expect_register(ADDRESS_SEED, 32'h22222222, "SEED after the late write");
  write_register(ADDRESS_SEED, 32'h33333333);
  expect_register(ADDRESS_SEED, 32'h33333333, "SEED");
  expect_register(ADDRESS_ID, 32'h4C420001, "ID");

  // the late completion of a timed-out access must not complete the access after it
  for (int delay = 0; delay <= 900; delay += 17)
    for (int kind = 0; kind < 4; kind++)
      late_completion(kind[0], kind[1], delay + random_range(0, 16));
  $display("%0t: accesses behind a timed-out one: %0d answered with an error, %0d performed", $time,
           late_refused, late_performed);
  if (late_refused == 0 || late_performed == 0)
    fail("the accesses behind a timed-out one never met both outcomes");
endtask

int late_refused = 0;
int late_performed = 0;

// Time out one access of SEED with clk stopped, let clk resume delay_ns later, and hand a second access to the
// ring 500 ns after the time-out. Its first byte is sampled about 100 ns after that, its last about 400 ns after.
task automatic late_completion(bit timed_write, bit later_write, int delay_ns);
  bit [3:0] code;
  bit [31:0] value;
  bit [31:0] seed_before;
  bit [31:0] seed_late;
  bit [31:0] limit_before;
  bit [31:0] limit_new;
  bit [31:0] timeout_value;
  longint sent;

  seed_before = 32'h5A5A0000 + 32'(delay_ns);
  seed_late = 32'hC0DE0000 + 32'(delay_ns);
  limit_before = 32'h1000 + 32'(delay_ns);
  limit_new = 32'h0400 + 32'(delay_ns);
  timeout_value = 32'hB000 + 32'(delay_ns);
  write_register(ADDRESS_SEED, seed_before);
  write_register(ADDRESS_LIMIT, limit_before);
  write_register(ADDRESS_TIMEOUT, timeout_value);

  clock_stopped = 1;
  repeat (4) @(posedge ring_clk);
  ring_access(timed_write, ADDRESS_SEED, seed_late, code, value, 400);
  if (code != CODE_ERROR)
    fail($sformatf("%s of SEED with clk stopped answered %h", timed_write ? "write" : "read", code));

  fork
    begin
      #(500.0);
      sent = ring_cycle;
      if (later_write)
        ring_access(1, ADDRESS_LIMIT, limit_new, code, value, 400);
      else
        ring_access(0, ADDRESS_TIMEOUT, 0, code, value, 400);
    end
    begin
      #(delay_ns * 1.0);
      clock_stopped = 0;
    end
  join
  if (verbose)
    $display("%0t: %s after a timed-out %s, clk back after %0d ns: answered %h", $time,
             later_write ? "write" : "read", timed_write ? "write" : "read", delay_ns, code);

  // a refused access is answered at once and changes nothing, a performed one is complete and its own
  if (code == CODE_ERROR) begin
    late_refused++;
    if (ring_cycle - sent > 30)
      fail($sformatf("access behind a timed-out one refused after %0d ring cycles", ring_cycle - sent));
  end else if (later_write && code == CODE_WRITE_DONE) begin
    late_performed++;
  end else if (!later_write && code == CODE_READ_DONE) begin
    late_performed++;
    if (value != timeout_value)
      fail($sformatf("read of TIMEOUT behind a timed-out %s of SEED returned %h, expected %h",
                     timed_write ? "write" : "read", value, timeout_value));
  end else begin
    fail($sformatf("%s behind a timed-out access answered %h", later_write ? "write" : "read", code));
  end

  repeat (40) @(posedge ring_clk);
  expect_register(ADDRESS_SEED, timed_write ? seed_late : seed_before, "SEED after the late completion");
  expect_register(ADDRESS_LIMIT, later_write && code == CODE_WRITE_DONE ? limit_new : limit_before,
                  "LIMIT after the access behind a timed-out one");
  expect_register(ADDRESS_TIMEOUT, timeout_value, "TIMEOUT");
endtask

// A column gap, then a missing acknowledge
task automatic test_protocol();
  test_config_t settings;
  nand_array pages;
  bit [31:0] status;
  bit [31:0] value;
  longint rise;
  int sweep_index;
  int read_index;
  int flagged;

  // Every page fails, so each lane logs its pages with the protocol flag of its word line. The first word line
  // has gaps in a sweep sense (plane 1), its lower page read (plane 2) and its upper page read (plane 0), and
  // plane 3 returns the complement of its upper page, so that the fail counts reach their held values. The
  // second word line is clean, so no flag may carry over into it.
  settings = base_config();
  settings.wordline_count = 2;
  settings.sweep_start = 8'hF0;
  settings.stride_exp = 2;
  settings.steps = 8;
  settings.limit = 4;
  settings.retry_max = 0;
  pages = new_array(settings);
  sweep_index = 5;
  pages.gap_command = '{sweep_index, -1, -1};
  pages.gap_plane = '{1, 2, 0};
  pages.gap_column = '{40, 16, 60};
  pages.invert_command = '{-1};
  pages.invert_plane = '{3};
  prepare(settings, pages);
  foreach (expected.entry[i])
    if (expected.entry[i].kind == KIND_READ) begin
      pages.gap_command[1] = i;
      pages.gap_command[2] = i + 1;
      pages.invert_command[0] = i + 1;
      break;
    end
  prepare(settings, pages);
  if (!expected.protocol_seen)
    fail("model saw no protocol error");
  flagged = 0;
  foreach (expected.log_table[e])
    if (expected.log_table[e].value[63:62] == 2 && expected.log_table[e].value[33])
      flagged++;
  $display("%0t: %s: %0d failing-page records carry the protocol flag", $time, test_name, flagged);
  if (expected.page_count(0) != 4 || !expected.page_table[0][1].value[36] || expected.page_table[0][0].value[36] ||
      expected.page_table[0][2].value[36] || expected.page_table[3][1].value[15:0] != 16'hFFFF ||
      expected.page_table[3][1].value[28:16] != 13'h1FFF)
    fail("model records of the protocol case are not the intended ones");
  configure(settings);
  start_test();
  wait_done(60000, status);
  check_results(status, 1);

  // no acknowledge for the eleventh command
  settings.first_wordline = 60;
  settings.timeout = 500;
  pages = new_array(settings);
  prepare(settings, pages);
  configure(settings);
  refuse_index = 10;
  start_test();
  while (issued.size() < 10)
    @(posedge clk);
  while (ac_req !== 1'b0)
    @(posedge clk);
  while (ac_req !== 1'b1)
    @(posedge clk);
  rise = cycle;
  while (ac_req !== 1'b0)
    @(posedge clk);
  if (cycle - rise < 500 || cycle - rise > 520)
    fail($sformatf("ac_req held %0d cycles without an acknowledge, time-out 500", cycle - rise));
  wait_done(20000, status);
  if (status[3:0] != 4'b1110)
    fail($sformatf("STATUS %h after a time-out", status));
  repeat (200) @(posedge clk);
  if (issued.size() != 10)
    fail($sformatf("%0d commands after the time-out", issued.size()));
  refuse_index = -1;
  for (int lane = 0; lane < LANES; lane++) begin
    read_register(ADDRESS_PAGE_COUNT + 16'(lane), value);
    if (value != 0)
      fail($sformatf("PAGE_COUNT%0d reads %0d after a time-out in the search", lane, value));
  end
endtask

// Two and three lanes, for the lane-count regression
task automatic test_lanes();
  test_config_t settings;

  // lanes that are not built are not mapped
  for (int lane = LANES; lane < 4; lane++) begin
    expect_code(0, ADDRESS_PAGE_COUNT + 16'(lane), 0, CODE_ERROR, "read of PAGE_COUNT past the lanes");
    expect_code(0, 16'h1000 + 16'(256 * lane), 0, CODE_ERROR, "read of a step table past the lanes");
    expect_code(0, 16'h2000 + 16'(1024 * lane), 0, CODE_ERROR, "read of a page table past the lanes");
  end

  settings = base_config();
  settings.sweep_start = 8'hF0;
  settings.stride_exp = 2;
  settings.steps = 8;
  full_test(settings, new_array(settings), 80000);
  settings.planes = 4'b1101;
  settings.first_block = 21;
  full_test(settings, new_array(settings), 80000);
  settings.planes = 4'b1000;
  settings.first_block = 22;
  full_test(settings, new_array(settings), 80000);
endtask

// Spare exclusion and valley margin, checked against each revision's own rules. On a revision without a field
// the same writes must read back 0 and change nothing.

// Expected counts of a page from its fail bits per column, by the codeword rules of the revision
function automatic page_count_t expected_counts(int fails[PAGE_WORDS], int limit, bit spare_exclude);
  page_count_t result;
  int sum[8];
  result = '{default: 0};
  sum = '{default: 0};
  foreach (fails[j]) begin
    result.fails += fails[j];
    sum[j / 16] += fails[j];
  end

  // the first codeword to reach the largest sum is the worst, since sums only grow
  for (int c = 0; c < 8; c++) begin
    if (c == 7 && spare_exclude && HAS_SPARE_FIELD)
      continue;
    if (sum[c] > limit)
      result.codeword_fail[c] = 1;
    if (sum[c] > result.worst_value) begin
      result.worst_value = sum[c];
      result.worst_index = c;
    end
  end
  result.failing_codewords = $countones(result.codeword_fail);
  return result;
endfunction

// Page and log records of a test whose page reads carry the array's set fails, lane L on plane L
task automatic check_fail_records(test_config_t settings, nand_array pages);
  page_count_t want;
  bit [63:0] record;
  int failing_pages;

  for (int lane = 0; lane < LANES; lane++) begin
    want = expected_counts(pages.read_fails[lane], settings.limit, settings.spare_exclude);
    for (int e = 0; e < expected.page_count(lane); e++) begin
      read_record(16'h2000 + 16'(1024 * lane) + 16'(2 * e), record);
      if (record[35] != (want.failing_codewords != 0) || record[31:29] != want.worst_index ||
          record[28:16] != want.worst_value || record[15:0] != want.fails)
        fail($sformatf("lane %0d page record %0d is %h: uncorrectable %0d, worst codeword %0d with %0d, %0d fails, expected %0d, %0d with %0d, %0d",
                       lane, e, record, record[35], record[31:29], record[28:16], record[15:0],
                       want.failing_codewords != 0, want.worst_index, want.worst_value, want.fails));
    end
    $display("%0t: %s: lane %0d: %0d fails, worst codeword %0d with %0d, %0d failing codewords", $time, test_name,
             lane, want.fails, want.worst_index, want.worst_value, want.failing_codewords);
  end

  // failing codewords and fail count in the log
  failing_pages = 0;
  for (int e = 0; e < expected.log_table.size(); e++) begin
    read_record(16'h3000 + 16'(2 * e), record);
    if (record[63:62] != 2)
      continue;
    failing_pages++;
    want = expected_counts(pages.read_fails[record[61:60]], settings.limit, settings.spare_exclude);
    if (record[40:37] != want.failing_codewords || record[32:17] != want.fails)
      fail($sformatf("log record %0d of plane %0d has %0d failing codewords and %0d fails, expected %0d and %0d", e,
                     record[61:60], record[40:37], record[32:17], want.failing_codewords, want.fails));
  end
  $display("%0t: %s: %0d failing-page records", $time, test_name, failing_pages);
endtask

// Outcome of one level's search by the valley rules, with the offsets it senses in order
class level_outcome;
  bit widened;
  bit flagged;
  int first_least;
  int least;
  int first_length;
  int wide_length;
  int wait_edges;
  bit [7:0] valley;
  bit [18:0] least_bin;
  bit [18:0] below_bin;
  bit [18:0] above_bin;
  bit [7:0] senses[$];
endclass

// Offsets of a sweep up to its last one at or below +127
function automatic int offsets_below_top(int start, int stride_exp, int steps);
  int length;
  length = 1;
  while (length < steps && start + length * (1 << stride_exp) <= 127)
    length++;
  return length;
endfunction

function automatic level_outcome search_outcome(test_config_t settings, nand_array pages, int level, int margin);
  level_outcome outcome;
  bit [7:0] offset[48];
  int count[48];
  int bin[48];
  int length;
  int stride_exp;
  int widen_start;
  bit [7:0] low;
  bit [7:0] high;
  bit [7:0] middle;
  int count_low;
  int count_high;
  int count_middle;

  outcome = new();
  stride_exp = settings.stride_exp;
  widen_start = int'(signed'(settings.widen_start));

  // without a margin the sweep wraps in 8-bit arithmetic as in the base
  length = settings.steps;
  if (margin > 0)
    length = offsets_below_top(int'(signed'(settings.sweep_start)), stride_exp, settings.steps);
  for (int k = 0; k < length; k++)
    offset[k] = 8'(settings.sweep_start + (k << stride_exp));
  outcome.first_length = length;

  for (int sweep = 0; sweep < 2; sweep++) begin
    // sense the sweep and find the first least bin
    outcome.least = 1;
    for (int k = 0; k < length; k++) begin
      outcome.senses.push_back(offset[k]);
      count[k] = pages.profile[level][offset[k]];
      if (k > 0)
        bin[k] = count[k] > count[k - 1] ? count[k] - count[k - 1] : count[k - 1] - count[k];
      if (k > 1 && bin[k] < bin[outcome.least])
        outcome.least = k;
    end
    outcome.least_bin = 19'(bin[outcome.least]);
    outcome.below_bin = outcome.least == 1 ? 19'h7FFFF : 19'(bin[outcome.least - 1]);
    outcome.above_bin = outcome.least == length - 1 ? 19'h7FFFF : 19'(bin[outcome.least + 1]);
    if (sweep == 0)
      outcome.first_least = outcome.least;
    if (margin == 0)
      break;

    // a missing neighbour fails the margin test
    if (sweep == 0)
      outcome.wait_edges = 47;
    if (outcome.least > 1 && outcome.least < length - 1 && bin[outcome.least - 1] >= bin[outcome.least] + margin &&
        bin[outcome.least + 1] >= bin[outcome.least] + margin)
      break;

    // flag after the widened sweep, or at once when it would have fewer than two offsets
    if (sweep == 1 || widen_start + (1 << (stride_exp + 1)) > 127) begin
      outcome.flagged = 1;
      break;
    end

    // widen once from WIDEN_START with twice the stride
    outcome.widened = 1;
    outcome.wait_edges = 48;
    stride_exp++;
    length = offsets_below_top(widen_start, stride_exp, settings.steps);
    outcome.wide_length = length;
    for (int k = 0; k < length; k++)
      offset[k] = 8'(widen_start + k * (1 << stride_exp));
  end

  // bisection of the last sweep's bracket
  low = offset[outcome.least - 1];
  high = offset[outcome.least];
  count_low = count[outcome.least - 1];
  count_high = count[outcome.least];
  for (int i = 0; i < stride_exp; i++) begin
    middle = midpoint(low, high);
    outcome.senses.push_back(middle);
    count_middle = pages.profile[level][middle];
    if (magnitude(count_middle - count_low) <= magnitude(count_high - count_middle)) begin
      high = middle;
      count_high = count_middle;
    end else begin
      low = middle;
      count_low = count_middle;
    end
  end
  outcome.valley = low;
  return outcome;
endfunction

// MARGIN as written, and as this revision reads it back
function automatic bit [31:0] margin_word(test_config_t settings);
  return {16'b0, settings.widen_start, 8'(settings.margin)};
endfunction

function automatic bit [31:0] margin_readback(test_config_t settings);
  return HAS_MARGIN_FIELD ? margin_word(settings) : 32'h0;
endfunction

function automatic string edge_list(int edges[$]);
  string text;
  text = "";
  foreach (edges[i])
    text = $sformatf("%s %0d", text, edges[i]);
  return edges.size() == 0 ? " none" : text;
endfunction

// Run one valley test of a single word line and hold its senses, records, registers and the waits after the
// first sweeps to the search rules. Each case is first held to its intent at its own margin (255 for a case at
// 0), so that a case that no longer widens or flags as named is reported.
task automatic margin_test(test_config_t settings, nand_array pages, bit intent_widened[3], bit intent_flagged[3],
                           bit write_during = 0);
  level_outcome outcome[3];
  level_outcome intent;
  bit [2:0] flags;
  bit [31:0] status;
  bit [63:0] record;
  bit [7:0] sensed[$];
  int waits[$];
  int model_waits[$];
  command_t command;
  string widening;

  for (int level = 0; level < 3; level++) begin
    intent = search_outcome(settings, pages, level, settings.margin > 0 ? settings.margin : 255);
    if (intent.widened != intent_widened[level] || intent.flagged != intent_flagged[level])
      fail($sformatf("level %0d of the case widens %0d and flags %0d, intended %0d and %0d", level, intent.widened,
                     intent.flagged, intent_widened[level], intent_flagged[level]));
    outcome[level] = search_outcome(settings, pages, level, HAS_MARGIN_FIELD ? settings.margin : 0);
    flags[level] = outcome[level].flagged;
    if (outcome[level].wait_edges > 0)
      waits.push_back(outcome[level].wait_edges);
    widening = "";
    if (outcome[level].widened)
      widening = $sformatf(", widened to %0d of %0d", outcome[level].least, outcome[level].wide_length);
    $display("%0t: %s: level %0d least bin %0d of %0d%s, %0d senses, valley %0d, flag %0d", $time, test_name, level,
             outcome[level].first_least, outcome[level].first_length, widening, outcome[level].senses.size(),
             signed'(outcome[level].valley), outcome[level].flagged);
  end

  // hold the model to the same rules first
  prepare(settings, pages);
  for (int level = 0; level < 3; level++) begin
    sensed.delete();
    foreach (expected.entry[i])
      if (expected.entry[i].command.opcode == OP_SENSE && expected.entry[i].command.level == level)
        sensed.push_back(expected.entry[i].command.offset0);
    if (sensed != outcome[level].senses)
      fail($sformatf("model senses level %0d at %p, the search rules at %p", level, sensed, outcome[level].senses));
  end
  foreach (expected.entry[i])
    if (expected.entry[i].margin_wait > 0)
      model_waits.push_back(expected.entry[i].margin_wait);
  if (model_waits != waits)
    fail($sformatf("model waits %p edges after the first sweeps, the search rules %p", model_waits, waits));
  if (expected.valleys_register() != {5'b0, flags, outcome[2].valley, outcome[1].valley, outcome[0].valley})
    fail($sformatf("model ends with VALLEYS %h, the search rules with %h", expected.valleys_register(),
                   {5'b0, flags, outcome[2].valley, outcome[1].valley, outcome[0].valley}));
  if ({expected.least_bin, expected.below_bin, expected.above_bin} !=
      {outcome[2].least_bin, outcome[2].below_bin, outcome[2].above_bin})
    fail($sformatf("model ends with bins %0d %0d %0d, the search rules with %0d %0d %0d", expected.least_bin,
                   expected.below_bin, expected.above_bin, outcome[2].least_bin, outcome[2].below_bin,
                   outcome[2].above_bin));

  configure(settings);
  write_register(ADDRESS_MARGIN, margin_word(settings));
  start_test();
  if (write_during) begin
    expect_code(1, ADDRESS_MARGIN, 32'h00008001, CODE_ERROR, "write of MARGIN while running");
    expect_code(1, ADDRESS_LIMIT, 32'h10000, CODE_ERROR, "write of LIMIT while running");
    expect_register(ADDRESS_MARGIN, margin_readback(settings), "MARGIN after the refused write");
  end
  wait_done(80000, status);
  check_results(status, 1);

  // the wait after each first sweep, edges from its last word to the next ac_req
  $display("%0t: %s: edges from each first sweep's last word to the next request:%s, expected%s", $time, test_name,
           edge_list(margin_waits), edge_list(waits));
  if (margin_waits != waits)
    fail($sformatf("waits after the first sweeps of %p edges, expected %p", margin_waits, waits));

  // level senses in order, per level
  for (int level = 0; level < 3; level++) begin
    sensed.delete();
    foreach (issued[i]) begin
      command = issued[i].command;
      if (command.opcode == OP_SENSE && command.level == level)
        sensed.push_back(command.offset0);
    end
    if (sensed != outcome[level].senses)
      fail($sformatf("level %0d sensed at %p, expected %p", level, sensed, outcome[level].senses));
  end

  // valleys and level flags in every record and in VALLEYS
  for (int lane = 0; lane < LANES; lane++)
    for (int e = 0; e < expected.page_count(lane); e++) begin
      read_record(16'h2000 + 16'(1024 * lane) + 16'(2 * e), record);
      if (record[63:37] != {outcome[0].valley, outcome[1].valley, outcome[2].valley, flags})
        fail($sformatf("lane %0d page record %0d holds valleys %h and flags %b, expected %h and %b", lane, e,
                       record[63:40], record[39:37], {outcome[0].valley, outcome[1].valley, outcome[2].valley},
                       flags));
    end
  expect_register(ADDRESS_VALLEYS, {5'b0, flags, outcome[2].valley, outcome[1].valley, outcome[0].valley},
                  "VALLEYS by the search rules");
  expect_register(ADDRESS_LEAST_BIN, {13'b0, outcome[2].least_bin}, "LEAST_BIN by the search rules");
  expect_register(ADDRESS_BELOW_BIN, {13'b0, outcome[2].below_bin}, "BELOW_BIN by the search rules");
  expect_register(ADDRESS_ABOVE_BIN, {13'b0, outcome[2].above_bin}, "ABOVE_BIN by the search rules");
  expect_register(ADDRESS_MARGIN, margin_readback(settings), "MARGIN after the test");
endtask

function automatic nand_array shaped_array(test_config_t settings);
  nand_array pages;
  pages = new_array(settings);
  pages.exact_reads = 1;
  pages.shape_level(0, 40000, 100, '{-35}, '{-34}, '{0});
  pages.shape_level(1, 90000, 100, '{-33}, '{-32}, '{0});
  pages.shape_level(2, 140000, 100, '{-37}, '{-36}, '{0});
  return pages;
endfunction

// LIMIT as this revision reads it back
function automatic bit [31:0] limit_readback(test_config_t settings);
  return {15'b0, settings.spare_exclude && HAS_SPARE_FIELD, 2'b0, 14'(settings.limit)};
endfunction

// Sweep from -40 with stride 4 and 8 steps. Level A has its minimum at the low end, which stands after
// widening, level B at the high end, which is still too shallow after widening, and level C has neighbours
// exactly 255 above its minimum.
function automatic test_config_t end_minima_config();
  test_config_t settings;
  settings = base_config();
  settings.sweep_start = 8'hD8;
  settings.stride_exp = 2;
  settings.steps = 8;
  settings.retry_max = 0;
  settings.margin = 255;
  settings.widen_start = 8'hCA;
  return settings;
endfunction

function automatic nand_array end_minima_array(test_config_t settings);
  nand_array pages;
  pages = new_array(settings);
  pages.exact_reads = 1;
  pages.shape_level(0, 20000, 100, '{-47}, '{-37}, '{0});
  pages.shape_level(1, 20000, 100, '{-15}, '{-12}, '{0});
  pages.shape_level(2, 20000, 100, '{-35, -34, -31, -27, -26}, '{-35, -32, -28, -27, -24}, '{88, 89, 25, 88, 89});
  return pages;
endfunction

// Index of the first command of a word line that waits for the margin test, -1 where none does
function automatic int first_wait(int wordline);
  foreach (expected.entry[i])
    if (expected.entry[i].margin_wait > 0 && expected.entry[i].command.wordline == wordline[7:0])
      return i;
  return -1;
endfunction

// Abort in the wait after level A's first sweep. The sweep's last page is held at its last word on every
// stream until the abort write is on the ring, and released release_delay edges (24 unless given) after the
// edge that samples the write's first byte. The core cannot take the write before its seventh byte, 37 edges
// after the first, so with a delay below 37 the abort lands after the last word; no request may follow, so it
// lands before the waiting command.
task automatic abort_in_wait(test_config_t settings, nand_array pages, int release_delay = 24);
  bit [31:0] status;
  bit [31:0] value;
  bit [31:0] valleys_before;
  int waiting;
  int held;
  longint release_edge;
  longint rise_before;
  realtime first_byte;
  bit holding;

  prepare(settings, pages);
  waiting = first_wait(settings.first_wordline);
  if (waiting < 0) begin
    fail("no command waits for the margin test in the abort case");
    return;
  end
  read_register(ADDRESS_VALLEYS, valleys_before);
  configure(settings);
  write_register(ADDRESS_MARGIN, margin_word(settings));
  start_test();

  // hold the sweep's last page on every stream at its last word
  while (issued.size() < waiting)
    @(posedge clk);
  for (int p = 0; p < 4; p++)
    foreach (stream_queue[p][i])
      if (stream_queue[p][i].command_index == waiting - 1)
        stream_queue[p][i].last_edge = 64'h7FFFFFFFFFFFFFFF;
  do begin
    @(posedge clk);
    holding = 1;
    for (int p = 0; p < 4; p++)
      if (settings.planes[p] && (stream_queue[p].size() == 0 || stream_queue[p][0].command_index != waiting - 1 ||
                                 stream_queue[p][0].position != PAGE_WORDS - 1))
        holding = 0;
  end while (!holding);
  rise_before = request_rise;

  first_byte = access_first_time;
  fork
    write_register(ADDRESS_CONTROL, 32'h2);
    begin
      while (access_first_time == first_byte)
        @(posedge clk);
      while ($realtime < access_first_time)
        @(posedge clk);
      release_edge = cycle + 1 + release_delay;
      for (int p = 0; p < 4; p++)
        foreach (stream_queue[p][i])
          if (stream_queue[p][i].command_index == waiting - 1)
            stream_queue[p][i].last_edge = release_edge;
    end
  join
  wait_done(20000, status);
  repeat (400) @(posedge clk);

  // nothing after the sweep, no record, VALLEYS as before
  if (status[3:0] != 4'b0110)
    fail($sformatf("STATUS %h after an abort in the wait", status));
  if (issued.size() != waiting || request_rise != rise_before)
    fail($sformatf("%0d commands and a request after an abort in the wait, expected %0d and none", issued.size(),
                   waiting));
  if (issued[waiting - 1].page_end_edge != release_edge)
    fail($sformatf("the sweep's last word was sampled on edge %0d, held to %0d", issued[waiting - 1].page_end_edge,
                   release_edge));
  for (int lane = 0; lane < LANES; lane++)
    expect_register(ADDRESS_PAGE_COUNT + 16'(lane), 0, "PAGE_COUNT after an abort in the wait");
  expect_register(ADDRESS_LOG_COUNT, 0, "LOG_COUNT after an abort in the wait");
  expect_register(ADDRESS_VALLEYS, valleys_before, "VALLEYS after an abort in the wait");
  expect_register(ADDRESS_MARGIN, margin_readback(settings), "MARGIN after an abort in the wait");
  $display("%0t: %s: last word of command %0d on edge %0d, abort write's first byte on edge %0d, STATUS %h, %0d commands",
           $time, test_name, waiting - 1, release_edge, release_edge - release_delay, status, issued.size());
endtask

// Stop the second word line in level A's widened sweep, by an abort or by a refused acknowledge. The first
// word line's records stand and VALLEYS keeps its offsets and flags.
task automatic stop_in_widened_sweep(test_config_t settings, nand_array pages, bit time_out);
  test_config_t first_only;
  test_model first_model;
  bit [31:0] status;
  bit [31:0] value;
  int widened;
  int widened_last;
  int commands_before;
  longint rise;

  first_only = settings;
  first_only.wordline_count = 1;
  first_model = new(LANES, first_only, pages);
  first_model.run();
  prepare(settings, pages);
  widened = first_wait(settings.first_wordline + 1);
  if (widened < 0 || expected.entry[widened].margin_wait != 48) begin
    fail("the second word line does not widen level A");
    return;
  end
  widened_last = widened;
  while (expected.entry[widened_last + 1].kind == KIND_SWEEP && expected.entry[widened_last + 1].level == 0)
    widened_last++;
  configure(settings);
  write_register(ADDRESS_MARGIN, margin_word(settings));

  if (time_out) begin
    // no acknowledge for the widened sweep's third sense
    refuse_index = widened + 2;
    start_test();
    while (issued.size() < widened + 2)
      @(posedge clk);
    while (ac_req !== 1'b0)
      @(posedge clk);
    while (ac_req !== 1'b1)
      @(posedge clk);
    rise = cycle;
    while (ac_req !== 1'b0)
      @(posedge clk);
    if (cycle - rise < settings.timeout || cycle - rise > settings.timeout + 20)
      fail($sformatf("ac_req held %0d cycles without an acknowledge, time-out %0d", cycle - rise, settings.timeout));
    wait_done(20000, status);
    refuse_index = -1;
    if (status[3:0] != 4'b1110)
      fail($sformatf("STATUS %h after a time-out in the widened sweep", status));
    commands_before = widened + 2;
  end else begin
    // abort once the widened sweep's second sense is acknowledged
    start_test();
    while (issued.size() < widened + 2)
      @(posedge clk);
    write_register(ADDRESS_CONTROL, 32'h2);
    commands_before = issued.size();
    wait_done(20000, status);
    if (status[3:0] != 4'b0110)
      fail($sformatf("STATUS %h after an abort in the widened sweep", status));
  end
  repeat (400) @(posedge clk);

  // the last command is still one of the widened sweep
  if (issued.size() > commands_before + 1 || issued.size() < widened + 2 || issued.size() > widened_last + 1)
    fail($sformatf("%0d commands, %0d before the stop, widened sweep in commands %0d to %0d", issued.size(),
                   commands_before, widened, widened_last));
  for (int lane = 0; lane < LANES; lane++) begin
    expect_register(ADDRESS_PAGE_COUNT + 16'(lane), first_model.page_count(lane), "PAGE_COUNT after the stop");
    for (int e = 0; e < first_model.page_count(lane); e++)
      check_page_record(lane, e);
  end
  expect_register(ADDRESS_VALLEYS, first_model.valleys_register(), "VALLEYS after the stop");
  $display("%0t: %s: stopped in the widened sweep after %0d commands, %0d issued, VALLEYS kept at %h", $time,
           test_name, commands_before, issued.size(), first_model.valleys_register());
endtask

task automatic test_eco();
  test_config_t settings;
  nand_array pages;
  bit [31:0] status;
  bit [31:0] value;
  bit intent_widened[3];
  bit intent_flagged[3];

  // both fields read back, in this revision's width
  write_register(ADDRESS_LIMIT, 32'hFFFFFFFF);
  expect_register(ADDRESS_LIMIT, HAS_SPARE_FIELD ? 32'h13FFF : 32'h3FFF, "LIMIT");
  write_register(ADDRESS_LIMIT, 32'h10000);
  expect_register(ADDRESS_LIMIT, HAS_SPARE_FIELD ? 32'h10000 : 32'h0, "LIMIT");
  write_register(ADDRESS_MARGIN, 32'hFFFFFFFF);
  expect_register(ADDRESS_MARGIN, HAS_MARGIN_FIELD ? 32'hFFFF : 32'h0, "MARGIN");
  write_register(ADDRESS_MARGIN, 32'hFFFFC85A);
  expect_register(ADDRESS_MARGIN, HAS_MARGIN_FIELD ? 32'hC85A : 32'h0, "MARGIN");

  // spare exclusion set: fails in codeword 7 alone, with lighter ones elsewhere, with a heavier one elsewhere,
  // and with ties at the limit
  settings = base_config();
  settings.first_wordline = 12;
  settings.limit = 20;
  settings.sweep_start = 8'hD8;
  settings.stride_exp = 1;
  settings.steps = 6;
  settings.retry_max = 1;
  settings.spare_exclude = 1;
  pages = shaped_array(settings);
  pages.read_fails[0][112] = 12;
  pages.read_fails[0][120] = 15;
  pages.read_fails[0][127] = 3;
  pages.read_fails[1][33] = 10;
  pages.read_fails[1][80] = 9;
  pages.read_fails[1][95] = 6;
  pages.read_fails[1][115] = 40;
  pages.read_fails[2][100] = 25;
  pages.read_fails[2][126] = 50;
  pages.read_fails[3][5] = 20;
  pages.read_fails[3][111] = 20;
  pages.read_fails[3][112] = 21;
  test_name = "eco spare set";
  prepare(settings, pages);
  configure(settings);
  write_register(ADDRESS_MARGIN, 0);
  start_test();

  // start does not clear the bit, and a write while running is refused
  expect_register(ADDRESS_LIMIT, limit_readback(settings), "LIMIT after start");
  expect_code(1, ADDRESS_LIMIT, 32'h14, CODE_ERROR, "write of LIMIT while running");
  write_register(ADDRESS_CONTROL, 32'h1);
  expect_register(ADDRESS_LIMIT, limit_readback(settings), "LIMIT after the refused write");
  wait_done(40000, status);
  check_results(status, 1);
  check_fail_records(settings, pages);
  expect_register(ADDRESS_LIMIT, limit_readback(settings), "LIMIT after the test");

  // the same pages with the bit clear
  settings.spare_exclude = 0;
  settings.first_wordline = 13;
  test_name = "eco spare clear";
  prepare(settings, pages);
  configure(settings);
  expect_register(ADDRESS_LIMIT, limit_readback(settings), "LIMIT");
  start_test();
  wait_done(40000, status);
  check_results(status, 1);
  check_fail_records(settings, pages);

  // margin 255, with MARGIN and WIDEN_START written during the test, then 0 with WIDEN_START still set
  settings = end_minima_config();
  settings.first_wordline = 14;
  pages = end_minima_array(settings);
  intent_widened = '{1, 1, 0};
  intent_flagged = '{0, 1, 0};
  test_name = "eco margin 255";
  margin_test(settings, pages, intent_widened, intent_flagged, 1);
  settings.margin = 0;
  settings.first_wordline = 15;
  test_name = "eco margin 0";
  margin_test(settings, pages, intent_widened, intent_flagged);

  // margin 1: neighbours 1 above the minimum, a neighbour equal to it, and a widened minimum at the high end
  settings = end_minima_config();
  settings.first_wordline = 16;
  settings.margin = 1;
  pages = new_array(settings);
  pages.exact_reads = 1;
  pages.shape_level(0, 20000, 100, '{-35, -32, -31, -24}, '{-33, -32, -25, -24}, '{25, 26, 25, 26});
  pages.shape_level(1, 20000, 100, '{-31}, '{-24}, '{25});
  pages.shape_level(2, 20000, 100, '{-5}, '{2}, '{0});
  intent_widened = '{0, 1, 1};
  intent_flagged = '{0, 0, 1};
  test_name = "eco margin 1";
  margin_test(settings, pages, intent_widened, intent_flagged);

  // stride 1: levels A and C stand, so the next level's first sense and the lower page read wait for the test
  settings = base_config();
  settings.first_wordline = 17;
  settings.sweep_start = 8'hFD;
  settings.stride_exp = 0;
  settings.steps = 6;
  settings.retry_max = 0;
  settings.margin = 1;
  settings.widen_start = 8'hF4;
  pages = new_array(settings);
  pages.exact_reads = 1;
  pages.shape_level(0, 20000, 100, '{-2, -1, 0, 1, 2}, '{-2, -1, 0, 1, 2}, '{30, 21, 20, 21, 30});
  pages.shape_level(1, 20000, 100, '{}, '{}, '{});
  pages.shape_level(2, 20000, 100, '{-2, -1, 0, 1, 2}, '{-2, -1, 0, 1, 2}, '{30, 21, 20, 21, 30});
  intent_widened = '{0, 1, 0};
  intent_flagged = '{0, 1, 0};
  test_name = "eco stride 1";
  margin_test(settings, pages, intent_widened, intent_flagged);

  // a first sweep from -32 with stride 8 and 21 steps would wrap at +128, so it ends at +120. Levels A and B
  // have their minimum at k* = 19 and widen from -112 to +112; A stands there and B is flagged at the low end.
  // Level C stands in the first sweep.
  settings = base_config();
  settings.first_wordline = 18;
  settings.sweep_start = 8'hE0;
  settings.stride_exp = 3;
  settings.steps = 21;
  settings.retry_max = 0;
  settings.margin = 64;
  settings.widen_start = 8'h90;
  pages = new_array(settings);
  pages.exact_reads = 1;
  pages.shape_level(0, 20000, 100, '{113, -50}, '{120, -40}, '{10, 20});
  pages.shape_level(1, 20000, 100, '{113}, '{120}, '{10});
  pages.shape_level(2, 20000, 100, '{-7}, '{-1}, '{10});
  intent_widened = '{1, 1, 0};
  intent_flagged = '{0, 1, 0};
  test_name = "eco margin wrapping sweep";
  margin_test(settings, pages, intent_widened, intent_flagged);

  // minima at both ends of a sweep from -72 and of its widened sweep from -128, which would pass +127
  settings = base_config();
  settings.first_wordline = 19;
  settings.sweep_start = 8'hB8;
  settings.stride_exp = 3;
  settings.steps = 17;
  settings.retry_max = 0;
  settings.margin = 255;
  settings.widen_start = 8'h80;
  pages = new_array(settings);
  pages.exact_reads = 1;
  pages.shape_level(0, 20000, 100, '{-127, -71}, '{-112, -64}, '{10, 5});
  pages.shape_level(1, 20000, 100, '{97, 49}, '{112, 56}, '{10, 5});
  pages.shape_level(2, 20000, 100, '{-15, -11, -7, -1}, '{-12, -8, -2, 0}, '{12, 13, 44, 45});
  intent_widened = '{1, 1, 1};
  intent_flagged = '{1, 1, 0};
  test_name = "eco margin range ends";
  margin_test(settings, pages, intent_widened, intent_flagged);

  // stride exponent 5: two levels widen to stride 64 and bisect six times, one stands
  settings = base_config();
  settings.first_wordline = 20;
  settings.sweep_start = 8'h80;
  settings.stride_exp = 5;
  settings.steps = 8;
  settings.retry_max = 0;
  settings.margin = 200;
  settings.widen_start = 8'h80;
  pages = new_array(settings);
  pages.exact_reads = 1;
  pages.shape_level(0, 20000, 100, '{-127}, '{-96}, '{40});
  pages.shape_level(1, 20000, 100, '{1}, '{64}, '{60});
  pages.shape_level(2, 20000, 100, '{-31}, '{0}, '{20});
  intent_widened = '{1, 1, 0};
  intent_flagged = '{1, 1, 0};
  test_name = "eco margin stride 5";
  margin_test(settings, pages, intent_widened, intent_flagged);

  // a widened start at +80 leaves one offset of stride 64, so every level is flagged at once and bisects its
  // first sweep
  settings.first_wordline = 21;
  settings.sweep_start = 8'd80;
  settings.steps = 2;
  settings.margin = 255;
  settings.widen_start = 8'd80;
  intent_widened = '{0, 0, 0};
  intent_flagged = '{1, 1, 1};
  test_name = "eco margin widened start too high";
  margin_test(settings, pages, intent_widened, intent_flagged);

  // a time-out of 40 cycles across the waits, which are longer, must not fire
  settings = end_minima_config();
  settings.first_wordline = 22;
  settings.timeout = 40;
  pages = end_minima_array(settings);
  ack_delay_max = 1;
  page_jitter_max = 0;
  intent_widened = '{1, 1, 0};
  intent_flagged = '{0, 1, 0};
  test_name = "eco time-out across the wait";
  margin_test(settings, pages, intent_widened, intent_flagged);
  ack_delay_max = 3;
  page_jitter_max = 4;

  // abort and time-out in a widened sweep
  settings = end_minima_config();
  settings.first_wordline = 24;
  settings.wordline_count = 2;
  test_name = "eco abort in the widened sweep";
  if (HAS_MARGIN_FIELD)
    stop_in_widened_sweep(settings, pages, 0);
  settings.first_wordline = 26;
  settings.timeout = 300;
  test_name = "eco time-out in the widened sweep";
  if (HAS_MARGIN_FIELD)
    stop_in_widened_sweep(settings, pages, 1);

  // an abort leaves both fields as they were
  settings = end_minima_config();
  settings.spare_exclude = 1;
  settings.first_wordline = 28;
  settings.wordline_count = 4;
  test_name = "eco abort";
  prepare(settings, pages);
  configure(settings);
  write_register(ADDRESS_MARGIN, margin_word(settings));
  start_test();
  repeat (3000) @(posedge clk);
  write_register(ADDRESS_CONTROL, 32'h2);
  wait_done(20000, status);
  if (status[3:0] != 4'b0110)
    fail($sformatf("STATUS %h after an abort", status));
  expect_register(ADDRESS_LIMIT, limit_readback(settings), "LIMIT after the abort");
  expect_register(ADDRESS_MARGIN, margin_readback(settings), "MARGIN after the abort");
  $display("%0t: %s: abort after %0d of %0d commands", $time, test_name, issued.size(), expected.entry.size());

  // a ring reset keeps both, a core reset clears them
  test_name = "eco reset";
  repeat (2000) @(posedge clk);
  pulse_ring_reset(reset_minimum_ns());
  expect_register(ADDRESS_LIMIT, limit_readback(settings), "LIMIT after a ring reset");
  expect_register(ADDRESS_MARGIN, margin_readback(settings), "MARGIN after a ring reset");
  pulse_core_reset(reset_minimum_ns());
  expected = null;
  check_reset_values();

  // WIDEN_START left at its reset value: a failed test widens from 0 upward, so level A's valley near -20 is
  // not swept again and is flagged, level B's above 0 stands after widening, and level C is flagged at the
  // widened sweep's high end
  settings = base_config();
  settings.first_wordline = 32;
  settings.sweep_start = 8'hC0;
  settings.stride_exp = 3;
  settings.steps = 17;
  settings.retry_max = 0;
  settings.margin = 100;
  settings.widen_start = 8'd0;
  pages = new_array(settings);
  pages.exact_reads = 1;
  pages.shape_level(0, 20000, 100, '{-23}, '{-16}, '{90});
  pages.shape_level(1, 20000, 100, '{33}, '{48}, '{60});
  pages.shape_level(2, 20000, 100, '{97}, '{112}, '{20});
  intent_widened = '{1, 1, 1};
  intent_flagged = '{1, 0, 1};
  test_name = "eco margin reset start";
  margin_test(settings, pages, intent_widened, intent_flagged);

  // abort in the wait after level A's first sweep, then the same search as a new test
  settings = end_minima_config();
  settings.first_wordline = 34;
  pages = end_minima_array(settings);
  test_name = "eco abort in the wait";
  if (HAS_MARGIN_FIELD)
    abort_in_wait(settings, pages);
  settings.first_wordline = 35;
  intent_widened = '{1, 1, 0};
  intent_flagged = '{0, 1, 0};
  test_name = "eco margin after an abort in the wait";
  margin_test(settings, pages, intent_widened, intent_flagged);
  test_name = "eco";
endtask

// Page ends out of step, time-outs and a stop in the margin wait

// Level senses of the chosen planes end early: their first words as read, then one word with column 127.
// A set of offsets limits this to the senses at those offsets.
class short_page_array extends nand_array;
  bit [3:0] short_planes;
  int short_words;
  bit short_offset[bit [7:0]];

  function new(bit [31:0] pattern_seed);
    super.new(pattern_seed);
    short_planes = 0;
    short_words = PAGE_WORDS;
  endfunction

  virtual function page_data read(command_t command, int plane, int index);
    page_data full;
    page_data data;
    full = super.read(command, plane, index);
    if (command.opcode != OP_SENSE || !short_planes[plane])
      return full;
    if (short_offset.num() > 0 && !short_offset.exists(command.offset0))
      return full;
    data = new();
    for (int j = 0; j < short_words - 1; j++)
      data.push(full.word[j], full.column[j]);
    data.push(full.word[full.word.size() - 1], 7'd127);
    return data;
  endfunction
endclass

// Free an engine that a failed case left busy, so that the next case starts idle
task automatic end_hung_test();
  bit [31:0] status;
  read_register(ADDRESS_STATUS, status);
  if (!status[0])
    return;
  $display("%0t: %s: STATUS %h, the engine is still busy and is reset", $time, test_name, status);
  pulse_core_reset(reset_minimum_ns());
  expected = null;
endtask

task automatic wait_commands(int count, longint limit_cycles);
  longint start;
  start = cycle;
  while (issued.size() < count && cycle - start < limit_cycles)
    @(posedge clk);
  if (issued.size() < count)
    fail($sformatf("%0d commands after %0d cycles, expected %0d", issued.size(), limit_cycles, count));
endtask

function automatic int first_read();
  foreach (expected.entry[i])
    if (expected.entry[i].kind == KIND_READ)
      return i;
  return -1;
endfunction

// Hold a case to its intent: plane early ends the second page before plane late ends the first
task automatic check_overtaken(int early, int late);
  longint second_end;
  longint first_end;
  if (issued.size() < 2) begin
    fail("fewer than two commands, so no plane could end two pages");
    return;
  end
  second_end = issued[1].last_word_edge[early];
  first_end = issued[0].last_word_edge[late];
  if (second_end < 0 || first_end < 0 || second_end >= first_end)
    fail($sformatf("plane %0d ended the second page on edge %0d, plane %0d the first on edge %0d, expected the second first",
                   early, second_end, late, first_end));
  else
    $display("%0t: %s: plane %0d ended the second page on edge %0d, plane %0d the first on edge %0d", $time,
             test_name, early, second_end, late, first_end);
endtask

// A plane whose pages trail the others' by a page, then one whose level senses end after 40 words with the
// streams in step. In both, a lane ends its second page before the slowest lane of the mask ends the first.
task automatic test_lagging();
  test_config_t settings;
  short_page_array pages;
  int lagging;

  settings = base_config();
  settings.first_wordline = 90;
  settings.sweep_start = 8'hEC;
  settings.stride_exp = 1;
  settings.steps = 3;
  settings.retry_max = 1;
  ack_delay_max = 0;
  page_jitter_max = 0;

  // the last plane of the first pass lags
  lagging = LANES == 4 ? 3 : 2;
  stream_delay[lagging] = PAGE_WORDS + 72;
  test_name = "lagging plane";
  full_test(settings, new_array(settings), 20000, 1, 0, 1);
  check_overtaken(0, lagging);
  stream_delay[lagging] = 0;
  end_hung_test();

  // plane 0 ends its pages early by protocol errors
  settings.first_wordline = 91;
  pages = new(settings.seed);
  pages.short_planes = 4'b0001;
  pages.short_words = 40;
  test_name = "lagging short pages";
  full_test(settings, pages, 20000, 1, 0, 1);
  check_overtaken(0, lagging);
  end_hung_test();
  test_name = "lagging";
endtask

// Run a test whose odd sweep steps return pages of one word, and check that each such page starts on the edge
// after the page before it ends on every stream
task automatic consecutive_ends(test_config_t settings, short_page_array pages);
  bit [31:0] status;
  int joined;
  int read_index;

  prepare(settings, pages);
  configure(settings);
  start_test();
  wait_done(40000, status);

  joined = 0;
  for (int i = 1; i < issued.size() && i < expected.entry.size(); i++)
    if (expected.entry[i].kind == KIND_SWEEP && expected.entry[i].step % 2 == 1)
      for (int p = 0; p < 4; p++)
        if (issued[i].command.planes[p]) begin
          if (issued[i].first_word_edge[p] != issued[i - 1].last_word_edge[p] + 1)
            fail($sformatf("plane %0d: one-word page of command %0d on edge %0d, the page before ended on edge %0d",
                           p, i, issued[i].first_word_edge[p], issued[i - 1].last_word_edge[p]));
          else
            joined++;
        end
  $display("%0t: %s: %0d one-word pages on the edge after the page before", $time, test_name, joined);
  if (joined == 0)
    fail("no one-word page followed the page before on the next edge");

  read_index = first_read();
  if (read_index >= 0 && read_index < issued.size() &&
      issued[read_index].command.offset0 != expected.entry[read_index].command.offset0)
    fail($sformatf("lower page read at offset0 %0d, valley B of the sums as accepted is %0d",
                   signed'(issued[read_index].command.offset0), signed'(expected.entry[read_index].command.offset0)));
  check_results(status, 1);
endtask

// Page ends on consecutive edges: every odd sweep step returns a page of one word with column 127
task automatic test_page_ends();
  test_config_t settings;
  short_page_array pages;

  settings = base_config();
  settings.first_wordline = 95;
  settings.sweep_start = 8'hEC;
  settings.stride_exp = 0;
  settings.steps = 6;
  settings.retry_max = 0;
  ack_delay_max = 0;
  page_jitter_max = 0;
  pages = new(settings.seed);
  pages.short_planes = 4'hF;
  pages.short_words = 1;
  for (int k = 1; k < settings.steps; k += 2)
    pages.short_offset[8'(settings.sweep_start + (k << settings.stride_exp))] = 1;
  test_name = "page ends stride 1";
  consecutive_ends(settings, pages);
  end_hung_test();

  // stride 2, so that the bisection starts from a sweep whose last page ends next to the one before
  settings.first_wordline = 96;
  settings.stride_exp = 1;
  pages = new(settings.seed);
  pages.short_planes = 4'hF;
  pages.short_words = 1;
  for (int k = 1; k < settings.steps; k += 2)
    pages.short_offset[8'(settings.sweep_start + (k << settings.stride_exp))] = 1;
  test_name = "page ends stride 2";
  consecutive_ends(settings, pages);
  end_hung_test();
  test_name = "page_ends";
endtask

// Poll STATUS from the acknowledge of a page that does not come. A read answered before the time-out must
// show busy, and one sent 40 cycles after it must show done.
task automatic wait_time_out(longint acknowledge, int timeout, output bit [31:0] status);
  longint asked;
  forever begin
    asked = cycle;
    read_register(ADDRESS_STATUS, status);
    if (status[1] && !status[0]) begin
      if (cycle < acknowledge + timeout)
        fail($sformatf("STATUS %h answered %0d cycles after the acknowledge, before the time-out of %0d", status,
                       cycle - acknowledge, timeout));
      break;
    end
    if (asked > acknowledge + timeout + 40) begin
      fail($sformatf("STATUS %h in a read sent %0d cycles after the acknowledge, time-out %0d", status,
                     asked - acknowledge, timeout));
      break;
    end
  end
  $display("%0t: %s: STATUS %h answered %0d cycles after the acknowledge", $time, test_name, status,
           cycle - acknowledge);
endtask

// Nothing of a stopped test may remain: no record, no protocol error, no further command
task automatic check_stopped(int commands, string what);
  bit [31:0] status;
  read_register(ADDRESS_STATUS, status);
  if (status != 32'hE)
    fail($sformatf("STATUS %h %s, expected 0000000E", status, what));
  for (int lane = 0; lane < LANES; lane++)
    expect_register(ADDRESS_PAGE_COUNT + 16'(lane), 0, $sformatf("PAGE_COUNT%0d %s", lane, what));
  expect_register(ADDRESS_LOG_COUNT, 0, $sformatf("LOG_COUNT %s", what));
  if (issued.size() != commands)
    fail($sformatf("%0d commands %s, expected %0d", issued.size(), what, commands));
  $display("%0t: %s: STATUS %h and %0d commands %s", $time, test_name, status, issued.size(), what);
endtask

// Every step table entry that the stopped test wrote must hold the count of the last level sense written there
task automatic check_step_tables_before(int commands, string what);
  bit [31:0] value;
  bit [16:0] count;
  int last;
  int checked;

  checked = 0;
  for (int lane = 0; lane < LANES; lane++)
    for (int address = 0; address < 256; address++) begin
      last = -1;
      for (int i = 0; i < expected.step_history[lane][address].size(); i++)
        if (expected.step_history[lane][address][i].trigger < commands)
          last = i;
      if (last >= 0) begin
        count = expected.step_history[lane][address][last].value;
        read_register(16'h1000 + 16'(256 * lane) + 16'(address), value);
        if (value != {15'b0, count})
          fail($sformatf("step table %0d entry %h is %h %s, expected %h", lane, address, value, what, count));
        checked++;
      end
    end
  $display("%0t: %s: %0d step table entries read %s", $time, test_name, checked, what);
  if (checked == 0)
    fail("no step table entry was written before the stop");
endtask

// The lower page read is acknowledged and its page comes late cycles after the acknowledge, or never when late
// is negative. Customer reads run on its streams once the time-out shows.
task automatic page_time_out(test_config_t settings, int late);
  bit [31:0] status;
  int read_index;
  longint customer_before;

  prepare(settings, new_array(settings));
  read_index = first_read();
  late_index = read_index;
  late_cycles = late;
  configure(settings);
  start_test();
  wait_commands(read_index + 1, 40000);
  if (issued.size() > read_index) begin
    wait_time_out(issued[read_index].transfer_edge, settings.timeout, status);
    if (status != 32'hE)
      fail($sformatf("STATUS %h after the page time-out, expected 0000000E", status));
  end

  customer_before = customer_words;
  customer_before_late = 1;
  if (late >= 0 && issued.size() > read_index)
    while (issued[read_index].pages_left > 0)
      @(posedge clk);
  repeat (1000) @(posedge clk);
  customer_before_late = 0;
  abandon_late_pages();
  late_index = -1;
  if (customer_words == customer_before)
    fail("no customer read after the time-out");
  check_stopped(read_index + 1, late >= 0 ? "after the late page and customer reads" : "after customer reads");
  check_step_tables_before(read_index + 1, "after the time-out");
endtask

// The lower page read's page starts on the given edge after its transfer. The lanes wait from the third
// edge, so the first word counts up to edge TIMEOUT + 2, and a page that starts later is dropped.
task automatic page_on_edge(test_config_t settings, int edge_number);
  bit [31:0] status;
  int read_index;
  longint first_word;

  prepare(settings, new_array(settings));
  read_index = first_read();
  late_index = read_index;
  late_cycles = edge_number;
  configure(settings);
  start_test();
  wait_done(40000, status);
  if (issued.size() > read_index)
    while (issued[read_index].pages_left > 0)
      @(posedge clk);
  late_index = -1;
  if (issued.size() <= read_index) begin
    fail($sformatf("the lower page read was not transferred, STATUS %h", status));
    return;
  end
  for (int p = 0; p < 4; p++) begin
    first_word = issued[read_index].first_word_edge[p];
    if (issued[read_index].command.planes[p] && first_word - issued[read_index].transfer_edge != edge_number)
      fail($sformatf("plane %0d: first word of the lower page sampled %0d edges after the transfer, intended %0d", p,
                     first_word - issued[read_index].transfer_edge, edge_number));
  end
  if (edge_number <= settings.timeout + 2) begin
    check_results(status, 1);
    return;
  end
  if (status != 32'hE)
    fail($sformatf("STATUS %h with the first word %0d edges after the transfer, expected 0000000E", status,
                   edge_number));
  repeat (500) @(posedge clk);
  check_stopped(read_index + 1, "after the page that started too late");
endtask

// Acknowledge the lower page read on the given edge of its request, counted from 0 on the first edge that
// samples ac_req high. Edges 0 to TIMEOUT - 1 count; a later acknowledge transfers a command whose pages the
// engine drops.
task automatic acknowledge_on_edge(test_config_t settings, int edge_number);
  bit [31:0] status;
  int read_index;
  int high_edges;

  prepare(settings, new_array(settings));
  read_index = first_read();
  exact_ack_index = read_index;
  exact_ack_edge = edge_number;
  configure(settings);
  start_test();
  wait_done(40000, status);
  exact_ack_index = -1;
  if (issued.size() <= read_index) begin
    fail($sformatf("the lower page read was not transferred, STATUS %h", status));
    return;
  end
  if (issued[read_index].transfer_edge - issued[read_index].rise_edge != edge_number)
    fail($sformatf("acknowledge sampled on edge %0d of the request, intended %0d",
                   issued[read_index].transfer_edge - issued[read_index].rise_edge, edge_number));
  if (edge_number < settings.timeout) begin
    check_results(status, 1);
    return;
  end

  // the request times out, and the pages of the late acknowledge are dropped
  high_edges = int'(request_fall - issued[read_index].rise_edge);
  $display("%0t: %s: acknowledge on edge %0d of the request, ac_req sampled high on %0d edges", $time, test_name,
           edge_number, high_edges);
  if (high_edges != settings.timeout + 2)
    fail($sformatf("ac_req sampled high on %0d edges, expected %0d with TIMEOUT %0d", high_edges, settings.timeout + 2,
                   settings.timeout));
  if (status != 32'hE)
    fail($sformatf("STATUS %h after an acknowledge on edge %0d, expected 0000000E", status, edge_number));
  while (issued[read_index].pages_left > 0)
    @(posedge clk);
  repeat (500) @(posedge clk);
  check_stopped(read_index + 1, "after the pages of the late acknowledge");
endtask

// With TIMEOUT 0 the first request times out at once
task automatic time_out_zero(test_config_t settings);
  bit [31:0] status;
  longint started;
  int high_edges;

  prepare(settings, new_array(settings));
  configure(settings);
  started = cycle;
  hold_ack = 1;
  start_test();
  wait_done(20000, status);
  hold_ack = 0;
  high_edges = int'(request_fall - request_rise);
  $display("%0t: %s: ac_req sampled high on %0d edges", $time, test_name, high_edges);
  if (request_rise <= started || high_edges != 2)
    fail($sformatf("ac_req sampled high on %0d edges from edge %0d with TIMEOUT 0, expected 2 from a request after edge %0d",
                   high_edges, request_rise, started));
  repeat (500) @(posedge clk);
  check_stopped(0, "with TIMEOUT 0");
endtask

// Page and request time-outs, each followed by a clean test
task automatic test_timeout();
  test_config_t settings;
  test_config_t clean;

  settings = base_config();
  settings.sweep_start = 8'hF0;
  settings.stride_exp = 1;
  settings.steps = 4;
  settings.retry_max = 0;
  clean = settings;
  clean.timeout = 400;

  // acknowledges on the last counting edge of a request and on the edge after it
  settings.timeout = 100;
  settings.first_wordline = 110;
  test_name = "timeout last counting acknowledge";
  acknowledge_on_edge(settings, 99);
  end_hung_test();
  settings.first_wordline = 111;
  test_name = "timeout late acknowledge";
  acknowledge_on_edge(settings, 100);
  end_hung_test();
  clean.first_wordline = 112;
  test_name = "timeout late acknowledge, next test";
  full_test(clean, new_array(clean), 40000);
  end_hung_test();

  settings.timeout = 0;
  settings.first_wordline = 113;
  test_name = "timeout 0";
  time_out_zero(settings);
  end_hung_test();
  clean.first_wordline = 114;
  test_name = "timeout 0, next test";
  full_test(clean, new_array(clean), 40000);
  end_hung_test();

  // the lower page's first word on the last edge that counts and on the edge after it
  settings.timeout = 400;
  settings.first_wordline = 115;
  test_name = "timeout page on the last edge";
  page_on_edge(settings, 402);
  end_hung_test();
  settings.first_wordline = 116;
  test_name = "timeout page an edge late";
  page_on_edge(settings, 403);
  end_hung_test();
  clean.first_wordline = 117;
  test_name = "timeout page an edge late, next test";
  full_test(clean, new_array(clean), 40000);
  end_hung_test();

  // a lane waiting 200 cycles for its pages while the others take words does not time out
  settings.timeout = 100;
  settings.first_wordline = 118;
  settings.steps = 3;
  ack_delay_max = 0;
  page_jitter_max = 0;
  stream_delay[LANES == 4 ? 3 : 2] = PAGE_WORDS + 72;
  test_name = "timeout lagging plane";
  full_test(settings, new_array(settings), 20000, 1, 0, 1);
  stream_delay[LANES == 4 ? 3 : 2] = 0;
  ack_delay_max = 3;
  page_jitter_max = 4;
  settings.steps = 4;
  end_hung_test();

  // the lower page comes 1,000 cycles after its acknowledge
  settings.timeout = 400;
  settings.first_wordline = 119;
  test_name = "timeout late page";
  page_time_out(settings, 1000);
  end_hung_test();
  clean.first_wordline = 120;
  test_name = "timeout late page, next test";
  full_test(clean, new_array(clean), 40000);
  end_hung_test();

  // the lower page never comes
  settings.first_wordline = 121;
  test_name = "timeout lost page";
  page_time_out(settings, -1);
  end_hung_test();
  clean.first_wordline = 122;
  test_name = "timeout lost page, next test";
  full_test(clean, new_array(clean), 40000);
  test_name = "timeout";
endtask

// Run a test at margin 0 right after an abort, whose first sense must be the sweep start and whose search the
// base's
task automatic margin_zero_after_abort(test_config_t settings);
  bit [31:0] status;
  prepare(settings, new_array(settings));
  configure(settings);
  write_register(ADDRESS_MARGIN, margin_word(settings));
  start_test();
  wait_done(40000, status);
  if (issued.size() == 0)
    fail("no command after the start");
  else if (issued[0].command.offset0 != settings.sweep_start)
    fail($sformatf("first sense at offset0 %0d after an abort in the margin wait, expected the sweep start %0d",
                   signed'(issued[0].command.offset0), signed'(settings.sweep_start)));
  check_results(status, 1);
endtask

// Abort in the wait after a first sweep that would widen, at eight points four edges apart across the wait.
// After each, with no reset, a test at margin 0 must search as the base does.
task automatic test_wait_abort();
  test_config_t settings;
  test_config_t follow;
  nand_array pages;
  int delays[8];
  int access_edges;

  if (!HAS_MARGIN_FIELD) begin
    $display("%0t: %s: revision %s has no valley margin, so there is no wait to abort in", $time, test_name,
             REVISION_NAME);
    return;
  end

  // flat counts, so k* = 1 and the test fails for the missing lower neighbour
  settings = base_config();
  settings.planes = 4'hA;
  settings.sweep_start = 8'hC4;
  settings.stride_exp = 2;
  settings.steps = 6;
  settings.retry_max = 0;
  settings.margin = 255;
  settings.widen_start = 8'h9C;
  pages = new_array(settings);
  pages.exact_reads = 1;
  for (int level = 0; level < 3; level++)
    pages.shape_level(level, 20000, 0, '{}, '{}, '{});

  follow = base_config();
  follow.planes = 4'hA;
  follow.sweep_start = 8'd20;
  follow.stride_exp = 0;
  follow.steps = 2;
  follow.retry_max = 0;
  follow.margin = 0;
  follow.widen_start = 8'h9C;

  // edges from the abort write's first byte to the sweep's last word
  // The core takes the write six ring cycles after its first byte, 37 edges at 8 ns, so the delays grow
  // with the edges that a shorter core period puts into those cycles and the aborts land on the same
  // edges of the wait.
  access_edges = int'($floor(6.0 * RING_PERIOD_NS * 1000.0 / core_period_ps()));
  foreach (delays[i])
    delays[i] = 34 - 4 * i + access_edges - 37;
  foreach (delays[i]) begin
    settings.first_wordline = 120 + 2 * i;
    test_name = $sformatf("wait abort %0d", delays[i]);
    abort_in_wait(settings, pages, delays[i]);
    end_hung_test();
    follow.first_wordline = 121 + 2 * i;
    test_name = $sformatf("wait abort %0d, margin 0 after it", delays[i]);
    margin_zero_after_abort(follow);
    end_hung_test();
  end
  test_name = "wait_abort";
endtask

task automatic run_test();
  case (test_name)
    "workload": test_workload();
    "idle": test_idle();
    "retry": test_retry();
    "valley": test_valley();
    "full": test_full();
    "ring": test_ring();
    "abort": test_abort();
    "resets": test_resets();
    "reset_minimum": test_reset_minimum();
    "clock_stop": test_clock_stop();
    "protocol": test_protocol();
    "lanes": test_lanes();
    "eco": test_eco();
    "lagging": test_lagging();
    "timeout": test_timeout();
    "wait_abort": test_wait_abort();
    "page_ends": test_page_ends();
    default: fail($sformatf("no test named %s", test_name));
  endcase
endtask

task automatic run_named_test();
  string next_test;

  $display("%0t: %s: seed %0d, %0d lanes, revision %s", $time, test_name, seed, LANES, REVISION_NAME);
  check_pattern_states();
  power_up(test_name == "reset_minimum" ? reset_minimum_ns() : reset_minimum_ns() + 100.0);
  run_test();

  // Run a second test after a fresh reset
  // Sign-off takes at most twelve runs, so a run may carry the test of a related case after its own.
  if ($value$plusargs("then=%s", next_test)) begin
    test_name = next_test;
    $display("%0t: %s: after the first test, from a fresh reset", $time, test_name);
    power_up(reset_minimum_ns() + 100.0);
    run_test();
  end
endtask
