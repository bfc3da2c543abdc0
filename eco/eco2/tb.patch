diff -ruN a/tb/bench.mk b/tb/bench.mk
--- a/tb/bench.mk
+++ b/tb/bench.mk
@@ -20,7 +20,7 @@
 BENCH_DEFINES := FUNCTIONAL UNIT_DELAY=
 
 # runs: name and seed
-BENCH_RUNS := model workload resets backpressure frames tables extremes packets memory random
+BENCH_RUNS := model workload resets backpressure frames tables extremes packets memory random globals
 BENCH_SEED_model := 1
 BENCH_SEED_workload := 11
 BENCH_SEED_resets := 12
@@ -31,6 +31,7 @@
 BENCH_SEED_packets := 17
 BENCH_SEED_memory := 18
 BENCH_SEED_random := 19
+BENCH_SEED_globals := 20
 bench_plusargs = +test=$(1) +seed=$(BENCH_SEED_$(1))
 
 # verilator build
diff -ruN a/tb/pdaf_model_pkg.sv b/tb/pdaf_model_pkg.sv
--- a/tb/pdaf_model_pkg.sv
+++ b/tb/pdaf_model_pkg.sv
@@ -12,6 +12,7 @@
   localparam int LANES = 48;
   localparam int REGISTERS = 68;
   localparam int SAD_FIELD_MAX = 131071;
+  localparam int MOST_ITERATIONS = 7;
 
   localparam int TYPE_FRAME_START = 1;
   localparam int TYPE_FRAME_END = 2;
@@ -26,6 +27,7 @@
   localparam int ADDR_DEFOCUS_GAIN = 'h40;
   localparam int ADDR_SETTLE_LIMIT = 'h41;
   localparam int ADDR_START_WIDTH = 'h42;
+  localparam int ADDR_ITERATION_LIMIT = 'h43;
 
   localparam int STATUS_MISSING = 44;
   localparam int STATUS_TABLE_ERROR = 45;
@@ -33,6 +35,7 @@
   localparam int STATUS_NOT_SETTLED = 47;
   localparam int STATUS_DROPPED = 48;
   localparam int STATUS_OUT_OF_RANGE = 49;
+  localparam int STATUS_COUNT = 50;
 
   typedef logic [15:0] register_file_t [REGISTERS];
   typedef int pixel_line_t [LINE_PIXELS];
@@ -113,6 +116,7 @@
     if (address == ADDR_DEFOCUS_GAIN) return 16'hffff;
     if (address == ADDR_SETTLE_LIMIT) return 16'h00ff;
     if (address == ADDR_START_WIDTH) return 16'h0fff;
+    if (address == ADDR_ITERATION_LIMIT) return 16'h0007;
     return 16'h0000;
   endfunction
 
@@ -125,6 +129,13 @@
     regs[ADDR_DEFOCUS_GAIN] = 16'd256;
     regs[ADDR_SETTLE_LIMIT] = 16'd16;
     regs[ADDR_START_WIDTH] = 16'd256;
+    regs[ADDR_ITERATION_LIMIT] = 16'd4;
+  endfunction
+
+  function automatic int iteration_limit(const ref register_file_t regs);
+    int limit;
+    limit = int'(regs[ADDR_ITERATION_LIMIT][2:0]);
+    return (limit == 0) ? 1 : limit;
   endfunction
 
   // result computation
@@ -220,11 +231,12 @@
     bit out_of_range;
     bit not_settled;
     int iterations;
-    int lanes[4];
-    int deltas[4];
-    int widths[4];
-    int sums[4];
-    bit outside[4];
+    int limit;
+    int lanes[MOST_ITERATIONS];
+    int deltas[MOST_ITERATIONS];
+    int widths[MOST_ITERATIONS];
+    int sums[MOST_ITERATIONS];
+    bit outside[MOST_ITERATIONS];
     int outer_low;
     int outer_high;
     bit bad_fit;
@@ -265,6 +277,7 @@
     outcome = new();
     outcome.bad_fit = 1'b0;
     outcome.fit_ignored = 1'b0;
+    outcome.limit = iteration_limit(regs);
     zone = int'(regs[ADDR_WIN_CTRL + window][7:4]);
     gain_a = int'(regs[ADDR_GAIN_A + window][11:0]);
     gain_b = int'(regs[ADDR_GAIN_B + window][11:0]);
@@ -286,7 +299,7 @@
 
     previous_shift = 0;
     outcome.not_settled = 1'b1;
-    for (int n = 1; n <= 4; n++) begin
+    for (int n = 1; n <= outcome.limit; n++) begin
       make_taps(samples_a, width, taps_a);
       make_taps(samples_b, width, taps_b);
       convolve(taps_b, vig_a, filtered_a);
@@ -335,6 +348,7 @@
       word[STATUS_LOW_CONFIDENCE] = outcome.out_of_range;
       word[STATUS_OUT_OF_RANGE] = outcome.out_of_range;
       word[STATUS_NOT_SETTLED] = outcome.not_settled;
+      word[STATUS_COUNT +: 3] = outcome.iterations[2:0];
       word[43:30] = outcome.shift[13:0];
       word[29:17] = outcome.defocus[12:0];
       word[16:0] = (outcome.min_sad > SAD_FIELD_MAX) ? 17'(SAD_FIELD_MAX) : outcome.min_sad[16:0];
@@ -995,14 +1009,19 @@
       if (int'(word[59:56]) <= f.last_window)
         error($sformatf("window out of order in a frame cut by a reset: %s", describe_word(word)));
       f.last_window = int'(word[59:56]);
-      if (word[55:50] != '0)
+      if (word[55:53] != '0)
         error($sformatf("reserved status bits set: %s", describe_word(word)));
       if (word[STATUS_LOW_CONFIDENCE] != word[STATUS_OUT_OF_RANGE])
         error($sformatf("low-confidence and out-of-range bits differ: %s", describe_word(word)));
       if ((word[STATUS_MISSING] || word[STATUS_TABLE_ERROR]) &&
           (word[43:0] != '0 || word[STATUS_LOW_CONFIDENCE] || word[STATUS_NOT_SETTLED]
-           || word[STATUS_OUT_OF_RANGE]))
+           || word[STATUS_OUT_OF_RANGE] || word[STATUS_COUNT +: 3] != '0))
         error($sformatf("window not processed but fields set: %s", describe_word(word)));
+      if (!word[STATUS_MISSING] && !word[STATUS_TABLE_ERROR] && word[STATUS_COUNT +: 3] == '0)
+        error($sformatf("processed window without an iteration count: %s", describe_word(word)));
+      // a single iteration can only come from a limit of 1, which never settles
+      if (word[STATUS_COUNT +: 3] == 1 && !word[STATUS_NOT_SETTLED])
+        error($sformatf("settled after one iteration: %s", describe_word(word)));
       if (e != null && e.word[STATUS_MISSING] && !word[STATUS_MISSING])
         error($sformatf("line never sent but no missing-data status: %s", describe_word(word)));
     endfunction
diff -ruN a/tb/pdaf_tb.sv b/tb/pdaf_tb.sv
--- a/tb/pdaf_tb.sv
+++ b/tb/pdaf_tb.sv
@@ -387,6 +387,10 @@
     first_lane_words = 0;
     last_lane_words = 0;
     ignored_fit_words = 0;
+    foreach (full_words[i]) full_words[i] = 0;
+    early_words = 0;
+    watch_tag = -1;
+    watch_full_words = 0;
     release_hold_at_reset = 1'b0;
     reset_bypass = 1'b0;
     traffic_stop = 1'b0;
@@ -436,6 +440,7 @@
       "packets": test_packets();
       "memory": test_memory();
       "random": test_random();
+      "globals": test_globals();
       default: bench_error($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
diff -ruN a/tb/pdaf_tb_model_checks.svh b/tb/pdaf_tb_model_checks.svh
--- a/tb/pdaf_tb_model_checks.svh
+++ b/tb/pdaf_tb_model_checks.svh
@@ -186,6 +186,8 @@
     logic [63:0] word;
 
     reset_registers(regs);
+    expect_value("iteration limit after reset", int'(regs[ADDR_ITERATION_LIMIT]), 4);
+    expect_value("iteration limit bits", int'(register_mask(ADDR_ITERATION_LIMIT)), 7);
     regs[ADDR_WIN_CTRL] = 16'h0001;
     lsf_table(rng, tbl);
 
@@ -202,6 +204,22 @@
     word = result_word(3, 0, 1'b0, 1'b0, 1'b0, outcome);
     expect_value("flat window low-confidence bit", int'(word[STATUS_LOW_CONFIDENCE]), 1);
     expect_value("flat window out-of-range bit", int'(word[STATUS_OUT_OF_RANGE]), 1);
+    expect_value("flat window iteration count", int'(word[STATUS_COUNT +: 3]), 2);
+    word = result_word(3, 0, 1'b1, 1'b0, 1'b0, null);
+    expect_value("iteration count of a window not processed", int'(word[STATUS_COUNT +: 3]), 0);
+
+    // the flat window settles at its second iteration under any limit from 2; limits 0 and 1
+    // give one iteration, never settled
+    for (int limit = 0; limit < 8; limit++) begin
+      regs[ADDR_ITERATION_LIMIT] = 16'(limit);
+      outcome = process_window(regs, tbl, 0, line_a, line_b);
+      word = result_word(3, 0, 1'b0, 1'b0, 1'b0, outcome);
+      expect_value($sformatf("flat window iterations at limit %0d", limit), int'(word[STATUS_COUNT +: 3]),
+                   (limit < 2) ? 1 : 2);
+      expect_value($sformatf("flat window not settled at limit %0d", limit), int'(word[STATUS_NOT_SETTLED]),
+                   int'(limit < 2));
+    end
+    regs[ADDR_ITERATION_LIMIT] = 16'd4;
 
     // identical pupils and a scene displaced by a known shift: the sum is zero at lane 23 - shift,
     // and with a broad table every later iteration finds it again. At the outermost shifts the
@@ -282,6 +300,7 @@
     pixel_line_t line_b;
     pdaf_outcome outcome;
     scene_t scene;
+    int limit;
     for (int n = 0; n < 60; n++) begin
       if (n % 2 == 0) random_table(rng, tbl);
       else lsf_table(rng, tbl);
@@ -293,6 +312,7 @@
       regs[ADDR_DEFOCUS_GAIN] = 16'(rng.below(65536));
       regs[ADDR_SETTLE_LIMIT] = 16'(rng.below(256));
       regs[ADDR_START_WIDTH] = 16'(rng.below(4096));
+      regs[ADDR_ITERATION_LIMIT] = 16'(rng.below(8));
       make_scene(rng, scene, 0, 1023);
       displaced_pair(scene, rng.range(-24, 23), line_a, line_b);
       outcome = process_window(regs, tbl, 2, line_a, line_b);
@@ -305,8 +325,10 @@
           bench_error($sformatf("model check: fit at outermost lane %0d", outcome.lanes[i]));
       end
       if (outcome.bad_fit) bench_error("model check: den not positive or delta beyond 128 in range");
-      if (outcome.defocus < -4095 || outcome.defocus > 4095 || outcome.iterations < 2
-          || (outcome.not_settled && outcome.iterations != 4))
+      limit = iteration_limit(regs);
+      if (outcome.defocus < -4095 || outcome.defocus > 4095 || outcome.iterations < ((limit < 2) ? limit : 2)
+          || outcome.iterations > limit || (outcome.not_settled && outcome.iterations != limit)
+          || (limit == 1 && !outcome.not_settled))
         bench_error("model check: defocus or iteration count out of range");
     end
   endfunction
diff -ruN a/tb/pdaf_tb_tests.svh b/tb/pdaf_tb_tests.svh
--- a/tb/pdaf_tb_tests.svh
+++ b/tb/pdaf_tb_tests.svh
@@ -13,6 +13,10 @@
   int first_lane_words;
   int last_lane_words;
   int ignored_fit_words;
+  int full_words[8];
+  int early_words;
+  int watch_tag;
+  int watch_full_words;
   bit release_hold_at_reset;
   bit reset_bypass;
 
@@ -52,6 +56,13 @@
     if (outcome.outer_high == outcome.min_sad && !outcome.out_of_range) inner_tie_words++;
     if (lane == 1 && !outcome.out_of_range) first_lane_words++;
     if (lane == LANES - 2 && !outcome.out_of_range) last_lane_words++;
+
+    // windows that ran to their limit, by the value written
+    if (outcome.not_settled && outcome.iterations == outcome.limit) begin
+      full_words[matched.frame.regs[ADDR_ITERATION_LIMIT][2:0]]++;
+      if (matched.frame.tag == watch_tag) watch_full_words++;
+    end
+    if (!outcome.not_settled && outcome.iterations < outcome.limit && outcome.limit > 2) early_words++;
   endfunction
 
   // assert one or both resets at the current time, for the minimum length; beats_after are
@@ -298,6 +309,7 @@
         plan.window(w, 1'b1, rng.range(1, 15), rng.range(1100, 1250), rng.range(1100, 1250),
                     rng.range(1, 6), -rng.range(1, 6));
       plan.globals(rng.range(300, 600), rng.range(20, 40), rng.range(300, 420));
+      plan.write(ADDR_ITERATION_LIMIT, rng.range(5, 7));
       send_frame(plan);
     end
 
@@ -615,6 +627,234 @@
     expect_covered("words in range at lane 1", first_lane_words);
     expect_covered("words in range at lane 46", last_lane_words);
     expect_covered("words out of range whose fit would not give delta 0", ignored_fit_words);
+    test_iteration_limits();
+  endtask
+
+  // A flat window settles at its second iteration. The others, with a random table, no settling
+  // margin and a width that follows the defocus, mostly run to the limit, and the first two are
+  // drawn until the model has them do so at the limit that the frame will hold. A limit below 0
+  // writes none.
+  function automatic pdaf_frame_plan limit_frame(int limit, int reach, const ref table_t tbl);
+    pdaf_frame_plan plan;
+    register_file_t regs;
+    pdaf_outcome outcome;
+    pixel_line_t line_a;
+    pixel_line_t line_b;
+    int zone;
+    int gain_a;
+    int gain_b;
+    int tries;
+    plan = new_plan();
+    reset_registers(regs);
+    for (int w = 0; w < WINDOWS; w++) plan.write(ADDR_WIN_CTRL + w, 0);
+    if (limit >= 0) plan.write(ADDR_ITERATION_LIMIT, limit);
+    regs[ADDR_ITERATION_LIMIT] = 16'(reach);
+    plan.window(0, 1'b1, rng.below(16), 1024, 1024, 0, 0);
+    flat_line(line_a, 400);
+    flat_line(line_b, 400);
+    plan.add_lines(0, line_a, line_b);
+    plan.globals(700, 0, 200);
+    regs[ADDR_DEFOCUS_GAIN] = 16'd700;
+    regs[ADDR_SETTLE_LIMIT] = 16'd0;
+    regs[ADDR_START_WIDTH] = 16'd200;
+    for (int w = 1; w < 7; w++) begin
+      zone = rng.below(16);
+      gain_a = rng.range(900, 1100);
+      gain_b = rng.range(900, 1100);
+      plan.window(w, 1'b1, zone, gain_a, gain_b, 0, 0);
+      regs[ADDR_WIN_CTRL + w] = 16'((zone << 4) | 1);
+      regs[ADDR_GAIN_A + w] = 16'(gain_a);
+      regs[ADDR_GAIN_B + w] = 16'(gain_b);
+      tries = 0;
+      do begin
+        window_lines(rng.range(-20, 20), line_a, line_b);
+        outcome = process_window(regs, tbl, w, line_a, line_b);
+        tries++;
+      end while (w < 3 && tries < 100 && !outcome.not_settled);
+      plan.add_lines(w, line_a, line_b);
+    end
+    return plan;
+  endfunction
+
+  task automatic test_iteration_limits();
+    pdaf_frame_plan plan;
+    beat_queue_t beats;
+    table_t tbl;
+    int limits[5];
+
+    random_table(rng, tbl);
+    send_table(tbl);
+    limits = '{0, 1, 2, 3, 7};
+    foreach (limits[i]) send_frame(limit_frame(limits[i], limits[i], tbl));
+
+    // the next frame writes no limit and keeps 7
+    plan = limit_frame(-1, 7, tbl);
+    watch_tag = plan.tag;
+    send_frame(plan);
+    wait_idle();
+    expect_covered("words at a limit kept from the frame before", watch_full_words);
+
+    // a core reset brings the limit back to 4
+    reset_with(1'b1, 1'b0, 1'b1, beats);
+    send_table(tbl);
+    plan = limit_frame(-1, 4, tbl);
+    watch_tag = plan.tag;
+    watch_full_words = 0;
+    send_frame(plan);
+    wait_idle();
+    expect_covered("words at the limit of 4 after a core reset", watch_full_words);
+    watch_tag = -1;
+    foreach (limits[i])
+      expect_covered($sformatf("words run to a limit written as %0d", limits[i]), full_words[limits[i]]);
+    expect_covered("words run to the limit of 4", full_words[4]);
+    expect_covered("words settled before a limit above 2", early_words);
+  endtask
+
+  // A fault of the global register decode: a write to address from also loads address into, or
+  // is lost where into is below 0. from of -1 gives the register set as specified.
+  localparam int DECODE_FAULTS = 7;
+
+  function automatic void apply_writes(ref register_file_t regs, input pdaf_frame_plan plan,
+                                       input int from, input int into);
+    int address;
+    logic [15:0] data;
+    foreach (plan.write_address[i]) begin
+      address = plan.write_address[i];
+      data = 16'(plan.write_data[i]);
+      if (address >= REGISTERS || (address == from && into < 0)) continue;
+      regs[address] = data & register_mask(address);
+      if (address == from) regs[into] = data & register_mask(into);
+    end
+  endfunction
+
+  function automatic bit same_registers(register_file_t first, register_file_t second);
+    foreach (first[a])
+      if (first[a] !== second[a]) return 1'b0;
+    return 1'b1;
+  endfunction
+
+  function automatic string fault_name(int from, int into);
+    if (into < 0) return $sformatf("a lost write to 0x%02h", from);
+    return $sformatf("a write to 0x%02h also loading 0x%02h", from, into);
+  endfunction
+
+  // Each enabled window's lines are drawn, up to 20 times, until the model gives a word that a
+  // fault not yet shown in this frame would change. A lost write of the limit must change a word
+  // of every frame that writes it.
+  task automatic send_decode_frame(pdaf_frame_plan plan, ref register_file_t regs,
+                                   const ref table_t tbl, input int from[DECODE_FAULTS],
+                                   input int into[DECODE_FAULTS], ref int shown[DECODE_FAULTS]);
+    register_file_t previous;
+    register_file_t faulty[DECODE_FAULTS];
+    register_file_t wrong;
+    bit applies[DECODE_FAULTS];
+    bit pending[DECODE_FAULTS];
+    bit changes[DECODE_FAULTS];
+    bit fresh;
+    int waiting;
+    int tries;
+    pixel_line_t line_a;
+    pixel_line_t line_b;
+    logic [63:0] word;
+
+    // Each faulty set is built in a variable of its own, because Verilator mishandles a call
+    // that passes an element of an array of sets by reference.
+    previous = regs;
+    apply_writes(regs, plan, -1, 0);
+    foreach (faulty[f]) begin
+      wrong = previous;
+      apply_writes(wrong, plan, from[f], into[f]);
+      faulty[f] = wrong;
+      applies[f] = !same_registers(wrong, regs);
+      pending[f] = applies[f];
+    end
+
+    for (int w = 0; w < WINDOWS; w++) begin
+      if (!regs[ADDR_WIN_CTRL + w][0]) continue;
+      waiting = 0;
+      foreach (pending[f]) waiting += pending[f];
+      tries = 0;
+      do begin
+        window_lines(rng.range(-20, 20), line_a, line_b);
+        word = result_word(plan.tag, w, 1'b0, 1'b0, 1'b0, process_window(regs, tbl, w, line_a, line_b));
+        fresh = 1'b0;
+        foreach (faulty[f]) begin
+          wrong = faulty[f];
+          changes[f] = applies[f]
+                       && result_word(plan.tag, w, 1'b0, 1'b0, 1'b0,
+                                      process_window(wrong, tbl, w, line_a, line_b)) != word;
+          if (changes[f] && pending[f]) fresh = 1'b1;
+        end
+        tries++;
+      end while (!fresh && tries < 20 && waiting > 0);
+      foreach (changes[f]) begin
+        if (!changes[f]) continue;
+        shown[f]++;
+        pending[f] = 1'b0;
+      end
+      plan.add_lines(w, line_a, line_b);
+    end
+
+    foreach (from[f])
+      if (from[f] == ADDR_ITERATION_LIMIT && into[f] < 0 && applies[f] && pending[f])
+        bench_error($sformatf("a limit of %0d would change no word of frame tag %0d",
+                              iteration_limit(regs), plan.tag));
+
+    // the set that the bench predicts from must be the model's
+    send_frame(plan);
+    wait_sent();
+    if (!same_registers(model.last_regs, regs))
+      bench_error($sformatf("register set of frame tag %0d differs from the model's", plan.tag));
+  endtask
+
+  // DEFOCUS_GAIN, SETTLE_LIMIT and START_WIDTH must keep their values through writes of the
+  // limit, and the limit must take effect. Each fault of the decode must change some word.
+  task automatic test_globals();
+    table_t tbl;
+    register_file_t regs;
+    pdaf_frame_plan plan;
+    int from[DECODE_FAULTS];
+    int into[DECODE_FAULTS];
+    int shown[DECODE_FAULTS];
+    int values[4];
+
+    from = '{ADDR_ITERATION_LIMIT, ADDR_ITERATION_LIMIT, ADDR_ITERATION_LIMIT, ADDR_ITERATION_LIMIT,
+             ADDR_DEFOCUS_GAIN, ADDR_SETTLE_LIMIT, ADDR_START_WIDTH};
+    into = '{ADDR_DEFOCUS_GAIN, ADDR_SETTLE_LIMIT, ADDR_START_WIDTH, -1,
+             ADDR_ITERATION_LIMIT, ADDR_ITERATION_LIMIT, ADDR_ITERATION_LIMIT};
+    foreach (shown[f]) shown[f] = 0;
+    random_table(rng, tbl);
+    send_table(tbl);
+    reset_registers(regs);
+
+    // six windows and the other fields away from their reset values, then a limit of 2 whose
+    // bits would read as a START_WIDTH of 306 and a SETTLE_LIMIT of 50
+    plan = new_plan();
+    for (int w = 0; w < WINDOWS; w++) plan.write(ADDR_WIN_CTRL + w, 0);
+    for (int w = 0; w < 6; w++)
+      plan.window(w, 1'b1, rng.below(16), rng.range(900, 1100), rng.range(900, 1100), 0, 0);
+    plan.globals(700, 2, 200);
+    plan.write(ADDR_ITERATION_LIMIT, 16'h0132);
+    send_decode_frame(plan, regs, tbl, from, into, shown);
+
+    // the limit alone, with the other fields copied from the frame before: 5 with a SETTLE_LIMIT
+    // of 29 in its bits, 0, 3 with every upper bit set, and 7
+    values = '{16'h001d, 16'h0000, 16'hfff3, 16'h0007};
+    foreach (values[i]) begin
+      plan = new_plan();
+      plan.write(ADDR_ITERATION_LIMIT, values[i]);
+      send_decode_frame(plan, regs, tbl, from, into, shown);
+    end
+
+    // writes of the other fields after a limit of 6 leave it at 6
+    plan = new_plan();
+    plan.write(ADDR_ITERATION_LIMIT, 16'h0016);
+    plan.globals(650, 9, 300);
+    send_decode_frame(plan, regs, tbl, from, into, shown);
+    wait_idle();
+
+    foreach (shown[f])
+      expect_covered($sformatf("words that %s would change", fault_name(from[f], into[f])), shown[f]);
   endtask
 
   // malformed, reserved and unknown packets, and packets outside frames
@@ -800,7 +1040,8 @@
     plan.add_lines(1, line_a, line_b);
     send_frame(plan);
 
-    // a frame start ends the open frame; writes to unlisted addresses and bits change nothing
+    // a frame start ends the open frame; writes to unlisted addresses and bits change nothing,
+    // so the iteration limit stays at 4
     plan = new_plan();
     window_lines(2, line_a, line_b);
     plan.add_lines(0, line_a, line_b);
@@ -813,7 +1054,7 @@
     plan.write(ADDR_WIN_CTRL + 1, 16'h002e);
     plan.write(ADDR_GAIN_A + 1, 16'hf400);
     plan.write(ADDR_SLOPE + 0, 16'h0000);
-    plan.write(8'h43, 16'h0003);
+    plan.write(ADDR_ITERATION_LIMIT, 16'hfffc);
     for (int a = 8'h44; a < 256; a += 27) plan.write(a, 16'hffff);
     window_lines(19, line_a, line_b);
     plan.add_lines(0, line_a, line_b);
diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -67,7 +67,8 @@
       "+test=extremes +seed=16",
       "+test=packets +seed=17",
       "+test=memory +seed=18",
-      "+test=random +seed=19"
+      "+test=random +seed=19",
+      "+test=globals +seed=20"
     ],
     "timescale": "1ns/1ps",
     "seconds": 40
