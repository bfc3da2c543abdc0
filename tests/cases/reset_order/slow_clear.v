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
  wire slow_0;
  wire slow_1;
  wire slow_2;
  wire slow_3;
  wire slow_4;
  wire slow_5;
  wire slow_6;
  wire slow_7;
  wire slow_8;
  wire slow_9;
  wire slow_10;
  wire slow_11;

  sky130_fd_sc_hd__conb_1 tie (.HI(high), .LO(low));

  // link-side reset
  sky130_fd_sc_hd__and2_1 pins_and (.A(rst_core_n), .B(rst_link_n), .X(pins_n));
  sky130_fd_sc_hd__sdfrtp_1 \u_link_reset_sync.stage[0]$_DFF_PN0_  (.CLK(clk_link), .D(high), .SCD(low), .SCE(low), .RESET_B(pins_n), .Q(link_stage0));
  sky130_fd_sc_hd__sdfrtp_1 \u_link_reset_sync.stage[1]$_DFF_PN0_  (.CLK(clk_link), .D(link_stage0), .SCD(low), .SCE(low), .RESET_B(pins_n), .Q(link_stage1));
  sky130_fd_sc_hd__mux2_1 reset_mux (.A0(link_stage1), .A1(pins_n), .S(test_mode), .X(link_rst_n));

  // slow branch of the link-side reset to link_side_up
  sky130_fd_sc_hd__dlygate4sd3_1 delay_0 (.A(link_rst_n), .X(slow_0));
  sky130_fd_sc_hd__dlygate4sd3_1 delay_1 (.A(slow_0), .X(slow_1));
  sky130_fd_sc_hd__dlygate4sd3_1 delay_2 (.A(slow_1), .X(slow_2));
  sky130_fd_sc_hd__dlygate4sd3_1 delay_3 (.A(slow_2), .X(slow_3));
  sky130_fd_sc_hd__dlygate4sd3_1 delay_4 (.A(slow_3), .X(slow_4));
  sky130_fd_sc_hd__dlygate4sd3_1 delay_5 (.A(slow_4), .X(slow_5));
  sky130_fd_sc_hd__dlygate4sd3_1 delay_6 (.A(slow_5), .X(slow_6));
  sky130_fd_sc_hd__dlygate4sd3_1 delay_7 (.A(slow_6), .X(slow_7));
  sky130_fd_sc_hd__dlygate4sd3_1 delay_8 (.A(slow_7), .X(slow_8));
  sky130_fd_sc_hd__dlygate4sd3_1 delay_9 (.A(slow_8), .X(slow_9));
  sky130_fd_sc_hd__dlygate4sd3_1 delay_10 (.A(slow_9), .X(slow_10));
  sky130_fd_sc_hd__dlygate4sd3_1 delay_11 (.A(slow_10), .X(slow_11));

  // link side
  sky130_fd_sc_hd__sdfrtp_1 \u_link_rx.link_side_up$_DFF_PP0_  (.CLK(clk_link), .D(high), .SCD(low), .SCE(low), .RESET_B(slow_11), .Q(link_side_up));
  sky130_fd_sc_hd__sdfrtp_1 \u_link_rx.write_gray[0]$_DFF_PP0_  (.CLK(clk_link), .D(high), .SCD(low), .SCE(low), .RESET_B(link_rst_n), .Q(write_gray));

  // core side
  sky130_fd_sc_hd__sdfrtp_1 \u_link_rx.u_link_up_sync.stage[0][0]$_DFF_PP0_  (.CLK(clk_core), .D(link_side_up), .SCD(low), .SCE(low), .RESET_B(rst_core_n), .Q(link_up_stage0));
  sky130_fd_sc_hd__sdfrtp_1 \u_link_rx.u_link_up_sync.stage[1][0]$_DFF_PP0_  (.CLK(clk_core), .D(link_up_stage0), .SCD(low), .SCE(low), .RESET_B(rst_core_n), .Q(link_up));
  sky130_fd_sc_hd__sdfrtp_1 \u_link_rx.u_write_gray_sync.stage[0][0]$_DFF_PP0_  (.CLK(clk_core), .D(write_gray), .SCD(low), .SCE(low), .RESET_B(rst_core_n), .Q(pointer_stage0));
endmodule
