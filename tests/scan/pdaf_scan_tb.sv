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

  // SRAM clocks and contents in shift, with +sram_clocks
  // Each macro's port 0 clock must rise at every shift edge at which its csb0
  // pin is low, and the macro must take exactly the writes seen at its pins,
  // from contents that start as a known pattern. A rise at another edge comes
  // from the wrapper's register of the select before, which holds scan data
  // in shift, so those rises are counted but not checked.
  localparam int MACROS = 7;
  localparam int LINE_MACROS = 5;

  bit sram_clocks = 1'b0;
  string sram_names [MACROS];
  wire sram_clk0 [MACROS];
  wire sram_clk1 [MACROS];
  wire sram_csb0 [MACROS];
  wire sram_web0 [MACROS];
  wire [3:0] sram_wmask0 [MACROS];
  wire [9:0] sram_addr0 [MACROS];
  wire [31:0] sram_din0 [MACROS];

  assign sram_clk0[0] = dut.\u_line_buffer.u_ram_0.u_macro .clk0;
  assign sram_clk1[0] = dut.\u_line_buffer.u_ram_0.u_macro .clk1;
  assign sram_csb0[0] = dut.\u_line_buffer.u_ram_0.u_macro .csb0;
  assign sram_web0[0] = dut.\u_line_buffer.u_ram_0.u_macro .web0;
  assign sram_wmask0[0] = dut.\u_line_buffer.u_ram_0.u_macro .wmask0;
  assign sram_addr0[0] = {1'b0, dut.\u_line_buffer.u_ram_0.u_macro .addr0};
  assign sram_din0[0] = dut.\u_line_buffer.u_ram_0.u_macro .din0;

  assign sram_clk0[1] = dut.\u_line_buffer.u_ram_1.u_macro .clk0;
  assign sram_clk1[1] = dut.\u_line_buffer.u_ram_1.u_macro .clk1;
  assign sram_csb0[1] = dut.\u_line_buffer.u_ram_1.u_macro .csb0;
  assign sram_web0[1] = dut.\u_line_buffer.u_ram_1.u_macro .web0;
  assign sram_wmask0[1] = dut.\u_line_buffer.u_ram_1.u_macro .wmask0;
  assign sram_addr0[1] = {1'b0, dut.\u_line_buffer.u_ram_1.u_macro .addr0};
  assign sram_din0[1] = dut.\u_line_buffer.u_ram_1.u_macro .din0;

  assign sram_clk0[2] = dut.\u_line_buffer.u_ram_2.u_macro .clk0;
  assign sram_clk1[2] = dut.\u_line_buffer.u_ram_2.u_macro .clk1;
  assign sram_csb0[2] = dut.\u_line_buffer.u_ram_2.u_macro .csb0;
  assign sram_web0[2] = dut.\u_line_buffer.u_ram_2.u_macro .web0;
  assign sram_wmask0[2] = dut.\u_line_buffer.u_ram_2.u_macro .wmask0;
  assign sram_addr0[2] = {1'b0, dut.\u_line_buffer.u_ram_2.u_macro .addr0};
  assign sram_din0[2] = dut.\u_line_buffer.u_ram_2.u_macro .din0;

  assign sram_clk0[3] = dut.\u_line_buffer.u_ram_3.u_macro .clk0;
  assign sram_clk1[3] = dut.\u_line_buffer.u_ram_3.u_macro .clk1;
  assign sram_csb0[3] = dut.\u_line_buffer.u_ram_3.u_macro .csb0;
  assign sram_web0[3] = dut.\u_line_buffer.u_ram_3.u_macro .web0;
  assign sram_wmask0[3] = dut.\u_line_buffer.u_ram_3.u_macro .wmask0;
  assign sram_addr0[3] = {1'b0, dut.\u_line_buffer.u_ram_3.u_macro .addr0};
  assign sram_din0[3] = dut.\u_line_buffer.u_ram_3.u_macro .din0;

  assign sram_clk0[4] = dut.\u_line_buffer.u_ram_4.u_macro .clk0;
  assign sram_clk1[4] = dut.\u_line_buffer.u_ram_4.u_macro .clk1;
  assign sram_csb0[4] = dut.\u_line_buffer.u_ram_4.u_macro .csb0;
  assign sram_web0[4] = dut.\u_line_buffer.u_ram_4.u_macro .web0;
  assign sram_wmask0[4] = dut.\u_line_buffer.u_ram_4.u_macro .wmask0;
  assign sram_addr0[4] = {1'b0, dut.\u_line_buffer.u_ram_4.u_macro .addr0};
  assign sram_din0[4] = dut.\u_line_buffer.u_ram_4.u_macro .din0;

  assign sram_clk0[5] = dut.\u_table.u_ram_0.u_macro .clk0;
  assign sram_clk1[5] = dut.\u_table.u_ram_0.u_macro .clk1;
  assign sram_csb0[5] = dut.\u_table.u_ram_0.u_macro .csb0;
  assign sram_web0[5] = dut.\u_table.u_ram_0.u_macro .web0;
  assign sram_wmask0[5] = {3'd0, dut.\u_table.u_ram_0.u_macro .wmask0};
  assign sram_addr0[5] = dut.\u_table.u_ram_0.u_macro .addr0;
  assign sram_din0[5] = {24'd0, dut.\u_table.u_ram_0.u_macro .din0};

  assign sram_clk0[6] = dut.\u_table.u_ram_1.u_macro .clk0;
  assign sram_clk1[6] = dut.\u_table.u_ram_1.u_macro .clk1;
  assign sram_csb0[6] = dut.\u_table.u_ram_1.u_macro .csb0;
  assign sram_web0[6] = dut.\u_table.u_ram_1.u_macro .web0;
  assign sram_wmask0[6] = {3'd0, dut.\u_table.u_ram_1.u_macro .wmask0};
  assign sram_addr0[6] = dut.\u_table.u_ram_1.u_macro .addr0;
  assign sram_din0[6] = {24'd0, dut.\u_table.u_ram_1.u_macro .din0};

  function automatic int sram_depth(int macro);
    return macro < LINE_MACROS ? 512 : 1024;
  endfunction

  function automatic logic [31:0] sram_pattern(int macro, int word);
    logic [31:0] value;
    value = next_random(32'h6a09e667 ^ (macro << 16) ^ word);
    return macro < LINE_MACROS ? value : {24'd0, value[7:0]};
  endfunction

  function automatic logic [31:0] sram_stored(int macro, int word);
    case (macro)
      0: return dut.\u_line_buffer.u_ram_0.u_macro .mem[word];
      1: return dut.\u_line_buffer.u_ram_1.u_macro .mem[word];
      2: return dut.\u_line_buffer.u_ram_2.u_macro .mem[word];
      3: return dut.\u_line_buffer.u_ram_3.u_macro .mem[word];
      4: return dut.\u_line_buffer.u_ram_4.u_macro .mem[word];
      5: return {24'd0, dut.\u_table.u_ram_0.u_macro .mem[word]};
      default: return {24'd0, dut.\u_table.u_ram_1.u_macro .mem[word]};
    endcase
  endfunction

  task automatic sram_preload(int macro, int word, logic [31:0] value);
    case (macro)
      0: dut.\u_line_buffer.u_ram_0.u_macro .mem[word] = value;
      1: dut.\u_line_buffer.u_ram_1.u_macro .mem[word] = value;
      2: dut.\u_line_buffer.u_ram_2.u_macro .mem[word] = value;
      3: dut.\u_line_buffer.u_ram_3.u_macro .mem[word] = value;
      4: dut.\u_line_buffer.u_ram_4.u_macro .mem[word] = value;
      5: dut.\u_table.u_ram_0.u_macro .mem[word] = value[7:0];
      default: dut.\u_table.u_ram_1.u_macro .mem[word] = value[7:0];
    endcase
  endtask

  logic [31:0] sram_model [MACROS][1024];
  bit sram_selected [MACROS];
  bit sram_write [MACROS];
  logic [3:0] sram_mask [MACROS];
  logic [9:0] sram_address [MACROS];
  logic [31:0] sram_data [MACROS];
  int sram_rises [MACROS];
  int sram_rises_seen [MACROS];
  int sram_clk1_rises [MACROS];
  int sram_selected_edges [MACROS];
  int sram_other_edges [MACROS];
  int sram_writes [MACROS];
  int sram_wrong_cycles [MACROS];
  int sram_shift_edges = 0;
  bit sram_ready = 1'b0;

  initial begin
    sram_names = '{"u_line_buffer.u_ram_0", "u_line_buffer.u_ram_1", "u_line_buffer.u_ram_2",
                   "u_line_buffer.u_ram_3", "u_line_buffer.u_ram_4", "u_table.u_ram_0", "u_table.u_ram_1"};
    sram_clocks = $test$plusargs("sram_clocks");

    // The preload waits for the clocks to settle after time 0, where a gated
    // macro clock can fall from its power-up value and write a random word.
    #(HALF_PERIOD_NS / 4.0);
    for (int macro = 0; macro < MACROS; macro++) begin
      sram_rises[macro] = 0;
      sram_rises_seen[macro] = 0;
      sram_clk1_rises[macro] = 0;
      sram_selected_edges[macro] = 0;
      sram_other_edges[macro] = 0;
      sram_writes[macro] = 0;
      sram_wrong_cycles[macro] = 0;
      if (sram_clocks) begin
        for (int word = 0; word < sram_depth(macro); word++) begin
          sram_model[macro][word] = sram_pattern(macro, word);
          sram_preload(macro, word, sram_model[macro][word]);
        end
      end
    end

    // the pins for the first shift edge
    #(HALF_PERIOD_NS / 4.0);
    sram_sample();
    sram_ready = sram_clocks;
  end

  task automatic sram_sample();
    for (int macro = 0; macro < MACROS; macro++) begin
      sram_selected[macro] = sram_csb0[macro] == 1'b0;
      sram_write[macro] = sram_web0[macro] == 1'b0;
      sram_mask[macro] = sram_wmask0[macro];
      sram_address[macro] = sram_addr0[macro];
      sram_data[macro] = sram_din0[macro];
    end
  endtask

  for (genvar macro = 0; macro < MACROS; macro++) begin : g_sram
    always @(posedge sram_clk0[macro]) if (sram_ready) sram_rises[macro]++;
    always @(posedge sram_clk1[macro]) if (sram_ready) sram_clk1_rises[macro]++;
  end

  always @(posedge clk_core) if (sram_ready) sram_shift_edges++;

  // The pins are sampled in the low phase, where they hold their value for
  // the next rising edge. A write of that edge goes into the model at the
  // falling edge that follows it, as in the macro.
  always @(negedge clk_core) begin
    if (sram_ready) begin
      for (int macro = 0; macro < MACROS; macro++) begin
        if (sram_rises[macro] - sram_rises_seen[macro] > 1
            || (sram_selected[macro] && sram_rises[macro] == sram_rises_seen[macro])) begin
          sram_wrong_cycles[macro]++;
          if (sram_wrong_cycles[macro] <= 3)
            $display("sram %s: clk0 rose %0d times at a shift edge with csb0 %b", sram_names[macro],
                     sram_rises[macro] - sram_rises_seen[macro], !sram_selected[macro]);
        end
        if (!sram_selected[macro] && sram_rises[macro] != sram_rises_seen[macro]) sram_other_edges[macro]++;
        sram_rises_seen[macro] = sram_rises[macro];
        if (sram_selected[macro]) begin
          sram_selected_edges[macro]++;
          if (sram_write[macro]) begin
            sram_writes[macro]++;
            for (int lane = 0; lane < 4; lane++) begin
              if (sram_mask[macro][lane] && (macro < LINE_MACROS || lane == 0))
                sram_model[macro][sram_address[macro]][8 * lane +: 8] = sram_data[macro][8 * lane +: 8];
            end
          end
        end
      end
      sram_sample();
    end
  end

  // contents against the model and against the preload
  function automatic int sram_compare(string moment);
    int failures;
    int changed;
    int differ;
    failures = 0;
    for (int macro = 0; macro < MACROS; macro++) begin
      changed = 0;
      differ = 0;
      for (int word = 0; word < sram_depth(macro); word++) begin
        if (sram_stored(macro, word) !== sram_model[macro][word]) differ++;
        if (sram_stored(macro, word) !== sram_pattern(macro, word)) changed++;
      end
      $display("sram %s %s: %0d shift edges, %0d selected, %0d clk0 rises (%0d unselected), %0d clk1 rises, %0d writes, %0d of %0d words changed, %0d unlike the model, %0d cycles with wrong clk0 edges  %s",
               sram_names[macro], moment, sram_shift_edges, sram_selected_edges[macro], sram_rises[macro],
               sram_other_edges[macro], sram_clk1_rises[macro], sram_writes[macro], changed, sram_depth(macro), differ,
               sram_wrong_cycles[macro], (differ == 0 && sram_wrong_cycles[macro] == 0) ? "pass" : "FAIL");
      if (differ != 0 || sram_wrong_cycles[macro] != 0) failures++;
    end
    return failures;
  endfunction

  // one load of the longest chain, checked half a low phase after its last edge
  int sram_failures = 0;

  initial begin
    int longest;
    wait (list_ready);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) if (listed[chain] > longest) longest = listed[chain];
    wait (sram_ready && sram_shift_edges == longest);
    @(negedge clk_core);
    #(HALF_PERIOD_NS / 2.0);
    sram_failures += sram_compare("one load");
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

    if (sram_clocks) begin
      @(negedge clk_core);
      #(HALF_PERIOD_NS / 2.0);
      sram_failures += sram_compare("all shifts");
    end

    if (failed == 0 && sram_failures == 0) begin
      $display("scan check passed: %0d chains, %0d flops", CHAINS, flops);
      $finish;
    end else begin
      $display("scan check FAILED: %0d of %0d chains, %0d macro checks", failed, CHAINS, sram_failures);
      $fatal(1);
    end
  end

endmodule
