diff -ruN a/tb/pdaf_model_pkg.sv b/tb/pdaf_model_pkg.sv
--- a/tb/pdaf_model_pkg.sv
+++ b/tb/pdaf_model_pkg.sv
@@ -32,6 +32,7 @@
   localparam int STATUS_LOW_CONFIDENCE = 46;
   localparam int STATUS_NOT_SETTLED = 47;
   localparam int STATUS_DROPPED = 48;
+  localparam int STATUS_OUT_OF_RANGE = 49;
 
   typedef logic [15:0] register_file_t [REGISTERS];
   typedef int pixel_line_t [LINE_PIXELS];
@@ -193,41 +194,41 @@
     end
   endfunction
 
-  // minimum, neighbours and sub-pixel fit of one iteration; den is returned so that the
-  // checks can hold it positive wherever the minimum has two neighbours
+  // least sum over lanes 1 to 46, its neighbours and the sub-pixel fit of one iteration; the
+  // outermost lanes only decide whether the iteration is out of range, and then delta is 0
   function automatic void fit(int sad[LANES], output int lane, output int delta,
-                              output bit low_confidence, output int den);
+                              output bit out_of_range, output int den);
     int left;
     int middle;
     int right;
-    lane = 0;
-    for (int k = 1; k < LANES; k++)
+    lane = 1;
+    for (int k = 2; k < LANES - 1; k++)
       if (sad[k] < sad[lane]) lane = k;
+    left = sad[lane + 1];
+    middle = sad[lane];
+    right = sad[lane - 1];
+    den = left + right - 2 * middle;
+    out_of_range = (sad[0] <= middle) || (sad[LANES - 1] < middle);
     delta = 0;
-    den = 1;
-    low_confidence = (lane == 0) || (lane == LANES - 1);
-    if (!low_confidence) begin
-      left = sad[lane + 1];
-      middle = sad[lane];
-      right = sad[lane - 1];
-      den = left + right - 2 * middle;
-      if (den > 0) delta = ((left - right) * 128) / den;
-    end
+    if (!out_of_range && den > 0) delta = ((left - right) * 128) / den;
   endfunction
 
   class pdaf_outcome;
     int shift;
     int defocus;
     int min_sad;
-    bit low_confidence;
+    bit out_of_range;
     bit not_settled;
     int iterations;
     int lanes[4];
     int deltas[4];
     int widths[4];
     int sums[4];
-    bit low[4];
+    bit outside[4];
+    int outer_low;
+    int outer_high;
     bit bad_fit;
+    bit fit_ignored;
   endclass
 
   // every iteration of one window, from its registers, table and lines
@@ -255,7 +256,7 @@
     samples_t samples_b;
     int lane;
     int delta;
-    bit low;
+    bit outside;
     int den;
     int shift;
     int previous_shift;
@@ -263,6 +264,7 @@
 
     outcome = new();
     outcome.bad_fit = 1'b0;
+    outcome.fit_ignored = 1'b0;
     zone = int'(regs[ADDR_WIN_CTRL + window][7:4]);
     gain_a = int'(regs[ADDR_GAIN_A + window][11:0]);
     gain_b = int'(regs[ADDR_GAIN_B + window][11:0]);
@@ -290,20 +292,26 @@
       convolve(taps_b, vig_a, filtered_a);
       convolve(taps_a, vig_b, filtered_b);
       correlate(filtered_a, filtered_b, sad);
-      fit(sad, lane, delta, low, den);
-      if (den <= 0) outcome.bad_fit = 1'b1;
+      fit(sad, lane, delta, outside, den);
+      if (!outside && (den <= 0 || magnitude(sad[lane + 1] - sad[lane - 1]) > den))
+        outcome.bad_fit = 1'b1;
+      // out of range, where the formula would not give delta 0
+      if (outside && (den <= 0 || (sad[lane + 1] - sad[lane - 1]) * 128 / den != 0))
+        outcome.fit_ignored = 1'b1;
       shift = (23 - lane) * 256 + delta;
       product = longint'(shift) * longint'(defocus_gain);
       outcome.shift = shift;
       outcome.defocus = clamp(int'(product >>> 12), -4095, 4095);
       outcome.min_sad = sad[lane];
-      outcome.low_confidence = low;
+      outcome.out_of_range = outside;
+      outcome.outer_low = sad[0];
+      outcome.outer_high = sad[LANES - 1];
       outcome.iterations = n;
       outcome.lanes[n - 1] = lane;
       outcome.deltas[n - 1] = delta;
       outcome.widths[n - 1] = width;
       outcome.sums[n - 1] = sad[lane];
-      outcome.low[n - 1] = low;
+      outcome.outside[n - 1] = outside;
       if (n >= 2 && magnitude(shift - previous_shift) <= settle_limit) begin
         outcome.not_settled = 1'b0;
         break;
@@ -324,7 +332,8 @@
     word[STATUS_TABLE_ERROR] = table_error;
     word[STATUS_DROPPED] = dropped;
     if (outcome != null) begin
-      word[STATUS_LOW_CONFIDENCE] = outcome.low_confidence;
+      word[STATUS_LOW_CONFIDENCE] = outcome.out_of_range;
+      word[STATUS_OUT_OF_RANGE] = outcome.out_of_range;
       word[STATUS_NOT_SETTLED] = outcome.not_settled;
       word[43:30] = outcome.shift[13:0];
       word[29:17] = outcome.defocus[12:0];
@@ -407,6 +416,7 @@
     int window;
     int iterations;
     bit processed;
+    pdaf_outcome outcome;
 
     function new();
       word = '0;
@@ -416,6 +426,7 @@
       window = 0;
       iterations = 0;
       processed = 1'b0;
+      outcome = null;
     endfunction
   endclass
 
@@ -929,10 +940,11 @@
       foreach (f.uncertain[a])
         if (f.uncertain[a]) mark_loose(f);
       if (outcome != null && outcome.bad_fit)
-        error($sformatf("model: fit denominator not positive at an interior minimum, tag %0d window %0d",
+        error($sformatf("model: in-range fit with den not positive or delta beyond 128, tag %0d window %0d",
                         f.tag, w));
       e.word = result_word(f.tag, w, missing, table_error, f.window_dropped[w], outcome);
       e.care = '1;
+      e.outcome = outcome;
       e.frame = f;
       e.window = w;
       e.loose = f.loose;
@@ -983,10 +995,13 @@
       if (int'(word[59:56]) <= f.last_window)
         error($sformatf("window out of order in a frame cut by a reset: %s", describe_word(word)));
       f.last_window = int'(word[59:56]);
-      if (word[55:49] != '0)
+      if (word[55:50] != '0)
         error($sformatf("reserved status bits set: %s", describe_word(word)));
+      if (word[STATUS_LOW_CONFIDENCE] != word[STATUS_OUT_OF_RANGE])
+        error($sformatf("low-confidence and out-of-range bits differ: %s", describe_word(word)));
       if ((word[STATUS_MISSING] || word[STATUS_TABLE_ERROR]) &&
-          (word[43:0] != '0 || word[STATUS_LOW_CONFIDENCE] || word[STATUS_NOT_SETTLED]))
+          (word[43:0] != '0 || word[STATUS_LOW_CONFIDENCE] || word[STATUS_NOT_SETTLED]
+           || word[STATUS_OUT_OF_RANGE]))
         error($sformatf("window not processed but fields set: %s", describe_word(word)));
       if (e != null && e.word[STATUS_MISSING] && !word[STATUS_MISSING])
         error($sformatf("line never sent but no missing-data status: %s", describe_word(word)));
diff -ruN a/tb/pdaf_stimulus_pkg.sv b/tb/pdaf_stimulus_pkg.sv
--- a/tb/pdaf_stimulus_pkg.sv
+++ b/tb/pdaf_stimulus_pkg.sv
@@ -62,6 +62,18 @@
     end
   endfunction
 
+  // A scene that repeats every period pixels gives sums that repeat every period lanes. Noise
+  // on each pixel keeps the true shift exact and leaves the repeats close but not equal.
+  function automatic void periodic_scene(pdaf_random rng, output scene_t scene, input int period,
+                                         input int noise);
+    scene_t base;
+    make_scene(rng, base, 100, 900);
+    for (int x = 0; x < SCENE_LENGTH; x++) begin
+      scene[x] = base[x % period];
+      if (noise > 0) scene[x] = clamp(scene[x] + rng.range(-noise, noise), 0, 1023);
+    end
+  endfunction
+
   function automatic void flat_line(output pixel_line_t line, input int value);
     for (int x = 0; x < LINE_PIXELS; x++) line[x] = value;
   endfunction
diff -ruN a/tb/pdaf_tb.sv b/tb/pdaf_tb.sv
--- a/tb/pdaf_tb.sv
+++ b/tb/pdaf_tb.sv
@@ -280,6 +280,13 @@
     displaced_pair(scene, shift, line_a, line_b);
   endfunction
 
+  function automatic void repeating_lines(int period, int noise, int shift,
+                                          output pixel_line_t line_a, output pixel_line_t line_b);
+    scene_t scene;
+    periodic_scene(rng, scene, period, noise);
+    displaced_pair(scene, shift, line_a, line_b);
+  endfunction
+
   task automatic send_table(const ref table_t tbl);
     beat_queue_t beats;
     add_table(beats, tbl);
@@ -366,6 +373,13 @@
     missing_words = 0;
     unsettled_words = 0;
     low_confidence_words = 0;
+    outer_low_words = 0;
+    outer_high_words = 0;
+    outer_tie_words = 0;
+    inner_tie_words = 0;
+    first_lane_words = 0;
+    last_lane_words = 0;
+    ignored_fit_words = 0;
     release_hold_at_reset = 1'b0;
     reset_bypass = 1'b0;
     traffic_stop = 1'b0;
diff -ruN a/tb/pdaf_tb_model_checks.svh b/tb/pdaf_tb_model_checks.svh
--- a/tb/pdaf_tb_model_checks.svh
+++ b/tb/pdaf_tb_model_checks.svh
@@ -52,30 +52,103 @@
     int sad[LANES];
     int lane;
     int delta;
-    bit low;
+    bit outside;
     int den;
 
     foreach (sad[k]) sad[k] = 9;
     sad[5] = 1;
     sad[6] = 1;
     sad[7] = 1;
-    fit(sad, lane, delta, low, den);
+    fit(sad, lane, delta, outside, den);
     expect_value("tie goes to the lower lane", lane, 5);
     expect_value("delta at a tie with the left neighbour", delta, -128);
     expect_value("denominator at a tie with the left neighbour", den, 8);
-    expect_value("confidence at a tie", int'(low), 0);
+    expect_value("range at a tie", int'(outside), 0);
 
+    // flat sums: lane 1, whose tie with SAD(0) puts it out of range, and den 0
     foreach (sad[k]) sad[k] = 7;
-    fit(sad, lane, delta, low, den);
-    expect_value("flat sums give lane 0", lane, 0);
+    fit(sad, lane, delta, outside, den);
+    expect_value("flat sums give lane 1", lane, 1);
+    expect_value("flat sums give den 0", den, 0);
     expect_value("flat sums give delta 0", delta, 0);
-    expect_value("flat sums give low confidence", int'(low), 1);
+    expect_value("flat sums are out of range", int'(outside), 1);
 
+    // SAD(0), M' and SAD(2) equal, with larger sums elsewhere
+    foreach (sad[k]) sad[k] = 9;
+    sad[0] = 3;
+    sad[1] = 3;
+    sad[2] = 3;
+    fit(sad, lane, delta, outside, den);
+    expect_value("equal sums at lanes 0 to 2 give lane 1", lane, 1);
+    expect_value("equal sums at lanes 0 to 2 give den 0", den, 0);
+    expect_value("equal sums at lanes 0 to 2 give delta 0", delta, 0);
+    expect_value("equal sums at lanes 0 to 2 are out of range", int'(outside), 1);
+
+    // least sum at lane 47: the fit takes lane 46, where den is negative and delta 0
     foreach (sad[k]) sad[k] = 9;
     sad[47] = 1;
-    fit(sad, lane, delta, low, den);
-    expect_value("minimum at lane 47", lane, 47);
-    expect_value("low confidence at lane 47", int'(low), 1);
+    sad[46] = 5;
+    sad[45] = 8;
+    fit(sad, lane, delta, outside, den);
+    expect_value("least sum at lane 47 gives lane 46", lane, 46);
+    expect_value("least sum at lane 47 is out of range", int'(outside), 1);
+    expect_value("den beside a least sum at lane 47", den, -1);
+    expect_value("delta beside a least sum at lane 47", delta, 0);
+
+    // least sum at lane 0 and the fit at lane 20, out of range with delta 0; in range,
+    // delta -128/5 truncates toward zero
+    foreach (sad[k]) sad[k] = 9;
+    sad[0] = 1;
+    sad[19] = 6;
+    sad[20] = 3;
+    sad[21] = 5;
+    fit(sad, lane, delta, outside, den);
+    expect_value("least sum at lane 0 gives lane 20", lane, 20);
+    expect_value("least sum at lane 0 is out of range", int'(outside), 1);
+    expect_value("den away from a least sum at lane 0", den, 5);
+    expect_value("delta away from a least sum at lane 0", delta, 0);
+
+    // SAD(0) against M': equal is out of range, one more is not
+    sad[0] = 3;
+    fit(sad, lane, delta, outside, den);
+    expect_value("SAD(0) equal to M' is out of range", int'(outside), 1);
+    expect_value("lane with SAD(0) equal to M'", lane, 20);
+    expect_value("delta with SAD(0) equal to M'", delta, 0);
+    sad[0] = 4;
+    fit(sad, lane, delta, outside, den);
+    expect_value("SAD(0) above M' is in range", int'(outside), 0);
+    expect_value("delta with SAD(0) above M'", delta, -25);
+
+    // SAD(47) against M': equal is in range, one less is not
+    sad[0] = 9;
+    sad[47] = 3;
+    fit(sad, lane, delta, outside, den);
+    expect_value("SAD(47) equal to M' is in range", int'(outside), 0);
+    expect_value("lane with SAD(47) equal to M'", lane, 20);
+    expect_value("delta with SAD(47) equal to M'", delta, -25);
+    sad[47] = 2;
+    fit(sad, lane, delta, outside, den);
+    expect_value("SAD(47) below M' is out of range", int'(outside), 1);
+    expect_value("delta with SAD(47) below M'", delta, 0);
+
+    // just inside: lane 1 with SAD(0) larger, lane 46 with SAD(47) equal
+    foreach (sad[k]) sad[k] = 9;
+    sad[0] = 4;
+    sad[1] = 2;
+    sad[2] = 6;
+    fit(sad, lane, delta, outside, den);
+    expect_value("lane 1 just inside", lane, 1);
+    expect_value("range at lane 1", int'(outside), 0);
+    expect_value("den at lane 1", den, 6);
+    expect_value("delta at lane 1", delta, 42);
+    foreach (sad[k]) sad[k] = 9;
+    sad[46] = 2;
+    sad[47] = 2;
+    fit(sad, lane, delta, outside, den);
+    expect_value("lane 46 just inside", lane, 46);
+    expect_value("range at lane 46", int'(outside), 0);
+    expect_value("den at lane 46", den, 7);
+    expect_value("delta at lane 46", delta, -128);
 
     // a plateau of three least sums keeps lane 1, whose right neighbour is larger
     foreach (sad[k]) sad[k] = 4;
@@ -83,21 +156,21 @@
     sad[1] = 2;
     sad[2] = 2;
     sad[3] = 2;
-    fit(sad, lane, delta, low, den);
+    fit(sad, lane, delta, outside, den);
     expect_value("plateau lane", lane, 1);
     expect_value("plateau denominator", den, 4);
     expect_value("plateau delta", delta, -128);
-    expect_value("plateau confidence", int'(low), 0);
+    expect_value("plateau range", int'(outside), 0);
 
     foreach (sad[k]) sad[k] = 9;
     sad[20] = 0;
     sad[19] = 5;
     sad[21] = 2;
-    fit(sad, lane, delta, low, den);
+    fit(sad, lane, delta, outside, den);
     expect_value("delta -384/7 truncates toward zero", delta, -54);
     sad[19] = 2;
     sad[21] = 5;
-    fit(sad, lane, delta, low, den);
+    fit(sad, lane, delta, outside, den);
     expect_value("delta 384/7 truncates toward zero", delta, 54);
   endfunction
 
@@ -108,36 +181,52 @@
     pixel_line_t line_b;
     pdaf_outcome outcome;
     scene_t scene;
-    int shifts[5];
+    int shifts[7];
+    bit outer;
     logic [63:0] word;
 
     reset_registers(regs);
     regs[ADDR_WIN_CTRL] = 16'h0001;
     lsf_table(rng, tbl);
 
-    // flat window: all 48 sums equal, so lane 0, shift 23 * 256 and defocus 5888 * 256 >> 12
+    // flat window: all 48 sums equal, so lane 1, shift 22 * 256 and defocus 5632 * 256 >> 12
     flat_line(line_a, 500);
     flat_line(line_b, 500);
     outcome = process_window(regs, tbl, 0, line_a, line_b);
-    expect_value("flat window lane", outcome.lanes[0], 0);
-    expect_value("flat window shift", outcome.shift, 5888);
-    expect_value("flat window defocus", outcome.defocus, 368);
-    expect_value("flat window confidence", int'(outcome.low_confidence), 1);
+    expect_value("flat window lane", outcome.lanes[0], 1);
+    expect_value("flat window shift", outcome.shift, 5632);
+    expect_value("flat window defocus", outcome.defocus, 352);
+    expect_value("flat window range", int'(outcome.out_of_range), 1);
     expect_value("flat window iterations", outcome.iterations, 2);
     expect_value("flat window settled", int'(outcome.not_settled), 0);
+    word = result_word(3, 0, 1'b0, 1'b0, 1'b0, outcome);
+    expect_value("flat window low-confidence bit", int'(word[STATUS_LOW_CONFIDENCE]), 1);
+    expect_value("flat window out-of-range bit", int'(word[STATUS_OUT_OF_RANGE]), 1);
 
     // identical pupils and a scene displaced by a known shift: the sum is zero at lane 23 - shift,
-    // and with a broad table every later iteration finds it again
+    // and with a broad table every later iteration finds it again. At the outermost shifts the
+    // fit takes the next lane, whose formula would leave -128 to 128, and delta is 0.
     broad_table(rng, tbl);
-    shifts = '{-24, -1, 0, 1, 23};
+    shifts = '{-24, -23, -1, 0, 1, 22, 23};
     foreach (shifts[i]) begin
+      outer = shifts[i] == -24 || shifts[i] == 23;
       make_scene(rng, scene, 60, 960);
       displaced_pair(scene, shifts[i], line_a, line_b);
       outcome = process_window(regs, tbl, 0, line_a, line_b);
+      expect_value($sformatf("range for shift %0d", shifts[i]), int'(outcome.outside[0]), int'(outer));
+      expect_value($sformatf("final range for shift %0d", shifts[i]), int'(outcome.out_of_range),
+                   int'(outer));
+      expect_value($sformatf("fit set to 0 for shift %0d", shifts[i]), int'(outcome.fit_ignored),
+                   int'(outer));
+      if (outer) begin
+        expect_value($sformatf("lane for shift %0d", shifts[i]), outcome.lanes[0], (shifts[i] > 0) ? 1 : 46);
+        expect_value($sformatf("delta for shift %0d", shifts[i]), outcome.deltas[0], 0);
+        expect_value($sformatf("final shift for shift %0d", shifts[i]), outcome.shift,
+                     (23 - outcome.lanes[outcome.iterations - 1]) * 256);
+        continue;
+      end
       expect_value($sformatf("lane for shift %0d", shifts[i]), outcome.lanes[0], 23 - shifts[i]);
       expect_value($sformatf("minimum sum for shift %0d", shifts[i]), outcome.sums[0], 0);
-      expect_value($sformatf("confidence for shift %0d", shifts[i]), int'(outcome.low[0]),
-                   int'(shifts[i] == -24 || shifts[i] == 23));
       if (magnitude(256 * (23 - outcome.lanes[0]) + outcome.deltas[0] - 256 * shifts[i]) > 128)
         bench_error($sformatf("model check: first shift off for a true shift of %0d", shifts[i]));
       expect_value($sformatf("final lane for shift %0d", shifts[i]), outcome.lanes[outcome.iterations - 1],
@@ -145,6 +234,33 @@
       expect_value($sformatf("final minimum sum for shift %0d", shifts[i]), outcome.min_sad, 0);
     end
 
+    // scenes that repeat: a second exact match in range ties with SAD(0) (out of range) or
+    // with SAD(47) (in range); with noise, the least sum in range lies away from the outermost
+    // lanes, whose exact match puts the window out of range with delta 0
+    repeating_lines(30, 0, 23, line_a, line_b);
+    outcome = process_window(regs, tbl, 0, line_a, line_b);
+    expect_value("lane of a match repeated 30 lanes after lane 0", outcome.lanes[outcome.iterations - 1], 30);
+    expect_value("sum of a match repeated 30 lanes after lane 0", outcome.min_sad, 0);
+    expect_value("range of a match repeated 30 lanes after lane 0", int'(outcome.out_of_range), 1);
+    expect_value("shift of a match repeated 30 lanes after lane 0", outcome.shift, -7 * 256);
+    repeating_lines(20, 0, -24, line_a, line_b);
+    outcome = process_window(regs, tbl, 0, line_a, line_b);
+    expect_value("lane of a match repeated every 20 lanes from lane 47", outcome.lanes[outcome.iterations - 1], 7);
+    expect_value("range of a match repeated every 20 lanes from lane 47", int'(outcome.out_of_range), 0);
+    expect_value("SAD(47) of a match repeated every 20 lanes", outcome.outer_high, 0);
+    repeating_lines(25, 8, 23, line_a, line_b);
+    outcome = process_window(regs, tbl, 0, line_a, line_b);
+    expect_value("lane of a near match 25 lanes after lane 0", outcome.lanes[outcome.iterations - 1], 25);
+    expect_value("range of a near match 25 lanes after lane 0", int'(outcome.out_of_range), 1);
+    expect_value("shift of a near match 25 lanes after lane 0", outcome.shift, -2 * 256);
+    if (outcome.min_sad == 0) bench_error("model check: the near match 25 lanes after lane 0 is exact");
+    repeating_lines(27, 8, -24, line_a, line_b);
+    outcome = process_window(regs, tbl, 0, line_a, line_b);
+    expect_value("lane of a near match 27 lanes before lane 47", outcome.lanes[outcome.iterations - 1], 20);
+    expect_value("range of a near match 27 lanes before lane 47", int'(outcome.out_of_range), 1);
+    expect_value("shift of a near match 27 lanes before lane 47", outcome.shift, 3 * 256);
+    if (outcome.min_sad == 0) bench_error("model check: the near match 27 lanes before lane 47 is exact");
+
     // saturated A against a black B through 8 taps of 255: every sum is 66 * 2038
     flat_table(tbl, 255);
     regs[ADDR_GAIN_A] = 16'd4095;
@@ -155,7 +271,7 @@
     expect_value("saturated sum", outcome.min_sad, 134508);
     word = result_word(3, 0, 1'b0, 1'b0, 1'b0, outcome);
     expect_value("saturated minimum field", int'(word[16:0]), 131071);
-    expect_value("saturated lane", outcome.lanes[0], 0);
+    expect_value("saturated lane", outcome.lanes[0], 1);
   endfunction
 
   // random windows: the fit stays within its stated ranges
@@ -183,10 +299,12 @@
       for (int i = 0; i < outcome.iterations; i++) begin
         if (outcome.deltas[i] < -128 || outcome.deltas[i] > 128)
           bench_error($sformatf("model check: delta %0d out of range", outcome.deltas[i]));
-        if (outcome.low[i] != (outcome.lanes[i] == 0 || outcome.lanes[i] == LANES - 1))
-          bench_error($sformatf("model check: low confidence at lane %0d", outcome.lanes[i]));
+        if (outcome.outside[i] && outcome.deltas[i] != 0)
+          bench_error($sformatf("model check: delta %0d of an iteration out of range", outcome.deltas[i]));
+        if (outcome.lanes[i] < 1 || outcome.lanes[i] > LANES - 2)
+          bench_error($sformatf("model check: fit at outermost lane %0d", outcome.lanes[i]));
       end
-      if (outcome.bad_fit) bench_error("model check: fit denominator not positive");
+      if (outcome.bad_fit) bench_error("model check: den not positive or delta beyond 128 in range");
       if (outcome.defocus < -4095 || outcome.defocus > 4095 || outcome.iterations < 2
           || (outcome.not_settled && outcome.iterations != 4))
         bench_error("model check: defocus or iteration count out of range");
diff -ruN a/tb/pdaf_tb_tests.svh b/tb/pdaf_tb_tests.svh
--- a/tb/pdaf_tb_tests.svh
+++ b/tb/pdaf_tb_tests.svh
@@ -6,6 +6,13 @@
   int missing_words;
   int unsettled_words;
   int low_confidence_words;
+  int outer_low_words;
+  int outer_high_words;
+  int outer_tie_words;
+  int inner_tie_words;
+  int first_lane_words;
+  int last_lane_words;
+  int ignored_fit_words;
   bit release_hold_at_reset;
   bit reset_bypass;
 
@@ -25,12 +32,26 @@
   endfunction
 
   function automatic void count_status(pdaf_expected matched);
+    pdaf_outcome outcome;
+    int lane;
     if (matched == null) return;
     if (matched.word[STATUS_TABLE_ERROR]) table_error_words++;
     if (matched.word[STATUS_DROPPED] && matched.care[STATUS_DROPPED]) dropped_words++;
     if (matched.word[STATUS_MISSING]) missing_words++;
     if (matched.word[STATUS_NOT_SETTLED]) unsettled_words++;
     if (matched.word[STATUS_LOW_CONFIDENCE]) low_confidence_words++;
+
+    // the last iteration's sums
+    outcome = matched.outcome;
+    if (outcome == null) return;
+    if (outcome.fit_ignored) ignored_fit_words++;
+    lane = outcome.lanes[outcome.iterations - 1];
+    if (outcome.outer_low < outcome.min_sad) outer_low_words++;
+    if (outcome.outer_high < outcome.min_sad) outer_high_words++;
+    if (outcome.outer_low == outcome.min_sad) outer_tie_words++;
+    if (outcome.outer_high == outcome.min_sad && !outcome.out_of_range) inner_tie_words++;
+    if (lane == 1 && !outcome.out_of_range) first_lane_words++;
+    if (lane == LANES - 2 && !outcome.out_of_range) last_lane_words++;
   endfunction
 
   // assert one or both resets at the current time, for the minimum length; beats_after are
@@ -478,6 +499,30 @@
     plan.globals(256, 16, 256);
     send_frame(plan);
 
+    // minima at and beside the outermost shifts: exact matches at shifts 22, -23, 23 and -24,
+    // and scenes that repeat so that a second match lies at an inner lane
+    plan = new_plan();
+    for (int w = 0; w < WINDOWS; w++) plan.write(ADDR_WIN_CTRL + w, 0);
+    for (int w = 0; w < 8; w++) plan.window(w, 1'b1, rng.below(16), 1024, 1024, 0, 0);
+    window_lines(22, line_a, line_b);
+    plan.add_lines(0, line_a, line_b);
+    window_lines(-23, line_a, line_b);
+    plan.add_lines(1, line_a, line_b);
+    repeating_lines(30, 0, 23, line_a, line_b);
+    plan.add_lines(2, line_a, line_b);
+    repeating_lines(20, 0, -24, line_a, line_b);
+    plan.add_lines(3, line_a, line_b);
+    repeating_lines(25, 8, 23, line_a, line_b);
+    plan.add_lines(4, line_a, line_b);
+    repeating_lines(27, 8, -24, line_a, line_b);
+    plan.add_lines(5, line_a, line_b);
+    window_lines(23, line_a, line_b);
+    plan.add_lines(6, line_a, line_b);
+    window_lines(-24, line_a, line_b);
+    plan.add_lines(7, line_a, line_b);
+    plan.globals(256, 16, 256);
+    send_frame(plan);
+
     // flat, dark, clipped and clamped windows; largest defocus gain, width 0, no settling
     plan = new_plan();
     for (int w = 0; w < WINDOWS; w++) plan.write(ADDR_WIN_CTRL + w, 0);
@@ -549,6 +594,13 @@
     wait_idle();
     expect_covered("words with low confidence", low_confidence_words);
     expect_covered("words not settled", unsettled_words);
+    expect_covered("words out of range with SAD(0) below M'", outer_low_words);
+    expect_covered("words out of range with SAD(47) below M'", outer_high_words);
+    expect_covered("words out of range with SAD(0) equal to M'", outer_tie_words);
+    expect_covered("words in range with SAD(47) equal to M'", inner_tie_words);
+    expect_covered("words in range at lane 1", first_lane_words);
+    expect_covered("words in range at lane 46", last_lane_words);
+    expect_covered("words out of range whose fit would not give delta 0", ignored_fit_words);
   endtask
 
   // malformed, reserved and unknown packets, and packets outside frames
