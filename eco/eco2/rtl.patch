--- a/rtl/pdaf_config.sv
+++ b/rtl/pdaf_config.sv
@@ -37,6 +37,7 @@
   output logic [15:0] defocus_gain,
   output logic [7:0]  settle_limit,
   output logic [11:0] start_width,
+  output logic [2:0]  iteration_limit,
   input  logic        bank_release
 );
 
@@ -179,6 +180,7 @@
   logic [15:0]      defocus [2];
   logic [7:0]       settle [2];
   logic [11:0]      width [2];
+  logic [2:0]       limit [2];
 
   // The gates also open in reset, so that the reset values load even where a
   // simulation holds the reset low from time 0 and gives it no edge. The
@@ -253,7 +255,7 @@
     logic global_write;
     logic global_clk;
 
-    assign global_write = bank_write && write_address[7:2] == 6'b010000 && write_address[1:0] != 2'd3;
+    assign global_write = bank_write && write_address[7:2] == 6'b010000;
 
     pdaf_clock_gate u_global_gate (
       .clk(clk),
@@ -265,28 +267,34 @@
     logic [15:0] defocus_q;
     logic [7:0]  settle_q;
     logic [11:0] width_q;
+    logic [2:0]  limit_q;
 
     always_ff @(posedge global_clk or negedge rst_n) begin
       if (!rst_n) begin
         defocus_q <= 16'd256;
         settle_q <= 8'd16;
         width_q <= 12'd256;
+        limit_q <= 3'd4;
       end else if (copy) begin
         defocus_q <= defocus[1-b];
         settle_q <= settle[1-b];
         width_q <= width[1-b];
+        limit_q <= limit[1-b];
       end else if (write_address[1:0] == 2'd0) begin
         defocus_q <= write_data;
       end else if (write_address[1:0] == 2'd1) begin
         settle_q <= write_data[7:0];
-      end else begin
+      end else if (write_address[1:0] == 2'd2) begin
         width_q <= write_data[11:0];
+      end else begin
+        limit_q <= write_data[2:0];
       end
     end
 
     assign defocus[b] = defocus_q;
     assign settle[b] = settle_q;
     assign width[b] = width_q;
+    assign limit[b] = limit_q;
   end
 
   // oldest bank toward the loop
@@ -301,6 +309,7 @@
   assign defocus_gain = defocus[oldest_bank];
   assign settle_limit = settle[oldest_bank];
   assign start_width = width[oldest_bank];
+  assign iteration_limit = limit[oldest_bank];
 
   always_ff @(posedge clk) begin
     window_dropped <= captured[oldest_bank][window_select];
--- a/rtl/pdaf_loop.sv
+++ b/rtl/pdaf_loop.sv
@@ -13,6 +13,7 @@
   input  logic [15:0] defocus_gain,
   input  logic [7:0]  settle_limit,
   input  logic [11:0] start_width,
+  input  logic [2:0]  iteration_limit,
   output logic        bank_release,
   output logic        zone_start,
   input  logic        zone_done,
@@ -38,7 +39,6 @@
   // 19 cycles of resampling, less 6 to the first line-buffer word, 4 of
   // vignetting and 7 pixels to fill the delay line.
   localparam int FETCH_DELAY = 19 - 6 - 4 - 7;
-  localparam logic [2:0] ITERATION_LIMIT = 3'd4;
 
   typedef enum logic [2:0] {
     SCAN,
@@ -88,6 +88,8 @@
   logic [11:0]            scaled_magnitude;
   logic [12:0]            defocus;
   logic [11:0]            next_width;
+  logic [2:0]             last_iteration;
+  logic                   stop_settled;
   logic                   stop;
   logic                   not_settled;
   logic [11:0]            status;
@@ -271,19 +273,22 @@
   assign scaled_magnitude = scaled[17] ? 12'(-scaled[11:0]) : scaled[11:0];
   assign next_width = (scaled_high || scaled_low) ? 12'd4095 : (scaled_magnitude < 12'd32) ? 12'd32 : scaled_magnitude;
 
-  assign stop = ((iteration >= 3'd2) && settled) || (iteration == ITERATION_LIMIT);
+  // A limit of 0 acts as 1, and a first iteration never counts as settled.
+  assign last_iteration = (iteration_limit == 3'd0) ? 3'd1 : iteration_limit;
+  assign stop_settled = (iteration >= 3'd2) && settled;
+  assign stop = stop_settled || (iteration == last_iteration);
 
   always_ff @(posedge clk) begin
     if (state == FIT && fit_step == 4'd11) begin
       defocus <= scaled_high ? 13'd4095 : scaled_low ? -13'd4095 : scaled[12:0];
       previous_shift <= shift;
-      not_settled <= !settled && (iteration == ITERATION_LIMIT);
+      not_settled <= !stop_settled && (iteration == last_iteration);
     end
   end
 
   // result word, zero fields for a window that was not processed
   assign processed = !(missing || table_error);
-  assign status = {6'd0, processed && low_confidence, dropped, processed && not_settled, processed && low_confidence, table_error, missing};
+  assign status = {3'd0, processed ? iteration : 3'd0, processed && low_confidence, dropped, processed && not_settled, processed && low_confidence, table_error, missing};
   assign result_word = {oldest_tag, window, status, processed ? shift : 14'd0, processed ? defocus : 13'd0, processed ? minimum : 17'd0};
   assign result_push = (state == RESULT) && result_room;
 
--- a/rtl/pdaf_top.sv
+++ b/rtl/pdaf_top.sv
@@ -142,6 +142,7 @@
   logic [15:0] defocus_gain;
   logic [7:0]  settle_limit;
   logic [11:0] start_width;
+  logic [2:0]  iteration_limit;
   logic        bank_release;
 
   pdaf_config u_config (
@@ -183,6 +184,7 @@
     .defocus_gain(defocus_gain),
     .settle_limit(settle_limit),
     .start_width(start_width),
+    .iteration_limit(iteration_limit),
     .bank_release(bank_release)
   );
 
@@ -338,6 +340,7 @@
     .defocus_gain(defocus_gain),
     .settle_limit(settle_limit),
     .start_width(start_width),
+    .iteration_limit(iteration_limit),
     .bank_release(bank_release),
     .zone_start(zone_start),
     .zone_done(zone_done),
--- a/tests/unit/pdaf_turnaround_tb.sv
+++ b/tests/unit/pdaf_turnaround_tb.sv
@@ -40,6 +40,7 @@
   logic [15:0] defocus_gain = 16'd256;
   logic [7:0]  settle_limit = 8'd16;
   logic [11:0] start_width = 12'd256;
+  logic [2:0]  iteration_limit = 3'd4;
   logic        bank_release;
 
   logic [3:0]  zone_of [16];
@@ -189,6 +190,7 @@
     .defocus_gain(defocus_gain),
     .settle_limit(settle_limit),
     .start_width(start_width),
+    .iteration_limit(iteration_limit),
     .bank_release(bank_release),
     .zone_start(zone_start),
     .zone_done(zone_done),
