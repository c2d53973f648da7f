--- a/rtl/codeword_accumulator.sv
+++ b/rtl/codeword_accumulator.sv
@@ -7,6 +7,7 @@
   input  logic [6:0]  column,
   input  logic [9:0]  fails,
   input  logic [13:0] limit,
+  input  logic        spare,
   output logic [7:0]  failed,
   output logic [2:0]  worst_index,
   output logic [13:0] worst_count
@@ -27,7 +28,10 @@
   logic [7:0]  failed_base;
 
   // Gate the word's fail count into its codeword
-  assign codeword_enable = load;
+  // With spare exclusion set, the words of the last codeword (columns 112 to 127) add nothing and
+  // never flag, also when a missing column 112 carries codeword 6's sum into them. That sum has
+  // been compared already, so it cannot make codeword 7 the worst either.
+  assign codeword_enable = load && !(spare && column[6:4] == 3'd7);
   assign addend = codeword_enable ? fails : 10'd0;
 
   // Add and compare in one cycle
@@ -36,7 +40,7 @@
   assign total = {1'b0, restart ? 14'd0 : sum} + {5'd0, addend};
   assign next_sum = total[13:0];
   assign next_overflow = total[14] || (!restart && overflow);
-  assign exceeds = next_overflow || (next_sum > limit);
+  assign exceeds = codeword_enable && (next_overflow || (next_sum > limit));
 
   // Keep the first codeword to reach the largest sum
   assign worst_base = first ? 15'd0 : worst_value;
--- a/rtl/lampung_bist.sv
+++ b/rtl/lampung_bist.sv
@@ -64,6 +64,7 @@
   logic [8:0]                  wordlines_count;
   logic [3:0]                  planes;
   logic [13:0]                 limit;
+  logic                        spare_exclude;
   logic [7:0]                  sweep_start;
   logic [2:0]                  sweep_stride_exp;
   logic [5:0]                  sweep_steps;
@@ -321,6 +322,7 @@
     .wordlines_count   (wordlines_count),
     .planes            (planes),
     .limit             (limit),
+    .spare_exclude     (spare_exclude),
     .sweep_start       (sweep_start),
     .sweep_stride_exp  (sweep_stride_exp),
     .sweep_steps       (sweep_steps),
@@ -381,6 +383,7 @@
       .pg_dat          (lane_dat),
       .seed            (seed),
       .limit           (limit),
+      .spare_exclude   (spare_exclude),
       .clear           (lane_clear),
       .flush           (lane_flush),
       .sense_push      (sense_push[L]),
--- a/rtl/plane_lane.sv
+++ b/rtl/plane_lane.sv
@@ -11,6 +11,7 @@
   input  logic [511:0] pg_dat,
   input  logic [31:0]  seed,
   input  logic [13:0]  limit,
+  input  logic         spare_exclude,
   input  logic         clear,
   input  logic         flush,
   input  logic         sense_push,
@@ -127,6 +128,7 @@
   logic         clear_local;
   logic [31:0]  seed_local;
   logic [13:0]  limit_local;
+  logic         spare_copy;
   logic         read_table;
   logic [9:0]   read_address;
   logic [31:0]  read_data;
@@ -317,6 +319,7 @@
     .column      (s3_tag.column),
     .fails       (s3_fails),
     .limit       (limit_local),
+    .spare       (spare_copy),
     .failed      (failed),
     .worst_index (worst_index),
     .worst_count (worst_count)
@@ -370,11 +373,12 @@
   end
 
   // Copy the configuration at the lane
-  // Seed and limit come from the register file across the die and stay still during a test, so
-  // local copies keep the long wires out of the expander and the codeword compare.
+  // Seed, limit and spare exclusion come from the register file across the die and stay still
+  // during a test, so local copies keep the long wires out of the expander and the codeword loop.
   always_ff @(posedge clk) begin
     seed_local <= seed;
     limit_local <= limit;
+    spare_copy <= spare_exclude;
   end
 
   // Register the start clear at the lane
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -40,6 +40,7 @@
   output logic [8:0]               wordlines_count,
   output logic [3:0]               planes,
   output logic [13:0]              limit,
+  output logic                     spare_exclude,
   output logic [7:0]               sweep_start,
   output logic [2:0]               sweep_stride_exp,
   output logic [5:0]               sweep_steps,
@@ -115,8 +116,10 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       limit <= '0;
+      spare_exclude <= 1'b0;
     end else if (write_enable && address == ADDRESS_LIMIT) begin
       limit <= write_data[13:0];
+      spare_exclude <= write_data[16];
     end
   end
 
@@ -211,6 +214,7 @@
       ADDRESS_LIMIT: begin
         configuration = 1'b1;
         read_data[13:0] = limit;
+        read_data[16] = spare_exclude;
       end
       ADDRESS_SWEEP: begin
         configuration = 1'b1;
