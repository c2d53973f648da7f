--- a/rtl/lampung_bist.sv
+++ b/rtl/lampung_bist.sv
@@ -71,6 +71,7 @@
   logic [2:0]                  retry_max;
   logic [7:0]                  retry_step;
   logic [15:0]                 timeout;
+  logic [7:0]                  margin;
 
   // ring handshake
   logic                        ring_request;
@@ -103,6 +104,7 @@
   logic [7:0]                  progress_wordline;
   logic [1:0]                  progress_pass;
   logic [23:0]                 valleys;
+  logic [2:0]                  valley_flags;
   logic [18:0]                 least_bin;
   logic [18:0]                 below_bin;
   logic [18:0]                 above_bin;
@@ -120,6 +122,7 @@
   logic [5:0]                  sense_step;
   logic [N_LANES-1:0]          rec_write;
   logic [23:0]                 rec_valleys;
+  logic [2:0]                  rec_flags;
   logic [2:0]                  rec_retries;
 
   // lane results
@@ -164,6 +167,7 @@
   logic [7:0]                  valley_a;
   logic [7:0]                  valley_b;
   logic [7:0]                  valley_c;
+  logic [2:0]                  level_flags;
   logic                        log_page_write;
   logic                        log_block_write;
   logic [9:0]                  record_block;
@@ -310,6 +314,7 @@
     .page_count        (lane_rec_count),
     .log_count         (log_count),
     .valleys           (valleys),
+    .valley_flags      (valley_flags),
     .least_bin         (least_bin),
     .below_bin         (below_bin),
     .above_bin         (above_bin),
@@ -326,6 +331,7 @@
     .sweep_steps       (sweep_steps),
     .retry_max         (retry_max),
     .retry_step        (retry_step),
+    .margin            (margin),
     .timeout           (timeout)
   );
 
@@ -403,6 +409,7 @@
       .protocol_seen   (lane_protocol_seen[L]),
       .rec_write       (rec_write[L]),
       .rec_valleys     (rec_valleys),
+      .rec_flags       (rec_flags),
       .rec_retries     (rec_retries),
       .rec_count       (lane_rec_count[L]),
       .rec_full        (lane_rec_full[L]),
@@ -469,6 +476,7 @@
     .progress_wordline (progress_wordline),
     .progress_pass     (progress_pass),
     .valleys           (valleys),
+    .valley_flags      (valley_flags),
     .lane_plane        (lane_plane),
     .lane_mask         (lane_mask),
     .lane_clear        (lane_clear),
@@ -481,6 +489,7 @@
     .sense_step        (sense_step),
     .rec_write         (rec_write),
     .rec_valleys       (rec_valleys),
+    .rec_flags         (rec_flags),
     .rec_retries       (rec_retries),
     .pending           (lane_pending),
     .word_seen         (lane_word_seen),
@@ -499,6 +508,7 @@
     .valley_a          (valley_a),
     .valley_b          (valley_b),
     .valley_c          (valley_c),
+    .level_flags       (level_flags),
     .log_page_write    (log_page_write),
     .log_block_write   (log_block_write),
     .record_block      (record_block),
@@ -519,6 +529,7 @@
     .sweep_start      (sweep_start),
     .sweep_stride_exp (sweep_stride_exp),
     .sweep_steps      (sweep_steps),
+    .margin           (margin),
     .level_begin      (level_begin),
     .search_level     (search_level),
     .sense_taken      (sense_taken),
@@ -535,7 +546,8 @@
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
@@ -33,6 +33,7 @@
   output logic         protocol_seen,
   input  logic         rec_write,
   input  logic [23:0]  rec_valleys,
+  input  logic [2:0]   rec_flags,
   input  logic [2:0]   rec_retries,
   output logic [9:0]   rec_count,
   output logic         rec_full,
@@ -400,6 +401,7 @@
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
@@ -46,6 +47,7 @@
   output logic [5:0]               sweep_steps,
   output logic [2:0]               retry_max,
   output logic [7:0]               retry_step,
+  output logic [7:0]               margin,
   output logic [15:0]              timeout
 );
 
@@ -147,6 +149,14 @@
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
+      margin <= '0;
+    end else if (write_enable && address == ADDRESS_MARGIN) begin
+      margin <= write_data[7:0];
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
       timeout <= 16'hFFFF;
     end else if (write_enable && address == ADDRESS_TIMEOUT) begin
       timeout <= write_data[15:0];
@@ -229,6 +239,7 @@
       end
       ADDRESS_MARGIN: begin
         configuration = 1'b1;
+        read_data[7:0] = margin;
       end
       ADDRESS_TIMEOUT: begin
         configuration = 1'b1;
@@ -244,6 +255,7 @@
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
@@ -44,6 +45,7 @@
   output logic [5:0]               sense_step,
   output logic [N_LANES-1:0]       rec_write,
   output logic [23:0]              rec_valleys,
+  output logic [2:0]               rec_flags,
   output logic [2:0]               rec_retries,
   input  logic [N_LANES-1:0]       pending,
   input  logic [N_LANES-1:0]       word_seen,
@@ -66,6 +68,7 @@
   input  logic [7:0]               valley_a,
   input  logic [7:0]               valley_b,
   input  logic [7:0]               valley_c,
+  input  logic [2:0]               level_flags,
 
   // log writer
   output logic                     log_page_write,
@@ -572,6 +575,7 @@
   end
 
   assign rec_valleys = {valley_a, valley_b, valley_c};
+  assign rec_flags = level_flags;
 
   // Progress and the last word line's valleys
   always_ff @(posedge clk or negedge rst_n) begin
@@ -580,6 +584,7 @@
       progress_wordline <= '0;
       progress_pass <= '0;
       valleys <= '0;
+      valley_flags <= '0;
       lane_clear <= 1'b0;
     end else begin
       lane_clear <= phase == PHASE_PREPARE;
@@ -594,6 +599,7 @@
       end
       if (line_final) begin
         valleys <= {valley_c, valley_b, valley_a};
+        valley_flags <= level_flags;
       end
     end
   end
--- a/rtl/valley_search.sv
+++ b/rtl/valley_search.sv
@@ -6,6 +6,7 @@
   input  logic [7:0]  sweep_start,
   input  logic [2:0]  sweep_stride_exp,
   input  logic [5:0]  sweep_steps,
+  input  logic [7:0]  margin,
   input  logic        level_begin,
   input  logic [1:0]  search_level,
   input  logic        sense_taken,
@@ -22,7 +23,8 @@
   output logic [7:0]  valley_c,
   output logic [18:0] least_bin,
   output logic [18:0] below_bin,
-  output logic [18:0] above_bin
+  output logic [18:0] above_bin,
+  output logic [2:0]  level_flags
 );
 
   logic [5:0]         step_count;
@@ -65,18 +67,50 @@
   logic [7:0]         bisect_valley;
   logic               store_valley;
   logic [7:0]         valley;
+  logic               widened;
+  logic               restart;
+  logic               widen_on_stay;
+  logic               issue_done;
+  logic               valley_stored;
+  logic [2:0]         stride_exp;
+  logic [7:0]         stride_first;
+  logic [7:0]         stride_below;
+  logic               widened_first;
+  logic               margin_set;
+  logic               start_moving;
+  logic [7:0]         start_step;
+  logic [8:0]         start_lowered;
+  logic [7:0]         start_next;
+  logic               can_widen;
+  logic               issue_last;
+  logic               range_last;
+  logic [19:0]        bin_floor;
+  logic [18:0]        neighbour;
+  logic               neighbour_low;
+  logic               left_now;
+  logic               left_ok;
+  logic               margin_fails;
+  logic               widen_armed;
+  logic               floor_armed;
+  logic               widen_now;
+  logic [19:0]        bound_bin;
 
   // Sweep geometry
-  // Fewer than two steps would give no histogram, so the sweep takes at least two.
+  // Fewer than two steps would give no histogram, so the sweep takes at least two. A widened
+  // sweep doubles the stride. The level start keeps the first stride, because widened is still
+  // set on the level_begin that ends a widened level.
   assign step_count = (sweep_steps < 6'd2) ? 6'd2 : sweep_steps;
-  assign stride = 8'd1 << sweep_stride_exp;
+  assign stride_exp = sweep_stride_exp + {2'b00, widened};
+  assign stride = 8'd1 << stride_exp;
+  assign stride_first = 8'd1 << sweep_stride_exp;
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
@@ -89,17 +123,37 @@
     end else if (sense_taken && !bisecting) begin
       issue_offset <= issue_offset + stride;
     end
+    if (restart) begin
+      issue_offset <= half;
+    end
   end
 
-  assign sweep_remaining = !bisecting && (issue_step < step_count);
+  // End the widened sweep at its last offset at or below +127
+  // In offset binary, o + 2^e passes +127 exactly when bits 7 to e of o are all ones.
+  assign issue_last = &({~issue_offset[7], issue_offset[6:0]} | stride_below);
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      issue_done <= 1'b0;
+    end else if (level_begin) begin
+      issue_done <= 1'b0;
+    end else if (sense_taken && !bisecting && widened && issue_last) begin
+      issue_done <= 1'b1;
+    end
+  end
+
+  assign sweep_remaining = !bisecting && (issue_step < step_count) && !issue_done;
   assign sweep_offset = issue_offset;
   assign search_step = bisecting ? {3'b110, bisect_count} : issue_step;
 
   // Classify the next result
+  // A widened sweep also ends at a result whose next offset would pass +127
   assign first_bin = result_step == 6'd1;
-  assign sweep_last = result_step == (step_count - 6'd1);
+  assign range_last = widened && (result_step != 6'd0) &&
+                      (&({~previous_offset[7], previous_offset[6:0]} | {stride_below[6:0], 1'b1}));
+  assign sweep_last = (result_step == (step_count - 6'd1)) || range_last;
   assign result_decides = bisecting || sweep_last;
-  assign result_bisects = bisecting ? ({1'b0, bisect_count} < ({1'b0, sweep_stride_exp} - 4'd1)) : (sweep_stride_exp != 3'd0);
+  assign result_bisects = widen_now || (bisecting ? ({1'b0, bisect_count} < ({1'b0, stride_exp} - 4'd1)) : (stride_exp != 3'd0));
 
   // Test the sweep bin against the least so far
   // The bounds hold sum_previous -/+ bin_min, so a strict minimum is one window compare.
@@ -124,11 +178,20 @@
       candidate_stay <= low_offset + half_first;
       candidate_move <= previous_offset + half_first;
     end
+
+    // Put the widened start in place of the candidate that a failing test selects
+    if (widen_on_stay) begin
+      candidate_stay <= half;
+    end
+    if (widen_armed) begin
+      candidate_move <= half;
+    end
+
     sum_total <= {1'b0, sum_low} + {1'b0, sum_high};
     sum_rising <= sum_high > sum_low;
     sum_flat <= sum_high == sum_low;
-    bound_low <= $signed({2'b00, sum_previous}) - $signed({2'b00, bin_min});
-    bound_high <= $signed({2'b00, sum_previous}) + $signed({2'b00, bin_min});
+    bound_low <= $signed({2'b00, sum_previous}) - $signed({1'b0, bound_bin});
+    bound_high <= $signed({2'b00, sum_previous}) + $signed({1'b0, bound_bin});
   end
 
   // Histogram bin of this result
@@ -141,20 +204,15 @@
       result_step <= '0;
       bisecting <= 1'b0;
       bisect_count <= '0;
-      right_pending <= 1'b0;
-    end else if (level_begin) begin
+    end else if (level_begin || restart) begin
       result_step <= '0;
       bisecting <= 1'b0;
       bisect_count <= '0;
-      right_pending <= 1'b0;
     end else if (search_result && bisecting) begin
       bisect_count <= bisect_count + 3'd1;
       bisecting <= result_bisects;
     end else if (search_result) begin
       result_step <= result_step + 6'd1;
-      if (result_step != 6'd0) begin
-        right_pending <= new_minimum;
-      end
       if (sweep_last) begin
         bisecting <= result_bisects;
         bisect_count <= '0;
@@ -162,13 +220,28 @@
     end
   end
 
+  // Mark a minimum whose upper neighbour is still to come
+  // The mark is kept through level_begin, also on the last result of a level, so the level flag
+  // taken one cycle after the level's end still sees it. The first bin of every sweep sets it
+  // before it is read again.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      right_pending <= 1'b0;
+    end else if (search_result && !bisecting && (result_step != 6'd0)) begin
+      right_pending <= new_minimum;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (level_begin) begin
-      previous_offset <= sweep_start - stride;
+      previous_offset <= sweep_start - stride_first;
     end else if (search_result && !bisecting) begin
       previous_offset <= previous_offset + stride;
       sum_previous <= sum_ones;
     end
+    if (widened_first) begin
+      previous_offset <= half;
+    end
   end
 
   // Keep the minimum bin with both neighbours
@@ -206,7 +279,9 @@
         sum_low <= sum_ones;
       end
     end
-    if (search_result && !bisecting && sweep_last) begin
+    if (start_moving) begin
+      half <= (issue_step == 6'd0) ? sweep_start : start_next;
+    end else if (search_result && !bisecting && sweep_last && !widen_now) begin
       half <= half_first;
     end else if (search_result && bisecting) begin
       half <= half >> 1;
@@ -235,4 +310,83 @@
   assign below_bin = bin_left;
   assign above_bin = bin_right;
 
+  // Lower the widened start as the first sweep issues
+  // Half is free until the bisection, so it carries start - floor((steps - 1) * 2^s / 2), held
+  // at -128: each sense after the first takes off 2^(s - 1), or 1 at every second sense for s = 0.
+  assign margin_set = margin != 8'd0;
+  assign start_moving = margin_set && sense_taken && !bisecting && !widened;
+  assign start_step = half_first | {7'd0, stride[0] && !issue_step[0]};
+  assign start_lowered = {1'b0, ~half[7], half[6:0]} - {1'b0, start_step};
+  assign start_next = start_lowered[8] ? 8'h80 : {~start_lowered[7], start_lowered[6:0]};
+  assign can_widen = !(&({~half[7], half[6:0]} | {stride_below[6:0], 1'b1}));
+
+  // Margin test on the registered bins
+  // One compare serves both neighbours: the lower one while the upper one is still to come, then
+  // the upper one. The lower result is held for the rest of the sweep. A missing lower neighbour
+  // shows as a minimum at the first bin (result_step 2 with right_pending), a missing upper one as
+  // right_pending at the end of the sweep.
+  assign bin_floor = {1'b0, bin_min} + {12'd0, margin};
+  assign neighbour = right_pending ? bin_left : bin_right;
+  assign neighbour_low = {1'b0, neighbour} < bin_floor;
+  assign left_now = !neighbour_low && (result_step != 6'd2);
+
+  always_ff @(posedge clk) begin
+    if (right_pending) begin
+      left_ok <= left_now;
+    end
+  end
+
+  assign margin_fails = margin_set && (right_pending || !left_ok || neighbour_low);
+
+  // Arm the widening while the first sweep waits for its last result
+  // A new minimum in the last bin always widens, since its upper neighbour is missing.
+  assign widen_armed = margin_set && !widened && !bisecting && sweep_last && can_widen;
+
+  always_ff @(posedge clk) begin
+    widen_on_stay <= widen_armed && (right_pending ? !left_now : (!left_ok || neighbour_low));
+  end
+
+  // Test the last bin in the existing window compare
+  // With the minimum in the bin before the last, the bounds become sum_previous -/+ (h(k*) + MARGIN),
+  // so new_minimum tells whether the last bin fails, in the same cycle and with no new compare on
+  // the sum. The floor is taken only when a failing test widens, so the state it leaves is dropped.
+  assign floor_armed = widen_armed && right_pending;
+  assign bound_bin = floor_armed ? bin_floor : {1'b0, bin_min};
+  assign widen_now = search_result && widen_armed && (new_minimum || widen_on_stay);
+
+  // Take the widened start from half at the widened sweep's first result
+  assign widened_first = search_result && !bisecting && widened && (result_step == 6'd0);
+
+  // Restart the sweep widened on the edge after the failed test
+  // The command for the first widened offset already left on the decision edge, and its
+  // transfer comes later, so the issue side restarts from half in time.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      widened <= 1'b0;
+      restart <= 1'b0;
+    end else begin
+      restart <= widen_now;
+      if (level_begin) begin
+        widened <= 1'b0;
+      end else if (widen_now) begin
+        widened <= 1'b1;
+      end
+    end
+  end
+
+  // Flag each level whose final sweep fails the test
+  // Levels end in the order A, B, C, so the flags shift in one cycle after each stored valley,
+  // when the bins of that level's last sweep are all registered.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      valley_stored <= 1'b0;
+      level_flags <= '0;
+    end else begin
+      valley_stored <= store_valley;
+      if (valley_stored) begin
+        level_flags <= {margin_fails, level_flags[2:1]};
+      end
+    end
+  end
+
 endmodule
