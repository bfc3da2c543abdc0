  // common to the runs

  int next_tag = 1;
  int table_error_words;
  int dropped_words;
  int missing_words;
  int unsettled_words;
  int low_confidence_words;
  bit release_hold_at_reset;
  bit reset_bypass;

  function automatic int take_tag();
    int tag;
    tag = next_tag;
    next_tag = next_tag % 15 + 1;
    return tag;
  endfunction

  function automatic pdaf_frame_plan new_plan();
    pdaf_frame_plan plan;
    int tag;
    tag = take_tag();
    plan = new(tag);
    return plan;
  endfunction

  function automatic void count_status(pdaf_expected matched);
    if (matched == null) return;
    if (matched.word[STATUS_TABLE_ERROR]) table_error_words++;
    if (matched.word[STATUS_DROPPED] && matched.care[STATUS_DROPPED]) dropped_words++;
    if (matched.word[STATUS_MISSING]) missing_words++;
    if (matched.word[STATUS_NOT_SETTLED]) unsettled_words++;
    if (matched.word[STATUS_LOW_CONFIDENCE]) low_confidence_words++;
  endfunction

  // assert one or both resets at the current time, for the minimum length; beats_after are
  // offered from the reset on, so that the first cycle after it carries a transfer
  task automatic reset_with(bit core, bit link, bit flush, ref beat_queue_t beats_after);
    if (reset_bypass) test_mode = 1'b1;
    if (core) rst_core_n = 1'b0;
    if (link) rst_link_n = 1'b0;
    model.now_cycle = core_cycle;
    if (core) model.core_reset();
    // with the link quiet this long, the parser has used every beat that no waiting packet holds
    if (link) model.link_reset(link_cycle - last_beat_link_cycle >= 300);
    if (flush) begin
      link_queue.delete();
      gap_left = 0;
    end
    send(beats_after);
    #(minimum_reset_ns() - core_period_ns);
    if (release_hold_at_reset) res_hold = 1'b0;
    #(core_period_ns);
    rst_core_n = 1'b1;
    rst_link_n = 1'b1;
    expect_link_recovers();
    // the synchronizers have filled with ones by now, so test_mode can fall without a glitch
    if (reset_bypass) begin
      repeat (4) @(posedge clk_core);
      test_mode = 1'b0;
    end
  endtask

  task automatic wait_exact_idle();
    while (link_queue.size() > 0 || !model.exact_idle()) begin
      @(posedge clk_core);
      check_progress();
    end
  endtask

  // wait until the link has taken nothing for a while: a frame start or a load is held
  task automatic wait_stall(int quiet_cycles);
    longint seen;
    int quiet;
    int waited;
    seen = beats_accepted;
    quiet = 0;
    waited = 0;
    while (quiet < quiet_cycles) begin
      @(posedge clk_link);
      last_progress = core_cycle;
      waited++;
      if (beats_accepted != seen) begin
        seen = beats_accepted;
        quiet = 0;
      end else begin
        quiet++;
      end
      if (link_queue.size() == 0 || waited > 30000) begin
        bench_error("the link never stalled while results were held back");
        return;
      end
    end
  endtask

  function automatic void expect_covered(string what, int count);
    if (count == 0) bench_error($sformatf("case not reached: %s", what));
    else $display("covered %s: %0d", what, count);
  endfunction

  // Once the parser has taken every beat before them, beats that take it one core cycle each
  // must be taken at one per link cycle, each in the cycle that offers it.
  task automatic send_at_full_rate(ref beat_queue_t beats, input string what);
    int count;
    wait_sent();
    wait_cycles(40);
    if (link_gap_percent != 0) bench_error("gaps in a full-rate run");
    count = beats.size();
    full_rate_beats = count;
    send(beats);
    wait_sent();
    expect_covered(what, count);
  endtask

  // sustained workload: full frames, every window, table loads between frames

  task automatic test_workload();
    measure_figure = 1'b1;
    send_lsf_table();
    for (int f = 0; f < 5; f++) begin
      if (f == 2 || f == 4) send_lsf_table();
      send_frame(plain_frame(take_tag(), 16'hffff));
    end
    wait_idle();
    expect_covered("intervals measured for the iteration figure", figure_samples);
    $display("FIGURE iteration_cycles %0d", figure_max);
  endtask

  // three frames in flight with results held back, each with its own settings and table

  task automatic hold_pattern(int rounds);
    for (int r = 0; r < rounds; r++) begin
      res_hold = 1'b1;
      wait_cycles(port_rng.range(200, 1400));
      res_hold = 1'b0;
      wait_cycles(port_rng.range(40, 300));
    end
  endtask

  task automatic test_backpressure();
    link_gap_percent = 30;
    res_ready_percent = 45;
    res_hold = 1'b1;
    send_lsf_table();
    send_frame(plain_frame(take_tag(), 16'h00ff));
    send_lsf_table();
    send_frame(plain_frame(take_tag(), 16'hff24));
    send_frame(plain_frame(take_tag(), random_windows(7)));
    send_lsf_table();
    send_frame(plain_frame(take_tag(), random_windows(4)));

    // the first frame holds bank 0, the second fills bank 1, the third waits at its start
    wait_stall(400);
    expect_covered("frames in the block while results are held", model.frames_in_block() >= 3 ? model.frames_in_block() : 0);
    if (res_valid !== 1'b1) bench_error("no result word offered while results are held back");
    res_hold = 1'b0;

    fork
      hold_pattern(6);
      begin
        send_frame(plain_frame(take_tag(), random_windows(4)));
        send_lsf_table();
        send_frame(plain_frame(take_tag(), random_windows(4)));
      end
    join
    wait_idle();
  endtask

  // frames with missing, cut, repeated and late packets, each followed by a clean frame

  task automatic test_frames();
    pdaf_frame_plan plan;
    pdaf_frame_plan copy;
    beat_queue_t beats;
    pixel_line_t line_a;
    pixel_line_t line_b;
    int enables;

    send_lsf_table();
    send_frame(plain_frame(take_tag(), 16'h0003));

    // truncated line: window 2's B line stops after 25 beats, cut off by the next header
    plan = plain_frame(take_tag(), 16'h000f);
    plan.add_start(beats);
    plan.add_line_packets(beats, 1);
    plan.add_line_packets(beats, 2);
    beats = beats[0:beats.size() - 16];
    plan.add_line_packets(beats, 3);
    plan.add_line_packets(beats, 0);
    beats.push_back(frame_end_beat());
    send(beats);
    send_frame(plain_frame(take_tag(), 16'h0005));

    // a cut-off line is not present and is sent again: window 4 is processed, and only the
    // windows without both lines at the cut carry the packet-dropped bit
    plan = plain_frame(take_tag(), 16'h0031);
    plan.add_start(beats);
    plan.add_line_packets(beats, 5);
    add_line(beats, 4, 1, plan.lines[4][1]);
    add_line(beats, 4, 0, plan.lines[4][0]);
    beats = beats[0:beats.size() - 12];
    add_line(beats, 4, 0, plan.lines[4][0]);
    plan.add_line_packets(beats, 0);
    beats.push_back(frame_end_beat());
    send(beats);

    // missing window: window 3 never sent, its turn comes at frame end
    plan = plain_frame(take_tag(), 16'h003f);
    plan.add_start(beats);
    foreach (plan.order[i])
      if (plan.order[i] != 3) plan.add_line_packets(beats, plan.order[i]);
    beats.push_back(frame_end_beat());
    send(beats);
    send_frame(plain_frame(take_tag(), 16'h0006));

    // every window disabled: lines are taken, no word is given, the bank is freed at frame end
    plan = plain_frame(take_tag(), 16'h0000);
    plan.add_start(beats);
    for (int w = 0; w < 3; w++) begin
      window_lines(rng.range(-10, 10), line_a, line_b);
      add_line(beats, w, 0, line_a);
      add_line(beats, w, 1, line_b);
    end
    beats.push_back(frame_end_beat());
    send(beats);
    send_frame(plain_frame(take_tag(), 16'h0030));
    send_frame(plain_frame(take_tag(), 16'h0900));

    // duplicate line: a second A line of window 1 is dropped, the first one is processed
    plan = plain_frame(take_tag(), 16'h0007);
    plan.add_start(beats);
    add_line(beats, 1, 0, plan.lines[1][0]);
    window_lines(7, line_a, line_b);
    add_line(beats, 1, 0, line_a);
    add_line(beats, 1, 1, plan.lines[1][1]);
    plan.add_line_packets(beats, 2);
    plan.add_line_packets(beats, 0);
    beats.push_back(frame_end_beat());
    send(beats);
    enables = 16'h0012;
    send_frame(plain_frame(take_tag(), enables));

    // partial register writes, then none: the set is copied from the frame before
    plan = new_plan();
    plan.write(ADDR_GAIN_A + 4, 1400);
    plan.write(ADDR_SLOPE + 1, 16'hfd05);
    plan.write(ADDR_START_WIDTH, 300);
    for (int w = 0; w < WINDOWS; w++) begin
      if (enables[w]) begin
        window_lines(rng.range(-15, 15), line_a, line_b);
        plan.add_lines(w, line_a, line_b);
      end
    end
    send_frame(plan);
    copy = new_plan();
    foreach (plan.order[i]) copy.add_lines(plan.order[i], plan.lines[plan.order[i]][0], plan.lines[plan.order[i]][1]);
    send_frame(copy);

    // register writes after a line are dropped and mark the frame
    plan = plain_frame(take_tag(), 16'h0007);
    plan.add_start(beats);
    plan.add_line_packets(beats, 2);
    beats.push_back(register_beat(ADDR_GAIN_A, 2000));
    beats.push_back(register_beat(ADDR_WIN_CTRL + 5, 1));
    plan.add_line_packets(beats, 1);
    plan.add_line_packets(beats, 0);
    beats.push_back(frame_end_beat());
    send(beats);
    send_frame(plain_frame(take_tag(), 16'h0101));
    wait_idle();

    // every register of both sets away from its reset value and every window enabled; with no
    // lines sent, each window only gives a missing-data word
    for (int f = 0; f < 2; f++) begin
      plan = new_plan();
      for (int w = 0; w < WINDOWS; w++)
        plan.window(w, 1'b1, rng.range(1, 15), rng.range(1100, 1250), rng.range(1100, 1250),
                    rng.range(1, 6), -rng.range(1, 6));
      plan.globals(rng.range(300, 600), rng.range(20, 40), rng.range(300, 420));
      send_frame(plan);
    end

    // core reset while a frame is processed; then packets without a frame start are dropped,
    // and a table load before the next frame start is used
    plan = new_plan();
    for (int w = 0; w < 4; w++) begin
      window_lines(rng.range(-15, 15), line_a, line_b);
      plan.add_lines(w, line_a, line_b);
    end
    plan.add_start(beats);
    plan.add_all_lines(beats);
    send(beats);
    wait_words(words_received + 33);
    wait_cycles(rng.range(1, 60));
    beats.push_back(register_beat(ADDR_WIN_CTRL, 1));
    window_lines(3, line_a, line_b);
    add_line(beats, 0, 0, line_a);
    add_line(beats, 0, 1, line_b);
    beats.push_back(frame_end_beat());
    reset_with(1'b1, 1'b0, 1'b1, beats);
    send_lsf_table();

    // the sets are back at their reset values: the first frame enables windows 0 to 7 and
    // writes nothing else, the second, which copies it, enables only windows 8 to 15
    plan = new_plan();
    for (int w = 0; w < WINDOWS / 2; w++) begin
      plan.write(ADDR_WIN_CTRL + w, (rng.below(16) << 4) | 1);
      window_lines(rng.range(-15, 15), line_a, line_b);
      plan.add_lines(w, line_a, line_b);
    end
    send_frame(plan);
    plan = new_plan();
    for (int w = 0; w < WINDOWS; w++) begin
      plan.write(ADDR_WIN_CTRL + w, (rng.below(16) << 4) | int'(w >= WINDOWS / 2));
      if (w >= WINDOWS / 2) begin
        window_lines(rng.range(-15, 15), line_a, line_b);
        plan.add_lines(w, line_a, line_b);
      end
    end
    send_frame(plan);
    wait_idle();

    // link reset cutting the last line and the frame end: that frame ends with missing data
    plan = plain_frame(take_tag(), 16'h000f);
    plan.add_start(beats);
    for (int w = 0; w < 3; w++) plan.add_line_packets(beats, w);
    plan.add_line_packets(beats, 3);
    beats = beats[0:beats.size() - 21];
    send(beats);
    wait_sent();
    wait_cycles(rng.range(1, 20));
    plan = plain_frame(take_tag(), 16'h0022);
    plan.add_frame(beats);
    reset_with(1'b0, 1'b1, 1'b1, beats);
    wait_idle();
    expect_covered("words with missing data", missing_words);
    expect_covered("words with the packet-dropped status", dropped_words);
    send_frame(plain_frame(take_tag(), 16'h0c00));
    wait_idle();

    // results held: two frames hold both banks and the third start waits; a link reset drops
    // it with its register writes, so the next frame copies the second frame's set
    res_hold = 1'b1;
    send_frame(plain_frame(take_tag(), random_windows(6)));
    plan = plain_frame(take_tag(), random_windows(6));
    send_frame(plan);
    send_frame(plain_frame(take_tag(), random_windows(5)));
    wait_stall(400);
    copy = new_plan();
    foreach (plan.order[i]) begin
      window_lines(rng.range(-15, 15), line_a, line_b);
      copy.add_lines(plan.order[i], line_a, line_b);
    end
    copy.add_frame(beats);
    release_hold_at_reset = 1'b1;
    reset_with(1'b0, 1'b1, 1'b1, beats);
    release_hold_at_reset = 1'b0;
    wait_idle();
    expect_covered("frame starts dropped by a link reset while they waited", model.dropped_starts);

    // a link reset with the link quiet ends the open frame: window 1, which misses its B line,
    // carries the packet-dropped bit, and window 0, complete before the reset, does not
    plan = plain_frame(take_tag(), 16'h0003);
    plan.add_start(beats);
    plan.add_line_packets(beats, 0);
    add_line(beats, 1, 0, plan.lines[1][0]);
    send(beats);
    wait_sent();
    wait_cycles(500);
    reset_with(1'b0, 1'b1, 1'b1, beats);
    wait_idle();
    expect_covered("link resets with every beat accounted for", model.certain_resets);
  endtask

  // table stores: loads back to back, cut off, waiting, and overwriting the current store

  function automatic pdaf_frame_plan narrow_frame(int tag, int enables);
    pdaf_frame_plan plan;
    plan = plain_frame(tag, enables);
    plan.globals(rng.range(0, 60), rng.range(0, 40), rng.range(0, 120));
    return plan;
  endfunction

  task automatic send_random_table();
    table_t tbl;
    random_table(rng, tbl);
    send_table(tbl);
  endtask

  task automatic test_tables();
    pdaf_frame_plan plan;
    pdaf_frame_plan copy;
    beat_queue_t beats;
    table_t tbl;

    // a frame bound to invalid store 0 holds it, so the second load takes the current store 1;
    // cut off, it leaves the next frame with no table
    res_hold = 1'b1;
    send_frame(plain_frame(take_tag(), random_windows(6)));
    send_lsf_table();
    random_table(rng, tbl);
    add_table(beats, tbl);
    beats = beats[0:120];
    send(beats);
    send_frame(plain_frame(take_tag(), random_windows(2)));
    wait_sent();
    res_hold = 1'b0;
    wait_idle();

    // random tables and narrow widths: taps reach past the 32 samples, which must read zero
    send_random_table();
    send_frame(narrow_frame(take_tag(), random_windows(2)));
    send_random_table();
    send_random_table();
    send_frame(narrow_frame(take_tag(), random_windows(2)));
    wait_idle();

    // a load cut off by a link reset leaves the current table in use
    random_table(rng, tbl);
    add_table(beats, tbl);
    beats = beats[0:199];
    send(beats);
    wait_sent();
    plan = narrow_frame(take_tag(), random_windows(2));
    plan.add_frame(beats);
    reset_with(1'b0, 1'b1, 1'b1, beats);
    wait_idle();

    // both stores bound: the load waits for the older frame, and so does the frame behind it
    res_hold = 1'b1;
    send_frame(plain_frame(take_tag(), random_windows(6)));
    send_lsf_table();
    send_frame(plain_frame(take_tag(), random_windows(6)));
    send_lsf_table();
    send_frame(plain_frame(take_tag(), random_windows(2)));
    wait_stall(400);
    expect_covered("table loads that waited for a store", model.waited_loads);
    res_hold = 1'b0;
    wait_idle();

    // the other store is bound, so the load takes the current one; cut off, it leaves no table
    res_hold = 1'b1;
    send_frame(plain_frame(take_tag(), random_windows(6)));
    send_lsf_table();
    random_table(rng, tbl);
    add_table(beats, tbl);
    beats = beats[0:150];
    send(beats);
    wait_sent();
    plan = plain_frame(take_tag(), random_windows(3));
    plan.add_frame(beats);
    copy = new_plan();
    foreach (plan.order[i]) copy.add_lines(plan.order[i], plan.lines[plan.order[i]][0], plan.lines[plan.order[i]][1]);
    copy.add_frame(beats);
    release_hold_at_reset = 1'b1;
    reset_with(1'b0, 1'b1, 1'b1, beats);
    release_hold_at_reset = 1'b0;
    wait_idle();
    expect_covered("words with the table-error status", table_error_words);
    send_random_table();
    send_frame(narrow_frame(take_tag(), random_windows(3)));
  endtask

  // known shifts, flat and saturated windows, clamped gains and widths

  task automatic test_extremes();
    pdaf_frame_plan plan;
    table_t tbl;
    pixel_line_t line_a;
    pixel_line_t line_b;
    scene_t scene;
    int shifts[5];

    broad_table(rng, tbl);
    send_table(tbl);

    // identical pupils and unity gains: the least sum is at lane 23 - shift
    plan = new_plan();
    shifts = '{-24, -1, 0, 1, 23};
    for (int w = 0; w < WINDOWS; w++) plan.write(ADDR_WIN_CTRL + w, 0);
    foreach (shifts[i]) begin
      plan.window(i, 1'b1, rng.below(16), 1024, 1024, 0, 0);
      window_lines(shifts[i], line_a, line_b);
      plan.add_lines(i, line_a, line_b);
    end
    for (int w = 5; w < 10; w++) begin
      plan.window(w, 1'b1, rng.below(16), rng.range(700, 1500), rng.range(700, 1500),
                  rng.range(-20, 20), rng.range(-20, 20));
      window_lines(rng.range(-24, 23), line_a, line_b);
      plan.add_lines(w, line_a, line_b);
    end
    plan.globals(256, 16, 256);
    send_frame(plan);

    // flat, dark, clipped and clamped windows; largest defocus gain, width 0, no settling
    plan = new_plan();
    for (int w = 0; w < WINDOWS; w++) plan.write(ADDR_WIN_CTRL + w, 0);
    plan.window(0, 1'b1, 3, 1024, 1024, 0, 0);
    flat_line(line_a, 500);
    flat_line(line_b, 500);
    plan.add_lines(0, line_a, line_b);
    plan.window(1, 1'b1, 4, 1024, 1024, 0, 0);
    flat_line(line_a, 0);
    flat_line(line_b, 0);
    plan.add_lines(1, line_a, line_b);
    plan.window(2, 1'b1, 5, 2600, 2600, 0, 0);
    make_scene(rng, scene, 200, 1023);
    for (int x = 0; x < SCENE_LENGTH; x++) scene[x] = (scene[x] * 3 > 1023 * 2) ? 1023 : scene[x];
    displaced_pair(scene, 6, line_a, line_b);
    plan.add_lines(2, line_a, line_b);
    plan.window(3, 1'b1, 6, 4095, 0, 127, -128);
    window_lines(-9, line_a, line_b);
    plan.add_lines(3, line_a, line_b);
    plan.window(4, 1'b1, 15, 100, 100, -128, -128);
    window_lines(4, line_a, line_b);
    plan.add_lines(4, line_a, line_b);
    plan.window(5, 1'b1, 0, 1024, 1024, 0, 0);
    window_lines(12, line_a, line_b);
    plan.add_lines(5, line_a, line_b);
    plan.window(6, 1'b1, 1, 1024, 1024, 0, 0);
    window_lines(-12, line_a, line_b);
    plan.add_lines(6, line_a, line_b);
    plan.globals(65535, 0, 0);
    send_frame(plan);

    // no defocus gain: every later iteration at width 32, with taps reaching past the samples
    plan = new_plan();
    plan.globals(0, 255, 4095);
    for (int w = 0; w < 6; w++) begin
      window_lines(rng.range(-20, 20), line_a, line_b);
      plan.add_lines(w, line_a, line_b);
    end
    send_frame(plan);

    // a random table, no settling margin and a width that follows the defocus: windows that
    // do not settle in four iterations
    random_table(rng, tbl);
    send_table(tbl);
    plan = new_plan();
    plan.globals(700, 0, 200);
    for (int w = 0; w < 6; w++) begin
      plan.window(w, 1'b1, rng.below(16), rng.range(900, 1100), rng.range(900, 1100), 0, 0);
      window_lines(rng.range(-20, 20), line_a, line_b);
      plan.add_lines(w, line_a, line_b);
    end
    send_frame(plan);

    // a flat table of 255: every sum above the minimum field's range
    flat_table(tbl, 255);
    send_table(tbl);
    plan = new_plan();
    for (int w = 0; w < WINDOWS; w++) plan.write(ADDR_WIN_CTRL + w, 0);
    plan.window(7, 1'b1, 9, 4095, 1024, 0, 0);
    flat_line(line_a, 1023);
    flat_line(line_b, 0);
    plan.add_lines(7, line_a, line_b);
    plan.window(8, 1'b1, 2, 1024, 1024, 0, 0);
    flat_line(line_a, 1023);
    flat_line(line_b, 1023);
    plan.add_lines(8, line_a, line_b);
    plan.globals(256, 16, 4095);
    send_frame(plan);
    wait_idle();
    expect_covered("words with low confidence", low_confidence_words);
    expect_covered("words not settled", unsettled_words);
  endtask

  // malformed, reserved and unknown packets, and packets outside frames

  function automatic logic [31:0] with_junk(logic [31:0] beat, logic [31:0] unused);
    return beat | (unused & 32'(rng.next()));
  endfunction

  // Every window of each bank, once complete before a dropped packet and once completed only
  // after it. A frame in the other bank holds the results back until the drop has passed, so
  // every window is decided after it. No table is loaded yet, so no window is processed.
  task automatic drop_capture_frames();
    pdaf_frame_plan plan;
    beat_queue_t beats;
    pixel_line_t line_a;
    pixel_line_t line_b;
    bit early;
    for (int round = 0; round < 4; round++) begin
      // a frame with every window disabled frees its bank at its end, so the target changes bank
      if (round == 2) begin
        plan = new_plan();
        for (int w = 0; w < WINDOWS; w++) plan.write(ADDR_WIN_CTRL + w, 0);
        send_frame(plan);
      end
      res_hold = 1'b1;
      plan = new_plan();
      for (int w = 0; w < WINDOWS; w++) plan.write(ADDR_WIN_CTRL + w, int'(w < 6));
      send_frame(plan);
      plan = new_plan();
      for (int w = 0; w < WINDOWS; w++) plan.write(ADDR_WIN_CTRL + w, 1);
      plan.add_start(beats);
      for (int w = 0; w < WINDOWS; w++) begin
        early = (w < WINDOWS / 2) == (round % 2 == 0);
        window_lines(rng.range(-10, 10), line_a, line_b);
        plan.add_lines(w, line_a, line_b);
        add_line(beats, w, 0, line_a);
        if (early) add_line(beats, w, 1, line_b);
      end
      beats.push_back(pixel_beat(rng.below(1024), rng.below(1024), rng.below(1024)));
      for (int w = 0; w < WINDOWS; w++) begin
        early = (w < WINDOWS / 2) == (round % 2 == 0);
        if (!early) add_line(beats, w, 1, plan.lines[w][1]);
      end
      beats.push_back(frame_end_beat());
      send(beats);
      wait_sent();
      wait_cycles(100);
      res_hold = 1'b0;
      wait_idle();
    end
  endtask

  task automatic test_packets();
    pdaf_frame_plan plan;
    beat_queue_t beats;
    beat_queue_t line;
    pixel_line_t line_a;
    pixel_line_t line_b;
    table_t tbl;
    int first;

    drop_capture_frames();
    send_lsf_table();

    // with no frame open, packets are dropped and mark nothing
    beats.push_back(register_beat(ADDR_GAIN_A, 3000));
    beats.push_back(register_beat(ADDR_WIN_CTRL + 2, 1));
    window_lines(2, line_a, line_b);
    add_line(beats, 2, 0, line_a);
    beats.push_back(frame_end_beat());
    beats.push_back(pixel_beat(1, 2, 3));
    beats.push_back(32'h8000_0123);
    beats.push_back(header_beat(9, 26'h15));
    beats.push_back(pixel_beat(5, 5, 5));
    plan = new_plan();
    plan.window(0, 1'b1, 1, 1024, 1024, 0, 0);
    plan.window(1, 1'b1, 2, 1100, 900, 3, -3);
    window_lines(5, line_a, line_b);
    plan.add_lines(0, line_a, line_b);
    window_lines(-8, line_a, line_b);
    plan.add_lines(1, line_a, line_b);
    plan.add_frame(beats);
    send(beats);

    // reserved beat kinds inside lines: the line is dropped, the window misses data
    plan = new_plan();
    plan.add_start(beats);
    window_lines(3, line_a, line_b);
    add_line(line, 1, 0, line_a);
    line[11] = 32'h4000_0000 | line[11];
    foreach (line[i]) beats.push_back(line[i]);
    line.delete();
    add_line(beats, 1, 1, line_b);
    window_lines(-3, line_a, line_b);
    add_line(beats, 0, 0, line_a);
    add_line(line, 0, 1, line_b);
    line[40] = 32'h8000_0000 | line[40];
    foreach (line[i]) beats.push_back(line[i]);
    line.delete();
    beats.push_back(frame_end_beat());
    send(beats);

    // unknown packet types, with data beats behind them
    plan = new_plan();
    plan.add_start(beats);
    beats.push_back(header_beat(0, 26'h3));
    beats.push_back(pixel_beat(7, 8, 9));
    beats.push_back(header_beat(6, 26'h0));
    beats.push_back(header_beat(7, 26'h2ff_ffff));
    beats.push_back(pixel_beat(1, 1, 1));
    beats.push_back(pixel_beat(2, 2, 2));
    beats.push_back(header_beat(15, 26'h1));
    window_lines(9, line_a, line_b);
    plan.add_lines(1, line_a, line_b);
    window_lines(-14, line_a, line_b);
    plan.add_lines(0, line_a, line_b);
    plan.add_all_lines(beats);
    beats.push_back(frame_end_beat());
    send(beats);

    // a reserved beat between packets is dropped with the data beats behind it; window 1 is
    // complete before it and window 0 after it
    plan = new_plan();
    plan.add_start(beats);
    window_lines(4, line_a, line_b);
    plan.add_lines(1, line_a, line_b);
    plan.add_line_packets(beats, 1);
    beats.push_back(32'h4012_3456);
    beats.push_back(pixel_beat(9, 9, 9));
    window_lines(-4, line_a, line_b);
    plan.add_lines(0, line_a, line_b);
    plan.add_line_packets(beats, 0);
    beats.push_back(frame_end_beat());
    send(beats);

    // a line header cut off at once by a register write: the line counts for the
    // register-write rule, so the write is dropped as well
    plan = new_plan();
    plan.add_start(beats);
    window_lines(6, line_a, line_b);
    plan.add_lines(1, line_a, line_b);
    plan.add_line_packets(beats, 1);
    window_lines(-6, line_a, line_b);
    plan.add_lines(0, line_a, line_b);
    beats.push_back(line_header_beat(0, 0));
    beats.push_back(register_beat(ADDR_GAIN_A + 0, 3000));
    plan.add_line_packets(beats, 0);
    beats.push_back(frame_end_beat());
    send(beats);

    // a data beat after a complete line
    plan = new_plan();
    plan.add_start(beats);
    window_lines(1, line_a, line_b);
    plan.add_lines(1, line_a, line_b);
    plan.add_line_packets(beats, 1);
    beats.push_back(pixel_beat(100, 200, 300));
    window_lines(-1, line_a, line_b);
    plan.add_lines(0, line_a, line_b);
    plan.add_line_packets(beats, 0);
    beats.push_back(frame_end_beat());
    send(beats);

    // a reserved beat cuts off a table load inside a frame: the current table stays in use
    plan = new_plan();
    plan.add_start(beats);
    window_lines(11, line_a, line_b);
    plan.add_lines(1, line_a, line_b);
    plan.add_line_packets(beats, 1);
    random_table(rng, tbl);
    first = beats.size();
    add_table(beats, tbl);
    beats[first + 100] = 32'h8000_0000 | beats[first + 100];
    window_lines(-11, line_a, line_b);
    plan.add_lines(0, line_a, line_b);
    plan.add_line_packets(beats, 0);
    beats.push_back(frame_end_beat());
    send(beats);
    plan = new_plan();
    window_lines(15, line_a, line_b);
    plan.add_lines(0, line_a, line_b);
    window_lines(-15, line_a, line_b);
    plan.add_lines(1, line_a, line_b);
    send_frame(plan);

    // a frame start ends the open frame; writes to unlisted addresses and bits change nothing
    plan = new_plan();
    window_lines(2, line_a, line_b);
    plan.add_lines(0, line_a, line_b);
    window_lines(-2, line_a, line_b);
    plan.add_lines(1, line_a, line_b);
    plan.add_start(beats);
    plan.add_all_lines(beats);
    plan = new_plan();
    plan.write(ADDR_WIN_CTRL + 0, 16'hff0f);
    plan.write(ADDR_WIN_CTRL + 1, 16'h002e);
    plan.write(ADDR_GAIN_A + 1, 16'hf400);
    plan.write(ADDR_SLOPE + 0, 16'h0000);
    plan.write(8'h43, 16'h0003);
    for (int a = 8'h44; a < 256; a += 27) plan.write(a, 16'hffff);
    window_lines(19, line_a, line_b);
    plan.add_lines(0, line_a, line_b);
    plan.add_frame(beats);
    send(beats);

    // unused header fields and table data bits are ignored
    random_table(rng, tbl);
    add_table(beats, tbl);
    beats[0] = with_junk(beats[0], 32'h03ff_ffff);
    for (int j = 1; j < beats.size(); j++) beats[j] = with_junk(beats[j], 32'h3f00_0000);
    beats.push_back(with_junk(frame_start_beat(take_tag()), 32'h03ff_fff0));
    beats.push_back(with_junk(register_beat(ADDR_WIN_CTRL + 3, 16'h0071), 32'h0300_0000));
    window_lines(-20, line_a, line_b);
    add_line(line, 3, 0, line_a);
    add_line(line, 3, 1, line_b);
    line[0] = with_junk(line[0], 32'h03ff_ffe0);
    line[41] = with_junk(line[41], 32'h03ff_ffe0);
    foreach (line[i]) beats.push_back(line[i]);
    line.delete();
    window_lines(20, line_a, line_b);
    add_line(beats, 0, 0, line_a);
    add_line(beats, 0, 1, line_b);
    beats.push_back(with_junk(frame_end_beat(), 32'h03ff_ffff));
    send(beats);

    // a table load cut off by a frame start while no frame is open marks no frame
    wait_idle();
    random_table(rng, tbl);
    add_table(beats, tbl);
    beats = beats[0:120];
    plan = new_plan();
    window_lines(8, line_a, line_b);
    plan.add_lines(0, line_a, line_b);
    window_lines(-8, line_a, line_b);
    plan.add_lines(3, line_a, line_b);
    plan.add_frame(beats);
    send(beats);
    wait_idle();

    // line headers, each cut off at once by a reserved beat, at full rate; the two windows
    // sent afterwards carry the packet-dropped bit
    plan = new_plan();
    for (int w = 0; w < WINDOWS; w++) plan.write(ADDR_WIN_CTRL + w, int'(w == 5 || w == 12));
    plan.add_start(beats);
    send(beats);
    for (int i = 0; i < 2 * WINDOWS; i++) begin
      beats.push_back(line_header_beat(i % WINDOWS, i / WINDOWS));
      beats.push_back(32'h4000_0000 | i);
    end
    send_at_full_rate(beats, "line headers cut off at once, taken at full rate");
    window_lines(10, line_a, line_b);
    plan.add_lines(5, line_a, line_b);
    window_lines(-10, line_a, line_b);
    plan.add_lines(12, line_a, line_b);
    plan.add_all_lines(beats);
    beats.push_back(frame_end_beat());
    send(beats);
    wait_idle();

    // the same for table loads, which leave the current table in use
    for (int i = 0; i < WINDOWS; i++) begin
      beats.push_back(header_beat(TYPE_TABLE, 26'(i)));
      beats.push_back(32'h8000_0000 | i);
    end
    send_at_full_rate(beats, "table loads cut off at once, taken at full rate");
    send_frame(plain_frame(take_tag(), 16'h0300));
    wait_idle();
    expect_covered("words with the packet-dropped status", dropped_words);
    expect_covered("words with missing data", missing_words);
  endtask

  // one memory read for one bank and written for the other, and lines arriving during processing

  task automatic test_memory();
    pdaf_frame_plan plan;
    beat_queue_t beats;
    longint words;

    send_lsf_table();

    // bank 0: window 6 (A crosses memories 0 and 1), windows 11 to 15 (12 B crosses 1 and 2),
    // the later lines sent slowly while window 6 is processed
    plan = plain_frame(take_tag(), 16'hf840);
    plan.add_start(beats);
    plan.add_line_packets(beats, 6);
    send(beats);
    wait_sent();
    wait_cycles(120);
    link_gap_percent = 60;
    for (int w = 11; w < 16; w++) plan.add_line_packets(beats, w);
    beats.push_back(frame_end_beat());
    words = words_received;
    send(beats);
    wait_sent();
    link_gap_percent = 0;
    expect_covered("words given while later lines of their frame streamed in", int'(words_received - words));

    // bank 1: windows 0 to 3 (3 A crosses memories 2 and 3) and 9 (B crosses 3 and 4),
    // written while bank 0's windows 13 to 15 are read from memory 2
    wait_words(words + 3);
    send_frame(plain_frame(take_tag(), 16'h020f));

    // bank 0 again: windows 12 to 15 written while bank 1's windows 0 to 3 are read
    send_frame(plain_frame(take_tag(), 16'hf000));
    wait_idle();
  endtask

  // resets of each kind at random points of the traffic, then a clean frame

  bit traffic_stop;
  bit traffic_running;

  task automatic reset_traffic();
    traffic_running = 1'b1;
    while (!traffic_stop) begin
      if (rng.chance(15)) send_lsf_table();
      send_frame(plain_frame(take_tag(), random_windows(rng.range(1, 2))));
      while (!traffic_stop && (link_queue.size() > 8 || model.exact_frames_in_block() > 2))
        @(posedge clk_core);
    end
    traffic_running = 1'b0;
  endtask

  task automatic test_resets();
    pdaf_frame_plan plan;
    beat_queue_t beats;
    table_t tbl;
    int kind;
    int offset;
    longint target;
    longint exact_before;
    bit core;
    bit link;
    bit flush;
    string reset_name;

    res_ready_percent = 70;
    send_lsf_table();
    fork
      reset_traffic();
    join_none
    for (int i = 0; i < 36; i++) begin
      kind = i % 3;
      offset = i / 3;
      core = kind != 0;
      link = kind != 1;
      // mostly let a word come through between resets, so that traffic runs in between
      if (rng.chance(70)) wait_words(words_received + 1);
      target = beats_accepted + rng.range(4, 90);
      while (beats_accepted < target) begin
        @(posedge clk_link);
        check_progress();
      end
      // the reset falls offset link cycles after a beat was taken, so across its crossing
      if (!core) res_hold = 1'b1;
      repeat (offset) @(posedge clk_link);
      #(link_period_ns * 0.01 * rng.range(5, 95));
      flush = core || rng.chance(50);
      if (core) begin
        lsf_table(rng, tbl);
        add_table(beats, tbl);
      end else if (flush) begin
        plan = plain_frame(take_tag(), random_windows(1));
        plan.add_frame(beats);
      end
      release_hold_at_reset = !core;
      // the last two resets are released through the scan-test bypass of the synchronizers
      reset_bypass = i >= 34;
      if (core && link) reset_name = "both resets";
      else if (core) reset_name = "core reset";
      else reset_name = "link reset";
      if (reset_bypass) reset_name = {reset_name, " with test_mode high"};
      $display("reset %0d: %s, %0d link cycles after a beat, at cycle %0d", i, reset_name, offset,
               core_cycle);
      reset_with(core, link, flush, beats);
      release_hold_at_reset = 1'b0;
      reset_bypass = 1'b0;
      res_hold = 1'b0;
    end
    traffic_stop = 1'b1;
    while (traffic_running) @(posedge clk_core);
    wait_exact_idle();

    exact_before = model.exact_words;
    send_lsf_table();
    send_frame(plain_frame(take_tag(), 16'h8421));
    wait_idle();
    if (model.exact_words - exact_before != 4)
      bench_error("the clean frame after the resets was not checked exactly");
  endtask

  // random frames with random faults, table loads and back-pressure

  function automatic void shuffle(ref int order[$]);
    int j;
    int swap;
    for (int i = order.size() - 1; i > 0; i--) begin
      j = rng.below(i + 1);
      swap = order[i];
      order[i] = order[j];
      order[j] = swap;
    end
  endfunction

  task automatic random_frame();
    pdaf_frame_plan plan;
    beat_queue_t beats;
    beat_queue_t packet;
    pixel_line_t line_a;
    pixel_line_t line_b;
    int order[$];
    int fault;
    int fault_at;
    int w;

    plan = plain_frame(take_tag(), random_windows(rng.range(1, 4)));
    if (rng.chance(30)) begin
      plan.write_address = plan.write_address[0:rng.below(plan.write_address.size())];
      plan.write_data = plan.write_data[0:plan.write_address.size() - 1];
    end
    order = plan.order;
    shuffle(order);
    fault = rng.chance(60) ? rng.range(1, 8) : 0;
    fault_at = rng.below(order.size());
    plan.add_start(beats);
    foreach (order[i]) begin
      w = order[i];
      if (i == fault_at) begin
        case (fault)
          1: continue;
          2: begin
            add_line(packet, w, rng.below(2), plan.lines[w][rng.below(2)]);
            packet = packet[0:rng.range(0, 39)];
            foreach (packet[n]) beats.push_back(packet[n]);
            packet.delete();
          end
          3: begin
            window_lines(rng.range(-20, 20), line_a, line_b);
            plan.add_line_packets(beats, w);
            add_line(beats, w, rng.below(2), line_a);
            continue;
          end
          4: begin
            plan.add_line_packets(beats, w);
            beats.push_back(register_beat(ADDR_GAIN_A + rng.below(16), rng.range(0, 4095)));
            continue;
          end
          5: beats.push_back(header_beat(rng.chance(50) ? 0 : rng.range(6, 15), 26'(rng.next())));
          6: begin
            plan.add_line_packets(beats, w);
            beats.push_back(pixel_beat(rng.below(1024), rng.below(1024), rng.below(1024)));
            continue;
          end
          7: begin
            add_line(packet, w, 0, plan.lines[w][0]);
            packet[rng.range(1, 40)][31:30] = rng.chance(50) ? 2'b01 : 2'b10;
            foreach (packet[n]) beats.push_back(packet[n]);
            packet.delete();
            add_line(beats, w, 1, plan.lines[w][1]);
            continue;
          end
          default: ;
        endcase
      end
      plan.add_line_packets(beats, w);
    end
    if (rng.chance(85)) beats.push_back(frame_end_beat());
    send(beats);
  endtask

  // a load is cut off only with the block empty, so that the store it takes is known
  task automatic random_table_load();
    table_t tbl;
    beat_queue_t beats;
    lsf_table(rng, tbl);
    add_table(beats, tbl);
    if (rng.chance(30)) begin
      link_queue.push_back(frame_end_beat());
      wait_idle();
      beats = beats[0:rng.range(1, 341)];
    end
    send(beats);
  endtask

  task automatic test_random();
    link_gap_percent = 20;
    res_ready_percent = 60;
    send_lsf_table();
    fork
      hold_pattern(8);
    join_none
    for (int f = 0; f < 16; f++) begin
      if (rng.chance(25)) random_table_load();
      random_frame();
      while (link_queue.size() > 200) @(posedge clk_core);
    end
    send_lsf_table();
    send_frame(plain_frame(take_tag(), random_windows(2)));
  endtask
