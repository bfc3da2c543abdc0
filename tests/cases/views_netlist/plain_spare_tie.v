module block (clock,
    data_in,
    data_out,
    low);
 input clock;
 input data_in;
 output data_out;
 output low;

 wire stage;

 sky130_fd_sc_hd__diode_2 ANTENNA_1 (.DIODE(data_in));
 sky130_fd_sc_hd__dfxtp_1 \data_reg[0]  (.D(stage),
    .Q(data_out),
    .CLK(clock));
 sky130_fd_sc_hd__conb_1 spare_tie ();
 sky130_fd_sc_hd__conb_1 tie_1 (.LO(low));
 sky130_fd_sc_hd__buf_1 u_buffer (.A(data_in),
    .X(stage));
endmodule
