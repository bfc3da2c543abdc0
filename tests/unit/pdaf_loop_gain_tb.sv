`timescale 1ns / 1ps

module pdaf_loop_gain_tb;

  localparam logic [2:0] FIT = 3'd5;
  localparam int RANDOM_PAIRS = 20000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [15:0] defocus_gain = '0;
  int unsigned checked = 0;
  int unsigned errors = 0;

  always #5 clk = !clk;

  // The loop runs alone, idle, and its fit steps are forced below.
  pdaf_loop dut (
    .clk(clk),
    .rst_n(rst_n),
    .bank_in_flight(2'b00),
    .bank_ended(2'b00),
    .oldest_bank(1'b0),
    .oldest_present('0),
    .oldest_enable('0),
    .oldest_tag('0),
    .oldest_store_valid(1'b0),
    .window_select(),
    .window_dropped(1'b0),
    .defocus_gain(defocus_gain),
    .settle_limit(8'd0),
    .start_width(12'd256),
    .bank_release(),
    .zone_start(),
    .zone_done(1'b0),
    .taps_start(),
    .taps_width(),
    .fetch_start(),
    .fetch_base_a(),
    .fetch_base_b(),
    .window_active(),
    .min_valid(1'b0),
    .min_index('0),
    .min_sum('0),
    .next_sum('0),
    .previous_sum('0),
    .result_push(),
    .result_word(),
    .result_room(1'b1)
  );

  // the two products of step 9 and the scaled defocus of step 10
  task automatic check(input logic signed [13:0] shift, input logic [15:0] gain);
    logic signed [31:0] want_low;
    logic signed [31:0] want_high;
    logic signed [31:0] want_scaled;

    want_low = 32'(shift) * $signed({1'b0, gain[7:0]});
    want_high = 32'(shift) * $signed({1'b0, gain[15:8]});
    want_scaled = (32'(shift) * $signed({16'd0, gain})) >>> 12;

    defocus_gain = gain;
    force dut.shift = shift;
    force dut.state = FIT;
    force dut.fit_step = 4'd9;
    @(posedge clk);
    #1;
    force dut.fit_step = 4'd10;
    @(posedge clk);
    #1;
    release dut.fit_step;
    release dut.state;
    release dut.shift;
    checked++;
    if (dut.product_low != 22'(want_low) || dut.product_high != 22'(want_high) || dut.scaled != 18'(want_scaled)) begin
      errors++;
      if (errors <= 5) begin
        $error("shift %0d gain %0d: products %0d %0d scaled %0d, expected %0d %0d %0d", shift, gain,
               $signed(dut.product_low), $signed(dut.product_high), $signed(dut.scaled),
               want_low, want_high, want_scaled);
      end
    end
  endtask

  // Every bit of the gain alone and beside others, over shifts of either
  // sign, then random pairs. The scaled defocus fits 18 bits for any gain,
  // since the largest shift is 23 pixels of 256.
  initial begin
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    for (int gain_bit = 0; gain_bit < 16; gain_bit++) begin
      for (int shift = -5900; shift <= 5900; shift += 37) begin
        check(14'(shift), 16'(1) << gain_bit);
        check(14'(shift), (16'(1) << gain_bit) | 16'h0101);
      end
    end
    for (int pair = 0; pair < RANDOM_PAIRS; pair++) begin
      check(14'($signed($urandom_range(11800)) - 5900), 16'($urandom));
    end
    $display("loop gain: %0d pairs checked, %0d wrong", checked, errors);
    if (errors == 0) begin
      $display("loop gain passed");
    end
    $finish;
  end

  initial begin
    #50ms;
    $error("time-out");
    $finish;
  end

endmodule
