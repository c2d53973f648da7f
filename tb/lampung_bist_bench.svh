// Lampung-BIST testbench body

import lampung_bist_model_pkg::*;
import lampung_bist_array_pkg::*;

localparam bit [3:0] NODE = 4'h5;
localparam int CHAINS = 24;

// Below four lanes every block is tested in two passes, so a test can take twice as long
localparam int PASSES = LANES < 4 ? 2 : 1;

// Revision under test, final containing eco1
`ifdef REVISION_FINAL
localparam string REVISION_NAME = "final";
localparam bit HAS_SPARE_FIELD = 1;
localparam bit HAS_MARGIN_FIELD = 1;
`elsif REVISION_ECO1
localparam string REVISION_NAME = "eco1";
localparam bit HAS_SPARE_FIELD = 1;
localparam bit HAS_MARGIN_FIELD = 0;
`else
localparam string REVISION_NAME = "base";
localparam bit HAS_SPARE_FIELD = 0;
localparam bit HAS_MARGIN_FIELD = 0;
`endif

localparam bit [15:0] ADDRESS_ID = 16'h0000;
localparam bit [15:0] ADDRESS_CONTROL = 16'h0001;
localparam bit [15:0] ADDRESS_STATUS = 16'h0002;
localparam bit [15:0] ADDRESS_SEED = 16'h0003;
localparam bit [15:0] ADDRESS_BLOCKS = 16'h0004;
localparam bit [15:0] ADDRESS_WORDLINES = 16'h0005;
localparam bit [15:0] ADDRESS_PLANES = 16'h0006;
localparam bit [15:0] ADDRESS_LIMIT = 16'h0007;
localparam bit [15:0] ADDRESS_SWEEP = 16'h0008;
localparam bit [15:0] ADDRESS_RETRY = 16'h0009;
localparam bit [15:0] ADDRESS_MARGIN = 16'h000A;
localparam bit [15:0] ADDRESS_TIMEOUT = 16'h000B;
localparam bit [15:0] ADDRESS_PROGRESS = 16'h0010;
localparam bit [15:0] ADDRESS_PAGE_COUNT = 16'h0011;
localparam bit [15:0] ADDRESS_LOG_COUNT = 16'h0015;
localparam bit [15:0] ADDRESS_VALLEYS = 16'h0016;
localparam bit [15:0] ADDRESS_LEAST_BIN = 16'h0017;
localparam bit [15:0] ADDRESS_BELOW_BIN = 16'h0018;
localparam bit [15:0] ADDRESS_ABOVE_BIN = 16'h0019;

localparam bit [3:0] CODE_WRITE = 4'h1;
localparam bit [3:0] CODE_READ = 4'h2;
localparam bit [3:0] CODE_WRITE_DONE = 4'h8;
localparam bit [3:0] CODE_READ_DONE = 4'h9;
localparam bit [3:0] CODE_ERROR = 4'hC;
localparam bit [3:0] CODE_NONE = 4'h0;

// Ports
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
logic scan_en = 0;
logic test_mode = 0;
logic [CHAINS-1:0] scan_in = '0;
logic [CHAINS-1:0] scan_out;

initial
  for (int p = 0; p < 4; p++) begin
    pg_vld[p] = 0;
    pg_col[p] = 0;
    pg_dat[p] = '0;
  end

// Run state
string test_name = "workload";
int errors = 0;
int seed = 1;
bit verbose = 0;

task automatic fail(string message);
  errors++;
  $display("BENCH ERROR at %0t: %s", $time, message);
  if (errors > 40) begin
    $display("BENCH FAIL too many errors");
    $finish;
  end
endtask

function automatic int random_range(int low, int high);
  return low + int'($urandom % (high - low + 1));
endfunction

// Clocks
localparam real RING_PERIOD_NS = 50.0;
bit clock_stopped = 0;
longint cycle = 0;
longint ring_cycle = 0;

// Core clock period in picoseconds, 8000 unless +period_ps gives it
// Sign-off appends +period_ns to every run, so a period in nanoseconds is taken too, and the two must agree.
function automatic int core_period_ps();
  int period_ps;
  real period_ns;
  bit given_ps;
  period_ps = 8000;
  given_ps = $value$plusargs("period_ps=%d", period_ps);
  if ($value$plusargs("period_ns=%f", period_ns)) begin
    if (!given_ps)
      period_ps = int'(period_ns * 1000.0);
    else if (period_ns * 1000.0 - period_ps > 0.5 || period_ps - period_ns * 1000.0 > 0.5) begin
      $display("BENCH FAIL +period_ps=%0d and +period_ns=%0.3f disagree", period_ps, period_ns);
      $finish;
    end
  end
  if (period_ps <= 0) begin
    $display("BENCH FAIL core clock period of %0d ps", period_ps);
    $finish;
  end
  return period_ps;
endfunction

// Shortest reset that the interface allows: four cycles of each clock
function automatic real reset_minimum_ns();
  real period_ns;
  period_ns = core_period_ps() / 1000.0;
  return 4.0 * (period_ns > RING_PERIOD_NS ? period_ns : RING_PERIOD_NS);
endfunction

initial begin
  real half_ns;
  half_ns = core_period_ps() / 2000.0;
  $display("core clock period %0d ps", core_period_ps());
  forever begin
    #(half_ns);
    if (!clock_stopped || clk)
      clk = ~clk;
  end
end

initial begin
  #(3.7);
  forever begin
    #(RING_PERIOD_NS / 2.0);
    ring_clk = ~ring_clk;
  end
end

always @(posedge clk)
  cycle <= cycle + 1;

always @(posedge ring_clk)
  ring_cycle <= ring_cycle + 1;

// Reset state seen by the bench models
bit core_reset_active = 1;
bit core_outputs_settled = 1;
bit ring_reset_active = 1;

// Array controller

class stream_page;
  page_data data;
  longint earliest;
  longint last_edge;
  int command_index;
  int position;
  bit late;
endclass

class issued_command;
  command_t command;
  longint rise_edge;
  longint transfer_edge;
  longint first_word_edge[4];
  longint last_word_edge[4];
  longint page_end_edge;
  int pages_left;
endclass

nand_array array;
test_model expected;
issued_command issued[$];
stream_page stream_queue[4][$];
bit plane_reserved[4];
int outstanding_data = 0;
bit [63:0] command_digest = 0;

int ack_delay_min = 0;
int ack_delay_max = 3;
int page_jitter_max = 4;
int refuse_index = -1;
bit hold_ack = 0;
int stray_ack_percent = 0;
int sense_page_ones = 0;
bit customer_reads = 1;
int customer_column[4] = '{0, 37, 91, 12};
word_t customer_pool[61];
int customer_index = 0;
longint customer_words = 0;

bit request_previous = 0;
longint request_rise = 0;
int request_wait = 0;
int request_delay = 0;
bit transfer_last_edge = 0;
longint transfer_edge_last = -10;
longint request_fall = 0;

// Page delay per plane, and one command whose pages come a set number of edges after its transfer, or are
// held until abandon_late_pages when late_cycles is negative. Customer reads may go ahead of such a page once
// customer_before_late is set.
int stream_delay[4] = '{0, 0, 0, 0};
int late_index = -1;
int late_cycles = 0;
bit customer_before_late = 0;

// One command acknowledged on a set edge, counted from the first edge that samples its ac_req high
int exact_ack_index = -1;
int exact_ack_edge = 0;

initial
  foreach (customer_pool[i])
    customer_pool[i] = nand_array::random_word(64'(i) * 64'h51 + 64'h77);

function automatic bit plane_busy(int plane);
  stream_page head;
  if (customer_before_late && !plane_reserved[plane] && stream_queue[plane].size() > 0) begin
    head = stream_queue[plane][0];
    if (head.late && head.position == 0 && cycle + 2 < head.earliest)
      return 0;
  end
  return plane_reserved[plane] || stream_queue[plane].size() > 0;
endfunction

// Take one transferred command: check it and queue its pages
task automatic accept_command(bit [47:0] bits, longint tick);
  issued_command item;
  command_t command;
  stream_page page;
  int index;
  page_data data;

  command = command_t'(bits);
  index = issued.size();
  item = new();
  item.command = command;
  item.rise_edge = request_rise;
  item.transfer_edge = tick;
  item.page_end_edge = -1;
  item.pages_left = 0;
  for (int p = 0; p < 4; p++) begin
    item.first_word_edge[p] = -1;
    item.last_word_edge[p] = -1;
  end

  if (command.opcode == OP_SENSE && command.page)
    sense_page_ones++;
  if (command.zero != 0)
    fail($sformatf("command %0d has bits 2:0 set: %h", index, bits));
  if (expected == null || index >= expected.entry.size()) begin
    fail($sformatf("command %0d not expected: %h", index, bits));
  end else if (!command_matches(expected.entry[index].command, command)) begin
    fail($sformatf("command %0d is %h, expected %h", index, bits, 48'(expected.entry[index].command)));
  end
  if (verbose)
    $display("%0t: command %0d %h", $time, index, bits);
  command_digest = nand_array::mix64(command_digest ^ {bits, 16'(tick)});

  if (command.opcode == OP_SENSE || command.opcode == OP_READ) begin
    if (outstanding_data >= 2)
      fail($sformatf("command %0d makes three data commands outstanding", index));
    outstanding_data++;
    for (int p = 0; p < 4; p++)
      if (command.planes[p]) begin
        page = new();
        if (expected != null && index < expected.entry.size() &&
            command_matches(expected.entry[index].command, command) && expected.entry[index].data[p] != null)
          page.data = expected.entry[index].data[p];
        else
          page.data = array.read(command, p, index);
        page.earliest = tick + 32 + random_range(0, page_jitter_max) + stream_delay[p];
        page.late = index == late_index;
        if (page.late)
          page.earliest = late_cycles < 0 ? 64'h7FFFFFFFFFFFFFFF : tick + late_cycles;
        page.command_index = index;
        page.position = 0;
        stream_queue[p].push_back(page);
        item.pages_left++;
      end
    if (item.pages_left == 0)
      outstanding_data--;
  end else if (command.opcode != OP_MARK) begin
    fail($sformatf("command %0d has opcode %0d", index, command.opcode));
  end
  issued.push_back(item);
endtask

// Level senses leave the page bit unspecified, so it is not compared there
function automatic bit command_matches(command_t want, command_t seen);
  command_t masked;
  masked = seen;
  if (want.opcode == OP_SENSE)
    masked.page = want.page;
  return masked == want;
endfunction

task automatic flush_controller();
  for (int p = 0; p < 4; p++) begin
    stream_queue[p].delete();
    plane_reserved[p] = 0;
  end
  outstanding_data = 0;
  request_wait = 0;
  ac_ack <= 0;
endtask

// Give up the pages that were held back for ever
task automatic abandon_late_pages();
  issued_command item;
  for (int p = 0; p < 4; p++)
    for (int i = stream_queue[p].size() - 1; i >= 0; i--)
      if (stream_queue[p][i].late && stream_queue[p][i].position == 0) begin
        item = issued[stream_queue[p][i].command_index];
        item.pages_left--;
        if (item.pages_left == 0)
          outstanding_data--;
        stream_queue[p].delete(i);
      end
endtask

bit [47:0] held_command;

always @(posedge clk) begin
  bit request;
  bit [47:0] command;
  bit acknowledge;
  bit answer;
  longint tick;

  request = ac_req;
  command = ac_cmd;
  acknowledge = ac_ack;
  tick = cycle + 1;

  if (core_reset_active) begin
    ac_ack <= 0;
    request_previous <= 0;
    transfer_last_edge <= 0;
    if (request !== 1'b0 && core_outputs_settled)
      fail("ac_req not low during core reset");
  end else begin
    // check the handshake
    if (request !== 1'b0 && request !== 1'b1)
      fail("ac_req unknown");
    if (request && !request_previous)
      request_rise = tick;
    if (!request && request_previous)
      request_fall = tick;
    if (transfer_last_edge && (!request || command != held_command))
      fail("ac_req or ac_cmd changed on the edge after the transfer");
    if (request && request_previous && !transfer_last_edge && command != held_command)
      fail($sformatf("ac_cmd changed from %h to %h while ac_req was high", held_command, command));
    if (request && tick - transfer_edge_last == 2)
      fail("ac_req high on the second edge after a transfer");
    if (request)
      held_command = command;

    ac_ack <= 0;
    if (acknowledge && request && !transfer_last_edge) begin
      accept_command(command, tick);
      transfer_last_edge <= 1;
      transfer_edge_last = tick;
      for (int p = 0; p < 4; p++)
        plane_reserved[p] = 0;
      request_wait = 0;
    end else begin
      transfer_last_edge <= 0;
      if (request && !transfer_last_edge) begin
        if (request_wait == 0)
          request_delay = random_range(ack_delay_min, ack_delay_max);
        if (issued.size() == exact_ack_index)
          answer = tick + 1 == request_rise + exact_ack_edge;
        else
          answer = request_wait >= request_delay && issued.size() != refuse_index;
        if (answer && !hold_ack) begin
          ac_ack <= 1;
          for (int p = 0; p < 4; p++)
            if (command[47:44] != OP_MARK && command[40 + p])
              plane_reserved[p] = 1;
        end
        request_wait++;
      end else begin
        request_wait = 0;

        // a stray acknowledge while ac_req is low must be ignored
        if (!request && !hold_ack && random_range(1, 100) <= stray_ack_percent)
          ac_ack <= 1;
      end
    end
    request_previous <= request;
  end

  drive_streams();
end

// Full-load window of the workload run
// The window covers the first coarse sweep from its second page to its last, while every stream carries
// back-to-back pages. The idle power check and sign-off's power figure take the same window.
bit full_load = 0;
bit full_load_done = 0;
realtime full_load_start = 0;
realtime full_load_end = 0;
int full_load_command = -1;
bit [3:0] full_load_planes = 0;

function automatic bit sweep_page(int index, int step);
  return expected != null && index < expected.entry.size() && expected.entry[index].kind == KIND_SWEEP &&
         expected.entry[index].step == step;
endfunction

// Mark a stream's page of a command, and tell whether every stream has one
function automatic bit every_stream(int index, int plane);
  if (index != full_load_command) begin
    full_load_command = index;
    full_load_planes = 0;
  end
  full_load_planes[plane] = 1;
  return full_load_planes == 4'hF;
endfunction

// Open the window once every stream starts a sweep's second page
task automatic open_full_load(int index, int plane);
  if (full_load || full_load_done || !sweep_page(index, 1))
    return;
  if (every_stream(index, plane)) begin
    full_load = 1;
    full_load_start = $realtime;
    $display("%0t: full-load window opens at command %0d", $time, index);
  end
endtask

// Close it once every stream ends the sweep's last page
task automatic close_full_load(int index, int plane);
  if (!full_load || expected == null || index >= expected.entry.size() || expected.entry[index].kind != KIND_SWEEP)
    return;
  if (sweep_page(index + 1, expected.entry[index].step + 1))
    return;
  if (every_stream(index, plane)) begin
    full_load = 0;
    full_load_done = 1;
    full_load_end = $realtime;
    $display("%0t: full-load window closes at command %0d", $time, index);
  end
endtask

// Drive the four page streams. A word driven here is sampled on edge cycle + 2.
task automatic drive_streams();
  stream_page page;
  issued_command item;
  bit ready;
  for (int p = 0; p < 4; p++) begin
    // a page may be held before its last word
    ready = 0;
    if (!core_reset_active && stream_queue[p].size() > 0 && cycle + 2 >= stream_queue[p][0].earliest) begin
      page = stream_queue[p][0];
      ready = page.position < page.data.word.size() - 1 || cycle + 2 >= page.last_edge;
    end
    if (ready) begin
      if (page.position == 0) begin
        issued[page.command_index].first_word_edge[p] = cycle + 2;
        open_full_load(page.command_index, p);
      end
      pg_vld[p] <= 1;
      pg_col[p] <= page.data.column[page.position];
      pg_dat[p] <= page.data.word[page.position];
      page.position++;
      if (page.position == page.data.word.size()) begin
        item = issued[page.command_index];
        item.last_word_edge[p] = cycle + 2;
        if (cycle + 2 > item.page_end_edge)
          item.page_end_edge = cycle + 2;
        item.pages_left--;
        if (item.pages_left == 0)
          outstanding_data--;
        close_full_load(page.command_index, p);
        void'(stream_queue[p].pop_front());
      end
    end else if (customer_reads && !plane_busy(p)) begin
      pg_vld[p] <= 1;
      pg_col[p] <= 7'(customer_column[p]);
      pg_dat[p] <= customer_pool[(customer_index + 17 * p) % 61] ^ {16{32'(cycle)}};
      customer_column[p] = (customer_column[p] + 1) % 128;
      customer_words++;
    end else begin
      pg_vld[p] <= 0;
      pg_col[p] <= 0;
    end
  end
  customer_index = (customer_index + 1) % 61;
endtask

// Register ring

class ring_packet;
  bit [7:0] data[7];
  longint first_edge;
  bit mine;

  function bit same(ring_packet other);
    foreach (data[i])
      if (data[i] != other.data[i])
        return 0;
    return 1;
  endfunction

  function string text();
    return $sformatf("%h %h%h %h%h%h%h", data[0], data[1], data[2], data[3], data[4], data[5], data[6]);
  endfunction
endclass

ring_packet ring_send_queue[$];
longint access_first_edge = 0;
realtime access_first_time = 0;
ring_packet ring_expected[$];
ring_packet ring_current;
int ring_position = 0;
longint ring_send_from = 0;
bit [7:0] ring_out_bytes[7];
int ring_out_count = 0;
longint ring_out_first_edge = 0;
int ring_passed = 0;
int ring_foreign_sent = 0;

// Response mailbox for the one access in flight
bit access_pending = 0;
bit [15:0] access_address;
bit access_answered = 0;
bit access_bounced = 0;
bit access_dropped = 0;
bit [3:0] access_code;
bit [31:0] access_data;
longint access_answer_edge;

function automatic ring_packet make_packet(bit [3:0] node, bit [3:0] code, bit [15:0] address, bit [31:0] data);
  ring_packet packet;
  packet = new();
  packet.data[0] = {node, code};
  packet.data[1] = address[15:8];
  packet.data[2] = address[7:0];
  packet.data[3] = data[31:24];
  packet.data[4] = data[23:16];
  packet.data[5] = data[15:8];
  packet.data[6] = data[7:0];
  packet.mine = node == NODE && (code == CODE_WRITE || code == CODE_READ);
  return packet;
endfunction

// Drive ring_in
always @(posedge ring_clk) begin
  if (ring_reset_active || ring_cycle + 1 < ring_send_from) begin
    ring_in_vld <= 0;
    ring_current = null;
  end else begin
    if (ring_current == null && ring_send_queue.size() > 0 && ring_cycle + 1 >= ring_send_from) begin
      ring_current = ring_send_queue.pop_front();
      ring_position = 0;
      ring_current.first_edge = ring_cycle + 1;
      if (ring_current.mine) begin
        access_first_edge = ring_cycle + 1;
        access_first_time = $realtime + RING_PERIOD_NS;
      end
      ring_expected.push_back(ring_current);
    end
    if (ring_current != null) begin
      ring_in_vld <= 1;
      ring_in_dat <= ring_current.data[ring_position];
      ring_position++;
      if (ring_position == 7)
        ring_current = null;
    end else begin
      ring_in_vld <= 0;
      ring_in_dat <= 8'($urandom);
    end
  end
end

// Watch ring_out
always @(posedge ring_clk) begin
  bit valid;
  bit [7:0] value;
  valid = ring_out_vld;
  value = ring_out_dat;
  if (ring_reset_active) begin
    ring_out_count = 0;
  end else begin
    if (valid !== 1'b0 && valid !== 1'b1)
      fail("ring_out_vld unknown");
    if (valid === 1'b1) begin
      if (ring_out_count == 0)
        ring_out_first_edge = ring_cycle + 1;
      ring_out_bytes[ring_out_count] = value;
      ring_out_count++;
      if (ring_out_count == 7) begin
        ring_out_count = 0;
        take_packet();
      end
    end else if (ring_out_count != 0) begin
      fail($sformatf("ring_out packet broken after %0d bytes", ring_out_count));
      ring_out_count = 0;
    end
  end
end

task automatic take_packet();
  ring_packet packet;
  bit [3:0] node;
  bit [3:0] code;
  bit [15:0] address;
  packet = new();
  packet.data = ring_out_bytes;
  node = packet.data[0][7:4];
  code = packet.data[0][3:0];
  address = {packet.data[1], packet.data[2]};

  // responses of this node
  if (node == NODE && (code == CODE_WRITE_DONE || code == CODE_READ_DONE || code == CODE_ERROR)) begin
    if (!access_pending || access_answered)
      fail($sformatf("response without a request: %s", packet.text()));
    else if (address != access_address)
      fail($sformatf("response for %h while %h is pending", address, access_address));
    if ((code == CODE_ERROR || code == CODE_WRITE_DONE) && {packet.data[3], packet.data[4], packet.data[5], packet.data[6]} != 0)
      fail($sformatf("response data not zero: %s", packet.text()));
    access_code = code;
    access_data = {packet.data[3], packet.data[4], packet.data[5], packet.data[6]};
    access_answer_edge = ring_cycle + 1;
    access_answered = 1;
    return;
  end

  // packets passing through, in order, with requests for this node possibly taken out
  while (ring_expected.size() > 0 && ring_expected[0].mine && !ring_expected[0].same(packet))
    void'(ring_expected.pop_front());
  if (ring_expected.size() == 0) begin
    fail($sformatf("unexpected packet on ring_out: %s", packet.text()));
    return;
  end
  if (!ring_expected[0].same(packet)) begin
    fail($sformatf("packet %s passed as %s", ring_expected[0].text(), packet.text()));
    void'(ring_expected.pop_front());
    return;
  end
  if (ring_out_first_edge - ring_expected[0].first_edge > 9 || ring_out_first_edge - ring_expected[0].first_edge < 1)
    fail($sformatf("packet passed after %0d cycles", ring_out_first_edge - ring_expected[0].first_edge));
  if (ring_expected[0].mine)
    access_bounced = 1;
  void'(ring_expected.pop_front());
  ring_passed++;
endtask

// One access, repeated while the node is busy; code 0 when the response was lost to a ring reset.
// Tests post accesses to one server process, because every call of a task is expanded in place.
semaphore ring_lock = new(1);
bit server_request = 0;
bit server_done = 0;
bit server_write;
bit [15:0] server_address;
bit [31:0] server_data;
int server_limit;
bit [3:0] server_code;
bit [31:0] server_value;

task automatic ring_access(bit write, bit [15:0] address, bit [31:0] data, output bit [3:0] code,
                           output bit [31:0] value, input int limit = 400);
  ring_lock.get();
  server_write = write;
  server_address = address;
  server_data = data;
  server_limit = limit;
  server_done = 0;
  server_request = 1;
  while (!server_done)
    @(posedge ring_clk);
  server_request = 0;
  code = server_code;
  value = server_value;
  ring_lock.put();
endtask

initial forever begin
  ring_packet packet;
  int waited;
  while (!server_request || server_done)
    @(posedge ring_clk);
  server_code = CODE_NONE;
  server_value = 0;
  for (int attempt = 0; attempt < 20; attempt++) begin
    packet = make_packet(NODE, server_write ? CODE_WRITE : CODE_READ, server_address,
                         server_write ? server_data : 32'($urandom));
    access_address = server_address;
    access_answered = 0;
    access_bounced = 0;
    access_dropped = 0;
    access_pending = 1;
    ring_send_queue.push_back(packet);
    waited = 0;
    while (!access_answered && !access_bounced && !access_dropped && waited < server_limit) begin
      @(posedge ring_clk);
      waited++;
    end
    access_pending = 0;
    if (access_answered) begin
      server_code = access_code;
      server_value = access_data;
      break;
    end
    if (access_dropped)
      break;
    if (!access_bounced) begin
      fail($sformatf("no response to the access of %h", server_address));
      break;
    end
    repeat (4) @(posedge ring_clk);
  end
  server_done = 1;
end

task automatic read_register(bit [15:0] address, output bit [31:0] value);
  bit [3:0] code;
  ring_access(0, address, 0, code, value);
  if (code != CODE_READ_DONE)
    fail($sformatf("read of %h answered %h", address, code));
endtask

task automatic write_register(bit [15:0] address, bit [31:0] value);
  bit [3:0] code;
  bit [31:0] unused;
  ring_access(1, address, value, code, unused);
  if (code != CODE_WRITE_DONE)
    fail($sformatf("write of %h answered %h", address, code));
endtask

task automatic expect_register(bit [15:0] address, bit [31:0] want, string name);
  bit [31:0] value;
  read_register(address, value);
  if (value != want)
    fail($sformatf("%s reads %h, expected %h", name, value, want));
endtask

task automatic expect_code(bit write, bit [15:0] address, bit [31:0] data, bit [3:0] want, string what);
  bit [3:0] code;
  bit [31:0] value;
  ring_access(write, address, data, code, value);
  if (code != want)
    fail($sformatf("%s answered %h, expected %h", what, code, want));
endtask

// Packets for other nodes
bit foreign_on = 0;
int foreign_gap_max = 3;

initial begin
  ring_packet packet;
  forever begin
    @(posedge ring_clk);
    if (foreign_on && ring_send_queue.size() < 2) begin
      bit [3:0] node;
      node = 4'($urandom);
      if (node == NODE)
        node = 4'hA;
      packet = make_packet(node, 4'($urandom), 16'($urandom), $urandom);
      ring_send_queue.push_back(packet);
      ring_foreign_sent++;
      repeat (random_range(0, foreign_gap_max)) @(posedge ring_clk);
    end
  end
end

// Resets

int resets_mid_command = 0;

// Assert the core reset for the given time. The output registers load their cleared value together on the
// third edge after the fall, so the fourth edge is the first to sample ac_req and ac_cmd clear. The controller
// holds its acknowledge meanwhile, so a request that was high stays high until then.
task automatic pulse_core_reset(real length_ns);
  bit was_requesting;
  bit [47:0] command;
  int cleared;
  hold_ack = 1;
  #(0.7);
  was_requesting = ac_req === 1'b1;
  command = ac_cmd;
  if (was_requesting)
    resets_mid_command++;
  rst_n = 0;
  fork
    begin
      cleared = 0;
      for (int tick = 1; tick <= 6; tick++) begin
        @(posedge clk);
        if (cleared == 0 && ac_req === 1'b0)
          cleared = tick;
        if (was_requesting && tick < 4 && (ac_req !== 1'b1 || ac_cmd !== command))
          fail($sformatf("ac_req %b ac_cmd %h on edge %0d after rst_n fell, before the reset clears them", ac_req,
                         ac_cmd, tick));
        if (tick == 4 && (ac_req !== 1'b0 || ac_cmd !== '0))
          fail($sformatf("ac_req %b ac_cmd %h on the fourth edge after rst_n fell", ac_req, ac_cmd));
      end
      core_reset_active = 1;
      flush_controller();
    end
    #(length_ns);
  join
  #(1.3);
  rst_n = 1;
  flush_controller();
  core_reset_active = 0;
  hold_ack = 0;
endtask

task automatic pulse_ring_reset(real length_ns);
  bit was_valid;
  int cleared;
  #(0.9);
  was_valid = ring_out_vld === 1'b1;
  ring_rst_n = 0;
  fork
    begin
      cleared = 0;
      for (int tick = 1; tick <= 6; tick++) begin
        @(posedge ring_clk);
        if (tick == 2)
          ring_stop_side();
        if (cleared == 0 && ring_out_vld === 1'b0)
          cleared = tick;
        if (tick == 4 && (ring_out_vld !== 1'b0 || ring_out_dat !== '0))
          fail($sformatf("ring_out_vld %b ring_out_dat %h on the fourth edge after ring_rst_n fell", ring_out_vld,
                         ring_out_dat));
      end
      if (verbose)
        $display("%0t: ring_out_vld %s first sampled low on edge %0d", $time, was_valid ? "high" : "low", cleared);
    end
    #(length_ns);
  join

  // release between edges so that the edge count below is settled
  #(1.3);
  ring_rst_n = 1;
  ring_send_from = ring_cycle + 2;
  ring_reset_active = 0;
endtask

task automatic ring_stop_side();
  ring_reset_active = 1;
  foreign_on = 0;
  ring_expected.delete();
  ring_send_queue.delete();
  ring_current = null;
  if (access_pending && !access_answered)
    access_dropped = 1;
endtask

// Tests

int figure_page_cycles = 0;
int figure_retry_cycles = 0;
bit figures_measured = 0;

function automatic test_config_t base_config();
  test_config_t settings;
  settings.seed = 32'h5EED0001 ^ 32'(seed);
  settings.first_block = 20;
  settings.block_count = 1;
  settings.first_wordline = 3;
  settings.wordline_count = 1;
  settings.planes = 4'hF;
  settings.limit = 48;
  settings.sweep_start = 8'hC0;
  settings.stride_exp = 3;
  settings.steps = 12;
  settings.retry_max = 4;
  settings.retry_step = 8'd6;
  settings.timeout = 65535;
  settings.spare_exclude = 0;
  settings.margin = 0;
  settings.widen_start = 0;
  return settings;
endfunction

task automatic configure(test_config_t settings);
  write_register(ADDRESS_SEED, settings.seed);
  write_register(ADDRESS_BLOCKS, {5'b0, 11'(settings.block_count), 6'b0, 10'(settings.first_block)});
  write_register(ADDRESS_WORDLINES, {15'b0, 9'(settings.wordline_count), 8'(settings.first_wordline)});
  write_register(ADDRESS_PLANES, {28'b0, settings.planes});
  write_register(ADDRESS_LIMIT, {15'b0, settings.spare_exclude, 2'b0, 14'(settings.limit)});
  write_register(ADDRESS_SWEEP, {10'b0, 6'(settings.steps), 5'b0, 3'(settings.stride_exp), settings.sweep_start});
  write_register(ADDRESS_RETRY, {16'b0, settings.retry_step, 5'b0, 3'(settings.retry_max)});
  write_register(ADDRESS_TIMEOUT, {16'b0, 16'(settings.timeout)});
endtask

// Build the expected test and hand it to the controller
task automatic prepare(test_config_t settings, nand_array pages);
  array = pages;
  expected = new(LANES, settings, pages);
  expected.run();
  issued.delete();
  $display("%0t: %s: the model issues %0d commands and writes %0d log records", $time, test_name, expected.entry.size(),
           expected.log_table.size());
endtask

task automatic start_test();
  write_register(ADDRESS_CONTROL, 32'h1);
endtask

// Poll STATUS until done
task automatic wait_done(longint limit_cycles, output bit [31:0] status);
  longint start;
  start = cycle;
  forever begin
    repeat (400) @(posedge clk);
    read_register(ADDRESS_STATUS, status);
    if (status[1] && !status[0])
      break;
    if (cycle - start > limit_cycles) begin
      fail($sformatf("test not done after %0d cycles, status %h, %0d of %0d commands", limit_cycles, status,
                     issued.size(), expected.entry.size()));
      break;
    end
  end
endtask

// Compare the tables and registers with the model after a complete test
task automatic check_results(bit [31:0] status, bit read_all = 1);
  bit [31:0] value;
  bit [31:0] half;
  bit [63:0] record;
  int count;

  if (issued.size() != expected.entry.size())
    fail($sformatf("%0d commands issued, expected %0d", issued.size(), expected.entry.size()));
  if (status != expected.status_word())
    fail($sformatf("STATUS %h, expected %h", status, expected.status_word()));
  expect_register(ADDRESS_VALLEYS, expected.valleys_register(), "VALLEYS");
  expect_register(ADDRESS_LEAST_BIN, {13'b0, expected.least_bin}, "LEAST_BIN");
  expect_register(ADDRESS_BELOW_BIN, {13'b0, expected.below_bin}, "BELOW_BIN");
  expect_register(ADDRESS_ABOVE_BIN, {13'b0, expected.above_bin}, "ABOVE_BIN");
  expect_register(ADDRESS_PROGRESS, {12'b0, expected.progress}, "PROGRESS");
  expect_register(ADDRESS_LOG_COUNT, expected.log_table.size(), "LOG_COUNT");

  for (int lane = 0; lane < LANES; lane++) begin
    count = expected.page_count(lane);
    expect_register(ADDRESS_PAGE_COUNT + 16'(lane), count, $sformatf("PAGE_COUNT%0d", lane));
    if (read_all)
      for (int e = 0; e < count; e++)
        check_page_record(lane, e);
  end
  if (read_all)
    for (int e = 0; e < expected.log_table.size(); e++)
      check_log_record(e);
  if (read_all)
    check_step_tables();
  check_timing();
endtask

task automatic read_record(bit [15:0] address, output bit [63:0] record);
  bit [31:0] low;
  bit [31:0] high;
  read_register(address, low);
  read_register(address + 1, high);
  record = {high, low};
endtask

task automatic check_page_record(int lane, int e);
  bit [63:0] record;
  read_record(16'h2000 + 16'(1024 * lane) + 16'(2 * e), record);
  if (record != expected.page_table[lane][e].value)
    fail($sformatf("page table %0d record %0d is %h, expected %h", lane, e, record,
                   expected.page_table[lane][e].value));
endtask

task automatic check_log_record(int e);
  bit [63:0] record;
  read_record(16'h3000 + 16'(2 * e), record);
  if (record != expected.log_table[e].value)
    fail($sformatf("log record %0d is %h, expected %h", e, record, expected.log_table[e].value));
endtask

task automatic check_step_tables();
  bit [31:0] value;
  for (int lane = 0; lane < LANES; lane++)
    for (int address = 0; address < 256; address++)
      if (expected.step_known(lane, address)) begin
        read_register(16'h1000 + 16'(256 * lane) + 16'(address), value);
        if (value != {15'b0, expected.step_last(lane, address)})
          fail($sformatf("step table %0d entry %h is %h, expected %h", lane, address, value,
                         expected.step_last(lane, address)));
      end
endtask

// Edges from a first sweep's last word to the command that waited for the margin test, in command order
int margin_waits[$];

// Retry latency and page interval, measured at the ports
task automatic check_timing();
  int previous;
  int count;
  int worst_retry;
  int worst_page;
  int lane_plane;
  transcript_entry item;
  transcript_entry prior_entry;

  worst_retry = -1;
  worst_page = -1;
  previous = -1;
  margin_waits.delete();
  for (int i = 0; i < issued.size() && i < expected.entry.size(); i++) begin
    item = expected.entry[i];
    if (i > 0 && previous >= 0 && (item.decided || item.follows_decision || item.margin_wait > 0) &&
        issued[previous].page_end_edge > 0) begin
      count = int'(issued[i].rise_edge - issued[previous].page_end_edge);
      if (item.margin_wait > 0) begin
        margin_waits.push_back(count);
        if (count != item.margin_wait)
          fail($sformatf("command %0d first seen %0d edges after the last word of command %0d, expected %0d after the margin test",
                         i, count, previous, item.margin_wait));
      end else if (item.decided) begin
        if (count != 8)
          fail($sformatf("command %0d first seen %0d edges after the last word of command %0d, expected 8", i,
                         count, previous));
        if (item.kind == KIND_READ && count > worst_retry)
          worst_retry = count;
      end else if (count > 8) begin
        fail($sformatf("command %0d first seen %0d edges after the last word of command %0d", i, count, previous));
      end
    end
    if (item.is_data())
      previous = i;

    // page ends of back-to-back sweep senses on the first lane of the mask
    if (i > 1 && item.kind == KIND_SWEEP && item.step >= 2) begin
      prior_entry = expected.entry[i - 1];
      lane_plane = -1;
      for (int lane = LANES - 1; lane >= 0; lane--)
        if (item.lane_mask[lane])
          lane_plane = item.plane_of_lane[lane];
      if (lane_plane >= 0 && issued[i].last_word_edge[lane_plane] > 0 && issued[i - 1].last_word_edge[lane_plane] > 0) begin
        count = int'(issued[i].last_word_edge[lane_plane] - issued[i - 1].last_word_edge[lane_plane]);
        if (count > worst_page)
          worst_page = count;
      end
    end
  end
  if (worst_retry > figure_retry_cycles)
    figure_retry_cycles = worst_retry;
  if (worst_page > figure_page_cycles)
    figure_page_cycles = worst_page;
  figures_measured = 1;
  $display("%0t: %s: worst retry latency %0d, worst sweep page interval %0d", $time, test_name, worst_retry,
           worst_page);
endtask

// Sweep pages after the first of a level follow their predecessor with no idle cycle on every stream of the
// mask, and from the third on, each sense is acknowledged while the page before it streams
task automatic check_back_to_back();
  transcript_entry item;
  int plane;
  int joined[4];
  int overlapped[4];
  longint previous_last;

  joined = '{0, 0, 0, 0};
  overlapped = '{0, 0, 0, 0};
  for (int i = 1; i < issued.size() && i < expected.entry.size(); i++) begin
    item = expected.entry[i];
    if (item.kind != KIND_SWEEP || item.step < 1)
      continue;
    for (int lane = 0; lane < LANES; lane++) begin
      if (!item.lane_mask[lane])
        continue;
      plane = item.plane_of_lane[lane];
      previous_last = issued[i - 1].last_word_edge[plane];
      if (issued[i].first_word_edge[plane] != previous_last + 1)
        fail($sformatf("plane %0d: page of command %0d starts on edge %0d, the page before ended on edge %0d", plane,
                       i, issued[i].first_word_edge[plane], previous_last));
      else
        joined[plane]++;
      if (item.step >= 2) begin
        if (issued[i].transfer_edge <= issued[i - 1].first_word_edge[plane] || issued[i].transfer_edge >= previous_last)
          fail($sformatf("plane %0d: command %0d acknowledged on edge %0d, outside the page before (edges %0d to %0d)",
                         plane, i, issued[i].transfer_edge, issued[i - 1].first_word_edge[plane], previous_last));
        else
          overlapped[plane]++;
      end
    end
  end
  for (int p = 0; p < 4; p++)
    if (expected.config_value.planes[p] && (joined[p] == 0 || overlapped[p] == 0))
      fail($sformatf("plane %0d streamed no back-to-back pages", p));
  $display("%0t: %s: back-to-back pages per plane %p, acknowledged during the page before %p", $time, test_name,
           joined, overlapped);
endtask

// Counts written by earlier tests of this run
bit step_seen[4][256][bit [16:0]];

// Reads of the step tables while pages stream. Before the first write of an entry in this run its content is
// unknown, after it the entry holds one of the counts written there.
task automatic read_steps_during_traffic(int reads);
  bit [31:0] value;
  int lane;
  int address;
  bit found;
  bit written;
  longint asked;
  step_write write;
  for (int n = 0; n < reads; n++) begin
    lane = random_range(0, LANES - 1);
    address = {2'(random_range(0, 2)), 6'(random_range(0, expected.config_value.steps - 1))};
    asked = cycle;
    read_register(16'h1000 + 16'(256 * lane) + 16'(address), value);
    written = step_seen[lane][address].num() > 0;
    found = step_seen[lane][address].exists(value[16:0]) && value[31:17] == 0;
    foreach (expected.step_history[lane][address][k]) begin
      write = expected.step_history[lane][address][k];
      if (write.trigger < issued.size() && issued[write.trigger].page_end_edge > 0) begin
        if (issued[write.trigger].page_end_edge + 20 < asked)
          written = 1;
        if (value == {15'b0, write.value})
          found = 1;
      end
    end
    if (written && !found)
      fail($sformatf("step table %0d entry %h read %h during traffic, a count never written there", lane,
                     address, value));
    repeat (random_range(20, 200)) @(posedge clk);
  end
endtask

task automatic remember_steps();
  for (int lane = 0; lane < 4; lane++)
    for (int address = 0; address < 256; address++)
      foreach (expected.step_history[lane][address][k])
        step_seen[lane][address][expected.step_history[lane][address][k].value] = 1;
endtask

// Page-table reads next to record writes

// At each record write, read one half of an entry that the lane wrote before, for one writing lane in turn. The
// half read differs from the same half of the lane's previous read, so a read that returns stale data shows.
// The read is posted 40 edges before the triggering page ends, and the page's last word is then held until an
// edge counted from the read's first ring byte. On the base design the read reaches the table about 48 edges
// after that byte and the record is written 9 edges after the last word, so 39 edges put the read right after
// the write. The interface does not give either latency to the cycle, so the held edge steps through the nine
// edges around that one.
task automatic read_pages_at_records(longint limit_cycles);
  bit written_at[int];
  int entry_at[4][int];
  bit [63:0] previous[4];
  bit previous_known[4];
  bit [63:0] record;
  bit [31:0] value;
  transcript_entry item;
  int turn;
  int lane;
  int chosen;
  int entry;
  int half;
  int plane;
  int candidates[$];
  int step;
  longint deadline;
  longint natural_end;
  longint held_end;
  realtime first_byte;
  bit started;
  int reads[4];
  int late;

  reads = '{0, 0, 0, 0};
  late = 0;
  for (lane = 0; lane < LANES; lane++) begin
    previous_known[lane] = 0;
    foreach (expected.page_table[lane][e]) begin
      written_at[expected.page_table[lane][e].trigger] = 1;
      entry_at[lane][expected.page_table[lane][e].trigger] = e;
    end
  end
  deadline = cycle + limit_cycles;
  turn = 0;
  step = 0;

  foreach (written_at[trigger]) begin
    // take the next writing lane that has an earlier entry
    chosen = -1;
    for (int k = 0; k < LANES && chosen < 0; k++) begin
      lane = (turn + k) % LANES;
      if (entry_at[lane].exists(trigger) && entry_at[lane][trigger] > 0)
        chosen = lane;
    end
    if (chosen < 0)
      continue;
    turn = chosen + 1;

    // pick a half and an entry whose half differs from the previous read
    half = reads[chosen] % 2;
    for (int attempt = 0; attempt < 2; attempt++) begin
      candidates.delete();
      for (int e = 0; e < entry_at[chosen][trigger]; e++) begin
        record = expected.page_table[chosen][e].value;
        if (!previous_known[chosen] || record[32 * half +: 32] != previous[chosen][32 * half +: 32])
          candidates.push_back(e);
      end
      if (candidates.size() > 0)
        break;
      half = 1 - half;
    end
    if (candidates.size() == 0)
      continue;
    entry = candidates[random_range(0, candidates.size() - 1)];
    record = expected.page_table[chosen][entry].value;

    // wait until the trigger's pages stream on every plane of the mask
    item = expected.entry[trigger];
    do begin
      @(posedge clk);
      started = issued.size() > trigger;
      for (int k = 0; k < LANES && started; k++)
        if (item.lane_mask[k] && issued[trigger].first_word_edge[item.plane_of_lane[k]] < 0)
          started = 0;
      if (cycle > deadline) begin
        fail($sformatf("page %0d of the record writes never streamed", trigger));
        return;
      end
    end while (!started);
    natural_end = 0;
    for (int k = 0; k < LANES; k++) begin
      plane = item.plane_of_lane[k];
      if (item.lane_mask[k] && issued[trigger].first_word_edge[plane] + item.data[plane].word.size() - 1 > natural_end)
        natural_end = issued[trigger].first_word_edge[plane] + item.data[plane].word.size() - 1;
    end

    // post the read 40 edges before the pages end
    if (cycle + 40 > natural_end) begin
      late++;
      continue;
    end
    while (cycle + 40 < natural_end)
      @(posedge clk);
    first_byte = access_first_time;
    held_end = 0;
    fork
      read_register(16'h2000 + 16'(1024 * chosen) + 16'(2 * entry + half), value);
      begin
        // hold the last words from the edge that samples the first byte
        while (access_first_time == first_byte)
          @(posedge clk);
        while ($realtime < access_first_time)
          @(posedge clk);
        held_end = cycle + 1 + 39 + (step * 5) % 9 - 4;
        if (held_end < natural_end) begin
          late++;
        end else begin
          for (int k = 0; k < LANES; k++)
            if (item.lane_mask[k])
              foreach (stream_queue[item.plane_of_lane[k]][i])
                if (stream_queue[item.plane_of_lane[k]][i].command_index == trigger)
                  stream_queue[item.plane_of_lane[k]][i].last_edge = held_end;
        end
      end
    join
    step++;
    if (verbose)
      $display("%0t: lane %0d entry %0d half %0d read next to page %0d, last word held from edge %0d to %0d", $time,
               chosen, entry, half, trigger, natural_end, held_end);
    if (value != record[32 * half +: 32])
      fail($sformatf("page table %0d record %0d half %0d read %h next to a record write, expected %h", chosen,
                     entry, half, value, record[32 * half +: 32]));
    previous[chosen] = record;
    previous_known[chosen] = 1;
    reads[chosen]++;
  end
  $display("%0t: %s: page-table reads next to record writes %0d %0d %0d %0d by lane, %0d posted too late", $time,
           test_name, reads[0], reads[1], reads[2], reads[3], late);
endtask

// Run one test from configuration to checked results
task automatic full_test(test_config_t settings, nand_array pages, longint limit_cycles, bit read_all = 1,
                         int traffic_reads = 0, bit skip_hung = 0);
  bit [31:0] status;
  prepare(settings, pages);
  configure(settings);
  start_test();
  if (traffic_reads > 0)
    read_steps_during_traffic(traffic_reads);
  wait_done(limit_cycles, status);

  // Leave the tables of a test that never ended, which wait_done has reported, unread when asked
  if (skip_hung && status[0])
    return;
  check_results(status, read_all);
  remember_steps();
endtask

task automatic check_reset_values();
  expect_register(ADDRESS_ID, 32'h4C420001, "ID");
  expect_register(ADDRESS_CONTROL, 0, "CONTROL");
  expect_register(ADDRESS_STATUS, 0, "STATUS");
  expect_register(ADDRESS_SEED, 0, "SEED");
  expect_register(ADDRESS_BLOCKS, 0, "BLOCKS");
  expect_register(ADDRESS_WORDLINES, 0, "WORDLINES");
  expect_register(ADDRESS_PLANES, 32'hF, "PLANES");
  expect_register(ADDRESS_LIMIT, 0, "LIMIT");
  expect_register(ADDRESS_SWEEP, 0, "SWEEP");
  expect_register(ADDRESS_RETRY, 0, "RETRY");
  expect_register(ADDRESS_MARGIN, 0, "MARGIN");
  expect_register(ADDRESS_TIMEOUT, 32'hFFFF, "TIMEOUT");
  expect_register(ADDRESS_PROGRESS, 0, "PROGRESS");
  for (int lane = 0; lane < LANES; lane++)
    expect_register(ADDRESS_PAGE_COUNT + 16'(lane), 0, "PAGE_COUNT");
  expect_register(ADDRESS_LOG_COUNT, 0, "LOG_COUNT");
  expect_register(ADDRESS_VALLEYS, 0, "VALLEYS");
  expect_register(ADDRESS_LEAST_BIN, 0, "LEAST_BIN");
  expect_register(ADDRESS_BELOW_BIN, 0, "BELOW_BIN");
  expect_register(ADDRESS_ABOVE_BIN, 0, "ABOVE_BIN");
endtask

// Reset both domains from power-up
task automatic power_up(real length_ns);
  if (array == null)
    array = new(32'h5EED0001);
  rst_n = 0;
  ring_rst_n = 0;
  core_reset_active = 1;
  ring_reset_active = 1;
  // from power-up the outputs are arbitrary until the fourth edge after rst_n falls
  core_outputs_settled = 0;
  fork
    begin
      repeat (4) @(posedge clk);
      core_outputs_settled = 1;
    end
    #(length_ns);
  join
  rst_n = 1;
  ring_rst_n = 1;
  ring_send_from = ring_cycle + 2;
  flush_controller();
  core_reset_active = 0;
  ring_reset_active = 0;
endtask

`include "lampung_bist_tests.svh"

// Watchdog, a million core cycles for each pass
longint watchdog_cycles = 1000000 * PASSES;

initial begin
  void'($value$plusargs("watchdog_cycles=%d", watchdog_cycles));
  #(watchdog_cycles * core_period_ps() / 1000.0);
  $display("BENCH FAIL watchdog after %0d core cycles in %s", watchdog_cycles, test_name);
  $finish;
end

initial begin
  $timeformat(-9, 1, " ns", 12);
  void'($value$plusargs("test=%s", test_name));
  void'($value$plusargs("seed=%d", seed));
  verbose = $test$plusargs("verbose");
  void'($urandom(seed));
  run_named_test();
  if (figures_measured && test_name == "workload") begin
    $display("FIGURE page_cycles %0d", figure_page_cycles);
    $display("FIGURE retry_cycles %0d", figure_retry_cycles);
    if (full_load_done) begin
      $display("FIGURE full_load_start_ns %0d", longint'(full_load_start));
      $display("FIGURE full_load_end_ns %0d", longint'(full_load_end));
    end else begin
      $display("%0t: ERROR no full-load window in the workload", $time);
      errors++;
    end
  end
  $display("%0t: %s: %0d cycles, %0d ring packets passed, %0d customer words, %0d level senses with page 1",
           $time, test_name, cycle, ring_passed, customer_words, sense_page_ones);
  $display("%0t: %s: commands and their edges digest to %h", $time, test_name, command_digest);
  if (errors == 0)
    $display("BENCH PASS");
  else
    $display("BENCH FAIL %0d errors in %s", errors, test_name);
  $finish;
end
