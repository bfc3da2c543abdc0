module case_top (clk, d, q);
 input clk;
 input d;
 output q;
 sky130_fd_sc_hd__sdlclkp_1 \u_search.u_gate.u_cell  (.CLK(clk),
    .GATE(valid),
    .SCE(1'b0),
    .GCLK(gclk));
 sky130_fd_sc_hd__sdfxtp_1 \u_search.stage_q  (.CLK(gclk),
    .D(_01_y),
    .Q(q));
 sky130_fd_sc_hd__sdfrtp_1 \u_search.valid_q  (.CLK(clk),
    .D(d),
    .Q(valid));
 sky130_fd_sc_hd__inv_1 _01_ (.A(d),
    .Y(_01_y));
 sky130_sram_2kbyte_1rw1r_32x512_8 \u_line_buffer.u_ram_0.u_macro  (.clk0(clk),
    .csb0(valid),
    .web0(d));
endmodule
