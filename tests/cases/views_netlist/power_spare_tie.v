module block (VGND,
    VPWR,
    clock,
    data_in,
    data_out,
    low);
 inout VGND;
 inout VPWR;
 input clock;
 input data_in;
 output data_out;
 output low;

 wire stage;

 sky130_fd_sc_hd__diode_2 ANTENNA_1 (.DIODE(data_in),
    .VGND(VGND),
    .VNB(VGND),
    .VPB(VPWR),
    .VPWR(VPWR));
 sky130_fd_sc_hd__decap_3 DECAP_1 (.VGND(VGND),
    .VNB(VGND),
    .VPB(VPWR),
    .VPWR(VPWR));
 sky130_fd_sc_hd__tapvpwrvgnd_1 TAP_1 (.VGND(VGND),
    .VPWR(VPWR));
 sky130_fd_sc_hd__dfxtp_1 \data_reg[0]  (.D(stage),
    .Q(data_out),
    .CLK(clock),
    .VGND(VGND),
    .VNB(VGND),
    .VPB(VPWR),
    .VPWR(VPWR));
 sky130_fd_sc_hd__conb_1 spare_tie (.VGND(VGND),
    .VNB(VGND),
    .VPB(VPWR),
    .VPWR(VPWR));
 sky130_fd_sc_hd__conb_1 tie_1 (.LO(low),
    .VGND(VGND),
    .VNB(VGND),
    .VPB(VPWR),
    .VPWR(VPWR));
 sky130_fd_sc_hd__buf_1 u_buffer (.A(data_in),
    .X(stage),
    .VGND(VGND),
    .VNB(VGND),
    .VPB(VPWR),
    .VPWR(VPWR));
endmodule
