// Activity window for the idle power check

`timescale 1ns/1ps

module idle_power_window;
  lampung_bist_tb bench ();

  string test_name = "workload";
  string activity_file = "activity.saif";
  int settle_cycles = 200;
  int idle_cycles = 4000;
  longint cycle = 0;
  longint start_cycle;
  realtime start_time;
  longint customer_words = 0;
  longint ring_bytes = 0;
  longint requests = 0;
  bit counting = 0;
  bit request_previous = 0;

  always @(posedge bench.clk) begin
    cycle++;
    if (counting) begin
      for (int p = 0; p < 4; p++)
        if (bench.pg_vld[p])
          customer_words++;
      if (bench.ac_req && !request_previous)
        requests++;
    end
    request_previous = bench.ac_req;
  end

  always @(posedge bench.ring_clk)
    if (counting && bench.ring_in_vld)
      ring_bytes++;

  task automatic stop(string verdict);
    $display("POWER %s", verdict);
    $finish;
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("activity=%s", activity_file));
    void'($value$plusargs("idle_cycles=%d", idle_cycles));

    // Open the window
    // The workload window is the bench's full-load window, in which every stream carries back-to-back sweep
    // pages; sign-off's power figure takes the same one. The idle window opens once the resets have settled.
    if (test_name == "workload") begin
      @(posedge bench.full_load);
    end else if (test_name == "idle") begin
      @(posedge bench.rst_n);
      repeat (settle_cycles) @(posedge bench.clk);
    end else begin
      stop($sformatf("FAIL no activity window for run %s", test_name));
    end
    start_time = $realtime;
    start_cycle = cycle;
    counting = 1;
    $display("POWER WINDOW START %0.0f ps, cycle %0d", start_time * 1000.0, start_cycle);
    $dumpfile(activity_file);
    $dumpvars(0, bench.dut);

    // Close the window
    if (test_name == "workload") begin
      @(negedge bench.full_load);
    end else begin
      repeat (idle_cycles) @(posedge bench.clk);
      if (!bench.foreign_on)
        stop("FAIL the idle window outlasts the ring traffic");
    end
    counting = 0;
    $display("POWER WINDOW END %0.0f ps, cycle %0d", $realtime * 1000.0, cycle);
    $display("POWER WINDOW %s: %0d cycles, %0d page words, %0d ring bytes, %0d requests, %0d bench errors",
             test_name, cycle - start_cycle, customer_words, ring_bytes, requests, bench.errors);

    // Check the traffic that the window saw
    if (bench.errors != 0)
      stop("FAIL the bench reported errors before the window closed");
    if (test_name == "workload" && requests == 0)
      stop("FAIL no sense request in the full-load window");
    if (test_name == "idle" && requests != 0)
      stop("FAIL the engine issued requests in the idle window");
    if (test_name == "idle" && (customer_words == 0 || ring_bytes == 0))
      stop("FAIL the idle window carries no customer reads or ring packets");
    stop("PASS window");
  end
endmodule
