`timescale 1ns/1ps

module pdaf_four_state_tb;

  localparam int CONTROLS = 16;
  localparam int CLOCK_PINS = 14;

  logic clk_core = 1'b0;
  logic clk_link = 1'b0;
  logic rst_core_n;
  logic rst_link_n = 1'b0;
  logic link_valid = 1'b0;
  logic [31:0] link_data = '0;
  logic link_ready;
  logic res_valid;
  logic [63:0] res_data;
  logic res_ready = 1'b1;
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
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(17'd0),
    .scan_out(scan_out)
  );

  // control outputs and the macros' control pins
  logic [CONTROLS-1:0] controls;
  string names [CONTROLS];

  // clock pins of the macros
  logic [CLOCK_PINS-1:0] clock_pins;
  string clock_names [CLOCK_PINS];

  // The routed netlist is flat and names each macro by its RTL path.
`ifdef FOUR_STATE_NETLIST
  assign controls = {
    link_ready,
    res_valid,
    dut.\u_line_buffer.u_ram_0.u_macro .csb0,
    dut.\u_line_buffer.u_ram_0.u_macro .web0,
    dut.\u_line_buffer.u_ram_1.u_macro .csb0,
    dut.\u_line_buffer.u_ram_1.u_macro .web0,
    dut.\u_line_buffer.u_ram_2.u_macro .csb0,
    dut.\u_line_buffer.u_ram_2.u_macro .web0,
    dut.\u_line_buffer.u_ram_3.u_macro .csb0,
    dut.\u_line_buffer.u_ram_3.u_macro .web0,
    dut.\u_line_buffer.u_ram_4.u_macro .csb0,
    dut.\u_line_buffer.u_ram_4.u_macro .web0,
    dut.\u_table.u_ram_0.u_macro .csb0,
    dut.\u_table.u_ram_0.u_macro .web0,
    dut.\u_table.u_ram_1.u_macro .csb0,
    dut.\u_table.u_ram_1.u_macro .web0
  };

  assign clock_pins = {
    dut.\u_line_buffer.u_ram_0.u_macro .clk0,
    dut.\u_line_buffer.u_ram_0.u_macro .clk1,
    dut.\u_line_buffer.u_ram_1.u_macro .clk0,
    dut.\u_line_buffer.u_ram_1.u_macro .clk1,
    dut.\u_line_buffer.u_ram_2.u_macro .clk0,
    dut.\u_line_buffer.u_ram_2.u_macro .clk1,
    dut.\u_line_buffer.u_ram_3.u_macro .clk0,
    dut.\u_line_buffer.u_ram_3.u_macro .clk1,
    dut.\u_line_buffer.u_ram_4.u_macro .clk0,
    dut.\u_line_buffer.u_ram_4.u_macro .clk1,
    dut.\u_table.u_ram_0.u_macro .clk0,
    dut.\u_table.u_ram_0.u_macro .clk1,
    dut.\u_table.u_ram_1.u_macro .clk0,
    dut.\u_table.u_ram_1.u_macro .clk1
  };
`else
  assign controls = {
    link_ready,
    res_valid,
    dut.u_line_buffer.u_ram_0.u_macro.csb0,
    dut.u_line_buffer.u_ram_0.u_macro.web0,
    dut.u_line_buffer.u_ram_1.u_macro.csb0,
    dut.u_line_buffer.u_ram_1.u_macro.web0,
    dut.u_line_buffer.u_ram_2.u_macro.csb0,
    dut.u_line_buffer.u_ram_2.u_macro.web0,
    dut.u_line_buffer.u_ram_3.u_macro.csb0,
    dut.u_line_buffer.u_ram_3.u_macro.web0,
    dut.u_line_buffer.u_ram_4.u_macro.csb0,
    dut.u_line_buffer.u_ram_4.u_macro.web0,
    dut.u_table.u_ram_0.u_macro.csb0,
    dut.u_table.u_ram_0.u_macro.web0,
    dut.u_table.u_ram_1.u_macro.csb0,
    dut.u_table.u_ram_1.u_macro.web0
  };

  assign clock_pins = {
    dut.u_line_buffer.u_ram_0.u_macro.clk0,
    dut.u_line_buffer.u_ram_0.u_macro.clk1,
    dut.u_line_buffer.u_ram_1.u_macro.clk0,
    dut.u_line_buffer.u_ram_1.u_macro.clk1,
    dut.u_line_buffer.u_ram_2.u_macro.clk0,
    dut.u_line_buffer.u_ram_2.u_macro.clk1,
    dut.u_line_buffer.u_ram_3.u_macro.clk0,
    dut.u_line_buffer.u_ram_3.u_macro.clk1,
    dut.u_line_buffer.u_ram_4.u_macro.clk0,
    dut.u_line_buffer.u_ram_4.u_macro.clk1,
    dut.u_table.u_ram_0.u_macro.clk0,
    dut.u_table.u_ram_0.u_macro.clk1,
    dut.u_table.u_ram_1.u_macro.clk0,
    dut.u_table.u_ram_1.u_macro.clk1
  };
`endif

  initial begin
    clock_names = '{"u_line_buffer.u_ram_0 clk0", "u_line_buffer.u_ram_0 clk1",
                    "u_line_buffer.u_ram_1 clk0", "u_line_buffer.u_ram_1 clk1",
                    "u_line_buffer.u_ram_2 clk0", "u_line_buffer.u_ram_2 clk1",
                    "u_line_buffer.u_ram_3 clk0", "u_line_buffer.u_ram_3 clk1",
                    "u_line_buffer.u_ram_4 clk0", "u_line_buffer.u_ram_4 clk1",
                    "u_table.u_ram_0 clk0", "u_table.u_ram_0 clk1",
                    "u_table.u_ram_1 clk0", "u_table.u_ram_1 clk1"};
  end

  initial begin
    names = '{"link_ready", "res_valid",
              "u_line_buffer.u_ram_0 csb0", "u_line_buffer.u_ram_0 web0",
              "u_line_buffer.u_ram_1 csb0", "u_line_buffer.u_ram_1 web0",
              "u_line_buffer.u_ram_2 csb0", "u_line_buffer.u_ram_2 web0",
              "u_line_buffer.u_ram_3 csb0", "u_line_buffer.u_ram_3 web0",
              "u_line_buffer.u_ram_4 csb0", "u_line_buffer.u_ram_4 web0",
              "u_table.u_ram_0 csb0", "u_table.u_ram_0 web0",
              "u_table.u_ram_1 csb0", "u_table.u_ram_1 web0"};
  end

  always #6.06 clk_core = ~clk_core;

  initial begin
    #3.3;
    forever #8.0 clk_link = ~clk_link;
  end

  bit checking;
  bit clocks_only;
  int unknown_count;
  int words;
  logic [63:0] first_word;
  bit lens_frame;
  bit count_given;
  int iteration_count;
  int iteration_limit;
  int unknown_words;

  // checked at every rising edge of either clock
  // +sram_clocks_only leaves the other controls out, so that a case can show
  // that an unknown clock pin alone fails the check.
  task automatic check_controls(string edge_name);
    for (int i = 0; i < CONTROLS; i++) begin
      if (!clocks_only && $isunknown(controls[CONTROLS - 1 - i])) begin
        unknown_count++;
        if (unknown_count <= 10)
          $error("%s is unknown at %s at %0t", names[i], edge_name, $realtime);
      end
    end
    check_clock_pins(edge_name);
  endtask

  task automatic check_clock_pins(string moment);
    for (int i = 0; i < CLOCK_PINS; i++) begin
      if ($isunknown(clock_pins[CLOCK_PINS - 1 - i])) begin
        unknown_count++;
        if (unknown_count <= 10)
          $error("%s is unknown at %s at %0t", clock_names[i], moment, $realtime);
      end
    end
  endtask

  // every bit of an offered result word, the iteration count by name
  task automatic check_word();
    if ($isunknown(res_data[52:50])) begin
      unknown_words++;
      if (unknown_words <= 5)
        $error("res_data[52:50] is unknown at clk_core at %0t", $realtime);
    end else if ($isunknown(res_data)) begin
      unknown_words++;
      if (unknown_words <= 5)
        $error("res_data is unknown at clk_core at %0t", $realtime);
    end
  endtask

  // The clock pins are also checked whenever one of them moves, because a
  // gated clock can pulse unknown between the edges of clk_core.
  always @(clock_pins) begin
    if (checking) check_clock_pins("a clock pin change");
  end

  always @(posedge clk_core) begin
    if (checking) check_controls("clk_core");
    if (checking && lens_frame && res_valid !== 1'b0) check_word();
    if (checking && res_valid === 1'b1) begin
      if (words == 0) first_word = res_data;
      words++;
    end
  end

  always @(posedge clk_link) begin
    if (checking) check_controls("clk_link");
  end

  logic [31:0] beats[$];

  // Each pupil's spread holds one spike for each width that the loop reaches
  // (256 first, then 32 and 128 in turn, in 1/16 pixel), and the B line is
  // the A ramp 7 pixels later. The shift then alternates between 0 and 8
  // pixels, so it never settles and the window runs to its iteration limit.
  // On a ramp the fit adds no fraction, so every width is exact.
  function automatic logic [7:0] table_byte(int n);
    int sample;
    sample = n % 32;
    if ((n / 32) % 2 == 0) return (sample == 8 || sample == 23 || sample == 30) ? 8'd255 : 8'd0;
    return (sample == 2 || sample == 9 || sample == 24) ? 8'd255 : 8'd0;
  endfunction

  function automatic logic [9:0] ramp_pixel(int pupil, int x);
    int start;
    start = (pupil == 0) ? 0 : 7;
    return (x < start) ? 10'd0 : 10'(4 * (x - start));
  endfunction

  task automatic send_beats();
    foreach (beats[i]) begin
      link_valid <= 1'b1;
      link_data <= beats[i];
      @(posedge clk_link);
      while (link_ready !== 1'b1) @(posedge clk_link);
    end
    link_valid <= 1'b0;
    link_data <= '0;
  endtask

  // The window ends not settled, with the shift and defocus of its last
  // iteration and a least sum of 0. Without +iteration_count the count field
  // is left out and the last iteration is the fourth.
  task automatic check_lens_word();
    int last;
    logic [63:0] expected;
    logic [63:0] compared;
    last = count_given ? iteration_count : 4;
    expected = {4'd5, 4'd0, 3'd0, 3'(last), 6'b001000,
                (last % 2 == 0) ? 14'd2048 : 14'd0, (last % 2 == 0) ? 13'd128 : 13'd0, 17'd0};
    compared = count_given ? '1 : ~(64'd7 << 50);
    if (words != 1) begin
      $error("%0d result words, expected one", words);
    end else if ((first_word & compared) !== (expected & compared)) begin
      $error("result word %016h, expected %016h", first_word, expected);
    end else if (count_given) begin
      $display("window 0 stopped by its iteration limit after %0d iterations, not settled: %016h",
               first_word[52:50], first_word);
    end else begin
      $display("window 0 stopped by its iteration limit, not settled: %016h", first_word);
    end
  endtask

  initial begin
    // Without a core reset the core side keeps its unknown start, which the check must find.
    rst_core_n = $test$plusargs("no_core_reset") ? 1'b1 : 1'b0;
    clocks_only = $test$plusargs("sram_clocks_only");
    lens_frame = $test$plusargs("lens_frame");
    count_given = $value$plusargs("iteration_count=%d", iteration_count);
    checking = 1'b0;
    unknown_count = 0;
    unknown_words = 0;
    words = 0;

    // both resets for 10 link cycles, above the minimum of 8
    repeat (10) @(posedge clk_link);
    #5;
    rst_core_n = 1'b1;
    rst_link_n = 1'b1;
    @(posedge clk_core);
    checking = 1'b1;

    repeat (40) @(posedge clk_link);
    if (lens_frame) begin
      // a table load, then a frame with window 0 enabled and both its lines
      beats.push_back({2'b11, 4'd5, 26'd0});
      for (int j = 0; j < 342; j++) beats.push_back({8'h00, table_byte(3 * j + 2), table_byte(3 * j + 1), table_byte(3 * j)});
      beats.push_back({2'b11, 4'd1, 22'd0, 4'd5});
      beats.push_back({2'b11, 4'd3, 2'd0, 8'h00, 16'h0001});
      if ($value$plusargs("iteration_limit=%d", iteration_limit))
        beats.push_back({2'b11, 4'd3, 2'd0, 8'h43, 16'(iteration_limit)});
      for (int pupil = 0; pupil < 2; pupil++) begin
        beats.push_back({2'b11, 4'd4, 21'd0, 1'(pupil), 4'd0});
        for (int j = 0; j < 40; j++)
          beats.push_back({2'b00, ramp_pixel(pupil, 3 * j + 2), ramp_pixel(pupil, 3 * j + 1), ramp_pixel(pupil, 3 * j)});
      end
      beats.push_back({2'b11, 4'd2, 26'd0});
    end else begin
      // a frame with window 0 enabled and only its A line
      beats.push_back({2'b11, 4'd1, 22'd0, 4'd9});
      beats.push_back({2'b11, 4'd3, 2'd0, 8'h00, 16'h0001});
      beats.push_back({2'b11, 4'd4, 26'd0});
      for (int j = 0; j < 40; j++) beats.push_back({2'b00, 10'(3 * j + 2), 10'(3 * j + 1), 10'(3 * j)});
      beats.push_back({2'b11, 4'd2, 26'd0});
    end
    fork
      send_beats();
      begin
        #(lens_frame ? 40000 : 20000);
        $error("the frame was not taken within %0d us", lens_frame ? 40 : 20);
      end
    join_any
    disable fork;

    repeat (lens_frame ? 2000 : 200) @(posedge clk_core);
    checking = 1'b0;

    if (lens_frame) begin
      check_lens_word();
    end else if (words != 1) begin
      $error("%0d result words, expected one", words);
    end else if (first_word[63:44] !== 20'h90003 || first_word[43:0] !== '0) begin
      // window 0 misses its B line and no table was loaded: missing data and table error
      $error("result word %016h, expected 9000300000000000", first_word);
    end
    if (unknown_count > 0 || unknown_words > 0) begin
      if (unknown_count > 0) $error("%0d unknown control values after reset", unknown_count);
      if (unknown_words > 0) $error("%0d cycles with an unknown result word", unknown_words);
      $fatal(1, "four-state check failed");
    end
    $display("four-state check passed: %0d controls and %0d SRAM clock pins known after reset",
             clocks_only ? 0 : CONTROLS, CLOCK_PINS);
    $finish;
  end

endmodule
