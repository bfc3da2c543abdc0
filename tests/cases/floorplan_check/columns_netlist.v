module pdaf_top (clk_core,
    clk_link,
    scan_en,
    test_mode,
    scan_in,
    scan_out);
 input clk_core;
 input clk_link;
 input scan_en;
 input test_mode;
 input [16:0] scan_in;
 output [16:0] scan_out;

 sky130_sram_2kbyte_1rw1r_32x512_8 \u_line_buffer.u_ram_0.u_macro  (.clk0(clk_core));
 sky130_sram_2kbyte_1rw1r_32x512_8 \u_line_buffer.u_ram_1.u_macro  (.clk0(clk_core));
 sky130_sram_2kbyte_1rw1r_32x512_8 \u_line_buffer.u_ram_2.u_macro  (.clk0(clk_core));
 sky130_sram_2kbyte_1rw1r_32x512_8 \u_line_buffer.u_ram_3.u_macro  (.clk0(clk_core));
 sky130_sram_2kbyte_1rw1r_32x512_8 \u_line_buffer.u_ram_4.u_macro  (.clk0(clk_core));
 sky130_sram_1kbyte_1rw1r_8x1024_8 \u_table.u_ram_0.u_macro  (.clk0(clk_core));
 sky130_sram_1kbyte_1rw1r_8x1024_8 \u_table.u_ram_1.u_macro  (.clk0(clk_core));
 floorplan_test_logic \u_correlator.bulk_0  ();
 floorplan_test_logic \u_correlator.bulk_1  ();
 floorplan_test_logic_narrow \u_correlator.bulk_2  ();
 sky130_fd_sc_hd__sdfxtp_1 \u_correlator.sum[0]$_DFF_P_  (.CLK(clk_core),
    .SCE(scan_en));
 sky130_fd_sc_hd__sdfxtp_1 \u_correlator.sum[1]$_DFF_P_  (.CLK(clk_core),
    .SCE(scan_en));
 sky130_fd_sc_hd__sdfxtp_1 \u_correlator.sum[2]$_DFF_P_  (.CLK(clk_core),
    .SCE(scan_en));
 sky130_fd_sc_hd__sdfxtp_1 \u_correlator.sum[3]$_DFF_P_  (.CLK(clk_core),
    .SCE(scan_en));
 sky130_fd_sc_hd__sdfxtp_1 \u_correlator.sum[4]$_DFF_P_  (.CLK(clk_core),
    .SCE(scan_en));
 sky130_fd_sc_hd__sdfxtp_1 \u_correlator.sum[5]$_DFF_P_  (.CLK(clk_core),
    .SCE(scan_en));
 sky130_fd_sc_hd__sdfxtp_1 \u_correlator.sum[6]$_DFF_P_  (.CLK(clk_core),
    .SCE(scan_en));
 sky130_fd_sc_hd__sdfxtp_1 \u_correlator.sum[7]$_DFF_P_  (.CLK(clk_core),
    .SCE(scan_en));
 sky130_fd_sc_hd__sdfxtp_1 \u_correlator.sum[8]$_DFF_P_  (.CLK(clk_core),
    .SCE(scan_en));
 sky130_fd_sc_hd__sdfxtp_1 \u_link_rx.u_write_gray_sync.stage[0][0]$_DFF_PN0_  (.CLK(clk_core),
    .SCE(scan_en));
 sky130_fd_sc_hd__sdfxtp_1 \u_link_rx.u_write_gray_sync.stage[1][0]$_DFF_PN0_  (.CLK(clk_core),
    .SCE(scan_en));
 sky130_fd_sc_hd__sdfxtp_1 \u_link_rx.u_write_gray_sync.stage[2][0]$_DFF_PN0_  (.CLK(clk_core),
    .SCE(scan_en));
 sky130_fd_sc_hd__sdfxtp_1 \u_correlator.sum[12]$_DFF_P_  (.CLK(clk_core),
    .SCE(scan_en));
 sky130_fd_sc_hd__sdfxtp_1 \u_correlator.sum[13]$_DFF_P_  (.CLK(clk_core),
    .SCE(scan_en));
 sky130_fd_sc_hd__sdfxtp_1 \u_correlator.sum[14]$_DFF_P_  (.CLK(clk_core),
    .SCE(scan_en));
 sky130_fd_sc_hd__sdfxtp_1 \u_correlator.sum[15]$_DFF_P_  (.CLK(clk_core),
    .SCE(scan_en));
 sky130_fd_sc_hd__sdfxtp_1 \u_correlator.sum[16]$_DFF_P_  (.CLK(clk_core),
    .SCE(scan_en));
 sky130_fd_sc_hd__sdfxtp_1 \u_correlator.sum[17]$_DFF_P_  (.CLK(clk_core),
    .SCE(scan_en));
 sky130_fd_sc_hd__sdfxtp_1 \u_correlator.sum[18]$_DFF_P_  (.CLK(clk_core),
    .SCE(scan_en));
 sky130_fd_sc_hd__sdfxtp_1 \u_correlator.sum[19]$_DFF_P_  (.CLK(clk_core),
    .SCE(scan_en));
 sky130_fd_sc_hd__sdfxtp_1 \u_correlator.sum[20]$_DFF_P_  (.CLK(clk_core),
    .SCE(scan_en));
 sky130_fd_sc_hd__sdfxtp_1 \u_correlator.sum[21]$_DFF_P_  (.CLK(clk_core),
    .SCE(scan_en));
 sky130_fd_sc_hd__sdfxtp_1 \u_correlator.sum[22]$_DFF_P_  (.CLK(clk_core),
    .SCE(scan_en));
 sky130_fd_sc_hd__sdfxtp_1 \u_correlator.sum[23]$_DFF_P_  (.CLK(clk_core),
    .SCE(scan_en));
 sky130_fd_sc_hd__sdfxtp_1 \u_correlator.sum[24]$_DFF_P_  (.CLK(clk_core),
    .SCE(scan_en));
 sky130_fd_sc_hd__sdfxtp_1 \u_correlator.sum[25]$_DFF_P_  (.CLK(clk_core),
    .SCE(scan_en));
 sky130_fd_sc_hd__sdfxtp_1 \u_correlator.sum[26]$_DFF_P_  (.CLK(clk_core),
    .SCE(scan_en));
 sky130_fd_sc_hd__sdfxtp_1 \u_correlator.sum[27]$_DFF_P_  (.CLK(clk_core),
    .SCE(scan_en));
 sky130_fd_sc_hd__sdfxtp_1 \u_correlator.sum[28]$_DFF_P_  (.CLK(clk_core),
    .SCE(scan_en));
 sky130_fd_sc_hd__sdfxtp_1 \u_correlator.sum[29]$_DFF_P_  (.CLK(clk_core),
    .SCE(scan_en));
 sky130_fd_sc_hd__sdfxtp_1 \u_correlator.sum[30]$_DFF_P_  (.CLK(clk_core),
    .SCE(scan_en));
 sky130_fd_sc_hd__sdfxtp_1 \u_correlator.sum[31]$_DFF_P_  (.CLK(clk_core),
    .SCE(scan_en));
 sky130_fd_sc_hd__sdfxtp_1 \u_correlator.sum[32]$_DFF_P_  (.CLK(clk_core),
    .SCE(scan_en));
 sky130_fd_sc_hd__sdfxtp_1 \u_correlator.sum[33]$_DFF_P_  (.CLK(clk_core),
    .SCE(scan_en));
 sky130_fd_sc_hd__sdfxtp_1 \u_correlator.sum[34]$_DFF_P_  (.CLK(clk_core),
    .SCE(scan_en));
 sky130_fd_sc_hd__sdfxtp_1 \u_correlator.sum[35]$_DFF_P_  (.CLK(clk_core),
    .SCE(scan_en));
 sky130_fd_sc_hd__sdfxtp_1 \u_correlator.sum[36]$_DFF_P_  (.CLK(clk_core),
    .SCE(scan_en));
 sky130_fd_sc_hd__sdfxtp_1 \u_correlator.sum[37]$_DFF_P_  (.CLK(clk_core),
    .SCE(scan_en));
 sky130_fd_sc_hd__sdfxtp_1 \u_correlator.sum[38]$_DFF_P_  (.CLK(clk_core),
    .SCE(scan_en));
 sky130_fd_sc_hd__sdfxtp_1 \u_correlator.sum[39]$_DFF_P_  (.CLK(clk_core),
    .SCE(scan_en));
 sky130_fd_sc_hd__sdfxtp_1 \u_correlator.sum[40]$_DFF_P_  (.CLK(clk_core),
    .SCE(scan_en));
 sky130_fd_sc_hd__sdfxtp_1 \u_correlator.sum[41]$_DFF_P_  (.CLK(clk_core),
    .SCE(scan_en));
 sky130_fd_sc_hd__sdfxtp_1 \u_correlator.sum[42]$_DFF_P_  (.CLK(clk_core),
    .SCE(scan_en));
 sky130_fd_sc_hd__sdfxtp_1 \u_correlator.sum[43]$_DFF_P_  (.CLK(clk_core),
    .SCE(scan_en));
 sky130_fd_sc_hd__sdfxtp_1 \u_correlator.sum[44]$_DFF_P_  (.CLK(clk_core),
    .SCE(scan_en));
 sky130_fd_sc_hd__sdfxtp_1 \u_correlator.sum[45]$_DFF_P_  (.CLK(clk_core),
    .SCE(scan_en));
 sky130_fd_sc_hd__sdfxtp_1 \u_correlator.sum[46]$_DFF_P_  (.CLK(clk_core),
    .SCE(scan_en));
 sky130_fd_sc_hd__sdfxtp_1 \u_correlator.sum[47]$_DFF_P_  (.CLK(clk_core),
    .SCE(scan_en));
 sky130_fd_sc_hd__sdfxtp_1 \u_link_rx.write_pointer[0]$_DFF_PN0_  (.CLK(clk_core),
    .SCE(scan_en));
 sky130_fd_sc_hd__sdfxtp_1 \u_link_rx.u_read_gray_sync.stage[0][0]$_DFF_PN0_  (.CLK(clk_core),
    .SCE(scan_en));
 sky130_fd_sc_hd__sdfxtp_1 \u_link_rx.u_read_gray_sync.stage[1][0]$_DFF_PN0_  (.CLK(clk_core),
    .SCE(scan_en));
 sky130_fd_sc_hd__sdlclkp_1 \u_correlator.u_gate.u_cell  (.CLK(clk_core),
    .SCE(test_mode));
 sky130_fd_sc_hd__buf_2 output_buffer_0 (.X(scan_out[0]));
endmodule
