`timescale 1ns / 1ps

// These replace the kit's edge primitives in the shift simulation. The
// simulator turns the kit's into blocking updates, so a flop whose output
// reaches a clock gate's enable is updated with the clock logic, ahead of the
// next flop in its chain, which then takes the new value at the same edge.

module sky130_fd_sc_hd__udp_dff$P (
  output reg Q,
  input      D,
  input      CLK
);

  always @(posedge CLK) Q <= D;

endmodule

module sky130_fd_sc_hd__udp_dff$PR (
  output reg Q,
  input      D,
  input      CLK,
  input      RESET
);

  always @(posedge CLK or posedge RESET) begin
    if (RESET) Q <= 1'b0;
    else Q <= D;
  end

endmodule

module sky130_fd_sc_hd__udp_dff$PS (
  output reg Q,
  input      D,
  input      CLK,
  input      SET
);

  always @(posedge CLK or posedge SET) begin
    if (SET) Q <= 1'b1;
    else Q <= D;
  end

endmodule
