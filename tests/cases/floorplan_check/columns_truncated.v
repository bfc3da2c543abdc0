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
    .SCE(