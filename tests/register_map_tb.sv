// Register map against the RTL

`timescale 1ns/1ps

module register_map_tb;
  localparam logic [3:0] NODE = 4'h5;
  localparam logic [3:0] WRITE = 4'h1;
  localparam logic [3:0] READ = 4'h2;
  localparam logic [3:0] WRITE_DONE = 4'h8;
  localparam logic [3:0] READ_DONE = 4'h9;
  localparam logic [3:0] ERROR = 4'hC;
  localparam int REGISTER_SPACE = 64;

  logic clk = 0;
  logic ring_clk = 0;
  logic rst_n = 0;
  logic ring_rst_n = 0;
  logic ac_req;
  logic [47:0] ac_cmd;
  logic ring_in_vld = 0;
  logic [7:0] ring_in_dat = 0;
  logic ring_out_vld;
  logic [7:0] ring_out_dat;
  logic [23:0] scan_out;

  // Rows of the map: one a register, one a table window
  typedef struct {
    int unsigned address;
    int unsigned words;
    string name;
    string access;
    logic [31:0] reset;
    logic [31:0] fields;
  } entry_t;
  entry_t registers[$];
  entry_t windows[$];
  int errors = 0;
  int accesses = 0;

  always #4.0 clk = ~clk;

  initial begin
    #3.7;
    forever #25.0 ring_clk = ~ring_clk;
  end

  lampung_bist dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .pg0_vld(1'b0),
    .pg0_col(7'd0),
    .pg0_dat(512'd0),
    .pg1_vld(1'b0),
    .pg1_col(7'd0),
    .pg1_dat(512'd0),
    .pg2_vld(1'b0),
    .pg2_col(7'd0),
    .pg2_dat(512'd0),
    .pg3_vld(1'b0),
    .pg3_col(7'd0),
    .pg3_dat(512'd0),
    .ac_req(ac_req),
    .ac_cmd(ac_cmd),
    .ac_ack(1'b0),
    .ring_in_vld(ring_in_vld),
    .ring_in_dat(ring_in_dat),
    .ring_out_vld(ring_out_vld),
    .ring_out_dat(ring_out_dat),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(24'b0),
    .scan_out(scan_out)
  );

  // Collect the bytes that leave the node
  logic [7:0] received[$];

  always @(posedge ring_clk)
    if (ring_out_vld)
      received.push_back(ring_out_dat);

  task automatic fail(string message);
    $display("MISMATCH %s", message);
    errors++;
  endtask

  // Send one request and wait for its response
  task automatic access(input logic [3:0] code, input logic [15:0] address, input logic [31:0] data,
                        output logic [3:0] response, output logic [31:0] read_data);
    logic [7:0] packet[7];
    int waited;
    packet = '{{NODE, code}, address[15:8], address[7:0], data[31:24], data[23:16], data[15:8], data[7:0]};
    foreach (packet[i]) begin
      @(negedge ring_clk);
      ring_in_vld = 1;
      ring_in_dat = packet[i];
    end
    @(negedge ring_clk);
    ring_in_vld = 0;
    waited = 0;
    while (received.size() < 7) begin
      @(negedge ring_clk);
      if (++waited > 400) $fatal(1, "REGISTER MAP FAIL: no response to 0x%04h", address);
    end
    if (received[0][7:4] != NODE || {received[1], received[2]} != address)
      fail($sformatf("response header %02h address %02h%02h to a request for 0x%04h", received[0], received[1],
                     received[2], address));
    response = received[0][3:0];
    read_data = {received[3], received[4], received[5], received[6]};
    repeat (7) void'(received.pop_front());
    accesses++;
  endtask

  task automatic expect_read(string name, int unsigned address, logic [31:0] expected);
    logic [3:0] response;
    logic [31:0] data;
    access(READ, 16'(address), 32'd0, response, data);
    if (response != READ_DONE)
      fail($sformatf("%s at 0x%04h: read answered %h, not read done", name, address, response));
    else if (data !== expected)
      fail($sformatf("%s at 0x%04h reads 0x%08h, the map gives 0x%08h", name, address, data, expected));
  endtask

  task automatic expect_response(string name, logic [3:0] code, int unsigned address, logic [31:0] data,
                                 logic [3:0] expected);
    logic [3:0] response;
    logic [31:0] ignored;
    access(code, 16'(address), data, response, ignored);
    if (response != expected)
      fail($sformatf("%s at 0x%04h: %s answered %h, expected %h", name, address, code == WRITE ? "write" : "read",
                     response, expected));
  endtask

  // Split a line at its commas
  function automatic void split(string line, ref string cells[$]);
    int start = 0;
    cells.delete();
    for (int i = 0; i <= line.len(); i++)
      if (i == line.len() || line[i] == "," || line[i] == "\n") begin
        cells.push_back(line.substr(start, i - 1));
        if (i < line.len() && line[i] == "\n") break;
        start = i + 1;
      end
  endfunction

  // Read the map into registers and windows
  task automatic read_map(string path);
    int file;
    string line;
    string cells[$];
    entry_t entry;
    int high;
    int low;
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "REGISTER MAP FAIL: cannot open %s", path);
    while ($fgets(line, file)) begin
      if (line.len() == 0 || line[0] == "#" || line.substr(0, 6) == "address") continue;
      split(line, cells);
      if (cells.size() != 7) $fatal(1, "REGISTER MAP FAIL: cannot read the line %s", line);
      entry.address = cells[0].substr(2, cells[0].len() - 1).atohex();
      entry.words = cells[1].atoi();
      entry.name = cells[2];
      entry.access = cells[3];
      entry.reset = entry.words == 1 ? cells[4].substr(2, cells[4].len() - 1).atohex() : 0;
      entry.fields = 0;
      if (entry.words != 1) begin
        windows.push_back(entry);
        continue;
      end
      if (registers.size() == 0 || registers[registers.size() - 1].name != entry.name)
        registers.push_back(entry);
      if (cells[6] != "-") begin
        if ($sscanf(cells[6], "%d:%d", high, low) != 2) low = high;
        entry = registers.pop_back();
        for (int b = low; b <= high; b++) entry.fields[b] = 1'b1;
        registers.push_back(entry);
      end
    end
    $fclose(file);
    if (registers.size() == 0) $fatal(1, "REGISTER MAP FAIL: no register in %s", path);
    $display("read %0d registers and %0d table windows from %s", registers.size(), windows.size(), path);
  endtask

  function automatic bit in_map(int unsigned address);
    foreach (registers[i]) if (registers[i].address == address) return 1;
    foreach (windows[i]) if (address >= windows[i].address && address < windows[i].address + windows[i].words) return 1;
    return 0;
  endfunction

  initial begin
    string path;
    if (!$value$plusargs("map=%s", path)) $fatal(1, "REGISTER MAP FAIL: give +map=FILE");
    read_map(path);

    // Reset both domains
    repeat (10) @(posedge ring_clk);
    rst_n = 1;
    ring_rst_n = 1;
    repeat (10) @(posedge ring_clk);

    // Read every register's reset value
    $display("reading reset values");
    foreach (registers[i])
      expect_read(registers[i].name, registers[i].address, registers[i].access == "W" ? 32'd0 : registers[i].reset);

    // Write ones to every register, read back its writable bits, then restore it
    $display("writing every register");
    foreach (registers[i]) begin
      entry_t register;
      register = registers[i];
      if (register.access == "RW") begin
        expect_response(register.name, WRITE, register.address, '1, WRITE_DONE);
        expect_read(register.name, register.address, register.fields);
        expect_response(register.name, WRITE, register.address, register.reset, WRITE_DONE);
        expect_read(register.name, register.address, register.reset);
      end else if (register.access == "W") begin
        expect_response(register.name, WRITE, register.address, 32'd0, WRITE_DONE);
        expect_read(register.name, register.address, 32'd0);
      end else begin
        expect_response(register.name, WRITE, register.address, '1, ERROR);
        expect_read(register.name, register.address, register.reset);
      end
    end

    // Expect an error from every register address that the map leaves out
    $display("reading unmapped register addresses");
    for (int unsigned address = 0; address < REGISTER_SPACE; address++)
      if (!in_map(address))
        expect_response("unmapped address", READ, address, 32'd0, ERROR);

    // Read the ends of each table window, and the word after it
    $display("reading the table windows");
    foreach (windows[i]) begin
      int unsigned last;
      last = windows[i].address + windows[i].words - 1;
      expect_response(windows[i].name, READ, windows[i].address, 32'd0, READ_DONE);
      expect_response(windows[i].name, READ, last, 32'd0, READ_DONE);
      expect_response(windows[i].name, WRITE, windows[i].address, 32'd0, ERROR);
      if (!in_map(last + 1))
        expect_response({windows[i].name, " end"}, READ, last + 1, 32'd0, ERROR);
    end

    if (errors == 0)
      $display("REGISTER MAP PASS: %0d registers and %0d table windows in %0d accesses", registers.size(),
               windows.size(), accesses);
    else begin
      $display("REGISTER MAP FAIL: %0d mismatches in %0d accesses", errors, accesses);
      $fatal(1);
    end
    $finish;
  end

endmodule
