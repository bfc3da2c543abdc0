`timescale 1ns/1ps

module pdaf_tb;
  import pdaf_model_pkg::*;
  import pdaf_stimulus_pkg::*;

  logic clk_core = 1'b0;
  logic clk_link = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_link_n = 1'b0;
  logic link_valid = 1'b0;
  logic [31:0] link_data = '0;
  logic link_ready;
  logic res_valid;
  logic [63:0] res_data;
  logic res_ready = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [16:0] scan_in = '0;
  logic [16:0] scan_out;

  pdaf_top dut (
    .clk_core(clk_core),
    .clk_link(clk_link),
    .rst_core_n(rst_core_n),
    .rst_link_n(rst_link_n),
    .link_valid(link_valid),
    .link_data(link_data),
    .link_ready(link_ready),
    .res_valid(res_valid),
    .res_data(res_data),
    .res_ready(res_ready),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  pdaf_model model;
  pdaf_random rng;
  pdaf_random port_rng;
  string test_name;
  int seed;
  real core_period_ns;
  real link_period_ns = 16.0;

  longint core_cycle;
  longint link_cycle;
  longint beats_accepted;
  longint last_beat_link_cycle;
  longint words_received;
  longint last_progress;
  longint stall_limit = 20000;
  longint run_limit_ns = 2000000;
  bit reset_seen;

  // link driver and result sink
  logic [31:0] link_queue[$];
  int link_gap_percent;
  int gap_left;
  int res_ready_percent = 100;
  bit res_hold = 1'b1;

  bit hold_pending;
  logic [63:0] held_data;

  // beats still to be taken at one per link cycle
  int full_rate_beats;

  // iteration figure
  bit measure_figure;
  int figure_max;
  int figure_samples;
  pdaf_expected last_match;
  bit last_frame_present;
  longint last_word_cycle;
  bit held_since_last;

  // clocks

  task automatic run_core_clock();
    forever begin
      #(core_period_ns / 2.0);
      clk_core = ~clk_core;
    end
  endtask

  task automatic run_link_clock(real phase_ns);
    #(phase_ns);
    forever begin
      #(link_period_ns / 2.0);
      clk_link = ~clk_link;
    end
  endtask

  function automatic void bench_error(string text);
    model.now_cycle = core_cycle;
    model.error(text);
  endfunction

  // link side: offer queued beats, feed accepted ones to the model

  always @(posedge clk_link) begin
    link_cycle++;
    if (rst_link_n !== 1'b1 || rst_core_n !== 1'b1) begin
      if (reset_seen && link_ready !== 1'b0) bench_error("link_ready is not low while a reset is low");
    end else begin
      if (reset_seen && $isunknown(link_ready)) bench_error("link_ready is unknown");
      if (full_rate_beats > 0 && link_valid && link_ready !== 1'b1)
        bench_error("link_ready low while beats of one parser cycle each were offered");
      if (link_valid && link_ready === 1'b1) begin
        if (link_queue.size() == 0 || link_queue[0] !== link_data)
          bench_error("link driver out of step with its queue");
        model.now_cycle = core_cycle;
        model.beat(link_data);
        void'(link_queue.pop_front());
        beats_accepted++;
        if (full_rate_beats > 0) full_rate_beats--;
        last_beat_link_cycle = link_cycle;
        last_progress = core_cycle;
        if (link_gap_percent > 0 && port_rng.chance(link_gap_percent)) gap_left = port_rng.range(1, 4);
      end
    end
    if (gap_left > 0) begin
      gap_left--;
      link_valid <= 1'b0;
    end else if (link_queue.size() > 0) begin
      link_valid <= 1'b1;
      link_data <= link_queue[0];
    end else begin
      link_valid <= 1'b0;
    end
  end

  // result side: take words, check the hold rule, feed the scoreboard

  always @(posedge clk_core) begin
    core_cycle++;
    if (rst_core_n !== 1'b1) begin
      if (reset_seen && res_valid !== 1'b0) bench_error("res_valid is not low while rst_core_n is low");
      hold_pending = 1'b0;
    end else begin
      if (reset_seen && $isunknown(res_valid)) bench_error("res_valid is unknown");
      if (hold_pending && (res_valid !== 1'b1 || res_data !== held_data))
        bench_error($sformatf("result word not held while res_ready was low: %016h became %016h",
                              held_data, res_data));
      if (res_valid === 1'b1 && $isunknown(res_data)) bench_error("res_data has unknown bits");
      if (res_valid === 1'b1 && res_ready) take_word(res_data);
      hold_pending = (res_valid === 1'b1) && !res_ready;
      held_data = res_data;
      if (hold_pending) held_since_last = 1'b1;
    end
    if (res_hold) res_ready <= 1'b0;
    else if (res_ready_percent >= 100) res_ready <= 1'b1;
    else res_ready <= port_rng.chance(res_ready_percent);
    if (model.errors > 20) begin
      $display("BENCH FAIL %s: too many errors", test_name);
      $finish;
    end
  end

  // asynchronous assertion of either reset must close the link and the result port at once
  always @(negedge rst_link_n or negedge rst_core_n) begin
    #1;
    if (reset_seen && link_ready !== 1'b0) bench_error("link_ready did not fall with a reset");
    if (reset_seen && !rst_core_n && res_valid !== 1'b0) bench_error("res_valid did not fall with rst_core_n");
  end

  function automatic void take_word(logic [63:0] word);
    pdaf_expected matched;
    int per_iteration;
    model.now_cycle = core_cycle;
    matched = model.receive(word);
    count_status(matched);
    words_received++;
    last_progress = core_cycle;
    // a figure sample: two words of one frame whose lines were all in, never held back
    if (measure_figure && matched != null && matched.processed && last_match != null
        && last_match.frame == matched.frame && last_frame_present && !held_since_last) begin
      per_iteration = int'((core_cycle - last_word_cycle + matched.iterations - 1) / matched.iterations);
      if (per_iteration > figure_max) figure_max = per_iteration;
      figure_samples++;
    end
    last_match = matched;
    last_word_cycle = core_cycle;
    held_since_last = 1'b0;
    last_frame_present = matched != null && matched.frame.ended
                         && core_cycle > matched.frame.end_cycle + 200;
  endfunction

  // resets

  // the specification's minimum: 8 clk_link cycles
  function automatic real minimum_reset_ns();
    return 8.0 * link_period_ns + 0.1;
  endfunction

  task automatic start_up();
    rst_core_n = 1'b0;
    rst_link_n = 1'b0;
    repeat (10) @(posedge clk_link);
    reset_seen = 1'b1;
    #(0.37 * link_period_ns);
    rst_core_n = 1'b1;
    rst_link_n = 1'b1;
    res_hold = 1'b0;
    repeat (4) @(posedge clk_core);
  endtask

  // link_ready must rise soon after a reset, and the beat then offered is taken
  task automatic expect_link_recovers();
    int waited;
    waited = 0;
    while (link_ready !== 1'b1) begin
      @(posedge clk_link);
      waited++;
      if (waited > 40) begin
        bench_error("link_ready stayed low after a reset");
        return;
      end
    end
  endtask

  // sending and waiting

  task automatic send(ref beat_queue_t beats);
    foreach (beats[i]) link_queue.push_back(beats[i]);
    beats.delete();
  endtask

  task automatic check_progress();
    if (core_cycle - last_progress > stall_limit) begin
      bench_error($sformatf("no beat taken and no word given for %0d cycles (%0d beats queued, %0d words expected)",
                            stall_limit, link_queue.size(), model.expected.size()));
      $display("BENCH FAIL %s: hang", test_name);
      $finish;
    end
  endtask

  task automatic wait_sent();
    while (link_queue.size() > 0) begin
      @(posedge clk_core);
      check_progress();
    end
  endtask

  task automatic wait_idle();
    while (link_queue.size() > 0 || !model.idle()) begin
      @(posedge clk_core);
      check_progress();
    end
  endtask

  task automatic wait_words(longint count);
    while (words_received < count) begin
      @(posedge clk_core);
      check_progress();
    end
  endtask

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge clk_core);
    last_progress = core_cycle;
  endtask

  task automatic finish_run();
    wait_idle();
    wait_cycles(400);
    if (!model.idle()) bench_error("words still expected at the end");
    $display("summary %s: %0d beats taken, %0d words checked exactly, %0d loosely, %0d cycles",
             test_name, beats_accepted, model.exact_words, model.loose_words, core_cycle);
    if (model.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, model.errors);
    end
    $finish;
  endtask

  // stimulus

  function automatic void window_lines(int shift, output pixel_line_t line_a,
                                       output pixel_line_t line_b);
    scene_t scene;
    make_scene(rng, scene, 60, 960);
    displaced_pair(scene, shift, line_a, line_b);
  endfunction

  task automatic send_table(const ref table_t tbl);
    beat_queue_t beats;
    add_table(beats, tbl);
    send(beats);
  endtask

  task automatic send_lsf_table();
    table_t tbl;
    lsf_table(rng, tbl);
    send_table(tbl);
  endtask

  // a frame with the given windows enabled, its own settings and randomly shifted scenes
  function automatic pdaf_frame_plan plain_frame(int tag, int enables);
    pdaf_frame_plan plan;
    pixel_line_t line_a;
    pixel_line_t line_b;
    plan = new(tag);
    for (int w = 0; w < WINDOWS; w++) begin
      if (enables[w])
        plan.window(w, 1'b1, rng.below(16), rng.range(880, 1250), rng.range(880, 1250),
                    rng.range(-6, 6), rng.range(-6, 6));
      else
        plan.write(ADDR_WIN_CTRL + w, 0);
    end
    plan.globals(rng.range(180, 640), rng.range(8, 40), rng.range(160, 420));
    plan.shuffle_writes(rng);
    for (int w = 0; w < WINDOWS; w++) begin
      if (enables[w]) begin
        window_lines(rng.range(-20, 20), line_a, line_b);
        plan.add_lines(w, line_a, line_b);
      end
    end
    return plan;
  endfunction

  task automatic send_frame(pdaf_frame_plan plan);
    beat_queue_t beats;
    plan.add_frame(beats);
    send(beats);
  endtask

  function automatic int random_windows(int count);
    int enables;
    enables = 0;
    while ($countones(enables) < count) enables |= 1 << rng.below(WINDOWS);
    return enables;
  endfunction

  `include "pdaf_tb_model_checks.svh"
  `include "pdaf_tb_tests.svh"

  // run selection

  // every bench variable is set here, since gate-level runs start them at random
  task automatic clear_bench();
    link_period_ns = 16.0;
    stall_limit = 20000;
    run_limit_ns = 2000000;
    core_cycle = 0;
    link_cycle = 0;
    beats_accepted = 0;
    last_beat_link_cycle = 0;
    words_received = 0;
    last_progress = 0;
    reset_seen = 1'b0;
    link_queue.delete();
    link_gap_percent = 0;
    gap_left = 0;
    res_ready_percent = 100;
    res_hold = 1'b1;
    hold_pending = 1'b0;
    held_data = '0;
    measure_figure = 1'b0;
    figure_max = 0;
    figure_samples = 0;
    last_match = null;
    last_frame_present = 1'b0;
    last_word_cycle = 0;
    held_since_last = 1'b0;
    full_rate_beats = 0;
    next_tag = 1;
    table_error_words = 0;
    dropped_words = 0;
    missing_words = 0;
    unsettled_words = 0;
    low_confidence_words = 0;
    release_hold_at_reset = 1'b0;
    reset_bypass = 1'b0;
    traffic_stop = 1'b0;
    traffic_running = 1'b0;
    clk_core = 1'b0;
    clk_link = 1'b0;
    rst_core_n = 1'b0;
    rst_link_n = 1'b0;
    link_valid = 1'b0;
    link_data = '0;
    res_ready = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
  endtask

  initial begin
    clear_bench();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 12.12;
    model = new();
    model.verbose = $test$plusargs("verbose");
    rng = new(seed);
    port_rng = new(seed + 7919);
    $display("run %s seed %0d core period %0.3f ns", test_name, seed, core_period_ns);
    fork
      run_core_clock();
      run_link_clock(0.05 * real'(rng.range(1, 300)));
    join_none
    fork
      begin
        #(run_limit_ns * 1.0);
        $display("BENCH FAIL %s: watchdog after %0d ns", test_name, run_limit_ns);
        $finish;
      end
    join_none
    start_up();
    case (test_name)
      "model": test_model();
      "workload": test_workload();
      "resets": test_resets();
      "backpressure": test_backpressure();
      "frames": test_frames();
      "tables": test_tables();
      "extremes": test_extremes();
      "packets": test_packets();
      "memory": test_memory();
      "random": test_random();
      default: bench_error($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
