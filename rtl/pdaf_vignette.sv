module pdaf_vignette (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        window_active,
  input  logic        fetch_start,
  input  logic        word_valid,
  input  logic [29:0] word_a,
  input  logic [29:0] word_b,
  input  logic [11:0] gain_a,
  input  logic [11:0] gain_b,
  input  logic [7:0]  slope_a,
  input  logic [7:0]  slope_b,
  output logic        pixel_valid,
  output logic [9:0]  pixel_a,
  output logic [9:0]  pixel_b
);

  logic        stream_clk;
  logic [29:0] held_a;
  logic [29:0] held_b;
  logic [2:0]  select;
  logic        select_valid;
  logic [9:0]  raw_a;
  logic [9:0]  raw_b;
  logic [15:0] ramp_a;
  logic [15:0] ramp_b;
  logic [11:0] ramp_gain_a;
  logic [11:0] ramp_gain_b;
  logic        scaled_valid;
  logic [9:0]  scaled_pixel_a;
  logic [9:0]  scaled_pixel_b;
  logic [11:0] scaled_gain_a;
  logic [11:0] scaled_gain_b;
  logic        product_valid;
  logic [15:0] product_low_a;
  logic [15:0] product_high_a;
  logic [15:0] product_low_b;
  logic [15:0] product_high_b;

  // g = clamp(G0 + (ramp >> 6), 0, 4095)
  function automatic logic [11:0] clamp_gain(input logic [11:0] gain, input logic [9:0] ramp_pixels);
    logic signed [13:0] sum;
    sum = $signed({2'b00, gain}) + 14'($signed(ramp_pixels));
    if (sum < 0) begin
      return 12'd0;
    end
    if (sum > 14'sd4095) begin
      return 12'd4095;
    end
    return sum[11:0];
  endfunction

  // v = min(1023, (p * g) >> 10) from the two halves of p * g
  function automatic logic [9:0] limit_pixel(input logic [15:0] product_low, input logic [15:0] product_high);
    logic [11:0] value;
    value = 12'(({6'd0, product_low} + {product_high, 6'd0}) >> 10);
    return (value > 12'd1023) ? 10'd1023 : value[9:0];
  endfunction

  pdaf_clock_gate u_stream_gate (
    .clk(clk),
    .enable(window_active),
    .scan_en(scan_en),
    .gated_clk(stream_clk)
  );

  // word unpacking
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select <= '0;
    end else begin
      select <= {select[1:0], word_valid};
    end
  end

  always_ff @(posedge stream_clk) begin
    if (word_valid) begin
      held_a <= word_a;
      held_b <= word_b;
    end
  end

  assign select_valid = |select;
  assign raw_a = ({10{select[0]}} & held_a[9:0]) | ({10{select[1]}} & held_a[19:10]) | ({10{select[2]}} & held_a[29:20]);
  assign raw_b = ({10{select[0]}} & held_b[9:0]) | ({10{select[1]}} & held_b[19:10]) | ({10{select[2]}} & held_b[29:20]);

  // gain ramp, slope times pixel position
  always_ff @(posedge stream_clk) begin
    if (fetch_start) begin
      ramp_a <= '0;
      ramp_b <= '0;
    end else if (select_valid) begin
      ramp_a <= ramp_a + {{8{slope_a[7]}}, slope_a};
      ramp_b <= ramp_b + {{8{slope_b[7]}}, slope_b};
    end
  end

  assign ramp_gain_a = clamp_gain(gain_a, ramp_a[15:6]);
  assign ramp_gain_b = clamp_gain(gain_b, ramp_b[15:6]);

  always_ff @(posedge stream_clk) begin
    scaled_pixel_a <= raw_a;
    scaled_pixel_b <= raw_b;
    scaled_gain_a <= ramp_gain_a;
    scaled_gain_b <= ramp_gain_b;
  end

  // pixel times gain in two halves of the gain
  always_ff @(posedge stream_clk) begin
    product_low_a <= scaled_pixel_a * scaled_gain_a[5:0];
    product_high_a <= scaled_pixel_a * scaled_gain_a[11:6];
    product_low_b <= scaled_pixel_b * scaled_gain_b[5:0];
    product_high_b <= scaled_pixel_b * scaled_gain_b[11:6];
  end

  always_ff @(posedge stream_clk) begin
    pixel_a <= limit_pixel(product_low_a, product_high_a);
    pixel_b <= limit_pixel(product_low_b, product_high_b);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scaled_valid <= 1'b0;
      product_valid <= 1'b0;
      pixel_valid <= 1'b0;
    end else begin
      scaled_valid <= select_valid;
      product_valid <= scaled_valid;
      pixel_valid <= product_valid;
    end
  end

endmodule
