// Function of the kit's clock gate with scan enable, for the proof of the
// configuration alone: a latch that is open while the clock is low, and an
// AND of the clock with what it holds.
module sky130_fd_sc_hd__sdlclkp_1 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);
  reg enable;

  always @* if (!CLK) enable = GATE | SCE;

  assign GCLK = CLK & enable;
endmodule
