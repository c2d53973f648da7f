--- a/rtl/lampung_bist.sv
+++ b/rtl/lampung_bist.sv
@@ -71,6 +71,8 @@
   logic [2:0]                  retry_max;
   logic [7:0]                  retry_step;
   logic [15:0]                 timeout;
+  logic [7:0]                  margin;
+  logic [7:0]                  widen_start;
 
   // ring handshake
   logic                        ring_request;
@@ -103,6 +105,7 @@
   logic [7:0]                  progress_wordline;
   logic [1:0]                  progress_pass;
   logic [23:0]                 valleys;
+  logic [2:0]                  valley_flags;
   logic [18:0]                 least_bin;
   logic [18:0]                 below_bin;
   logic [18:0]                 above_bin;
@@ -121,6 +124,7 @@
   logic [5:0]                  sense_step;
   logic [N_LANES-1:0]          rec_write;
   logic [23:0]                 rec_valleys;
+  logic [2:0]                  rec_flags;
   logic [2:0]                  rec_retries;
 
   // lane results
@@ -162,10 +166,15 @@
   logic [5:0]                  search_step;
   logic                        result_decides;
   logic                        result_bisects;
+  logic                        search_release;
+  logic                        search_resume;
+  logic                        one_outstanding;
+  logic                        search_stop;
   logic [7:0]                  bisect_offset;
   logic [7:0]                  valley_a;
   logic [7:0]                  valley_b;
   logic [7:0]                  valley_c;
+  logic [2:0]                  level_flags;
   logic                        log_page_write;
   logic                        log_block_write;
   logic [9:0]                  record_block;
@@ -312,6 +321,7 @@
     .page_count        (lane_rec_count),
     .log_count         (log_count),
     .valleys           (valleys),
+    .valley_flags      (valley_flags),
     .least_bin         (least_bin),
     .below_bin         (below_bin),
     .above_bin         (above_bin),
@@ -328,6 +338,8 @@
     .sweep_steps       (sweep_steps),
     .retry_max         (retry_max),
     .retry_step        (retry_step),
+    .margin            (margin),
+    .widen_start       (widen_start),
     .timeout           (timeout)
   );
 
@@ -407,6 +419,7 @@
       .protocol_seen   (lane_protocol_seen[L]),
       .rec_write       (rec_write[L]),
       .rec_valleys     (rec_valleys),
+      .rec_flags       (rec_flags),
       .rec_retries     (rec_retries),
       .rec_count       (lane_rec_count[L]),
       .rec_full        (lane_rec_full[L]),
@@ -474,6 +487,7 @@
     .progress_wordline (progress_wordline),
     .progress_pass     (progress_pass),
     .valleys           (valleys),
+    .valley_flags      (valley_flags),
     .lane_plane        (lane_plane),
     .lane_mask         (lane_mask),
     .lane_clear        (lane_clear),
@@ -487,6 +501,7 @@
     .sense_step        (sense_step),
     .rec_write         (rec_write),
     .rec_valleys       (rec_valleys),
+    .rec_flags         (rec_flags),
     .rec_retries       (rec_retries),
     .waiting           (lane_waiting),
     .word_seen         (lane_word_seen),
@@ -501,10 +516,14 @@
     .search_step       (search_step),
     .result_decides    (result_decides),
     .result_bisects    (result_bisects),
+    .search_release    (search_release),
+    .search_resume     (search_resume),
+    .one_outstanding   (one_outstanding),
     .bisect_offset     (bisect_offset),
     .valley_a          (valley_a),
     .valley_b          (valley_b),
     .valley_c          (valley_c),
+    .level_flags       (level_flags),
     .log_page_write    (log_page_write),
     .log_block_write   (log_block_write),
     .record_block      (record_block),
@@ -519,29 +538,41 @@
     .cmd_taken         (cmd_taken)
   );
 
+  // Stop the margin test with the engine
+  // An abort stops it at once. A time-out stops it when busy falls, which is before the shared clock
+  // stops and before any later test.
+  assign search_stop = abort_request || !busy;
+
   valley_search u_valley_search (
     .clk              (shared_clk),
     .rst_n            (core_reset_n),
     .sweep_start      (sweep_start),
     .sweep_stride_exp (sweep_stride_exp),
     .sweep_steps      (sweep_steps),
+    .margin           (margin),
+    .widen_start      (widen_start),
     .level_begin      (level_begin),
     .search_level     (search_level),
     .sense_taken      (sense_taken),
     .search_result    (search_result),
+    .search_resume    (search_resume),
+    .one_outstanding  (one_outstanding),
+    .search_stop      (search_stop),
     .sum_ones         (sum_ones),
     .sweep_remaining  (sweep_remaining),
     .sweep_offset     (sweep_offset),
     .search_step      (search_step),
     .result_decides   (result_decides),
     .result_bisects   (result_bisects),
+    .search_release   (search_release),
     .bisect_offset    (bisect_offset),
     .valley_a         (valley_a),
     .valley_b         (valley_b),
     .valley_c         (valley_c),
     .least_bin        (least_bin),
     .below_bin        (below_bin),
-    .above_bin        (above_bin)
+    .above_bin        (above_bin),
+    .level_flags      (level_flags)
   );
 
   log_writer #(
--- a/rtl/lane_record_writer.sv
+++ b/rtl/lane_record_writer.sv
@@ -14,6 +14,7 @@
   input  logic [13:0] page_worst_count,
   input  logic        rec_write,
   input  logic [23:0] rec_valleys,
+  input  logic [2:0]  rec_flags,
   input  logic [2:0]  rec_retries,
   output logic [9:0]  rec_count,
   output logic        rec_full,
@@ -91,9 +92,11 @@
   end
 
   // Write the record on the edge after the request
-  // The count has already moved on, so the record goes one entry below it.
+  // The count has already moved on, so the record goes one entry below it. The level flags are
+  // taken straight from the valley search, which holds them until the next word line's level A
+  // ends, long after the word line's last record.
   assign address = rec_count[8:0] - 9'd1;
-  assign data = {record_valleys, 3'd0, record_protocol, source_uncorrectable, record_retries, source_worst_index, source_worst_count, source_fails};
+  assign data = {record_valleys, rec_flags, record_protocol, source_uncorrectable, record_retries, source_worst_index, source_worst_count, source_fails};
   assign busy = rec_write || write;
 
 endmodule
--- a/rtl/plane_lane.sv
+++ b/rtl/plane_lane.sv
@@ -35,6 +35,7 @@
   output logic         protocol_seen,
   input  logic         rec_write,
   input  logic [23:0]  rec_valleys,
+  input  logic [2:0]   rec_flags,
   input  logic [2:0]   rec_retries,
   output logic [9:0]   rec_count,
   output logic         rec_full,
@@ -433,6 +434,7 @@
     .page_worst_count (worst_count),
     .rec_write        (rec_write),
     .rec_valleys      (rec_valleys),
+    .rec_flags        (rec_flags),
     .rec_retries      (rec_retries),
     .rec_count        (rec_count),
     .rec_full         (rec_full),
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -28,6 +28,7 @@
   input  logic [N_LANES-1:0][9:0]  page_count,
   input  logic [10:0]              log_count,
   input  logic [23:0]              valleys,
+  input  logic [2:0]               valley_flags,
   input  logic [18:0]              least_bin,
   input  logic [18:0]              below_bin,
   input  logic [18:0]              above_bin,
@@ -46,6 +47,8 @@
   output logic [5:0]               sweep_steps,
   output logic [2:0]               retry_max,
   output logic [7:0]               retry_step,
+  output logic [7:0]               margin,
+  output logic [7:0]               widen_start,
   output logic [15:0]              timeout
 );
 
@@ -147,6 +150,16 @@
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
+      margin <= '0;
+      widen_start <= '0;
+    end else if (write_enable && address == ADDRESS_MARGIN) begin
+      margin <= write_data[7:0];
+      widen_start <= write_data[15:8];
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
       timeout <= 16'hFFFF;
     end else if (write_enable && address == ADDRESS_TIMEOUT) begin
       timeout <= write_data[15:0];
@@ -229,6 +242,8 @@
       end
       ADDRESS_MARGIN: begin
         configuration = 1'b1;
+        read_data[7:0] = margin;
+        read_data[15:8] = widen_start;
       end
       ADDRESS_TIMEOUT: begin
         configuration = 1'b1;
@@ -244,6 +259,7 @@
       end
       ADDRESS_VALLEYS: begin
         read_data[23:0] = valleys;
+        read_data[26:24] = valley_flags;
       end
       ADDRESS_LEAST_BIN: begin
         read_data[18:0] = least_bin;
--- a/rtl/sequencer.sv
+++ b/rtl/sequencer.sv
@@ -30,6 +30,7 @@
   output logic [7:0]               progress_wordline,
   output logic [1:0]               progress_pass,
   output logic [23:0]              valleys,
+  output logic [2:0]               valley_flags,
 
   // lanes
   output logic [N_LANES-1:0][1:0]  lane_plane,
@@ -45,6 +46,7 @@
   output logic [5:0]               sense_step,
   output logic [N_LANES-1:0]       rec_write,
   output logic [23:0]              rec_valleys,
+  output logic [2:0]               rec_flags,
   output logic [2:0]               rec_retries,
   input  logic [N_LANES-1:0]       waiting,
   input  logic [N_LANES-1:0]       word_seen,
@@ -63,10 +65,14 @@
   input  logic [5:0]               search_step,
   input  logic                     result_decides,
   input  logic                     result_bisects,
+  input  logic                     search_release,
+  output logic                     search_resume,
+  output logic                     one_outstanding,
   input  logic [7:0]               bisect_offset,
   input  logic [7:0]               valley_a,
   input  logic [7:0]               valley_b,
   input  logic [7:0]               valley_c,
+  input  logic [2:0]               level_flags,
 
   // log writer
   output logic                     log_page_write,
@@ -210,7 +216,8 @@
   assign result = sum_valid && !stop_now && ((phase == PHASE_SEARCH) || (phase == PHASE_VERIFY));
   assign search_result = result && (phase == PHASE_SEARCH);
   assign decide = result && ((phase == PHASE_VERIFY) || result_decides);
-  assign search_decide = decide && (phase == PHASE_SEARCH);
+  assign search_resume = search_release && !stop_now && (phase == PHASE_SEARCH);
+  assign search_decide = (decide && (phase == PHASE_SEARCH)) || search_resume;
   assign verify_decide = decide && (phase == PHASE_VERIFY);
   assign retry = (sum_uncorrectable != '0) && (attempt < retry_max);
   assign page_final = verify_decide && !retry;
@@ -338,6 +345,7 @@
   assign level_begin = line_enter || (search_decide && !result_bisects && (level != 2'd2));
   assign search_level = level;
   assign sense_taken = taken && (phase == PHASE_SEARCH);
+  assign one_outstanding = outstanding == 2'd1;
 
   // Watch the controller and the page streams
   // The page count holds the number of the edge that the lanes report, so it restarts at 1. A page then
@@ -592,6 +600,7 @@
   end
 
   assign rec_valleys = {valley_a, valley_b, valley_c};
+  assign rec_flags = level_flags;
 
   // Progress and the last word line's valleys
   always_ff @(posedge clk or negedge rst_n) begin
@@ -600,6 +609,7 @@
       progress_wordline <= '0;
       progress_pass <= '0;
       valleys <= '0;
+      valley_flags <= '0;
       lane_clear <= 1'b0;
     end else begin
       lane_clear <= phase == PHASE_PREPARE;
@@ -614,6 +624,7 @@
       end
       if (line_final) begin
         valleys <= {valley_c, valley_b, valley_a};
+        valley_flags <= level_flags;
       end
     end
   end
--- a/rtl/valley_search.sv
+++ b/rtl/valley_search.sv
@@ -6,23 +6,30 @@
   input  logic [7:0]  sweep_start,
   input  logic [2:0]  sweep_stride_exp,
   input  logic [5:0]  sweep_steps,
+  input  logic [7:0]  margin,
+  input  logic [7:0]  widen_start,
   input  logic        level_begin,
   input  logic [1:0]  search_level,
   input  logic        sense_taken,
   input  logic        search_result,
+  input  logic        search_resume,
+  input  logic        one_outstanding,
+  input  logic        search_stop,
   input  logic [18:0] sum_ones,
   output logic        sweep_remaining,
   output logic [7:0]  sweep_offset,
   output logic [5:0]  search_step,
   output logic        result_decides,
   output logic        result_bisects,
+  output logic        search_release,
   output logic [7:0]  bisect_offset,
   output logic [7:0]  valley_a,
   output logic [7:0]  valley_b,
   output logic [7:0]  valley_c,
   output logic [18:0] least_bin,
   output logic [18:0] below_bin,
-  output logic [18:0] above_bin
+  output logic [18:0] above_bin,
+  output logic [2:0]  level_flags
 );
 
   logic [5:0]         step_count;
@@ -68,18 +75,54 @@
   logic [7:0]         bisect_valley;
   logic               store_valley;
   logic [7:0]         valley;
+  logic               margin_set;
+  logic               widened;
+  logic [2:0]         stride_exp;
+  logic [7:0]         stride_below;
+  logic               issue_last;
+  logic               issue_done;
+  logic               range_last;
+  logic               holding;
+  logic               decision;
+  logic               sweep_begins;
+  logic               waiting;
+  logic               test_start;
+  logic               test_run;
+  logic               test_end;
+  logic               test_done;
+  logic               test_side;
+  logic [4:0]         test_bit;
+  logic [4:0]         bin_index;
+  logic               test_last_bit;
+  logic               test_fails;
+  logic               neighbour_bit;
+  logic               least_bit;
+  logic               margin_bit;
+  logic               floor_bit;
+  logic               carry;
+  logic               carry_next;
+  logic               neighbour_ge;
+  logic               ge_next;
+  logic               neighbour_ones;
+  logic               ones_next;
+  logic               side_fails;
+  logic               can_widen;
+  logic               restart;
 
   // Sweep geometry
   // Fewer than two steps would give no histogram, so the sweep takes at least two.
   assign step_count = (sweep_steps < 6'd2) ? 6'd2 : sweep_steps;
-  assign stride = 8'd1 << sweep_stride_exp;
+  // A widened sweep doubles the stride, also for its bisection.
+  assign stride_exp = sweep_stride_exp + {2'b00, widened};
+  assign stride = 8'd1 << stride_exp;
   assign half_first = stride >> 1;
+  assign stride_below = stride - 8'd1;
 
   // Issue side of the sweep
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       issue_step <= '0;
-    end else if (level_begin) begin
+    end else if (level_begin || restart) begin
       issue_step <= '0;
     end else if (sense_taken && !bisecting) begin
       issue_step <= issue_step + 6'd1;
@@ -87,22 +130,46 @@
   end
 
   always_ff @(posedge clk) begin
-    if (level_begin) begin
+    if (restart) begin
+      issue_offset <= widen_start;
+    end else if (level_begin) begin
       issue_offset <= sweep_start;
     end else if (sense_taken && !bisecting) begin
       issue_offset <= issue_offset + stride;
     end
   end
 
-  assign sweep_remaining = !bisecting && (issue_step < step_count);
+  // End a sweep with a margin at its last offset at or below +127
+  // In offset binary, o + 2^e passes +127 exactly when bits 7 to e of o are all ones.
+  assign issue_last = &({~issue_offset[7], issue_offset[6:0]} | stride_below);
+
+  // A new sweep clears the end by its zero step count, since level_begin comes too late in the cycle.
+  // The level's first sense is then still in flight, so no sweep sense is lost. A stop clears it as
+  // well, because the first sense of the next test is issued from the sweep and not by a decision.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      issue_done <= 1'b0;
+    end else if (sense_taken && !bisecting && margin_set && issue_last) begin
+      issue_done <= 1'b1;
+    end else if (restart || search_stop || (issue_step == 6'd0)) begin
+      issue_done <= 1'b0;
+    end
+  end
+
+  assign sweep_remaining = !bisecting && (issue_step < step_count) && !issue_done;
   assign sweep_offset = issue_offset;
   assign search_step = bisecting ? {3'b110, bisect_count} : issue_step;
 
   // Classify the next result
+  // A sweep that ended at +127 ends with the result of its last sense, and the first sweep with a
+  // margin decides only after the margin test, through search_resume.
   assign first_bin = result_step == 6'd1;
-  assign sweep_last = result_step == (step_count - 6'd1);
-  assign result_decides = bisecting || sweep_last;
-  assign result_bisects = bisecting ? ({1'b0, bisect_count} < ({1'b0, sweep_stride_exp} - 4'd1)) : (sweep_stride_exp != 3'd0);
+  assign range_last = margin_set && issue_done && one_outstanding;
+  assign sweep_last = (result_step == (step_count - 6'd1)) || range_last;
+  assign holding = margin_set && !widened;
+  assign result_decides = bisecting || (sweep_last && !holding);
+  assign decision = (search_result && result_decides) || search_resume;
+  assign result_bisects = bisecting ? ({1'b0, bisect_count} < ({1'b0, stride_exp} - 4'd1)) : (stride_exp != 3'd0);
 
   // Test the sweep bin against the least so far
   // The least bin is the smaller of the least before the previous result and the previous bin, so the
@@ -158,31 +225,43 @@
       bisecting <= 1'b0;
       bisect_count <= '0;
       right_pending <= 1'b0;
-    end else if (level_begin) begin
+    end else if (level_begin || restart) begin
       result_step <= '0;
       bisecting <= 1'b0;
       bisect_count <= '0;
       right_pending <= 1'b0;
-    end else if (search_result && bisecting) begin
-      bisect_count <= bisect_count + 3'd1;
-      bisecting <= result_bisects;
-    end else if (search_result) begin
-      result_step <= result_step + 6'd1;
-      if (result_step != 6'd0) begin
-        right_pending <= new_minimum;
+    end else begin
+      if (search_result && !bisecting) begin
+        result_step <= result_step + 6'd1;
+        if (result_step != 6'd0) begin
+          right_pending <= new_minimum;
+        end
       end
-      if (sweep_last) begin
+      if (decision && bisecting) begin
+        bisect_count <= bisect_count + 3'd1;
+        bisecting <= result_bisects;
+      end else if (decision) begin
         bisecting <= result_bisects;
         bisect_count <= '0;
       end
     end
   end
 
+  // Hold each sweep's start until its first result, and the low offset while the test runs
+  // The start replaces the base's start less a stride, which the widened stride would spoil after a
+  // widened level. In the wait both candidates give the first bisection offset, whatever the sum does.
+  assign sweep_begins = !bisecting && (result_step == 6'd0);
+  assign waiting = test_run && !widened;
+
   always_ff @(posedge clk) begin
-    if (level_begin) begin
-      previous_offset <= sweep_start - stride;
+    if (sweep_begins) begin
+      previous_offset <= widened ? widen_start : sweep_start;
+    end else if (waiting) begin
+      previous_offset <= low_offset;
     end else if (search_result && !bisecting) begin
       previous_offset <= previous_offset + stride;
+    end
+    if (!level_begin && search_result && !bisecting) begin
       sum_previous <= sum_ones;
     end
   end
@@ -222,9 +301,9 @@
         sum_low <= sum_ones;
       end
     end
-    if (search_result && !bisecting && sweep_last) begin
+    if (decision && !bisecting) begin
       half <= half_first;
-    end else if (search_result && bisecting) begin
+    end else if (decision) begin
       half <= half >> 1;
     end
   end
@@ -232,7 +311,7 @@
   // Store the valley of the level
   assign sweep_valley = new_minimum ? previous_offset : low_offset;
   assign bisect_valley = high_side ? low_offset : mid_offset;
-  assign store_valley = search_result && result_decides && !result_bisects;
+  assign store_valley = decision && !result_bisects;
   assign valley = bisecting ? bisect_valley : sweep_valley;
 
   always_ff @(posedge clk) begin
@@ -251,4 +330,105 @@
   assign below_bin = bin_left;
   assign above_bin = bin_right;
 
+  // Register the margin's enable
+  // MARGIN changes only while the engine is idle, so the register's cycle is never seen.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      margin_set <= 1'b0;
+    end else begin
+      margin_set <= margin != 8'd0;
+    end
+  end
+
+  // Margin test on the registered bins
+  // A stop or a level's start ends the test, and a test end in the stop's first cycle is dropped, so
+  // that no release, restart or flag of a stopped test acts later.
+  // Bit-serial from bit 0, on the lower neighbour and then the upper one: a neighbour passes when it
+  // is at least bin_min + MARGIN. A missing neighbour is all ones, which no bin reaches, and fails.
+  assign test_start = search_result && !bisecting && sweep_last && margin_set;
+  assign test_last_bit = test_bit == 5'd18;
+  // Bits 16 to 18 form the last group of four, whose fourth entry repeats bit 18, so the index
+  // never passes the bins' width.
+  assign bin_index = test_bit[4] ? {3'b100, (test_bit[1:0] == 2'd3) ? 2'd2 : test_bit[1:0]} : {1'b0, test_bit[3:0]};
+  assign neighbour_bit = test_side ? bin_right[bin_index] : bin_left[bin_index];
+  assign least_bit = bin_min[bin_index];
+  assign margin_bit = (test_bit < 5'd8) && margin[test_bit[2:0]];
+  assign floor_bit = least_bit ^ margin_bit ^ carry;
+  assign carry_next = (least_bit && margin_bit) || (carry && (least_bit || margin_bit));
+  assign ge_next = (neighbour_bit && !floor_bit) || (!(neighbour_bit ^ floor_bit) && neighbour_ge);
+  assign ones_next = neighbour_ones && neighbour_bit;
+  assign side_fails = !ge_next || carry_next || ones_next;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      test_run <= 1'b0;
+      test_end <= 1'b0;
+      test_side <= 1'b0;
+      test_bit <= '0;
+    end else begin
+      test_end <= test_run && test_side && test_last_bit && !level_begin && !search_stop;
+      if (test_start) begin
+        test_run <= 1'b1;
+        test_side <= 1'b0;
+        test_bit <= '0;
+      end else if (test_run && test_last_bit) begin
+        test_run <= !test_side;
+        test_side <= 1'b1;
+        test_bit <= '0;
+      end else begin
+        test_bit <= test_bit + 5'd1;
+      end
+      if (level_begin || search_stop) begin
+        test_run <= 1'b0;
+      end
+    end
+  end
+
+  // The bit count and the compare run on between tests, since each side starts them afresh.
+  always_ff @(posedge clk) begin
+    if (test_start || (test_run && test_last_bit)) begin
+      carry <= 1'b0;
+      neighbour_ge <= 1'b1;
+      neighbour_ones <= 1'b1;
+    end else begin
+      carry <= carry_next;
+      neighbour_ge <= ge_next;
+      neighbour_ones <= ones_next;
+    end
+    if (test_run && test_last_bit) begin
+      test_fails <= side_fails || (test_side && test_fails);
+    end
+  end
+
+  // Decide after the first sweep: bisect, or widen once when the widened sweep has two offsets
+  // The widened sweep's test only flags the level, since its bisection has already begun. The release
+  // also needs the search out of bisection, which the held decision always is, so that the decision
+  // never meets a bisection result.
+  assign can_widen = !(&({~widen_start[7], widen_start[6:0]} | {stride_below[6:0], 1'b1}));
+  assign test_done = test_end && !search_stop;
+  assign search_release = test_done && !widened && !bisecting && (!test_fails || !can_widen);
+  assign restart = test_done && !widened && test_fails && can_widen;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      widened <= 1'b0;
+    end else if (level_begin || search_stop) begin
+      widened <= 1'b0;
+    end else if (restart) begin
+      widened <= 1'b1;
+    end
+  end
+
+  // Flag each level whose last test failed
+  // Each level ends one test that flags it, in the order A, B, C, so the flags shift in.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      level_flags <= '0;
+    end else if (!margin_set) begin
+      level_flags <= '0;
+    end else if (test_done && !restart) begin
+      level_flags <= {test_fails, level_flags[2:1]};
+    end
+  end
+
 endmodule
