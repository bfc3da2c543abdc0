module pdaf_sad_lane (
  input  logic        clk,
  input  logic [10:0] pixel_a,
  input  logic [10:0] pixel_b,
  input  logic        first,
  output logic [17:0] sum
);

  logic [10:0] difference;

  always_ff @(posedge clk) begin
    difference <= (pixel_a >= pixel_b) ? pixel_a - pixel_b : pixel_b - pixel_a;
  end

  always_ff @(posedge clk) begin
    sum <= (first ? 18'd0 : sum) + 18'(difference);
  end

endmodule
