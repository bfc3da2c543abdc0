module pdaf_top (clk_core, clk_link, rst_core_n, rst_link_n, test_mode);
  input clk_core;
  input clk_link;
  input rst_core_n;
  input rst_link_n;
  input test_mode;

  wire low;
  wire high;
  wire pins_n;
  wire link_stage0;
  wire link_stage1;
  wire link_rst_n;
  wire link_side_up;
  wire write_gray;
  wire link_up_stage0;
  wire link_up;
  wire pointer_stage0;

  sky130_fd_sc_hd__conb_1 tie (.HI(high), .LO(low));

  // link-side reset
  sky130_fd_sc_hd__and2_1 pins_and (.A(rst_core_n), .B(rst_link_n), .X(pins_n));
  sky130_fd_sc_hd__sdfrtp_1 \u_link_reset_sync.stage[0]$_DFF_PN0_  (.CLK(clk_link), .D(high), .SCD(low), .SCE(low), .RESET_B(pins_n), .Q(link_stage0));
  sky130_fd_sc_hd__sdfrtp_1 \u_link_reset_sync.stage[1]$_DFF_PN0_  (.CLK(clk_link), .D(link_stage0), .SCD(low), .SCE(low), .RESET_B(pins_n), .Q(link_stage1));
  sky130_fd_sc_hd__mux2_1 reset_mux (.A0(link_stage1), .A1(pins_n), .S(test_mode), .X(link_rst_n));

  // link side
  sky130_fd_sc_hd__sdfrtp_1 \u_link_rx.link_side_up$_DFF_PP0_  (.CLK(clk_link), .D(high), .SCD(low), .SCE(low), .RESET_B(high), .Q(link_side_up));
  sky130_fd_sc_hd__sdfrtp_1 \u_link_rx.write_gray[0]$_DFF_PP0_  (.CLK(clk_link), .D(high), .SCD(low), .SCE(low), .RESET_B(link_rst_n), .Q(write_gray));

  // core side
  sky130_fd_sc_hd__sdfrtp_1 \u_link_rx.u_link_up_sync.stage[0][0]$_DFF_PP0_  (.CLK(clk_core), .D(link_side_up), .SCD(low), .SCE(low), .RESET_B(rst_core_n), .Q(link_up_stage0));
  sky130_fd_sc_hd__sdfrtp_1 \u_link_rx.u_link_up_sync.stage[1][0]$_DFF_PP0_  (.CLK(clk_core), .D(link_up_stage0), .SCD(low), .SCE(low), .RESET_B(rst_core_n), .Q(link_up));
  sky130_fd_sc_hd__sdfrtp_1 \u_link_rx.u_write_gray_sync.stage[0][0]$_DFF_PP0_  (.CLK(clk_core), .D(write_gray), .SCD(low), .SCE(low), .RESET_B(rst_core_n), .Q(pointer_stage0));
endmodule
