module pdaf_min_search #(
  parameter int LANES = 48
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   sums_valid,
  input  logic [LANES-1:0][17:0] sums,
  output logic                   min_valid,
  output logic [5:0]             min_index,
  output logic [17:0]            min_sum,
  output logic [17:0]            next_sum,
  output logic [17:0]            previous_sum
);

  if (LANES != 48) begin : g_lanes_check
    $error("pdaf_min_search: LANES must be 48, the tree is built for 48 sums");
  end

  typedef struct packed {
    logic [17:0] sum;
    logic [17:0] next_sum;
    logic [17:0] previous_sum;
    logic [5:0]  index;
  } node_t;

  // ties keep the lower lane
  function automatic node_t lower(input node_t low, input node_t high);
    return (high.sum < low.sum) ? high : low;
  endfunction

  node_t [47:0] leaf;
  node_t [23:0] level_1;
  node_t [11:0] level_2;
  node_t [5:0]  level_3;
  node_t [2:0]  level_4;
  node_t        level_5;
  node_t        level_6;
  node_t [11:0] stage_1;
  node_t [2:0]  stage_2;
  node_t        stage_3;
  logic         stage_1_valid;
  logic         stage_2_valid;

  // leaves with their neighbours, none beyond the outermost lanes
  for (genvar lane = 0; lane < 48; lane++) begin : g_leaf
    assign leaf[lane].sum = sums[lane];
    assign leaf[lane].next_sum = (lane == 47) ? 18'd0 : sums[(lane + 1) % 48];
    assign leaf[lane].previous_sum = (lane == 0) ? 18'd0 : sums[(lane + 47) % 48];
    assign leaf[lane].index = 6'(lane);
  end

  // 48 to 12
  for (genvar node = 0; node < 24; node++) begin : g_level_1
    assign level_1[node] = lower(leaf[2 * node], leaf[2 * node + 1]);
  end

  for (genvar node = 0; node < 12; node++) begin : g_level_2
    assign level_2[node] = lower(level_1[2 * node], level_1[2 * node + 1]);
  end

  always_ff @(posedge clk) begin
    stage_1 <= level_2;
  end

  // 12 to 3
  for (genvar node = 0; node < 6; node++) begin : g_level_3
    assign level_3[node] = lower(stage_1[2 * node], stage_1[2 * node + 1]);
  end

  for (genvar node = 0; node < 3; node++) begin : g_level_4
    assign level_4[node] = lower(level_3[2 * node], level_3[2 * node + 1]);
  end

  always_ff @(posedge clk) begin
    stage_2 <= level_4;
  end

  // 3 to 1
  assign level_5 = lower(stage_2[0], stage_2[1]);
  assign level_6 = lower(level_5, stage_2[2]);

  always_ff @(posedge clk) begin
    stage_3 <= level_6;
  end

  assign min_index = stage_3.index;
  assign min_sum = stage_3.sum;
  assign next_sum = stage_3.next_sum;
  assign previous_sum = stage_3.previous_sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_1_valid <= 1'b0;
      stage_2_valid <= 1'b0;
      min_valid <= 1'b0;
    end else begin
      stage_1_valid <= sums_valid;
      stage_2_valid <= stage_1_valid;
      min_valid <= stage_2_valid;
    end
  end

endmodule
