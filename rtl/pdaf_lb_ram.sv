module pdaf_lb_ram (
  input  logic        clk,
  input  logic        csb,
  input  logic        web,
  input  logic [8:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0(clk),
    .csb0(csb),
    .web0(web),
    .wmask0(4'hf),
    .addr0(address),
    .din0(write_data),
    .dout0(read_data),
    .clk1(clk),
    .csb1(1'b1),
    .addr1(9'd0),
    .dout1()
  );

endmodule
