module pdaf_convolver (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            window_active,
  input  logic            pixel_valid,
  input  logic [9:0]      pixel_a,
  input  logic [9:0]      pixel_b,
  input  logic            taps_valid,
  input  logic [7:0][7:0] taps_a,
  input  logic [7:0][7:0] taps_b,
  output logic            conv_valid,
  output logic            conv_first,
  output logic [10:0]     conv_a,
  output logic [10:0]     conv_b
);

  logic             stream_clk;
  logic             taps_clk;
  logic             multiply_clk;
  logic             multiply_enable;
  logic [6:0]       pixel_count;
  logic [7:0][9:0]  line_a;
  logic [7:0][9:0]  line_b;
  logic             line_valid;
  logic             line_first;
  logic [7:0][7:0]  filter_a;
  logic [7:0][7:0]  filter_b;
  logic [7:0][17:0] product_a;
  logic [7:0][17:0] product_b;
  logic             product_valid;
  logic             product_first;
  logic [1:0][19:0] partial_a;
  logic [1:0][19:0] partial_b;
  logic             partial_valid;
  logic             partial_first;

  pdaf_clock_gate u_stream_gate (
    .clk(clk),
    .enable(window_active),
    .scan_en(scan_en),
    .gated_clk(stream_clk)
  );

  pdaf_clock_gate u_taps_gate (
    .clk(clk),
    .enable(taps_valid),
    .scan_en(scan_en),
    .gated_clk(taps_clk)
  );

  // The multiply-add stages open with the first full delay line, which is
  // the cycle in which the taps load at the shortest turnaround.
  assign multiply_enable = line_valid | product_valid | partial_valid;

  pdaf_clock_gate u_multiply_gate (
    .clk(clk),
    .enable(multiply_enable),
    .scan_en(scan_en),
    .gated_clk(multiply_clk)
  );

  // delay lines, newest pixel at the top
  always_ff @(posedge stream_clk) begin
    line_a <= {pixel_a, line_a[7:1]};
    line_b <= {pixel_b, line_b[7:1]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_count <= '0;
      line_valid <= 1'b0;
      line_first <= 1'b0;
    end else begin
      pixel_count <= pixel_valid ? pixel_count + 7'd1 : 7'd0;
      line_valid <= pixel_valid && (pixel_count >= 7'd7);
      line_first <= pixel_valid && (pixel_count == 7'd7);
    end
  end

  // tap registers
  always_ff @(posedge taps_clk) begin
    filter_a <= taps_a;
    filter_b <= taps_b;
  end

  // products, A with B's taps and B with A's taps
  always_ff @(posedge multiply_clk) begin
    for (int k = 0; k < 8; k++) begin
      product_a[k] <= filter_b[k] * line_a[k];
      product_b[k] <= filter_a[k] * line_b[k];
    end
  end

  // sums of four
  always_ff @(posedge multiply_clk) begin
    for (int half = 0; half < 2; half++) begin
      partial_a[half] <= 20'(product_a[4 * half]) + 20'(product_a[4 * half + 1]) + 20'(product_a[4 * half + 2]) + 20'(product_a[4 * half + 3]);
      partial_b[half] <= 20'(product_b[4 * half]) + 20'(product_b[4 * half + 1]) + 20'(product_b[4 * half + 2]) + 20'(product_b[4 * half + 3]);
    end
  end

  // total, >> 10
  always_ff @(posedge multiply_clk) begin
    conv_a <= 11'((21'(partial_a[0]) + 21'(partial_a[1])) >> 10);
    conv_b <= 11'((21'(partial_b[0]) + 21'(partial_b[1])) >> 10);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_first <= 1'b0;
      partial_valid <= 1'b0;
      partial_first <= 1'b0;
      conv_valid <= 1'b0;
      conv_first <= 1'b0;
    end else begin
      product_valid <= line_valid;
      product_first <= line_first;
      partial_valid <= product_valid;
      partial_first <= product_first;
      conv_valid <= partial_valid;
      conv_first <= partial_first;
    end
  end

endmodule
