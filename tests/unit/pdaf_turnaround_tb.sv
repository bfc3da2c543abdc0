`timescale 1ns / 1ps

module pdaf_turnaround_tb;

  localparam int FRAMES = 12;
  localparam int TURNAROUND_LIMIT = 52;
  localparam int ITERATION_LIMIT = 230;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic scan_en = 1'b0;

  always #6.06 clk = !clk;

  // table load port
  logic        load_start = 1'b0;
  logic        load_byte_valid = 1'b0;
  logic [7:0]  load_byte = '0;
  logic        load_end = 1'b0;
  logic        load_allowed;
  logic        table_current;
  logic        table_current_valid;

  // frame state seen by the loop
  logic [1:0]  bank_in_flight = 2'b00;
  logic [1:0]  bank_ended = 2'b00;
  logic        oldest_bank = 1'b0;
  logic [31:0] oldest_present = '0;
  logic [15:0] oldest_enable = '0;
  logic [3:0]  oldest_tag = '0;
  logic        oldest_store = 1'b0;
  logic        oldest_store_valid = 1'b0;
  logic [3:0]  window_select;
  logic [3:0]  window_zone;
  logic [11:0] window_gain_a;
  logic [11:0] window_gain_b;
  logic [7:0]  window_slope_a;
  logic [7:0]  window_slope_b;
  logic        window_dropped;
  logic [15:0] defocus_gain = 16'd256;
  logic [7:0]  settle_limit = 8'd16;
  logic [11:0] start_width = 12'd256;
  logic        bank_release;

  logic [3:0]  zone_of [16];
  logic [11:0] gain_a_of [16];
  logic [11:0] gain_b_of [16];
  logic [7:0]  slope_a_of [16];
  logic [7:0]  slope_b_of [16];
  logic [9:0]  line_a [16][120];
  logic [9:0]  line_b [16][120];

  always_ff @(posedge clk) begin
    window_zone <= zone_of[window_select];
    window_gain_a <= gain_a_of[window_select];
    window_gain_b <= gain_b_of[window_select];
    window_slope_a <= slope_a_of[window_select];
    window_slope_b <= slope_b_of[window_select];
    window_dropped <= 1'b0;
  end

  // processing units
  logic            zone_start;
  logic            zone_done;
  logic            taps_start;
  logic [11:0]     taps_width;
  logic            taps_valid;
  logic [7:0][7:0] taps_a;
  logic [7:0][7:0] taps_b;
  logic            fetch_start;
  logic [11:0]     fetch_base_a;
  logic [11:0]     fetch_base_b;
  logic            window_active;
  logic            word_valid = 1'b0;
  logic [29:0]     word_a = '0;
  logic [29:0]     word_b = '0;
  logic            pixel_valid;
  logic [9:0]      pixel_a;
  logic [9:0]      pixel_b;
  logic            conv_valid;
  logic            conv_first;
  logic [10:0]     conv_a;
  logic [10:0]     conv_b;
  logic            sums_valid;
  logic [47:0][17:0] sums;
  logic            min_valid;
  logic [5:0]      min_index;
  logic [17:0]     min_sum;
  logic [17:0]     next_sum;
  logic [17:0]     previous_sum;
  logic            result_push;
  logic [63:0]     result_word;

  pdaf_table u_table (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load_start(load_start),
    .load_byte_valid(load_byte_valid),
    .load_byte(load_byte),
    .load_end(load_end),
    .load_allowed(load_allowed),
    .store_bound(2'b00),
    .table_current(table_current),
    .table_current_valid(table_current_valid),
    .zone_start(zone_start),
    .zone_store(oldest_store),
    .zone_index(window_zone),
    .zone_done(zone_done),
    .taps_start(taps_start),
    .taps_width(taps_width),
    .taps_valid(taps_valid),
    .taps_a(taps_a),
    .taps_b(taps_b)
  );

  pdaf_vignette u_vignette (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .window_active(window_active),
    .fetch_start(fetch_start),
    .word_valid(word_valid),
    .word_a(word_a),
    .word_b(word_b),
    .gain_a(window_gain_a),
    .gain_b(window_gain_b),
    .slope_a(window_slope_a),
    .slope_b(window_slope_b),
    .pixel_valid(pixel_valid),
    .pixel_a(pixel_a),
    .pixel_b(pixel_b)
  );

  pdaf_convolver u_convolver (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .window_active(window_active),
    .pixel_valid(pixel_valid),
    .pixel_a(pixel_a),
    .pixel_b(pixel_b),
    .taps_valid(taps_valid),
    .taps_a(taps_a),
    .taps_b(taps_b),
    .conv_valid(conv_valid),
    .conv_first(conv_first),
    .conv_a(conv_a),
    .conv_b(conv_b)
  );

  pdaf_correlator #(.LANES(48)) u_correlator (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .window_active(window_active),
    .conv_valid(conv_valid),
    .conv_first(conv_first),
    .conv_a(conv_a),
    .conv_b(conv_b),
    .sums_valid(sums_valid),
    .sums(sums)
  );

  pdaf_min_search #(.LANES(48)) u_min_search (
    .clk(clk),
    .rst_n(rst_n),
`ifdef MIN_SEARCH_SCAN_EN
    .scan_en(scan_en),
`endif
    .sums_valid(sums_valid),
    .sums(sums),
    .min_valid(min_valid),
    .min_index(min_index),
    .min_sum(min_sum),
    .next_sum(next_sum),
    .previous_sum(previous_sum)
  );

  pdaf_loop u_loop (
    .clk(clk),
    .rst_n(rst_n),
    .bank_in_flight(bank_in_flight),
    .bank_ended(bank_ended),
    .oldest_bank(oldest_bank),
    .oldest_present(oldest_present),
    .oldest_enable(oldest_enable),
    .oldest_tag(oldest_tag),
    .oldest_store_valid(oldest_store_valid),
    .window_select(window_select),
    .window_dropped(window_dropped),
    .defocus_gain(defocus_gain),
    .settle_limit(settle_limit),
    .start_width(start_width),
    .bank_release(bank_release),
    .zone_start(zone_start),
    .zone_done(zone_done),
    .taps_start(taps_start),
    .taps_width(taps_width),
    .fetch_start(fetch_start),
    .fetch_base_a(fetch_base_a),
    .fetch_base_b(fetch_base_b),
    .window_active(window_active),
    .min_valid(min_valid),
    .min_index(min_index),
    .min_sum(min_sum),
    .next_sum(next_sum),
    .previous_sum(previous_sum),
    .result_push(result_push),
    .result_word(result_word),
    .result_room(1'b1)
  );

  // Line-buffer read port: word pair j comes 6 + 3j cycles after fetch_start.
  int fetch_cycle = -1;
  int fetch_window = 0;

  always_ff @(posedge clk) begin
    word_valid <= 1'b0;
    if (fetch_start) begin
      fetch_cycle <= 1;
      fetch_window <= (int'(fetch_base_a) % 1280) / 80;
      if (fetch_base_b != fetch_base_a + 12'd40) begin
        $error("fetch bases %0d and %0d are not one line apart", fetch_base_a, fetch_base_b);
      end
    end else if (fetch_cycle >= 0) begin
      fetch_cycle <= (fetch_cycle == 6 + 3 * 39) ? -1 : fetch_cycle + 1;
      if (fetch_cycle >= 5 && (fetch_cycle - 5) % 3 == 0) begin
        word_valid <= 1'b1;
        for (int p = 0; p < 3; p++) begin
          word_a[10 * p +: 10] <= line_a[fetch_window][(fetch_cycle - 5) + p];
          word_b[10 * p +: 10] <= line_b[fetch_window][(fetch_cycle - 5) + p];
        end
      end
    end
  end

  // turnaround and iteration figures
  int cycle = 0;
  int last_update = -1;
  int last_push = -1;
  int window_iterations = 0;
  int turnaround_worst = 0;
  int turnaround_best = 1000;
  int iteration_worst = 0;
  int repeat_worst = 0;
  int last_first = -1;
  int iterations = 0;
  int results = 0;
  int width_low = 4096;
  int width_high = 0;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    if (zone_start) begin
      last_update <= -1;
      last_first <= -1;
    end
    if (sums_valid) begin
      last_update <= cycle - 1;
    end
    if (taps_start) begin
      width_low <= (int'(taps_width) < width_low) ? int'(taps_width) : width_low;
      width_high <= (int'(taps_width) > width_high) ? int'(taps_width) : width_high;
    end
    if (conv_valid && conv_first) begin
      iterations <= iterations + 1;
      window_iterations <= window_iterations + 1;
      last_first <= cycle;
      if (last_update >= 0) begin
        turnaround_worst <= (cycle - last_update > turnaround_worst) ? cycle - last_update : turnaround_worst;
        turnaround_best <= (cycle - last_update < turnaround_best) ? cycle - last_update : turnaround_best;
      end
      if (last_first >= 0) begin
        repeat_worst <= (cycle - last_first > repeat_worst) ? cycle - last_first : repeat_worst;
      end
    end
    if (result_push) begin
      results <= results + 1;
      window_iterations <= 0;
      last_push <= cycle;
      if (last_push >= 0 && window_iterations > 0 && (cycle - last_push) / window_iterations > iteration_worst) begin
        iteration_worst <= (cycle - last_push) / window_iterations;
      end
    end
  end

  // stimulus
  task automatic load_table();
    @(posedge clk);
    #1;
    load_start = 1'b1;
    @(posedge clk);
    #1;
    load_start = 1'b0;
    for (int n = 0; n < 1024; n++) begin
      int sample;
      int centre;
      int spread;
      sample = n % 32;
      centre = 12 + 8 * ((n / 32) % 2);
      spread = 2 + (n / 64) % 5;
      load_byte_valid = 1'b1;
      load_byte = 8'((255 * spread * spread) / (spread * spread + (sample - centre) * (sample - centre)));
      @(posedge clk);
      #1;
    end
    load_byte_valid = 1'b0;
    load_end = 1'b1;
    @(posedge clk);
    #1;
    load_end = 1'b0;
  endtask

  task automatic make_lines(input int window, input int offset, input int roughness);
    int level;
    int slope;
    level = 100 + $urandom_range(0, 600);
    slope = 0;
    for (int x = -30; x < 150; x++) begin
      slope = slope + $signed($urandom_range(0, 2 * roughness)) - roughness;
      slope = (slope > 40) ? 40 : (slope < -40) ? -40 : slope;
      level = level + slope;
      level = (level > 1023) ? 1023 : (level < 0) ? 0 : level;
      if (x >= 0 && x < 120) begin
        line_a[window][x] = 10'(level);
      end
      if (x - offset >= 0 && x - offset < 120) begin
        line_b[window][x - offset] = 10'(level);
      end
    end
  endtask

  int gains [6] = '{0, 40, 256, 1024, 8192, 65535};

  initial begin
    int expected;
    int turnaround_limit;
    if (!$value$plusargs("turnaround_limit=%d", turnaround_limit)) begin
      turnaround_limit = TURNAROUND_LIMIT;
    end
    #1;
    rst_n = 1'b0;
    repeat (5) @(posedge clk);
    #1;
    rst_n = 1'b1;
    load_table();
    expected = 0;
    for (int frame = 0; frame < FRAMES; frame++) begin
      @(negedge clk);
      oldest_enable = 16'(($urandom & 16'hffff) | 16'h0001);
      for (int w = 0; w < 16; w++) begin
        zone_of[w] = 4'($urandom_range(0, 15));
        gain_a_of[w] = 12'((w % 4 == 2) ? $urandom_range(0, 4095) : $urandom_range(700, 1400));
        gain_b_of[w] = 12'((w % 4 == 2) ? $urandom_range(0, 4095) : $urandom_range(700, 1400));
        slope_a_of[w] = 8'($urandom_range(0, 255));
        slope_b_of[w] = 8'($urandom_range(0, 255));
        make_lines(w, (w % 4 == 3) ? $urandom_range(0, 60) - 30 : $urandom_range(0, 40) - 20, (w % 4 == 1) ? 0 : 20);
        expected += int'(oldest_enable[w]);
      end
      defocus_gain = 16'(gains[frame % 6]);
      settle_limit = 8'($urandom_range(0, 64));
      start_width = 12'($urandom_range(0, 4095));
      oldest_present = (frame == 1) ? 32'hfffffff3 : 32'hffffffff;
      oldest_store = table_current;
      oldest_store_valid = (frame != 2) && table_current_valid;
      oldest_tag = 4'(frame);
      @(posedge clk);
      #1;
      bank_in_flight = 2'b01;
      bank_ended = 2'b01;
      @(negedge clk);
      while (!bank_release) begin
        @(negedge clk);
      end
      @(posedge clk);
      #1;
      bank_in_flight = 2'b00;
      bank_ended = 2'b00;
    end
    $display("FIGURE turnaround_cycles %0d", turnaround_worst);
    $display("FIGURE iteration_cycles %0d", iteration_worst);
    $display("turnaround %0d to %0d cycles, repeat iteration %0d cycles", turnaround_best, turnaround_worst, repeat_worst);
    $display("widths %0d to %0d over %0d iterations, %0d results", width_low, width_high, iterations, results);
    if (results != expected) begin
      $error("%0d results, expected %0d", results, expected);
    end
    if (turnaround_worst == 0 || turnaround_worst > turnaround_limit) begin
      $error("turnaround of %0d cycles is over the limit of %0d", turnaround_worst, turnaround_limit);
    end
    if (width_low != 32 || width_high != 4095) begin
      $error("widths %0d to %0d do not span the defocus range", width_low, width_high);
    end
    if (iteration_worst > ITERATION_LIMIT) begin
      $error("iteration of %0d cycles is over the limit of %0d", iteration_worst, ITERATION_LIMIT);
    end
    $finish;
  end

  initial begin
    #20ms;
    $error("time-out");
    $finish;
  end

endmodule
