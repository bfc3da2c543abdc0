module pdaf_tb_ram (
  input  logic       clk,
  input  logic       csb,
  input  logic       web,
  input  logic [9:0] address,
  input  logic [7:0] write_data,
  output logic [7:0] read_data
);

  sky130_sram_1kbyte_1rw1r_8x1024_8 u_macro (
    .clk0(clk),
    .csb0(csb),
    .web0(web),
    .wmask0(1'b1),
    .addr0(address),
    .din0(write_data),
    .dout0(read_data),
    .clk1(clk),
    .csb1(1'b1),
    .addr1(10'd0),
    .dout1()
  );

endmodule
