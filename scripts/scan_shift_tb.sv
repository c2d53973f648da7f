// Scan shift test of the routed netlist

module scan_shift_tb;

  localparam int CHAINS = 24;
  localparam int MAX_LENGTH = 1024;
  localparam int EXTRA_CYCLES = 64;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic ac_req;
  logic [47:0] ac_cmd;
  logic ring_out_vld;
  logic [7:0] ring_out_dat;

  int lengths [CHAINS];
  logic [MAX_LENGTH + EXTRA_CYCLES - 1:0] pattern [CHAINS];
  int errors [CHAINS];
  int compared [CHAINS];
  int total_errors = 0;

  lampung_bist dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .ring_clk     (ring_clk),
    .ring_rst_n   (1'b1),
    .pg0_vld      (1'b0),
    .pg0_col      ('0),
    .pg0_dat      ('0),
    .pg1_vld      (1'b0),
    .pg1_col      ('0),
    .pg1_dat      ('0),
    .pg2_vld      (1'b0),
    .pg2_col      ('0),
    .pg2_dat      ('0),
    .pg3_vld      (1'b0),
    .pg3_col      ('0),
    .pg3_dat      ('0),
    .ac_ack       (1'b0),
    .ac_req       (ac_req),
    .ac_cmd       (ac_cmd),
    .ring_in_vld  (1'b0),
    .ring_in_dat  ('0),
    .ring_out_vld (ring_out_vld),
    .ring_out_dat (ring_out_dat),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Read the chain lengths that stitching recorded
  initial begin
    string file_name;
    int file;
    int chain;
    int length;
    string domain;
    string first;
    string last;
    string word;
    if (!$value$plusargs("chains=%s", file_name)) begin
      $fatal(1, "SCAN FAIL no +chains=FILE given");
    end
    foreach (lengths[k]) lengths[k] = 0;
    file = $fopen(file_name, "r");
    if (file == 0) begin
      $fatal(1, "SCAN FAIL cannot read %s", file_name);
    end
    while ($fscanf(file, "%s %d %d %s %s %s\n", word, chain, length, domain, first, last) == 6) begin
      if (chain >= 0 && chain < CHAINS) lengths[chain] = length;
    end
    $fclose(file);
  end

  // Shift a random pattern through every chain at 25 MHz
  initial begin
    int cycles;
    int longest;
    #1;
    longest = 0;
    foreach (lengths[k]) begin
      if (lengths[k] <= 0 || lengths[k] > MAX_LENGTH) begin
        $fatal(1, "SCAN FAIL chain %0d has length %0d", k, lengths[k]);
      end
      if (lengths[k] > longest) longest = lengths[k];
      errors[k] = 0;
      compared[k] = 0;
      for (int bit_index = 0; bit_index < MAX_LENGTH + EXTRA_CYCLES; bit_index++) pattern[k][bit_index] = 1'($urandom);
    end
    cycles = longest + EXTRA_CYCLES;
    $display("shifting %0d cycles through %0d chains, longest %0d", cycles, CHAINS, longest);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      foreach (scan_in[k]) scan_in[k] = pattern[k][cycle];
      #10;
      clk = 1'b1;
      ring_clk = 1'b1;
      #10;
      // Compare each output with the bit that entered its chain length cycles before
      foreach (scan_out[k]) begin
        if (cycle - lengths[k] + 1 >= 0) begin
          compared[k]++;
          if (scan_out[k] !== pattern[k][cycle - lengths[k] + 1]) errors[k]++;
        end
      end
      clk = 1'b0;
      ring_clk = 1'b0;
      #20;
    end

    foreach (errors[k]) begin
      $display("chain %2d: length %4d, %4d bits compared, %4d errors", k, lengths[k], compared[k], errors[k]);
      if (errors[k] != 0 || compared[k] < EXTRA_CYCLES) total_errors++;
    end
    if (total_errors != 0) $fatal(1, "SCAN FAIL %0d chains do not shift", total_errors);
    $display("SCAN PASS all %0d chains shift", CHAINS);
    $finish;
  end

endmodule
