module pdaf_sync #(
  parameter int WIDTH = 1,
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // one bit per element, so that every flop is named stage[s][b]
  logic stage [STAGES][WIDTH];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < STAGES; s++) begin
        for (int b = 0; b < WIDTH; b++) begin
          stage[s][b] <= 1'b0;
        end
      end
    end else begin
      for (int b = 0; b < WIDTH; b++) begin
        stage[0][b] <= d[b];
        for (int s = 1; s < STAGES; s++) begin
          stage[s][b] <= stage[s-1][b];
        end
      end
    end
  end

  for (genvar b = 0; b < WIDTH; b++) begin : g_bit
    assign q[b] = stage[STAGES-1][b];
  end

endmodule
