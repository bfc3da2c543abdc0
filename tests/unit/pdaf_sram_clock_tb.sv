`timescale 1ns / 1ps

module pdaf_sram_clock_tb;

  // two line-buffer wrappers (0, 1) and two table wrappers (2, 3)
  localparam int RAMS = 4;
  localparam int LINE_RAMS = 2;
  localparam real HALF_PERIOD_NS = 6.06;
  localparam real DRIVE_DELAY_NS = 0.3;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #(HALF_PERIOD_NS) clk = !clk;

  function automatic int depth(int index);
    return index < LINE_RAMS ? 512 : 1024;
  endfunction

  function automatic logic [31:0] data_mask(int index);
    return index < LINE_RAMS ? 32'hffff_ffff : 32'h0000_00ff;
  endfunction

  // wrapper pins, driven from registers on clk
  logic        csb [RAMS];
  logic        web [RAMS];
  logic [9:0]  address [RAMS];
  logic [31:0] write_data [RAMS];
  wire  [31:0] read_data [RAMS];

  // macro pins seen through the hierarchy
  wire clk0 [RAMS];
  wire clk1 [RAMS];
  wire csb0 [RAMS];

  for (genvar index = 0; index < RAMS; index++) begin : g_ram
    if (index < LINE_RAMS) begin : g_line
      wire [31:0] data_out;

      pdaf_lb_ram u_ram (
        .clk(clk),
        .rst_n(rst_n),
        .csb(csb[index]),
        .web(web[index]),
        .address(address[index][8:0]),
        .write_data(write_data[index]),
        .read_data(data_out)
      );

      assign read_data[index] = data_out;
      assign clk0[index] = u_ram.u_macro.clk0;
      assign clk1[index] = u_ram.u_macro.clk1;
      assign csb0[index] = u_ram.u_macro.csb0;
    end else begin : g_table
      wire [7:0] data_out;

      pdaf_tb_ram u_ram (
        .clk(clk),
        .rst_n(rst_n),
        .csb(csb[index]),
        .web(web[index]),
        .address(address[index]),
        .write_data(write_data[index][7:0]),
        .read_data(data_out)
      );

      assign read_data[index] = {24'd0, data_out};
      assign clk0[index] = u_ram.u_macro.clk0;
      assign clk1[index] = u_ram.u_macro.clk1;
      assign csb0[index] = u_ram.u_macro.csb0;
    end
  end

  // errors, and those of the clocks and read data by kind
  int errors = 0;
  int read_errors = 0;
  int clk0_errors = 0;
  int clk1_errors = 0;

  initial $timeformat(-9, 2, " ns", 0);

  task automatic bench_error(string text);
    errors++;
    if (errors <= 20) $display("BENCH ERROR at %t: %s", $realtime, text);
  endtask

  // reference model of the macro contents
  logic [31:0] model [RAMS][1024];

  // the read whose data the next rising edge takes
  bit          read_pending [RAMS];
  logic [31:0] expected_read [RAMS];
  logic [9:0]  read_address [RAMS];

  // counts
  bit checking = 1'b0;
  bit settled = 1'b0;
  bit cycle_open = 1'b0;
  bit reset_now = 1'b0;
  bit reset_before = 1'b0;
  bit first_after_reset = 1'b0;
  int reset_edges = 0;
  int selected_edges [RAMS];
  int deselect_edges [RAMS];
  int clk0_rises [RAMS];
  int clk0_rises_seen [RAMS];
  int clk1_rises [RAMS];
  int clk1_rises_seen [RAMS];
  int reads_checked [RAMS];
  int writes_done [RAMS];
  bit selected_now [RAMS];
  bit selected_before [RAMS];
  bit clocked_now [RAMS];

  initial begin
    for (int index = 0; index < RAMS; index++) begin
      read_pending[index] = 1'b0;
      selected_edges[index] = 0;
      deselect_edges[index] = 0;
      clk0_rises[index] = 0;
      clk0_rises_seen[index] = 0;
      clk1_rises[index] = 0;
      clk1_rises_seen[index] = 0;
      reads_checked[index] = 0;
      writes_done[index] = 0;
      selected_now[index] = 1'b0;
      selected_before[index] = 1'b0;
      clocked_now[index] = 1'b0;
    end
  end

  // macro clock edges
  // After the first edge that follows reset, clk1 must rest at 0.
  for (genvar index = 0; index < RAMS; index++) begin : g_edges
    always @(posedge clk0[index]) clk0_rises[index]++;
    always @(posedge clk1[index]) clk1_rises[index]++;

    always @(clk1[index]) begin
      if (settled) begin
        clk1_errors++;
        bench_error($sformatf("ram %0d clk1 changed to %b after reset", index, clk1[index]));
      end
    end
  end

  // Checked at each rising edge of clk, before the pins move: first the read
  // data of a read at the edge before, then the access that the macro takes
  // at this edge. The port 0 clock must pass this edge when the macro is
  // selected now or was selected at the edge before, or reset is asserted.
  always @(posedge clk) begin
    if (checking) begin
      reset_before = reset_now;
      reset_now = rst_n === 1'b0;
      first_after_reset = reset_before && !reset_now;
      if (reset_now) reset_edges++;
      for (int index = 0; index < RAMS; index++) begin
        if ($isunknown(clk0[index])) begin
          clk0_errors++;
          bench_error($sformatf("ram %0d clk0 unknown", index));
        end
        if ($isunknown(clk1[index])) begin
          clk1_errors++;
          bench_error($sformatf("ram %0d clk1 unknown", index));
        end

        if (read_pending[index]) begin
          if ((read_data[index] & data_mask(index)) !== expected_read[index]) begin
            read_errors++;
            bench_error($sformatf("ram %0d read of word %0d: %h, expected %h", index, read_address[index],
                                  read_data[index] & data_mask(index), expected_read[index]));
          end
          reads_checked[index]++;
          read_pending[index] = 1'b0;
        end

        if ($isunknown(csb[index])) bench_error($sformatf("ram %0d select unknown", index));
        selected_before[index] = selected_now[index];
        selected_now[index] = !reset_now && csb[index] === 1'b0;
        clocked_now[index] = reset_now || selected_now[index] || selected_before[index];
        if (!reset_now && !selected_now[index] && selected_before[index]) deselect_edges[index]++;
        if (selected_now[index]) begin
          selected_edges[index]++;
          if (web[index] === 1'b0) begin
            model[index][address[index]] = write_data[index] & data_mask(index);
            writes_done[index]++;
          end else begin
            expected_read[index] = model[index][address[index]];
            read_address[index] = address[index];
            read_pending[index] = 1'b1;
          end
        end
      end
      cycle_open = 1'b1;
    end
  end

  // The edges of each cycle are counted from one falling edge of clk to the
  // next. Port 1 is clocked at every edge in reset, may follow port 0 at the
  // first edge after it, and rests from then on.
  always @(negedge clk) begin
    int rises;
    int port1_rises;
    for (int index = 0; index < RAMS; index++) begin
      rises = clk0_rises[index] - clk0_rises_seen[index];
      port1_rises = clk1_rises[index] - clk1_rises_seen[index];
      clk0_rises_seen[index] = clk0_rises[index];
      clk1_rises_seen[index] = clk1_rises[index];
      if (cycle_open) begin
        if (rises != (clocked_now[index] ? 1 : 0)) begin
          clk0_errors++;
          bench_error($sformatf("ram %0d clk0 rose %0d times at an edge %s", index, rises,
                                reset_now ? "in reset" : selected_now[index] ? "with the macro selected" :
                                selected_before[index] ? "after the last of a run of accesses" : "with the macro idle"));
        end
        if (reset_now ? port1_rises != 1 : first_after_reset ? port1_rises > rises : port1_rises != 0) begin
          clk1_errors++;
          bench_error($sformatf("ram %0d clk1 rose %0d times at an edge %s", index, port1_rises,
                                reset_now ? "in reset" : first_after_reset ? "just after reset" : "after reset"));
        end
      end
    end
    if (cycle_open && !reset_now && !settled) begin
      settled = 1'b1;
      for (int index = 0; index < RAMS; index++) begin
        if (clk1[index] !== 1'b0) begin
          clk1_errors++;
          bench_error($sformatf("ram %0d clk1 is %b after reset", index, clk1[index]));
        end
      end
    end
    cycle_open = 1'b0;
  end

  // stimulus
  // Each step sets the pins for the next rising edge, a little after the
  // current one, as the select and pin registers of the units do. Pins of an
  // idle macro take random values, which must not matter.
  bit          next_select [RAMS];
  bit          next_write [RAMS];
  logic [9:0]  next_address [RAMS];
  logic [31:0] next_data [RAMS];

  task automatic access(int index, bit write, int word, logic [31:0] data = $urandom);
    next_select[index] = 1'b1;
    next_write[index] = write;
    next_address[index] = 10'(word);
    next_data[index] = data;
  endtask

  task automatic step();
    @(posedge clk);
    #(DRIVE_DELAY_NS);
    for (int index = 0; index < RAMS; index++) begin
      csb[index] = !next_select[index];
      if (next_select[index]) begin
        web[index] = !next_write[index];
        address[index] = next_address[index] & 10'(depth(index) - 1);
        write_data[index] = next_data[index];
      end else begin
        web[index] = 1'($urandom);
        address[index] = 10'($urandom) & 10'(depth(index) - 1);
        write_data[index] = $urandom;
      end
      next_select[index] = 1'b0;
    end
  endtask

  task automatic idle(int cycles);
    repeat (cycles) step();
  endtask

  // bursts with their first and last access counted by kind
  int bursts = 0;
  int first_reads = 0;
  int first_writes = 0;
  int last_reads = 0;
  int last_writes = 0;

  task automatic burst(int index, int length, int base, int span);
    bit write;
    for (int position = 0; position < length; position++) begin
      write = 1'($urandom);
      if (position == 0) begin
        if (write) first_writes++;
        else first_reads++;
      end
      if (position == length - 1) begin
        if (write) last_writes++;
        else last_reads++;
      end
      access(index, write, base + $urandom_range(span - 1));
      step();
    end
    bursts++;
  endtask

  int long_idles = 0;
  int pairs = 0;
  int alternations = 0;

  initial begin
    int word;
    int other;
    int gap;

    for (int index = 0; index < RAMS; index++) begin
      next_select[index] = 1'b0;
      csb[index] = 1'b1;
      web[index] = 1'b1;
      address[index] = '0;
      write_data[index] = '0;
      for (int entry = 0; entry < 1024; entry++) model[index][entry] = 'x;
    end

    // reset of eight cycles, released just after a rising edge, and checked
    // from its third edge
    repeat (2) @(posedge clk);
    #(DRIVE_DELAY_NS);
    checking = 1'b1;
    repeat (6) @(posedge clk);
    #(DRIVE_DELAY_NS);
    rst_n = 1'b1;
    idle(4);

    // every word of every macro, in one burst each
    for (word = 0; word < 1024; word++) begin
      for (int index = 0; index < RAMS; index++) begin
        if (word < depth(index)) access(index, 1'b1, word);
      end
      step();
    end
    idle(3);

    // bursts of one to twelve accesses between idle gaps, one macro at a time
    for (int count = 0; count < 160; count++) begin
      burst(count % RAMS, $urandom_range(1, 12), $urandom_range(depth(count % RAMS) - 16), 16);
      idle($urandom_range(0, 5));
    end

    // bursts that begin and end with each kind, on all macros at once
    for (int count = 0; count < 40; count++) begin
      int length;
      length = $urandom_range(2, 10);
      for (int position = 0; position < length; position++) begin
        for (int index = 0; index < RAMS; index++) begin
          bit write;
          write = (position == 0) ? count[0] : (position == length - 1) ? count[1] : 1'($urandom);
          access(index, write, $urandom_range(31));
        end
        step();
      end
      if (count[0]) first_writes += RAMS;
      else first_reads += RAMS;
      if (count[1]) last_writes += RAMS;
      else last_reads += RAMS;
      bursts += RAMS;
      idle($urandom_range(1, 3));
    end

    // single accesses after long idle spells
    for (int count = 0; count < 24; count++) begin
      int index;
      index = count % RAMS;
      gap = $urandom_range(40, 300);
      idle(gap);
      access(index, count[2], $urandom_range(depth(index) - 1));
      step();
      long_idles++;
    end
    idle(60);

    // back-to-back accesses that alternate between the two macros of a kind
    for (int count = 0; count < 200; count++) begin
      for (int kind = 0; kind < 2; kind++) begin
        int index;
        index = 2 * kind + (count % 2);
        access(index, ($urandom_range(3) == 0), $urandom_range(63));
      end
      alternations++;
      step();
    end
    idle(3);

    // a write to the macro read in the cycle before, and a read of the
    // macro written in the cycle before, on one word and on two
    for (int count = 0; count < 64; count++) begin
      for (int index = 0; index < RAMS; index++) begin
        word = $urandom_range(depth(index) - 1);
        other = count[1] ? word : $urandom_range(depth(index) - 1);
        if (count[0]) begin
          access(index, 1'b0, word);
          step();
          access(index, 1'b1, other);
          step();
          access(index, 1'b0, word);
          step();
        end else begin
          access(index, 1'b1, word);
          step();
          access(index, 1'b0, other);
          step();
        end
        pairs++;
        idle(count % 3);
      end
    end

    // single reads of all macros at once, then one to sixteen idle cycles
    for (int count = 1; count <= 16; count++) begin
      for (int index = 0; index < RAMS; index++) access(index, 1'b0, $urandom_range(depth(index) - 1));
      step();
      idle(count);
    end

    // every word read back, then the contents compared directly
    for (word = 0; word < 1024; word++) begin
      for (int index = 0; index < RAMS; index++) begin
        if (word < depth(index)) access(index, 1'b0, word);
      end
      step();
    end
    idle(4);
    check_contents();
    finish();
  end

  // the macro model's own array against the reference model
  task automatic check_contents();
    logic [31:0] stored;
    for (int word = 0; word < 1024; word++) begin
      if (word < 512) begin
        stored = g_ram[0].g_line.u_ram.u_macro.mem[word];
        if (stored !== model[0][word]) bench_error($sformatf("ram 0 word %0d holds %h, expected %h", word, stored, model[0][word]));
        stored = g_ram[1].g_line.u_ram.u_macro.mem[word];
        if (stored !== model[1][word]) bench_error($sformatf("ram 1 word %0d holds %h, expected %h", word, stored, model[1][word]));
      end
      stored = {24'd0, g_ram[2].g_table.u_ram.u_macro.mem[word]};
      if (stored !== model[2][word]) bench_error($sformatf("ram 2 word %0d holds %h, expected %h", word, stored, model[2][word]));
      stored = {24'd0, g_ram[3].g_table.u_ram.u_macro.mem[word]};
      if (stored !== model[3][word]) bench_error($sformatf("ram 3 word %0d holds %h, expected %h", word, stored, model[3][word]));
    end
  endtask

  task automatic finish();
    for (int index = 0; index < RAMS; index++) begin
      $display("ram %0d %s: %0d clk0 rises at %0d reset edges, %0d selected edges and %0d edges after a run; %0d clk1 rises; %0d writes, %0d reads",
               index, index < LINE_RAMS ? "pdaf_lb_ram" : "pdaf_tb_ram", clk0_rises[index], reset_edges,
               selected_edges[index], deselect_edges[index], clk1_rises[index], writes_done[index],
               reads_checked[index]);
      if (reads_checked[index] == 0 || writes_done[index] == 0 || deselect_edges[index] == 0)
        bench_error($sformatf("ram %0d saw no reads, writes or runs of accesses", index));
    end
    $display("cases: %0d bursts (first read %0d, first write %0d, last read %0d, last write %0d), %0d single accesses after long idle, %0d alternating cycles, %0d neighbouring read and write pairs",
             bursts, first_reads, first_writes, last_reads, last_writes, long_idles, alternations, pairs);
    $display("errors: %0d in read data, %0d cycles with wrong clk0 edges, %0d with wrong clk1 edges",
             read_errors, clk0_errors, clk1_errors);
    if (first_reads == 0 || first_writes == 0 || last_reads == 0 || last_writes == 0)
      bench_error("a burst kind was never run");
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end
    $display("BENCH FAIL sram clocks: %0d errors", errors);
    $fatal(1, "sram clock test failed");
  endtask

endmodule
