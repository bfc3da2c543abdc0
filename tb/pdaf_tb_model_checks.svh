  // directed checks of the reference model alone, each value worked out by hand

  function automatic void expect_value(string what, int seen, int expected);
    if (seen != expected)
      bench_error($sformatf("model check %s: %0d, expected %0d", what, seen, expected));
  endfunction

  function automatic void check_taps();
    table_t tbl;
    int taps[TAPS];

    flat_table(tbl, 255);
    table_taps(tbl, 0, 0, 4095, taps);
    foreach (taps[k]) expect_value($sformatf("tap %0d, flat table, width 4095", k), taps[k], 255);

    // width 32: step 4096, taps 3 and 4 at positions 2048 and 6144, the rest outside the table
    table_taps(tbl, 0, 0, 32, taps);
    foreach (taps[k])
      expect_value($sformatf("tap %0d, flat table, width 32", k), taps[k], (k == 3 || k == 4) ? 255 : 0);
    table_taps(tbl, 15, 1, 32, taps);
    foreach (taps[k])
      expect_value($sformatf("tap %0d, zone 15 pupil B, width 32", k), taps[k], (k == 3 || k == 4) ? 255 : 0);

    // width 116: step 1129, tap 7 at 8047 (sample 31, fraction 111), tap 0 at 144
    table_taps(tbl, 0, 0, 116, taps);
    expect_value("tap 7 between sample 31 and the zero beyond", taps[7], 144);
    expect_value("tap 0 at width 116", taps[0], 255);

    // width 110: step 1191, tap 0 at -73, so index -1 and fraction 183
    table_taps(tbl, 0, 0, 110, taps);
    expect_value("tap 0 between the zero below sample 0 and sample 0", taps[0], 182);

    // positions beyond 31 read zero, never the next pupil's samples
    for (int j = 0; j < 32; j++) begin
      tbl[j] = 0;
      tbl[32 + j] = 255;
    end
    table_taps(tbl, 0, 0, 32, taps);
    foreach (taps[k]) expect_value($sformatf("tap %0d of a zero pupil A", k), taps[k], 0);
  endfunction

  function automatic void check_vignetting();
    expect_value("saturated pixel at the largest gain", vignette(1023, 4095, 0, 0), 1023);
    expect_value("gain ramp down to 786 at pixel 119", vignette(512, 1024, -128, 119), 393);
    expect_value("gain clamped at 0", vignette(1000, 100, -128, 119), 0);
    expect_value("gain clamped at 4095", vignette(200, 4000, 127, 119), 799);
    expect_value("slope -1 at pixel 1 rounds the gain down to 1023", vignette(300, 1024, -1, 1), 299);
    expect_value("unity gain keeps the pixel", vignette(1023, 1024, 0, 5), 1023);
  endfunction

  function automatic void check_fit();
    int sad[LANES];
    int lane;
    int delta;
    bit low;
    int den;

    foreach (sad[k]) sad[k] = 9;
    sad[5] = 1;
    sad[6] = 1;
    sad[7] = 1;
    fit(sad, lane, delta, low, den);
    expect_value("tie goes to the lower lane", lane, 5);
    expect_value("delta at a tie with the left neighbour", delta, -128);
    expect_value("denominator at a tie with the left neighbour", den, 8);
    expect_value("confidence at a tie", int'(low), 0);

    foreach (sad[k]) sad[k] = 7;
    fit(sad, lane, delta, low, den);
    expect_value("flat sums give lane 0", lane, 0);
    expect_value("flat sums give delta 0", delta, 0);
    expect_value("flat sums give low confidence", int'(low), 1);

    foreach (sad[k]) sad[k] = 9;
    sad[47] = 1;
    fit(sad, lane, delta, low, den);
    expect_value("minimum at lane 47", lane, 47);
    expect_value("low confidence at lane 47", int'(low), 1);

    // a plateau of three least sums keeps lane 1, whose right neighbour is larger
    foreach (sad[k]) sad[k] = 4;
    sad[0] = 6;
    sad[1] = 2;
    sad[2] = 2;
    sad[3] = 2;
    fit(sad, lane, delta, low, den);
    expect_value("plateau lane", lane, 1);
    expect_value("plateau denominator", den, 4);
    expect_value("plateau delta", delta, -128);
    expect_value("plateau confidence", int'(low), 0);

    foreach (sad[k]) sad[k] = 9;
    sad[20] = 0;
    sad[19] = 5;
    sad[21] = 2;
    fit(sad, lane, delta, low, den);
    expect_value("delta -384/7 truncates toward zero", delta, -54);
    sad[19] = 2;
    sad[21] = 5;
    fit(sad, lane, delta, low, den);
    expect_value("delta 384/7 truncates toward zero", delta, 54);
  endfunction

  function automatic void check_windows();
    table_t tbl;
    register_file_t regs;
    pixel_line_t line_a;
    pixel_line_t line_b;
    pdaf_outcome outcome;
    scene_t scene;
    int shifts[5];
    logic [63:0] word;

    reset_registers(regs);
    regs[ADDR_WIN_CTRL] = 16'h0001;
    lsf_table(rng, tbl);

    // flat window: all 48 sums equal, so lane 0, shift 23 * 256 and defocus 5888 * 256 >> 12
    flat_line(line_a, 500);
    flat_line(line_b, 500);
    outcome = process_window(regs, tbl, 0, line_a, line_b);
    expect_value("flat window lane", outcome.lanes[0], 0);
    expect_value("flat window shift", outcome.shift, 5888);
    expect_value("flat window defocus", outcome.defocus, 368);
    expect_value("flat window confidence", int'(outcome.low_confidence), 1);
    expect_value("flat window iterations", outcome.iterations, 2);
    expect_value("flat window settled", int'(outcome.not_settled), 0);

    // identical pupils and a scene displaced by a known shift: the sum is zero at lane 23 - shift,
    // and with a broad table every later iteration finds it again
    broad_table(rng, tbl);
    shifts = '{-24, -1, 0, 1, 23};
    foreach (shifts[i]) begin
      make_scene(rng, scene, 60, 960);
      displaced_pair(scene, shifts[i], line_a, line_b);
      outcome = process_window(regs, tbl, 0, line_a, line_b);
      expect_value($sformatf("lane for shift %0d", shifts[i]), outcome.lanes[0], 23 - shifts[i]);
      expect_value($sformatf("minimum sum for shift %0d", shifts[i]), outcome.sums[0], 0);
      expect_value($sformatf("confidence for shift %0d", shifts[i]), int'(outcome.low[0]),
                   int'(shifts[i] == -24 || shifts[i] == 23));
      if (magnitude(256 * (23 - outcome.lanes[0]) + outcome.deltas[0] - 256 * shifts[i]) > 128)
        bench_error($sformatf("model check: first shift off for a true shift of %0d", shifts[i]));
      expect_value($sformatf("final lane for shift %0d", shifts[i]), outcome.lanes[outcome.iterations - 1],
                   23 - shifts[i]);
      expect_value($sformatf("final minimum sum for shift %0d", shifts[i]), outcome.min_sad, 0);
    end

    // saturated A against a black B through 8 taps of 255: every sum is 66 * 2038
    flat_table(tbl, 255);
    regs[ADDR_GAIN_A] = 16'd4095;
    regs[ADDR_START_WIDTH] = 16'd4095;
    flat_line(line_a, 1023);
    flat_line(line_b, 0);
    outcome = process_window(regs, tbl, 0, line_a, line_b);
    expect_value("saturated sum", outcome.min_sad, 134508);
    word = result_word(3, 0, 1'b0, 1'b0, 1'b0, outcome);
    expect_value("saturated minimum field", int'(word[16:0]), 131071);
    expect_value("saturated lane", outcome.lanes[0], 0);
  endfunction

  // random windows: the fit stays within its stated ranges
  function automatic void check_ranges();
    table_t tbl;
    register_file_t regs;
    pixel_line_t line_a;
    pixel_line_t line_b;
    pdaf_outcome outcome;
    scene_t scene;
    for (int n = 0; n < 60; n++) begin
      if (n % 2 == 0) random_table(rng, tbl);
      else lsf_table(rng, tbl);
      reset_registers(regs);
      regs[ADDR_WIN_CTRL + 2] = 16'(rng.below(16) << 4 | 1);
      regs[ADDR_GAIN_A + 2] = 16'(rng.range(0, 4095));
      regs[ADDR_GAIN_B + 2] = 16'(rng.range(0, 4095));
      regs[ADDR_SLOPE + 2] = 16'(rng.below(65536));
      regs[ADDR_DEFOCUS_GAIN] = 16'(rng.below(65536));
      regs[ADDR_SETTLE_LIMIT] = 16'(rng.below(256));
      regs[ADDR_START_WIDTH] = 16'(rng.below(4096));
      make_scene(rng, scene, 0, 1023);
      displaced_pair(scene, rng.range(-24, 23), line_a, line_b);
      outcome = process_window(regs, tbl, 2, line_a, line_b);
      for (int i = 0; i < outcome.iterations; i++) begin
        if (outcome.deltas[i] < -128 || outcome.deltas[i] > 128)
          bench_error($sformatf("model check: delta %0d out of range", outcome.deltas[i]));
        if (outcome.low[i] != (outcome.lanes[i] == 0 || outcome.lanes[i] == LANES - 1))
          bench_error($sformatf("model check: low confidence at lane %0d", outcome.lanes[i]));
      end
      if (outcome.bad_fit) bench_error("model check: fit denominator not positive");
      if (outcome.defocus < -4095 || outcome.defocus > 4095 || outcome.iterations < 2
          || (outcome.not_settled && outcome.iterations != 4))
        bench_error("model check: defocus or iteration count out of range");
    end
  endfunction

  // the parser half of the model, on beats built here
  function automatic void check_parser();
    pdaf_model m;
    beat_queue_t beats;
    table_t tbl;
    pixel_line_t line_a;
    pixel_line_t line_b;
    pdaf_frame_plan plan;

    m = new();
    for (int n = 0; n < TABLE_BYTES; n++) tbl[n] = (n * 7 + n / 256) & 255;
    add_table(beats, tbl);
    foreach (beats[i]) m.beat(beats[i]);
    beats.delete();
    expect_value("table valid after a complete load", int'(m.store_valid[m.current]), 1);
    expect_value("table load goes to store 1 first", m.current, 1);
    for (int n = 0; n < TABLE_BYTES; n++)
      if (m.store_data[m.current][n] != tbl[n])
        bench_error($sformatf("model check: table byte %0d unpacked wrongly", n));

    // register write before any frame, then a frame with a duplicate line
    m.beat(register_beat(ADDR_GAIN_A, 3000));
    plan = new(5);
    plan.window(0, 1'b1, 0, 1024, 1024, 0, 0);
    plan.window(1, 1'b1, 0, 1024, 1024, 0, 0);
    plan.add_start(beats);
    flat_line(line_a, 300);
    flat_line(line_b, 300);
    add_line(beats, 1, 0, line_a);
    add_line(beats, 1, 0, line_b);
    add_line(beats, 1, 1, line_b);
    beats.push_back(frame_end_beat());
    foreach (beats[i]) m.beat(beats[i]);
    beats.delete();
    expect_value("words of a frame with one window missing", m.expected.size(), 2);
    if (m.expected.size() == 2) begin
      expect_value("missing window status", int'(m.expected[0].word[STATUS_MISSING]), 1);
      expect_value("dropped status after a duplicate line", int'(m.expected[1].word[STATUS_DROPPED]), 1);
      expect_value("write before the frame has no effect", int'(m.frames[0].regs[ADDR_GAIN_A]), 1024);
      expect_value("duplicate line is not stored", m.frames[0].lines[1][0][0], 300);
    end

    // the packet-dropped bit marks only the windows whose lines were not both in when a packet
    // was dropped: window 1 is complete before the stray beat, window 0 after it, window 2 never
    m = new();
    add_table(beats, tbl);
    plan = new(6);
    plan.window(0, 1'b1, 0, 1024, 1024, 0, 0);
    plan.window(1, 1'b1, 0, 1024, 1024, 0, 0);
    plan.window(2, 1'b1, 0, 1024, 1024, 0, 0);
    plan.add_start(beats);
    add_line(beats, 1, 1, line_b);
    add_line(beats, 0, 0, line_a);
    add_line(beats, 1, 0, line_a);
    beats.push_back(32'h4000_0000);
    beats.push_back(pixel_beat(1, 2, 3));
    add_line(beats, 0, 1, line_b);
    add_line(beats, 2, 1, line_b);
    beats.push_back(frame_end_beat());
    foreach (beats[i]) m.beat(beats[i]);
    beats.delete();
    expect_value("words of a frame with a stray reserved beat", m.expected.size(), 3);
    if (m.expected.size() == 3) begin
      expect_value("dropped status of a window completed after the drop", int'(m.expected[0].word[STATUS_DROPPED]), 1);
      expect_value("dropped status of a window completed before the drop", int'(m.expected[1].word[STATUS_DROPPED]), 0);
      expect_value("dropped status of a window that misses a line", int'(m.expected[2].word[STATUS_DROPPED]), 1);
      expect_value("missing status of a window that misses a line", int'(m.expected[2].word[STATUS_MISSING]), 1);
    end

    // a load cut off by a header leaves its store invalid and the current store in use
    m = new();
    add_table(beats, tbl);
    foreach (beats[i]) m.beat(beats[i]);
    beats.delete();
    add_table(beats, tbl);
    beats = beats[0:100];
    beats.push_back(frame_start_beat(2));
    beats.push_back(register_beat(ADDR_WIN_CTRL, 1));
    beats.push_back(frame_end_beat());
    foreach (beats[i]) m.beat(beats[i]);
    beats.delete();
    expect_value("cut-off load leaves its store invalid", int'(m.store_valid[0]), 0);
    expect_value("cut-off load leaves the current store", m.current, 1);
    expect_value("words after a cut-off load", m.expected.size(), 1);
    if (m.expected.size() == 1) begin
      expect_value("no table error after a cut-off load", int'(m.expected[0].word[STATUS_TABLE_ERROR]), 0);
      expect_value("no dropped status for a cut-off load outside a frame", int'(m.expected[0].word[STATUS_DROPPED]), 0);
    end
  endfunction

  task automatic test_model();
    check_taps();
    check_vignetting();
    check_fit();
    check_windows();
    check_ranges();
    check_parser();
    $display("model checks done, %0d errors", model.errors);
  endtask
