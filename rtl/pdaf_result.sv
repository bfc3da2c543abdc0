module pdaf_result (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        result_push,
  input  logic [63:0] result_word,
  output logic        result_room,
  output logic        res_valid,
  output logic [63:0] res_data,
  input  logic        res_ready
);

  localparam int DEPTH = 4;

  // entry 0 drives the port, so res_data comes straight from flops
  logic [DEPTH-1:0] held;
  logic [63:0]      entry [DEPTH];
  logic             pop;

  assign pop = held[0] & res_ready;
  assign res_valid = held[0];
  assign res_data = entry[0];
  assign result_room = ~held[DEPTH-1];

  // both outcomes are prepared from flops, and res_ready only selects
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        above;
    logic        below;
    logic [63:0] entry_above;
    logic        push_stay;
    logic        push_move;
    logic        held_stay;
    logic        held_move;
    logic [63:0] entry_stay;
    logic [63:0] entry_move;

    if (i == DEPTH - 1) begin : g_top
      assign above = 1'b0;
      assign entry_above = entry[i];
    end else begin : g_inner
      assign above = held[i+1];
      assign entry_above = entry[i+1];
    end

    if (i == 0) begin : g_bottom
      assign below = 1'b1;
    end else begin : g_upper
      assign below = held[i-1];
    end

    assign push_stay = result_push & below & ~held[i];
    assign push_move = result_push & held[i] & ~above;
    assign held_stay = held[i] | push_stay;
    assign held_move = above | push_move;
    assign entry_stay = push_stay ? result_word : entry[i];
    assign entry_move = push_move ? result_word : entry_above;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        held[i] <= 1'b0;
      end else begin
        held[i] <= pop ? held_move : held_stay;
      end
    end

    always_ff @(posedge clk) begin
      entry[i] <= pop ? entry_move : entry_stay;
    end
  end

endmodule
