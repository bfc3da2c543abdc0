`timescale 1ns / 1ps

module pdaf_scan_tb;

  localparam int CHAINS = 17;
  localparam int LINK_CHAIN = 16;
  localparam int MAX_CYCLES = 8192;
  localparam real HALF_PERIOD_NS = 20.0;

  // clocks and ports
  logic clk_core = 1'b0;
  logic clk_link = 1'b0;
  logic scan_bit [CHAINS];
  wire [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;
  wire [CHAINS-1:0] shift_clock;

  always #(HALF_PERIOD_NS) clk_core = ~clk_core;

  // The link clock runs at the same rate but a quarter period late, so that
  // a chain which crossed into the other domain would not line up by chance.
  initial begin
    #(HALF_PERIOD_NS / 2.0);
    forever #(HALF_PERIOD_NS) clk_link = ~clk_link;
  end

  assign shift_clock = {clk_link, {(CHAINS - 1){clk_core}}};

  pdaf_top dut (
    .clk_core(clk_core),
    .clk_link(clk_link),
    .rst_core_n(1'b1),
    .rst_link_n(1'b1),
    .link_valid(1'b0),
    .link_data(32'd0),
    .link_ready(),
    .res_valid(),
    .res_data(),
    .res_ready(1'b0),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // chain lengths from the chain list
  int listed [CHAINS];
  int margin = 32;
  string chain_file;
  bit list_ready = 1'b0;

  initial begin
    int descriptor;
    int fields;
    int chain;
    int order;
    int line_number;
    string name;
    string extra;
    string header;
    string line;

    for (int index = 0; index < CHAINS; index++) listed[index] = 0;
    if (!$value$plusargs("chains=%s", chain_file)) begin
      $display("scan check ERROR: no +chains=FILE given");
      $fatal(1);
    end
    void'($value$plusargs("margin=%d", margin));
    descriptor = $fopen(chain_file, "r");
    if (descriptor == 0) begin
      $display("scan check ERROR: cannot open %s", chain_file);
      $fatal(1);
    end

    // The first line is a header. Every other line is chain, order, flop,
    // and the order must count up from 0 within each chain.
    void'($fgets(header, descriptor));
    line_number = 1;
    while ($fgets(line, descriptor) != 0) begin
      line_number++;
      fields = $sscanf(line, "%d %d %s", chain, order, name);
      if ($sscanf(line, "%d %d %s %s", chain, order, name, extra) == 4) fields = 4;
      if (fields != 3 || chain < 0 || chain >= CHAINS || order != listed[chain]) begin
        $display("scan check ERROR: %s line %0d not understood", chain_file, line_number);
        $fatal(1);
      end
      listed[chain]++;
    end
    $fclose(descriptor);
    for (int index = 0; index < CHAINS; index++) begin
      if (3 * (listed[index] + margin) > MAX_CYCLES) begin
        $display("scan check ERROR: chain %0d has %0d flops, more than the bench holds", index, listed[index]);
        $fatal(1);
      end
    end
    list_ready = 1'b1;
  end

  // pattern per chain
  // A flush run of 0011 for the chain length plus margin, then a pseudo-random
  // run twice as long, so that the random bits fill and pass the whole chain.
  logic stimulus [CHAINS][MAX_CYCLES];
  logic observed [CHAINS][MAX_CYCLES];
  int cycles [CHAINS];
  bit chain_done [CHAINS];

  function automatic logic [31:0] next_random(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    assign scan_in[chain] = scan_bit[chain];

    initial begin
      logic [31:0] state;
      int span;

      scan_bit[chain] = 1'b0;
      chain_done[chain] = 1'b0;
      wait (list_ready);
      span = listed[chain] + margin;
      cycles[chain] = 3 * span;
      state = 32'h9e3779b9 ^ (chain * 32'h85ebca6b);
      for (int cycle = 0; cycle < cycles[chain]; cycle++) begin
        if (cycle < span) begin
          stimulus[chain][cycle] = cycle[1];
        end else begin
          state = next_random(state);
          stimulus[chain][cycle] = state[31];
        end
      end

      // Sample and drive at the falling edge. A bit driven at cycle n is at
      // the output at cycle n + length.
      for (int cycle = 0; cycle < cycles[chain]; cycle++) begin
        @(negedge shift_clock[chain]);
        observed[chain][cycle] = scan_out[chain];
        scan_bit[chain] = stimulus[chain][cycle];
      end
      chain_done[chain] = 1'b1;
    end
  end

  // compare
  function automatic int count_mismatches(int chain, int delay);
    int mismatches;
    mismatches = 0;
    for (int cycle = delay; cycle < cycles[chain]; cycle++) begin
      if (observed[chain][cycle] !== stimulus[chain][cycle - delay]) mismatches++;
    end
    return mismatches;
  endfunction

  function automatic int count_unknown(int chain, int delay);
    int unknown;
    unknown = 0;
    for (int cycle = delay; cycle < cycles[chain]; cycle++) begin
      if (observed[chain][cycle] !== 1'b0 && observed[chain][cycle] !== 1'b1) unknown++;
    end
    return unknown;
  endfunction

  initial begin
    int failed = 0;
    int flops = 0;
    int measured;
    int mismatches;
    int unknown;
    bit passed;
    string measured_text;

    wait (list_ready);
    for (int chain = 0; chain < CHAINS; chain++) wait (chain_done[chain]);

    // The measured length is the smallest delay at which the output repeats
    // the input exactly, searched up to twice the chain length plus margin.
    for (int chain = 0; chain < CHAINS; chain++) begin
      measured = -1;
      for (int delay = 1; delay <= 2 * (listed[chain] + margin); delay++) begin
        if (count_mismatches(chain, delay) == 0) begin
          measured = delay;
          break;
        end
      end
      mismatches = count_mismatches(chain, listed[chain]);
      unknown = count_unknown(chain, listed[chain]);
      passed = listed[chain] > 0 && measured == listed[chain] && mismatches == 0 && unknown == 0;
      if (!passed) failed++;
      flops += listed[chain];
      measured_text = "none";
      if (measured >= 0) measured_text = $sformatf("%0d", measured);
      $display("chain %2d  %s  measured %4s  listed %4d  mismatches %4d  unknown %4d  %s",
               chain, chain == LINK_CHAIN ? "clk_link" : "clk_core", measured_text,
               listed[chain], mismatches, unknown, passed ? "pass" : "FAIL");
    end

    if (failed == 0) begin
      $display("scan check passed: %0d chains, %0d flops", CHAINS, flops);
      $finish;
    end else begin
      $display("scan check FAILED: %0d of %0d chains", failed, CHAINS);
      $fatal(1);
    end
  end

endmodule
