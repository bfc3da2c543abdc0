--- a/rtl/pdaf_loop.sv
+++ b/rtl/pdaf_loop.sv
@@ -27,6 +27,8 @@
   input  logic [17:0] min_sum,
   input  logic [17:0] next_sum,
   input  logic [17:0] previous_sum,
+  input  logic [17:0] first_sum,
+  input  logic [17:0] last_sum,
   output logic        result_push,
   output logic [63:0] result_word,
   input  logic        result_room
@@ -212,7 +214,7 @@
   always_ff @(posedge clk) begin
     if (state == STREAM) begin
       index <= min_index;
-      outermost <= (min_index == 6'd0) || (min_index == 6'd47);
+      outermost <= (first_sum <= min_sum) || (last_sum < min_sum);
       minimum <= (min_sum[17] == 1'b1) ? 17'h1ffff : min_sum[16:0];
       denominator <= 20'(next_sum) + 20'(previous_sum) - {1'b0, min_sum, 1'b0};
       negative <= (next_sum < previous_sum);
@@ -281,7 +283,7 @@
 
   // result word, zero fields for a window that was not processed
   assign processed = !(missing || table_error);
-  assign status = {7'd0, dropped, processed && not_settled, processed && low_confidence, table_error, missing};
+  assign status = {6'd0, processed && low_confidence, dropped, processed && not_settled, processed && low_confidence, table_error, missing};
   assign result_word = {oldest_tag, window, status, processed ? shift : 14'd0, processed ? defocus : 13'd0, processed ? minimum : 17'd0};
   assign result_push = (state == RESULT) && result_room;
 
--- a/rtl/pdaf_min_search.sv
+++ b/rtl/pdaf_min_search.sv
@@ -28,7 +28,7 @@
     return (high.sum < low.sum) ? high : low;
   endfunction
 
-  node_t [47:0] leaf;
+  node_t [46:1] leaf;
   node_t [23:0] level_1;
   node_t [11:0] level_2;
   node_t [5:0]  level_3;
@@ -41,16 +41,19 @@
   logic         stage_1_valid;
   logic         stage_2_valid;
 
-  // leaves with their neighbours, none beyond the outermost lanes
-  for (genvar lane = 0; lane < 48; lane++) begin : g_leaf
+  // leaves with their neighbours
+  for (genvar lane = 1; lane < 47; lane++) begin : g_leaf
     assign leaf[lane].sum = sums[lane];
-    assign leaf[lane].next_sum = (lane == 47) ? 18'd0 : sums[(lane + 1) % 48];
-    assign leaf[lane].previous_sum = (lane == 0) ? 18'd0 : sums[(lane + 47) % 48];
+    assign leaf[lane].next_sum = sums[lane + 1];
+    assign leaf[lane].previous_sum = sums[lane - 1];
     assign leaf[lane].index = 6'(lane);
   end
 
-  // 48 to 12
-  for (genvar node = 0; node < 24; node++) begin : g_level_1
+  // 46 to 12, the outermost lanes serve only as neighbours
+  assign level_1[0] = leaf[1];
+  assign level_1[23] = leaf[46];
+
+  for (genvar node = 1; node < 23; node++) begin : g_level_1
     assign level_1[node] = lower(leaf[2 * node], leaf[2 * node + 1]);
   end
 
--- a/rtl/pdaf_top.sv
+++ b/rtl/pdaf_top.sv
@@ -352,6 +352,8 @@
     .min_sum(min_sum),
     .next_sum(next_sum),
     .previous_sum(previous_sum),
+    .first_sum(sums[0]),
+    .last_sum(sums[LANES-1]),
     .result_push(result_push),
     .result_word(result_word),
     .result_room(result_room)
--- a/tests/unit/pdaf_turnaround_tb.sv
+++ b/tests/unit/pdaf_turnaround_tb.sv
@@ -203,6 +203,8 @@
     .min_sum(min_sum),
     .next_sum(next_sum),
     .previous_sum(previous_sum),
+    .first_sum(sums[0]),
+    .last_sum(sums[47]),
     .result_push(result_push),
     .result_word(result_word),
     .result_room(1'b1)
