`timescale 1ns / 1ps

module pdaf_min_search_tb;

  localparam int VECTORS = 40000;
  localparam int LATENCY = 3;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             sums_valid = 1'b0;
  logic [47:0][17:0] sums = '0;
  logic             min_valid;
  logic [5:0]       min_index;
  logic [17:0]      min_sum;
  logic [17:0]      next_sum;
  logic [17:0]      previous_sum;

  always #5 clk = !clk;

  pdaf_min_search dut (
    .clk(clk),
    .rst_n(rst_n),
`ifdef MIN_SEARCH_SCAN_EN
    .scan_en(1'b0),
`endif
    .sums_valid(sums_valid),
    .sums(sums),
    .min_valid(min_valid),
    .min_index(min_index),
    .min_sum(min_sum),
    .next_sum(next_sum),
    .previous_sum(previous_sum)
  );

  typedef struct {
    int unsigned index;
    int unsigned sum;
    int unsigned next;
    int unsigned previous;
  } expected_t;

  expected_t expected [$];
  int unsigned checked = 0;
  int unsigned ties = 0;
  int unsigned errors = 0;

  // the lowest lane among the smallest sums
  function automatic expected_t reference(input logic [47:0][17:0] values);
    expected_t result;
    result.index = 0;
    for (int lane = 1; lane < 48; lane++) begin
      if (values[lane] < values[result.index]) begin
        result.index = lane;
      end
    end
    result.sum = values[result.index];
    result.next = (result.index == 47) ? 0 : values[result.index + 1];
    result.previous = (result.index == 0) ? 0 : values[result.index - 1];
    return result;
  endfunction

  // Most draws come from few values, so that many lanes tie at the minimum,
  // within a group of four and across groups.
  function automatic logic [47:0][17:0] draw(input int unsigned number);
    logic [47:0][17:0] values;
    int unsigned kind;
    int unsigned lane;
    kind = number % 6;
    for (int i = 0; i < 48; i++) begin
      case (kind)
        0: values[i] = 18'($urandom_range(3));
        1: values[i] = 18'($urandom_range(1));
        2: values[i] = 18'($urandom);
        3: values[i] = 18'h3ffff - 18'($urandom_range(2));
        4: values[i] = 18'(1000 + $urandom_range(40));
        default: values[i] = 18'(number % 7);
      endcase
    end
    if (kind == 4) begin
      lane = $urandom_range(47);
      values[lane] = 18'd999;
      values[$urandom_range(47)] = 18'd999;
      values[$urandom_range(47)] = 18'd999;
    end
    return values;
  endfunction

  function automatic int unsigned minimum_count(input logic [47:0][17:0] values);
    int unsigned count;
    expected_t best;
    best = reference(values);
    count = 0;
    for (int lane = 0; lane < 48; lane++) begin
      if (values[lane] == best.sum) begin
        count++;
      end
    end
    return count;
  endfunction

  // The first half sends a new set of sums in every cycle, as back-to-back
  // iterations. The second half leaves up to three cycles between sets, in
  // which the sums change but are not valid, as while the lanes accumulate.
  // Inputs change 1 ns after the edge, so that a gated stage cannot take
  // them at the edge at which they change.
  initial begin
    repeat (3) @(posedge clk);
    #1;
    rst_n <= 1'b1;
    @(posedge clk);
    #1;
    for (int unsigned number = 0; number < VECTORS; number++) begin
      logic [47:0][17:0] values;
      values = draw(number);
      sums <= values;
      sums_valid <= 1'b1;
      expected.push_back(reference(values));
      if (minimum_count(values) > 1) begin
        ties++;
      end
      @(posedge clk);
      #1;
      if (number >= VECTORS / 2) begin
        repeat ($urandom_range(3)) begin
          sums <= draw($urandom);
          sums_valid <= 1'b0;
          @(posedge clk);
          #1;
        end
      end
    end
    sums_valid <= 1'b0;
    repeat (LATENCY + 2) @(posedge clk);
    if (expected.size() != 0) begin
      $error("%0d results never came", expected.size());
    end
    if (checked != VECTORS) begin
      $error("%0d of %0d results checked", checked, VECTORS);
    end
    $display("minimum search: %0d sets checked, %0d with tied minima, %0d wrong", checked, ties, errors);
    if (errors == 0 && checked == VECTORS && expected.size() == 0) begin
      $display("minimum search passed");
    end
    $finish;
  end

  always @(posedge clk) begin
    if (rst_n && min_valid) begin
      expected_t want;
      if (expected.size() == 0) begin
        $error("result without sums");
      end else begin
        want = expected.pop_front();
        checked++;
        if (min_index != 6'(want.index) || min_sum != 18'(want.sum) || next_sum != 18'(want.next)
            || previous_sum != 18'(want.previous)) begin
          errors++;
          if (errors <= 5) begin
            $error("set %0d: lane %0d sum %0d next %0d previous %0d, expected lane %0d sum %0d next %0d previous %0d",
                   checked - 1, min_index, min_sum, next_sum, previous_sum, want.index, want.sum, want.next, want.previous);
          end
        end
      end
    end
  end

  initial begin
    #5ms;
    $error("time-out");
    $finish;
  end

endmodule
