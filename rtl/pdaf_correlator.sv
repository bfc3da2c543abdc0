module pdaf_correlator #(
  parameter int LANES = 48
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   window_active,
  input  logic                   conv_valid,
  input  logic                   conv_first,
  input  logic [10:0]            conv_a,
  input  logic [10:0]            conv_b,
  output logic                   sums_valid,
  output logic [LANES-1:0][17:0] sums
);

  localparam int GROUPS = (LANES + 7) / 8;

  // Each iteration streams the line once, so every shift needs its own lane.
  if (LANES != 48) begin : g_lanes_check
    $error("pdaf_correlator: LANES must be 48, two passes over the shift range are not built");
  end

  logic                   stream_clk;
  logic [GROUPS-1:0]      group_clk;
  logic [6:0]             position;
  logic                   term_valid;
  logic                   term_first;
  logic                   add_valid;
  logic                   add_first;
  logic [22:0][10:0]      delay_a;
  logic [LANES-1:1][10:0] delay_b;
  logic [LANES-1:0][10:0] lane_b;

  pdaf_clock_gate u_stream_gate (
    .clk(clk),
    .enable(window_active),
    .scan_en(scan_en),
    .gated_clk(stream_clk)
  );

  // delay lines, A 23 pixels behind B
  always_ff @(posedge stream_clk) begin
    delay_a <= {delay_a[21:0], conv_a};
    delay_b <= {delay_b[LANES-2:1], conv_b};
  end

  assign lane_b = {delay_b, conv_b};

  // terms for A'(i), i = 24 to 89, are pixels 47 to 112 of the B stream
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
      add_valid <= 1'b0;
      add_first <= 1'b0;
      sums_valid <= 1'b0;
    end else begin
      position <= conv_first ? 7'd1 : position + 7'd1;
      add_valid <= term_valid;
      add_first <= term_first;
      sums_valid <= add_valid && !term_valid;
    end
  end

  assign term_valid = conv_valid && !conv_first && (position >= 7'd47);
  assign term_first = term_valid && (position == 7'd47);

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    pdaf_clock_gate u_lane_gate (
      .clk(clk),
      .enable(term_valid || add_valid),
      .scan_en(scan_en),
      .gated_clk(group_clk[group])
    );
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    pdaf_sad_lane u_lane (
      .clk(group_clk[lane / 8]),
      .pixel_a(delay_a[22]),
      .pixel_b(lane_b[lane]),
      .first(add_first),
      .sum(sums[lane])
    );
  end

endmodule
