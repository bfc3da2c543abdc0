VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pdaf_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2088860 1392640 ) ;
ROW ROW_0 unithd 10120 10880 N DO 4497 BY 1 STEP 460 0 ;
ROW ROW_503 unithd 10120 1379040 FS DO 4497 BY 1 STEP 460 0 ;
COMPONENTS 64 ;
    - u_line_buffer.u_ram_0.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 10120 10880 ) S ;
    - u_line_buffer.u_ram_1.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 10120 469420 ) S ;
    - u_line_buffer.u_ram_2.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 10120 965220 ) FN ;
    - u_line_buffer.u_ram_3.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1395640 10880 ) FS ;
    - u_line_buffer.u_ram_4.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1395640 469420 ) FS ;
    - u_table.u_ram_0.u_macro sky130_sram_1kbyte_1rw1r_8x1024_8 + FIXED ( 1623440 935300 ) N ;
    - u_table.u_ram_1.u_macro sky130_sram_1kbyte_1rw1r_8x1024_8 + FIXED ( 1128140 935300 ) FN ;
    - u_correlator.bulk_0 floorplan_test_logic + PLACED ( 728220 30000 ) N ;
    - u_correlator.bulk_1 floorplan_test_logic + PLACED ( 728220 325000 ) N ;
    - u_correlator.bulk_2 floorplan_test_logic_narrow + PLACED ( 728220 620000 ) N ;
    - u_correlator.sum\[0\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 730220 915000 ) N ;
    - u_correlator.sum\[1\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 742220 915000 ) N ;
    - u_correlator.sum\[2\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 754220 915000 ) N ;
    - u_correlator.sum\[3\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 766220 915000 ) N ;
    - u_correlator.sum\[4\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 778220 915000 ) N ;
    - u_correlator.sum\[5\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 790220 915000 ) N ;
    - u_correlator.sum\[6\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 802220 915000 ) N ;
    - u_correlator.sum\[7\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 814220 915000 ) N ;
    - u_correlator.sum\[8\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 826220 915000 ) N ;
    - u_link_rx.u_write_gray_sync.stage\[0\]\[0\]$_DFF_PN0_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 838220 915000 ) N ;
    - u_link_rx.u_write_gray_sync.stage\[1\]\[0\]$_DFF_PN0_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 850220 915000 ) N ;
    - u_link_rx.u_write_gray_sync.stage\[2\]\[0\]$_DFF_PN0_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 862220 915000 ) N ;
    - u_correlator.sum\[12\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 874220 915000 ) N ;
    - u_correlator.sum\[13\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 886220 915000 ) N ;
    - u_correlator.sum\[14\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 898220 915000 ) N ;
    - u_correlator.sum\[15\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 910220 915000 ) N ;
    - u_correlator.sum\[16\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 922220 915000 ) N ;
    - u_correlator.sum\[17\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 934220 915000 ) N ;
    - u_correlator.sum\[18\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 946220 915000 ) N ;
    - u_correlator.sum\[19\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 958220 915000 ) N ;
    - u_correlator.sum\[20\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 970220 915000 ) N ;
    - u_correlator.sum\[21\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 982220 915000 ) N ;
    - u_correlator.sum\[22\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 994220 915000 ) N ;
    - u_correlator.sum\[23\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1006220 915000 ) N ;
    - u_correlator.sum\[24\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1018220 915000 ) N ;
    - u_correlator.sum\[25\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1030220 915000 ) N ;
    - u_correlator.sum\[26\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 730220 917720 ) N ;
    - u_correlator.sum\[27\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 742220 917720 ) N ;
    - u_correlator.sum\[28\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 754220 917720 ) N ;
    - u_correlator.sum\[29\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 766220 917720 ) N ;
    - u_correlator.sum\[30\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 778220 917720 ) N ;
    - u_correlator.sum\[31\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 790220 917720 ) N ;
    - u_correlator.sum\[32\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 802220 917720 ) N ;
    - u_correlator.sum\[33\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 814220 917720 ) N ;
    - u_correlator.sum\[34\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 826220 917720 ) N ;
    - u_correlator.sum\[35\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 838220 917720 ) N ;
    - u_correlator.sum\[36\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 850220 917720 ) N ;
    - u_correlator.sum\[37\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 862220 917720 ) N ;
    - u_correlator.sum\[38\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 874220 917720 ) N ;
    - u_correlator.sum\[39\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 886220 917720 ) N ;
    - u_correlator.sum\[40\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 898220 917720 ) N ;
    - u_correlator.sum\[41\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 910220 917720 ) N ;
    - u_correlator.sum\[42\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 922220 917720 ) N ;
    - u_correlator.sum\[43\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 934220 917720 ) N ;
    - u_correlator.sum\[44\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 946220 917720 ) N ;
    - u_correlator.sum\[45\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 958220 917720 ) N ;
    - u_correlator.sum\[46\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 970220 917720 ) N ;
    - u_correlator.sum\[47\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 982220 917720 ) N ;
    - u_link_rx.write_pointer\[0\]$_DFF_PN0_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 994220 917720 ) N ;
    - u_link_rx.u_read_gray_sync.stage\[0\]\[0\]$_DFF_PN0_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1006220 917720 ) N ;
    - u_link_rx.u_read_gray_sync.stage\[1\]\[0\]$_DFF_PN0_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1018220 917720 ) N ;
    - u_correlator.u_gate.u_cell sky130_fd_sc_hd__sdlclkp_1 + PLACED ( 730220 15000 ) N ;
    - output_buffer_0 sky130_fd_sc_hd__buf_2 + PLACED ( 750220 15000 ) N ;
    - TAP_0 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 770220 15000 ) N ;
END COMPONENTS
PINS 141 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 716345 0 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 722594 0 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 728843 0 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 735092 0 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 741342 0 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 747591 0 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 753840 0 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 760089 0 ) N ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 766339 0 ) N ;
    - scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 772588 0 ) N ;
    - scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 778837 0 ) N ;
    - scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 785086 0 ) N ;
    - scan_in[12] + NET scan_in[12] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 791336 0 ) N ;
    - scan_in[13] + NET scan_in[13] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 797585 0 ) N ;
    - scan_in[14] + NET scan_in[14] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 803834 0 ) N ;
    - scan_in[15] + NET scan_in[15] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 810083 0 ) N ;
    - scan_in[16] + NET scan_in[16] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 816333 0 ) N ;
    - res_data[0] + NET res_data[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 822582 0 ) N ;
    - res_data[1] + NET res_data[1] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 828831 0 ) N ;
    - res_data[2] + NET res_data[2] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 835080 0 ) N ;
    - res_data[3] + NET res_data[3] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 841330 0 ) N ;
    - res_data[4] + NET res_data[4] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 847579 0 ) N ;
    - res_data[5] + NET res_data[5] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 853828 0 ) N ;
    - res_data[6] + NET res_data[6] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 860077 0 ) N ;
    - res_data[7] + NET res_data[7] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 866327 0 ) N ;
    - res_data[8] + NET res_data[8] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 872576 0 ) N ;
    - res_data[9] + NET res_data[9] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 878825 0 ) N ;
    - res_data[10] + NET res_data[10] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 885074 0 ) N ;
    - res_data[11] + NET res_data[11] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 891323 0 ) N ;
    - res_data[12] + NET res_data[12] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 897573 0 ) N ;
    - res_data[13] + NET res_data[13] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 903822 0 ) N ;
    - res_data[14] + NET res_data[14] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 910071 0 ) N ;
    - res_data[15] + NET res_data[15] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 916320 0 ) N ;
    - res_data[16] + NET res_data[16] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 922570 0 ) N ;
    - res_data[17] + NET res_data[17] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 928819 0 ) N ;
    - res_data[18] + NET res_data[18] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 935068 0 ) N ;
    - res_data[19] + NET res_data[19] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 941317 0 ) N ;
    - res_data[20] + NET res_data[20] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 947567 0 ) N ;
    - res_data[21] + NET res_data[21] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 953816 0 ) N ;
    - res_data[22] + NET res_data[22] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 960065 0 ) N ;
    - res_data[23] + NET res_data[23] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 966314 0 ) N ;
    - res_data[24] + NET res_data[24] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 972564 0 ) N ;
    - res_data[25] + NET res_data[25] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 978813 0 ) N ;
    - res_data[26] + NET res_data[26] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 985062 0 ) N ;
    - res_data[27] + NET res_data[27] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 991311 0 ) N ;
    - res_data[28] + NET res_data[28] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 997561 0 ) N ;
    - res_data[29] + NET res_data[29] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 1003810 0 ) N ;
    - res_data[30] + NET res_data[30] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 1010059 0 ) N ;
    - res_data[31] + NET res_data[31] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 1016308 0 ) N ;
    - res_valid + NET res_valid + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 1022558 0 ) N ;
    - res_ready + NET res_ready + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 1028807 0 ) N ;
    - rst_core_n + NET rst_core_n + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 1035056 0 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 1041305 0 ) N ;
    - clk_link + NET clk_link + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 1047555 0 ) N ;
    - rst_link_n + NET rst_link_n + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 1053804 0 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 1060053 0 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 1066302 0 ) N ;
    - res_data[32] + NET res_data[32] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 1072552 0 ) N ;
    - res_data[33] + NET res_data[33] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 1078801 0 ) N ;
    - res_data[34] + NET res_data[34] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 1085050 0 ) N ;
    - res_data[35] + NET res_data[35] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 1091299 0 ) N ;
    - res_data[36] + NET res_data[36] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 1097549 0 ) N ;
    - res_data[37] + NET res_data[37] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 1103798 0 ) N ;
    - res_data[38] + NET res_data[38] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 1110047 0 ) N ;
    - res_data[39] + NET res_data[39] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 1116296 0 ) N ;
    - res_data[40] + NET res_data[40] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 1122546 0 ) N ;
    - res_data[41] + NET res_data[41] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 1128795 0 ) N ;
    - res_data[42] + NET res_data[42] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 1135044 0 ) N ;
    - res_data[43] + NET res_data[43] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 1141293 0 ) N ;
    - res_data[44] + NET res_data[44] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 1147543 0 ) N ;
    - res_data[45] + NET res_data[45] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 1153792 0 ) N ;
    - res_data[46] + NET res_data[46] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 1160041 0 ) N ;
    - res_data[47] + NET res_data[47] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 1166290 0 ) N ;
    - res_data[48] + NET res_data[48] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 1172540 0 ) N ;
    - res_data[49] + NET res_data[49] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 1178789 0 ) N ;
    - res_data[50] + NET res_data[50] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 1185038 0 ) N ;
    - res_data[51] + NET res_data[51] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 1191287 0 ) N ;
    - res_data[52] + NET res_data[52] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 1197537 0 ) N ;
    - res_data[53] + NET res_data[53] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 1203786 0 ) N ;
    - res_data[54] + NET res_data[54] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 1210035 0 ) N ;
    - res_data[55] + NET res_data[55] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 1216284 0 ) N ;
    - res_data[56] + NET res_data[56] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 1222533 0 ) N ;
    - res_data[57] + NET res_data[57] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 1228783 0 ) N ;
    - res_data[58] + NET res_data[58] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 1235032 0 ) N ;
    - res_data[59] + NET res_data[59] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 1241281 0 ) N ;
    - res_data[60] + NET res_data[60] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 1247530 0 ) N ;
    - res_data[61] + NET res_data[61] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 1253780 0 ) N ;
    - res_data[62] + NET res_data[62] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 1260029 0 ) N ;
    - res_data[63] + NET res_data[63] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 1266278 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 1272527 0 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 1278777 0 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 1285026 0 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 1291275 0 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 1297524 0 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 1303774 0 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 1310023 0 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 1316272 0 ) N ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 1322521 0 ) N ;
    - scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 1328771 0 ) N ;
    - scan_out[10] + NET scan_out[10] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 1335020 0 ) N ;
    - scan_out[11] + NET scan_out[11] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 1341269 0 ) N ;
    - scan_out[12] + NET scan_out[12] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 1347518 0 ) N ;
    - scan_out[13] + NET scan_out[13] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 1353768 0 ) N ;
    - scan_out[14] + NET scan_out[14] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 1360017 0 ) N ;
    - scan_out[15] + NET scan_out[15] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 1366266 0 ) N ;
    - scan_out[16] + NET scan_out[16] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 1372515 0 ) N ;
    - link_valid + NET link_valid + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 719028 1392640 ) N ;
    - link_data[0] + NET link_data[0] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 730643 1392640 ) N ;
    - link_data[1] + NET link_data[1] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 742258 1392640 ) N ;
    - link_data[2] + NET link_data[2] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 753874 1392640 ) N ;
    - link_data[3] + NET link_data[3] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 765489 1392640 ) N ;
    - link_data[4] + NET link_data[4] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 777104 1392640 ) N ;
    - link_data[5] + NET link_data[5] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 788719 1392640 ) N ;
    - link_data[6] + NET link_data[6] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 800335 1392640 ) N ;
    - link_data[7] + NET link_data[7] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 811950 1392640 ) N ;
    - link_data[8] + NET link_data[8] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 823565 1392640 ) N ;
    - link_data[9] + NET link_data[9] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 835181 1392640 ) N ;
    - link_data[10] + NET link_data[10] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 846796 1392640 ) N ;
    - link_data[11] + NET link_data[11] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 858411 1392640 ) N ;
    - link_data[12] + NET link_data[12] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 870026 1392640 ) N ;
    - link_data[13] + NET link_data[13] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 881642 1392640 ) N ;
    - link_data[14] + NET link_data[14] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 893257 1392640 ) N ;
    - link_data[15] + NET link_data[15] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 904872 1392640 ) N ;
    - link_data[16] + NET link_data[16] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 916488 1392640 ) N ;
    - link_data[17] + NET link_data[17] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 928103 1392640 ) N ;
    - link_data[18] + NET link_data[18] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 939718 1392640 ) N ;
    - link_data[19] + NET link_data[19] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 951334 1392640 ) N ;
    - link_data[20] + NET link_data[20] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 962949 1392640 ) N ;
    - link_data[21] + NET link_data[21] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 974564 1392640 ) N ;
    - link_data[22] + NET link_data[22] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 986179 1392640 ) N ;
    - link_data[23] + NET link_data[23] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 997795 1392640 ) N ;
    - link_data[24] + NET link_data[24] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 1009410 1392640 ) N ;
    - link_data[25] + NET link_data[25] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 1021025 1392640 ) N ;
    - link_data[26] + NET link_data[26] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 1032641 1392640 ) N ;
    - link_data[27] + NET link_data[27] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 1044256 1392640 ) N ;
    - link_data[28] + NET link_data[28] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 1055871 1392640 ) N ;
    - link_data[29] + NET link_data[29] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 1067486 1392640 ) N ;
    - link_data[30] + NET link_data[30] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 1079102 1392640 ) N ;
    - link_data[31] + NET link_data[31] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 1090717 1392640 ) N ;
    - link_ready + NET link_ready + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 1102332 1392640 ) N ;
    - VPWR + NET VPWR + SPECIAL + DIRECTION INOUT + USE POWER
  + PORT
    + LAYER met5 ( -800 -800 ) ( 800 800 )
    + FIXED ( 1044430 696320 ) N ;
END PINS
SPECIALNETS 1 ;
    - VPWR ( PIN VPWR ) ( * VPWR ) + USE POWER
      + ROUTED met5 1600 + SHAPE STRIPE ( 1044430 20000 ) ( 1044430 1372640 )
      NEW met4 1600 + SHAPE STRIPE ( 1017290 20000 ) ( 1017290 1372640 ) ;
END SPECIALNETS
NETS 72 ;
    - clk_core ( PIN clk_core ) ( u_correlator.u_gate.u_cell CLK ) ( u_correlator.sum\[3\]$_DFF_P_ CLK ) ( u_correlator.sum\[4\]$_DFF_P_ CLK ) ( u_correlator.sum\[5\]$_DFF_P_ CLK ) ( u_correlator.sum\[6\]$_DFF_P_ CLK ) ( u_correlator.sum\[7\]$_DFF_P_ CLK ) ( u_correlator.sum\[8\]$_DFF_P_ CLK ) ( u_link_rx.u_write_gray_sync.stage\[0\]\[0\]$_DFF_PN0_ CLK ) ( u_link_rx.u_write_gray_sync.stage\[1\]\[0\]$_DFF_PN0_ CLK ) ( u_link_rx.u_write_gray_sync.stage\[2\]\[0\]$_DFF_PN0_ CLK ) ( u_correlator.sum\[12\]$_DFF_P_ CLK ) ( u_correlator.sum\[13\]$_DFF_P_ CLK ) ( u_correlator.sum\[14\]$_DFF_P_ CLK ) ( u_correlator.sum\[15\]$_DFF_P_ CLK ) ( u_correlator.sum\[16\]$_DFF_P_ CLK ) ( u_correlator.sum\[17\]$_DFF_P_ CLK ) ( u_correlator.sum\[18\]$_DFF_P_ CLK ) ( u_correlator.sum\[19\]$_DFF_P_ CLK ) ( u_correlator.sum\[20\]$_DFF_P_ CLK ) ( u_correlator.sum\[21\]$_DFF_P_ CLK ) ( u_correlator.sum\[22\]$_DFF_P_ CLK ) ( u_correlator.sum\[23\]$_DFF_P_ CLK ) ( u_correlator.sum\[24\]$_DFF_P_ CLK ) ( u_correlator.sum\[25\]$_DFF_P_ CLK ) ( u_correlator.sum\[26\]$_DFF_P_ CLK ) ( u_correlator.sum\[27\]$_DFF_P_ CLK ) ( u_correlator.sum\[28\]$_DFF_P_ CLK ) ( u_correlator.sum\[29\]$_DFF_P_ CLK ) ( u_correlator.sum\[30\]$_DFF_P_ CLK ) ( u_correlator.sum\[31\]$_DFF_P_ CLK ) ( u_correlator.sum\[32\]$_DFF_P_ CLK ) ( u_correlator.sum\[33\]$_DFF_P_ CLK ) ( u_correlator.sum\[34\]$_DFF_P_ CLK ) ( u_correlator.sum\[35\]$_DFF_P_ CLK ) ( u_correlator.sum\[36\]$_DFF_P_ CLK ) ( u_correlator.sum\[37\]$_DFF_P_ CLK ) ( u_correlator.sum\[38\]$_DFF_P_ CLK ) ( u_correlator.sum\[39\]$_DFF_P_ CLK ) ( u_correlator.sum\[40\]$_DFF_P_ CLK ) ( u_correlator.sum\[41\]$_DFF_P_ CLK ) ( u_correlator.sum\[42\]$_DFF_P_ CLK ) ( u_correlator.sum\[43\]$_DFF_P_ CLK ) ( u_correlator.sum\[44\]$_DFF_P_ CLK ) ( u_correlator.sum\[45\]$_DFF_P_ CLK ) ( u_correlator.sum\[46\]$_DFF_P_ CLK ) ( u_correlator.sum\[47\]$_DFF_P_ CLK ) + USE CLOCK ;
    - u_correlator.gated_clk ( u_correlator.u_gate.u_cell GCLK ) ( u_correlator.sum\[0\]$_DFF_P_ CLK ) ( u_correlator.sum\[1\]$_DFF_P_ CLK ) ( u_correlator.sum\[2\]$_DFF_P_ CLK ) + USE CLOCK ;
    - clk_link ( PIN clk_link ) ( u_link_rx.write_pointer\[0\]$_DFF_PN0_ CLK ) ( u_link_rx.u_read_gray_sync.stage\[0\]\[0\]$_DFF_PN0_ CLK ) ( u_link_rx.u_read_gray_sync.stage\[1\]\[0\]$_DFF_PN0_ CLK ) + USE CLOCK ;
    - scan_in\[0\] ( PIN scan_in[0] ) ( u_correlator.sum\[0\]$_DFF_P_ SCD ) + USE SIGNAL ;
    - u_correlator.sum\[0\] ( u_correlator.sum\[0\]$_DFF_P_ Q ) ( u_correlator.sum\[1\]$_DFF_P_ SCD ) + USE SIGNAL ;
    - u_correlator.sum\[1\] ( u_correlator.sum\[1\]$_DFF_P_ Q ) ( u_correlator.sum\[2\]$_DFF_P_ SCD ) + USE SIGNAL ;
    - u_correlator.sum\[2\] ( u_correlator.sum\[2\]$_DFF_P_ Q ) ( output_buffer_0 A ) + USE SIGNAL ;
    - scan_out\[0\] ( PIN scan_out[0] ) ( output_buffer_0 X ) + USE SIGNAL ;
    - scan_in\[1\] ( PIN scan_in[1] ) ( u_correlator.sum\[3\]$_DFF_P_ SCD ) + USE SIGNAL ;
    - u_correlator.sum\[3\] ( u_correlator.sum\[3\]$_DFF_P_ Q ) ( u_correlator.sum\[4\]$_DFF_P_ SCD ) + USE SIGNAL ;
    - u_correlator.sum\[4\] ( u_correlator.sum\[4\]$_DFF_P_ Q ) ( u_correlator.sum\[5\]$_DFF_P_ SCD ) + USE SIGNAL ;
    - scan_out\[1\] ( PIN scan_out[1] ) ( u_correlator.sum\[5\]$_DFF_P_ Q ) + USE SIGNAL ;
    - scan_in\[2\] ( PIN scan_in[2] ) ( u_correlator.sum\[6\]$_DFF_P_ SCD ) + USE SIGNAL ;
    - u_correlator.sum\[6\] ( u_correlator.sum\[6\]$_DFF_P_ Q ) ( u_correlator.sum\[7\]$_DFF_P_ SCD ) + USE SIGNAL ;
    - u_correlator.sum\[7\] ( u_correlator.sum\[7\]$_DFF_P_ Q ) ( u_correlator.sum\[8\]$_DFF_P_ SCD ) + USE SIGNAL ;
    - scan_out\[2\] ( PIN scan_out[2] ) ( u_correlator.sum\[8\]$_DFF_P_ Q ) + USE SIGNAL ;
    - scan_in\[3\] ( PIN scan_in[3] ) ( u_link_rx.u_write_gray_sync.stage\[0\]\[0\]$_DFF_PN0_ SCD ) + USE SIGNAL ;
    - u_link_rx.u_write_gray_sync.stage\[0\]\[0\] ( u_link_rx.u_write_gray_sync.stage\[0\]\[0\]$_DFF_PN0_ Q ) ( u_link_rx.u_write_gray_sync.stage\[1\]\[0\]$_DFF_PN0_ SCD ) + USE SIGNAL ;
    - u_link_rx.u_write_gray_sync.stage\[1\]\[0\] ( u_link_rx.u_write_gray_sync.stage\[1\]\[0\]$_DFF_PN0_ Q ) ( u_link_rx.u_write_gray_sync.stage\[2\]\[0\]$_DFF_PN0_ SCD ) + USE SIGNAL ;
    - scan_out\[3\] ( PIN scan_out[3] ) ( u_link_rx.u_write_gray_sync.stage\[2\]\[0\]$_DFF_PN0_ Q ) + USE SIGNAL ;
    - scan_in\[4\] ( PIN scan_in[4] ) ( u_correlator.sum\[12\]$_DFF_P_ SCD ) + USE SIGNAL ;
    - u_correlator.sum\[12\] ( u_correlator.sum\[12\]$_DFF_P_ Q ) ( u_correlator.sum\[13\]$_DFF_P_ SCD ) + USE SIGNAL ;
    - u_correlator.sum\[13\] ( u_correlator.sum\[13\]$_DFF_P_ Q ) ( u_correlator.sum\[14\]$_DFF_P_ SCD ) + USE SIGNAL ;
    - scan_out\[4\] ( PIN scan_out[4] ) ( u_correlator.sum\[14\]$_DFF_P_ Q ) + USE SIGNAL ;
    - scan_in\[5\] ( PIN scan_in[5] ) ( u_correlator.sum\[15\]$_DFF_P_ SCD ) + USE SIGNAL ;
    - u_correlator.sum\[15\] ( u_correlator.sum\[15\]$_DFF_P_ Q ) ( u_correlator.sum\[16\]$_DFF_P_ SCD ) + USE SIGNAL ;
    - u_correlator.sum\[16\] ( u_correlator.sum\[16\]$_DFF_P_ Q ) ( u_correlator.sum\[17\]$_DFF_P_ SCD ) + USE SIGNAL ;
    - scan_out\[5\] ( PIN scan_out[5] ) ( u_correlator.sum\[17\]$_DFF_P_ Q ) + USE SIGNAL ;
    - scan_in\[6\] ( PIN scan_in[6] ) ( u_correlator.sum\[18\]$_DFF_P_ SCD ) + USE SIGNAL ;
    - u_correlator.sum\[18\] ( u_correlator.sum\[18\]$_DFF_P_ Q ) ( u_correlator.sum\[19\]$_DFF_P_ SCD ) + USE SIGNAL ;
    - u_correlator.sum\[19\] ( u_correlator.sum\[19\]$_DFF_P_ Q ) ( u_correlator.sum\[20\]$_DFF_P_ SCD ) + USE SIGNAL ;
    - scan_out\[6\] ( PIN scan_out[6] ) ( u_correlator.sum\[20\]$_DFF_P_ Q ) + USE SIGNAL ;
    - scan_in\[7\] ( PIN scan_in[7] ) ( u_correlator.sum\[21\]$_DFF_P_ SCD ) + USE SIGNAL ;
    - u_correlator.sum\[21\] ( u_correlator.sum\[21\]$_DFF_P_ Q ) ( u_correlator.sum\[22\]$_DFF_P_ SCD ) + USE SIGNAL ;
    - u_correlator.sum\[22\] ( u_correlator.sum\[22\]$_DFF_P_ Q ) ( u_correlator.sum\[23\]$_DFF_P_ SCD ) + USE SIGNAL ;
    - scan_out\[7\] ( PIN scan_out[7] ) ( u_correlator.sum\[23\]$_DFF_P_ Q ) + USE SIGNAL ;
    - scan_in\[8\] ( PIN scan_in[8] ) ( u_correlator.sum\[24\]$_DFF_P_ SCD ) + USE SIGNAL ;
    - u_correlator.sum\[24\] ( u_correlator.sum\[24\]$_DFF_P_ Q ) ( u_correlator.sum\[25\]$_DFF_P_ SCD ) + USE SIGNAL ;
    - u_correlator.sum\[25\] ( u_correlator.sum\[25\]$_DFF_P_ Q ) ( u_correlator.sum\[26\]$_DFF_P_ SCD ) + USE SIGNAL ;
    - scan_out\[8\] ( PIN scan_out[8] ) ( u_correlator.sum\[26\]$_DFF_P_ Q ) + USE SIGNAL ;
    - scan_in\[9\] ( PIN scan_in[9] ) ( u_correlator.sum\[27\]$_DFF_P_ SCD ) + USE SIGNAL ;
    - u_correlator.sum\[27\] ( u_correlator.sum\[27\]$_DFF_P_ Q ) ( u_correlator.sum\[28\]$_DFF_P_ SCD ) + USE SIGNAL ;
    - u_correlator.sum\[28\] ( u_correlator.sum\[28\]$_DFF_P_ Q ) ( u_correlator.sum\[29\]$_DFF_P_ SCD ) + USE SIGNAL ;
    - scan_out\[9\] ( PIN scan_out[9] ) ( u_correlator.sum\[29\]$_DFF_P_ Q ) + USE SIGNAL ;
    - scan_in\[10\] ( PIN scan_in[10] ) ( u_correlator.sum\[30\]$_DFF_P_ SCD ) + USE SIGNAL ;
    - u_correlator.sum\[30\] ( u_correlator.sum\[30\]$_DFF_P_ Q ) ( u_correlator.sum\[31\]$_DFF_P_ SCD ) + USE SIGNAL ;
    - u_correlator.sum\[31\] ( u_correlator.sum\[31\]$_DFF_P_ Q ) ( u_correlator.sum\[32\]$_DFF_P_ SCD ) + USE SIGNAL ;
    - scan_out\[10\] ( PIN scan_out[10] ) ( u_correlator.sum\[32\]$_DFF_P_ Q ) + USE SIGNAL ;
    - scan_in\[11\] ( PIN scan_in[11] ) ( u_correlator.sum\[33\]$_DFF_P_ SCD ) + USE SIGNAL ;
    - u_correlator.sum\[33\] ( u_correlator.sum\[33\]$_DFF_P_ Q ) ( u_correlator.sum\[34\]$_DFF_P_ SCD ) + USE SIGNAL ;
    - u_correlator.sum\[34\] ( u_correlator.sum\[34\]$_DFF_P_ Q ) ( u_correlator.sum\[35\]$_DFF_P_ SCD ) + USE SIGNAL ;
    - scan_out\[11\] ( PIN scan_out[11] ) ( u_correlator.sum\[35\]$_DFF_P_ Q ) + USE SIGNAL ;
    - scan_in\[12\] ( PIN scan_in[12] ) ( u_correlator.sum\[36\]$_DFF_P_ SCD ) + USE SIGNAL ;
    - u_correlator.sum\[36\] ( u_correlator.sum\[36\]$_DFF_P_ Q ) ( u_correlator.sum\[37\]$_DFF_P_ SCD ) + USE SIGNAL ;
    - u_correlator.sum\[37\] ( u_correlator.sum\[37\]$_DFF_P_ Q ) ( u_correlator.sum\[38\]$_DFF_P_ SCD ) + USE SIGNAL ;
    - scan_out\[12\] ( PIN scan_out[12] ) ( u_correlator.sum\[38\]$_DFF_P_ Q ) + USE SIGNAL ;
    - scan_in\[13\] ( PIN scan_in[13] ) ( u_correlator.sum\[39\]$_DFF_P_ SCD ) + USE SIGNAL ;
    - u_correlator.sum\[39\] ( u_correlator.sum\[39\]$_DFF_P_ Q ) ( u_correlator.sum\[40\]$_DFF_P_ SCD ) + USE SIGNAL ;
    - u_correlator.sum\[40\] ( u_correlator.sum\[40\]$_DFF_P_ Q ) ( u_correlator.sum\[41\]$_DFF_P_ SCD ) + USE SIGNAL ;
    - scan_out\[13\] ( PIN scan_out[13] ) ( u_correlator.sum\[41\]$_DFF_P_ Q ) + USE SIGNAL ;
    - scan_in\[14\] ( PIN scan_in[14] ) ( u_correlator.sum\[42\]$_DFF_P_ SCD ) + USE SIGNAL ;
    - u_correlator.sum\[42\] ( u_correlator.sum\[42\]$_DFF_P_ Q ) ( u_correlator.sum\[43\]$_DFF_P_ SCD ) + USE SIGNAL ;
    - u_correlator.sum\[43\] ( u_correlator.sum\[43\]$_DFF_P_ Q ) ( u_correlator.sum\[44\]$_DFF_P_ SCD ) + USE SIGNAL ;
    - scan_out\[14\] ( PIN scan_out[14] ) ( u_correlator.sum\[44\]$_DFF_P_ Q ) + USE SIGNAL ;
    - scan_in\[15\] ( PIN scan_in[15] ) ( u_correlator.sum\[45\]$_DFF_P_ SCD ) + USE SIGNAL ;
    - u_correlator.sum\[45\] ( u_correlator.sum\[45\]$_DFF_P_ Q ) ( u_correlator.sum\[46\]$_DFF_P_ SCD ) + USE SIGNAL ;
    - u_correlator.sum\[46\] ( u_correlator.sum\[46\]$_DFF_P_ Q ) ( u_correlator.sum\[47\]$_DFF_P_ SCD ) + USE SIGNAL ;
    - scan_out\[15\] ( PIN scan_out[15] ) ( u_correlator.sum\[47\]$_DFF_P_ Q ) + USE SIGNAL ;
    - scan_in\[16\] ( PIN scan_in[16] ) ( u_link_rx.write_pointer\[0\]$_DFF_PN0_ SCD ) + USE SIGNAL ;
    - u_link_rx.write_pointer\[0\] ( u_link_rx.write_pointer\[0\]$_DFF_PN0_ Q ) ( u_link_rx.u_read_gray_sync.stage\[0\]\[0\]$_DFF_PN0_ SCD ) + USE SIGNAL ;
    - u_link_rx.u_read_gray_sync.stage\[0\]\[0\] ( u_link_rx.u_read_gray_sync.stage\[0\]\[0\]$_DFF_PN0_ Q ) ( u_link_rx.u_read_gray_sync.stage\[1\]\[0\]$_DFF_PN0_ SCD ) + USE SIGNAL ;
    - scan_out\[16\] ( PIN scan_out[16] ) ( u_link_rx.u_read_gray_sync.stage\[1\]\[0\]$_DFF_PN0_ Q ) + USE SIGNAL ;
END NETS
END DESIGN
