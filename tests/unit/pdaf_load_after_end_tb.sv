`timescale 1ns / 1ps

module pdaf_load_after_end_tb;

  localparam logic [31:0] FRAME_START = 32'hc400_0000;
  localparam logic [31:0] FRAME_END = 32'hc800_0000;
  localparam logic [31:0] REGISTER_WRITE = 32'hcc00_0000;
  localparam logic [31:0] LINE = 32'hd000_0000;
  localparam logic [31:0] TABLE_LOAD = 32'hd400_0000;
  localparam int TABLE_BEATS = 342;
  localparam int CUT_BEATS = 20;
  localparam int WORD_LIMIT = 8000;
  localparam int LINK_LIMIT = 2000;

  logic        clk_core = 1'b0;
  logic        clk_link = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_link_n = 1'b0;
  logic        link_valid = 1'b0;
  logic [31:0] link_data = '0;
  logic        link_ready;
  logic        res_valid;
  logic [63:0] res_data;
  logic        res_ready = 1'b0;
  logic [16:0] scan_out;

  always #6.06 clk_core = !clk_core;
  always #8 clk_link = !clk_link;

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

  // words taken by the CPU
  int          cycle = 0;
  logic [63:0] words [$];
  int          word_cycles [$];

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    if (res_valid && res_ready) begin
      words.push_back(res_data);
      word_cycles.push_back(cycle);
    end
  end

  // The parser's intake is probed at the receiver's handshake inside the
  // block (dut.beat_valid, dut.beat_ready, dut.beat_data), only to confirm
  // that the beat after the watched frame end was already waiting for it.
  logic        watch = 1'b0;
  int          end_cycle;
  int          next_cycle;
  logic [31:0] next_beat;
  int          idle_cycles;

  always @(posedge clk_core) begin
    if (!watch) begin
      end_cycle <= -1;
      next_cycle <= -1;
      idle_cycles <= 0;
    end else begin
      if (end_cycle >= 0 && next_cycle < 0 && !dut.beat_valid) begin
        idle_cycles <= idle_cycles + 1;
      end
      if (dut.beat_valid && dut.beat_ready) begin
        if (end_cycle < 0 && dut.beat_data == FRAME_END) begin
          end_cycle <= cycle;
        end else if (end_cycle >= 0 && next_cycle < 0) begin
          next_cycle <= cycle;
          next_beat <= dut.beat_data;
        end
      end
    end
  end

  // line texture, a deterministic random walk
  logic [9:0] texture [200];

  initial begin
    int level;
    int slope;
    int unsigned seed;
    level = 500;
    slope = 0;
    seed = 1;
    for (int i = 0; i < 200; i++) begin
      seed = seed * 1103515245 + 12345;
      slope = slope + int'((seed >> 16) % 31) - 15;
      slope = (slope > 40) ? 40 : (slope < -40) ? -40 : slope;
      level = level + slope;
      if (level > 1000 || level < 24) begin
        slope = -slope;
        level = (level > 1000) ? 1000 : 24;
      end
      texture[i] = 10'(level);
    end
  end

  // pupil B lags pupil A by window + 2 pixels
  function automatic logic [9:0] pixel(input int window, input int pupil, input int x);
    return texture[40 + x - pupil * (window + 2)];
  endfunction

  function automatic logic [7:0] table_byte(input int n, input int variant);
    int sample;
    int centre;
    int spread;
    sample = n % 32;
    centre = 14 + 3 * ((n / 32) % 2);
    spread = 2 + (n / 64) % 4 + variant;
    return 8'((255 * spread * spread) / (spread * spread + (sample - centre) * (sample - centre)));
  endfunction

  // link beats
  string fault;
  int    waits;

  task automatic note(input string problem);
    $display("  %s", problem);
    if (fault == "") begin
      fault = problem;
    end
  endtask

  task automatic send(input logic [31:0] beat);
    link_valid = 1'b1;
    link_data = beat;
    waits = 0;
    @(negedge clk_link);
    while (!link_ready && waits < LINK_LIMIT) begin
      waits++;
      @(negedge clk_link);
    end
    if (!link_ready) begin
      note($sformatf("beat %08h not taken in %0d link cycles", beat, LINK_LIMIT));
    end
    @(posedge clk_link);
    #1;
    link_valid = 1'b0;
  endtask

  task automatic send_table(input int variant, input int beats);
    send(TABLE_LOAD);
    for (int j = 0; j < beats; j++) begin
      logic [31:0] beat;
      beat = '0;
      for (int b = 0; b < 3; b++) begin
        if (3 * j + b < 1024) begin
          beat[8 * b +: 8] = table_byte(3 * j + b, variant);
        end
      end
      send(beat);
    end
  endtask

  task automatic send_line(input int window, input int pupil);
    send(LINE | 32'(pupil << 4) | 32'(window));
    for (int j = 0; j < 40; j++) begin
      logic [31:0] beat;
      beat = '0;
      for (int p = 0; p < 3; p++) begin
        beat[10 * p +: 10] = pixel(window, pupil, 3 * j + p);
      end
      send(beat);
    end
  endtask

  // window w is enabled in zone w
  task automatic send_frame_start(input logic [15:0] enable);
    send(FRAME_START);
    for (int w = 0; w < 16; w++) begin
      send(REGISTER_WRITE | 32'(w << 16) | (enable[w] ? 32'(w << 4) | 32'h1 : 32'h0));
    end
  endtask

  task automatic send_lines(input logic [15:0] enable);
    for (int w = 0; w < 16; w++) begin
      if (enable[w]) begin
        send_line(w, 0);
        send_line(w, 1);
      end
    end
  endtask

  task automatic reset_block();
    watch = 1'b0;
    link_valid = 1'b0;
    rst_core_n = 1'b0;
    rst_link_n = 1'b0;
    repeat (16) @(posedge clk_link);
    #1;
    rst_core_n = 1'b1;
    rst_link_n = 1'b1;
    repeat (40) @(posedge clk_link);
  endtask

  task automatic wait_words(input int count);
    for (int n = 0; n < WORD_LIMIT && words.size() < count; n++) begin
      @(negedge clk_core);
    end
  endtask

  // A processed word has none of the missing-data, table-error and
  // packet-dropped bits, zero reserved bits, and some nonzero field. Bits
  // 52:49 are reserved in pdaf and carry the ECO revisions' out-of-range bit
  // and iteration count, so only 55:53 are checked.
  task automatic check_word(input int index, input int window);
    logic [63:0] word;
    string name;
    if (index >= words.size()) begin
      note($sformatf("no word for window %0d", window));
      return;
    end
    word = words[index];
    name = $sformatf("window %0d word %016h", window, word);
    if (word[63:60] != 4'd0 || word[59:56] != 4'(window)) begin
      note($sformatf("%s, expected tag 0 window %0d", name, window));
    end else if (word[45]) begin
      note($sformatf("%s has the table-error bit", name));
    end else if (word[44]) begin
      note($sformatf("%s has the missing-data bit", name));
    end else if (word[48]) begin
      note($sformatf("%s has the packet-dropped bit", name));
    end else if (word[55:53] != '0) begin
      note($sformatf("%s has reserved bits set", name));
    end else if (word[43:0] == '0) begin
      note($sformatf("%s has zero shift, defocus and minimum SAD", name));
    end
  endtask

  // Cases:
  //   A  the frame before the load has no enabled window
  //   B  its one window finished long before its frame end
  //   C  its last window finishes when the CPU takes a word, while its
  //      frame end waits in the FIFO behind table data
  //   D  as A with a register write between the frame end and the load
  int failures = 0;

  task automatic run_case(input string name);
    logic [15:0] first_enable;
    int          first_words;
    int          base;
    int          end_waits;
    int          ready_cycle;
    int          gap;
    int          word_lead;
    fault = "";
    first_enable = (name == "B") ? 16'h0001 : (name == "C") ? 16'h001f : 16'h0000;
    first_words = $countones(first_enable);
    reset_block();
    base = words.size();
    @(negedge clk_core);
    res_ready = (name != "C");

    // load T0 into store 1, then open a frame bound to it
    send_table(0, TABLE_BEATS);
    send_frame_start(first_enable);
    send_lines(first_enable);

    // Four words fill the result queue and the fifth waits in the loop.
    if (name == "C") begin
      repeat (6000) @(negedge clk_core);
    end

    // load T1 into store 0 and end the frame behind its data
    send_table(1, TABLE_BEATS);
    watch = 1'b1;
    send(FRAME_END);
    end_waits = waits;
    if (end_waits == 0) begin
      note("the frame end was taken at once, so the FIFO was not full");
    end

    // The CPU takes every word of the frame before the load is sent.
    if (name == "C") begin
      @(negedge clk_core);
      res_ready = 1'b1;
      ready_cycle = cycle;
      wait_words(base + first_words);
      if (words.size() != base + first_words) begin
        note("the first frame's words did not arrive");
      end else begin
        $display("case %s: last word of the first frame taken %0d cycles after res_ready rose", name,
                 word_cycles[base + first_words - 1] - ready_cycle);
        if (word_cycles[base + first_words - 1] - ready_cycle > 12) begin
          note("the last word had not been waiting for room in the result queue");
        end
      end
    end

    if (name == "D") begin
      send(REGISTER_WRITE);
    end

    // a load cut off by the next frame start
    send_table(2, CUT_BEATS);
    send_frame_start(16'h000f);
    send_lines(16'h000f);
    send(FRAME_END);

    // The beat after the frame end must have been in the FIFO already.
    if (end_cycle < 0 || next_cycle < 0) begin
      note("the parser did not take the watched frame end and the beat after it");
    end else begin
      if (next_beat != ((name == "D") ? REGISTER_WRITE : TABLE_LOAD)) begin
        note($sformatf("beat %08h followed the frame end", next_beat));
      end
      if (idle_cycles != 0) begin
        note($sformatf("the FIFO ran empty for %0d cycles after the frame end", idle_cycles));
      end
    end
    gap = next_cycle - end_cycle;
    word_lead = (first_words > 0) ? end_cycle - word_cycles[base + first_words - 1] : 0;
    watch = 1'b0;

    wait_words(base + first_words + 4);
    repeat (1000) @(negedge clk_core);
    if (words.size() != base + first_words + 4) begin
      note($sformatf("%0d words, expected %0d", words.size() - base, first_words + 4));
    end
    for (int w = 0; w < first_words; w++) begin
      check_word(base + w, w);
    end
    for (int w = 0; w < 4; w++) begin
      check_word(base + first_words + w, w);
    end

    $display("case %s: frame end waited %0d link cycles, next beat taken %0d cycles after it",
             name, end_waits, gap);
    if (first_words > 0) begin
      $display("case %s: last word of the first frame taken %0d cycles before its frame end", name, word_lead);
    end
    for (int i = base; i < words.size(); i++) begin
      $display("case %s: word %016h", name, words[i]);
    end
    if (fault == "") begin
      $display("case %s PASS", name);
    end else begin
      $display("case %s FAIL: %s", name, fault);
      failures++;
    end
  endtask

  initial begin
    run_case("A");
    run_case("B");
    run_case("C");
    run_case("D");
    if (failures != 0) begin
      $fatal(1, "load after end failed in %0d cases", failures);
    end
    $display("load after end passed");
    $finish;
  end

  initial begin
    #5ms;
    $fatal(1, "load after end timed out");
  end

endmodule
