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

  // clock pins of the macros
  logic [CLOCK_PINS-1:0] clock_pins;
  string clock_names [CLOCK_PINS];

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

  // The clock pins are also checked whenever one of them moves, because a
  // gated clock can pulse unknown between the edges of clk_core.
  always @(clock_pins) begin
    if (checking) check_clock_pins("a clock pin change");
  end

  always @(posedge clk_core) begin
    if (checking) check_controls("clk_core");
    if (checking && res_valid === 1'b1) begin
      if (words == 0) first_word = res_data;
      words++;
    end
  end

  always @(posedge clk_link) begin
    if (checking) check_controls("clk_link");
  end

  // beats of a frame with window 0 enabled and only its A line
  logic [31:0] beats[$];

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

  initial begin
    // Without a core reset the core side keeps its unknown start, which the check must find.
    rst_core_n = $test$plusargs("no_core_reset") ? 1'b1 : 1'b0;
    clocks_only = $test$plusargs("sram_clocks_only");
    checking = 1'b0;
    unknown_count = 0;
    words = 0;

    // both resets for 10 link cycles, above the minimum of 8
    repeat (10) @(posedge clk_link);
    #5;
    rst_core_n = 1'b1;
    rst_link_n = 1'b1;
    @(posedge clk_core);
    checking = 1'b1;

    repeat (40) @(posedge clk_link);
    beats.push_back({2'b11, 4'd1, 22'd0, 4'd9});
    beats.push_back({2'b11, 4'd3, 2'd0, 8'h00, 16'h0001});
    beats.push_back({2'b11, 4'd4, 26'd0});
    for (int j = 0; j < 40; j++) beats.push_back({2'b00, 10'(3 * j + 2), 10'(3 * j + 1), 10'(3 * j)});
    beats.push_back({2'b11, 4'd2, 26'd0});
    fork
      send_beats();
      begin
        #20000;
        $error("the frame was not taken within 20 us");
      end
    join_any
    disable fork;

    repeat (200) @(posedge clk_core);
    checking = 1'b0;

    // window 0 misses its B line and no table was loaded: missing data and table error
    if (words != 1) begin
      $error("%0d result words, expected one", words);
    end else if (first_word[63:44] !== 20'h90003 || first_word[43:0] !== '0) begin
      $error("result word %016h, expected 9000300000000000", first_word);
    end
    if (unknown_count > 0) begin
      $error("%0d unknown control values after reset", unknown_count);
      $fatal(1, "four-state check failed");
    end
    $display("four-state check passed: %0d controls and %0d SRAM clock pins known after reset",
             clocks_only ? 0 : CONTROLS, CLOCK_PINS);
    $finish;
  end

endmodule
