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
    - u_table.u_ram_0.u_macro sky130_sram_1kbyte_1rw1r_8x1024_8 + FIXED ( 1623440 10880 ) FS ;
    - u_line_buffer.u_ram_3.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1395640 499340 ) FS ;
    - u_line_buffer.u_ram_4.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1395640 965220 ) N ;
    - u_table.u_ram_1.u_macro sky130_sram_1kbyte_1rw1r_8x1024_8 + FIXED ( 1128140 10880 ) S ;
    - u_correlator.bulk_0 floorplan_test_logic + PLACED ( 728220 470000 ) N ;
    - u_correlator.bulk_1 floorplan_test_logic + PLACED ( 728220 765000 ) N ;
    - u_correlator.bulk_2 floorplan_test_logic_narrow + PLACED ( 728220 1060000 ) N ;
    - u_correlator.sum\[0\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 730220 465000 ) N ;
    - u_correlator.sum\[1\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 742220 465000 ) N ;
    - u_correlator.sum\[2\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 754220 465000 ) N ;
    - u_correlator.sum\[3\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 766220 465000 ) N ;
    - u_correlator.sum\[4\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 778220 465000 ) N ;
    - u_correlator.sum\[5\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 790220 465000 ) N ;
    - u_correlator.sum\[6\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 802220 465000 ) N ;
    - u_correlator.sum\[7\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 814220 465000 ) N ;
    - u_correlator.sum\[8\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 826220 465000 ) N ;
    - u_link_rx.u_write_gray_sync.stage\[0\]\[0\]$_DFF_PN0_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 838220 465000 ) N ;
    - u_link_rx.u_write_gray_sync.stage\[1\]\[0\]$_DFF_PN0_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 850220 465000 ) N ;
    - u_link_rx.u_write_gray_sync.stage\[2\]\[0\]$_DFF_PN0_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 862220 465000 ) N ;
    - u_correlator.sum\[12\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 874220 465000 ) N ;
    - u_correlator.sum\[13\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 886220 465000 ) N ;
    - u_correlator.sum\[14\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 898220 465000 ) N ;
    - u_correlator.sum\[15\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 910220 465000 ) N ;
    - u_correlator.sum\[16\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 922220 465000 ) N ;
    - u_correlator.sum\[17\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 934220 465000 ) N ;
    - u_correlator.sum\[18\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 946220 465000 ) N ;
    - u_correlator.sum\[19\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 958220 465000 ) N ;
    - u_correlator.sum\[20\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 970220 465000 ) N ;
    - u_correlator.sum\[21\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 982220 465000 ) N ;
    - u_correlator.sum\[22\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 994220 465000 ) N ;
    - u_correlator.sum\[23\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1006220 465000 ) N ;
    - u_correlator.sum\[24\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1018220 465000 ) N ;
    - u_correlator.sum\[25\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1030220 465000 ) N ;
    - u_correlator.sum\[26\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 730220 467720 ) N ;
    - u_correlator.sum\[27\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 742220 467720 ) N ;
    - u_correlator.sum\[28\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 754220 467720 ) N ;
    - u_correlator.sum\[29\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 766220 467720 ) N ;
    - u_correlator.sum\[30\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 778220 467720 ) N ;
    - u_correlator.sum\[31\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 790220 467720 ) N ;
    - u_correlator.sum\[32\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 802220 467720 ) N ;
    - u_correlator.sum\[33\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 814220 467720 ) N ;
    - u_correlator.sum\[34\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 826220 467720 ) N ;
    - u_correlator.sum\[35\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 838220 467720 ) N ;
    - u_correlator.sum\[36\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 850220 467720 ) N ;
    - u_correlator.sum\[37\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 862220 467720 ) N ;
    - u_correlator.sum\[38\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 874220 467720 ) N ;
    - u_correlator.sum\[39\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 886220 467720 ) N ;
    - u_correlator.sum\[40\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 898220 467720 ) N ;
    - u_correlator.sum\[41\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 910220 467720 ) N ;
    - u_correlator.sum\[42\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 922220 467720 ) N ;
    - u_correlator.sum\[43\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 934220 467720 ) N ;
    - u_correlator.sum\[44\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 946220 467720 ) N ;
    - u_correlator.sum\[45\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 958220 467720 ) N ;
    - u_correlator.sum\[46\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 970220 467720 ) N ;
    - u_correlator.sum\[47\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 982220 467720 ) N ;
    - u_link_rx.write_pointer\[0\]$_DFF_PN0_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 994220 467720 ) N ;
    - u_link_rx.u_read_gray_sync.stage\[0\]\[0\]$_DFF_PN0_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1006220 467720 ) N ;
    - u_link_rx.u_read_gray_sync.stage\[1\]\[0\]$_DFF_PN0_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1018220 467720 ) N ;
    - u_correlator.u_gate.u_cell sky130_fd_sc_hd__sdlclkp_1 + PLACED ( 730220 1360000 ) N ;
    - output_buffer_0 sky130_fd_sc_hd__buf_2 + PLACED ( 750220 1360000 ) N ;
    - TAP_0 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 770220 1360000 ) N ;
END COMPONENTS
PINS 141 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 715083 0 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 718808 0 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 722534 0 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 726260 0 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 729985 0 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 733711 0 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 737437 0 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 741162 0 ) N ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 744888 0 ) N ;
    - scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 748614 0 ) N ;
    - scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 752339 0 ) N ;
    - scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 756065 0 ) N ;
    - scan_in[12] + NET scan_in[12] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 759791 0 ) N ;
    - scan_in[13] + NET scan_in[13] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 763516 0 ) N ;
    - scan_in[14] + NET scan_in[14] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 767242 0 ) N ;
    - scan_in[15] + NET scan_in[15] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 770968 0 ) N ;
    - scan_in[16] + NET scan_in[16] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 774693 0 ) N ;
    - res_data[0] + NET res_data[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 778419 0 ) N ;
    - res_data[1] + NET res_data[1] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 782145 0 ) N ;
    - res_data[2] + NET res_data[2] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 785870 0 ) N ;
    - res_data[3] + NET res_data[3] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 789596 0 ) N ;
    - res_data[4] + NET res_data[4] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 793322 0 ) N ;
    - res_data[5] + NET res_data[5] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 797047 0 ) N ;
    - res_data[6] + NET res_data[6] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 800773 0 ) N ;
    - res_data[7] + NET res_data[7] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 804499 0 ) N ;
    - res_data[8] + NET res_data[8] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 808224 0 ) N ;
    - res_data[9] + NET res_data[9] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 811950 0 ) N ;
    - res_data[10] + NET res_data[10] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 815676 0 ) N ;
    - res_data[11] + NET res_data[11] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 819401 0 ) N ;
    - res_data[12] + NET res_data[12] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 823127 0 ) N ;
    - res_data[13] + NET res_data[13] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 826853 0 ) N ;
    - res_data[14] + NET res_data[14] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 830578 0 ) N ;
    - res_data[15] + NET res_data[15] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 834304 0 ) N ;
    - res_data[16] + NET res_data[16] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 838030 0 ) N ;
    - res_data[17] + NET res_data[17] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 841755 0 ) N ;
    - res_data[18] + NET res_data[18] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 845481 0 ) N ;
    - res_data[19] + NET res_data[19] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 849207 0 ) N ;
    - res_data[20] + NET res_data[20] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 852932 0 ) N ;
    - res_data[21] + NET res_data[21] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 856658 0 ) N ;
    - res_data[22] + NET res_data[22] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 860384 0 ) N ;
    - res_data[23] + NET res_data[23] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 864109 0 ) N ;
    - res_data[24] + NET res_data[24] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 867835 0 ) N ;
    - res_data[25] + NET res_data[25] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 871561 0 ) N ;
    - res_data[26] + NET res_data[26] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 875286 0 ) N ;
    - res_data[27] + NET res_data[27] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 879012 0 ) N ;
    - res_data[28] + NET res_data[28] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 882738 0 ) N ;
    - res_data[29] + NET res_data[29] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 886463 0 ) N ;
    - res_data[30] + NET res_data[30] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 890189 0 ) N ;
    - res_data[31] + NET res_data[31] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 893915 0 ) N ;
    - res_valid + NET res_valid + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 897640 0 ) N ;
    - res_ready + NET res_ready + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 901366 0 ) N ;
    - rst_core_n + NET rst_core_n + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 905092 0 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 908817 0 ) N ;
    - clk_link + NET clk_link + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 912543 0 ) N ;
    - rst_link_n + NET rst_link_n + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 916268 0 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 919994 0 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 923720 0 ) N ;
    - res_data[32] + NET res_data[32] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 927445 0 ) N ;
    - res_data[33] + NET res_data[33] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 931171 0 ) N ;
    - res_data[34] + NET res_data[34] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 934897 0 ) N ;
    - res_data[35] + NET res_data[35] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 938622 0 ) N ;
    - res_data[36] + NET res_data[36] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 942348 0 ) N ;
    - res_data[37] + NET res_data[37] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 946074 0 ) N ;
    - res_data[38] + NET res_data[38] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 949799 0 ) N ;
    - res_data[39] + NET res_data[39] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 953525 0 ) N ;
    - res_data[40] + NET res_data[40] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 957251 0 ) N ;
    - res_data[41] + NET res_data[41] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 960976 0 ) N ;
    - res_data[42] + NET res_data[42] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 964702 0 ) N ;
    - res_data[43] + NET res_data[43] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 968428 0 ) N ;
    - res_data[44] + NET res_data[44] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 972153 0 ) N ;
    - res_data[45] + NET res_data[45] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 975879 0 ) N ;
    - res_data[46] + NET res_data[46] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 979605 0 ) N ;
    - res_data[47] + NET res_data[47] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 983330 0 ) N ;
    - res_data[48] + NET res_data[48] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 987056 0 ) N ;
    - res_data[49] + NET res_data[49] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 990782 0 ) N ;
    - res_data[50] + NET res_data[50] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 994507 0 ) N ;
    - res_data[51] + NET res_data[51] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 998233 0 ) N ;
    - res_data[52] + NET res_data[52] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 1001959 0 ) N ;
    - res_data[53] + NET res_data[53] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 1005684 0 ) N ;
    - res_data[54] + NET res_data[54] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 1009410 0 ) N ;
    - res_data[55] + NET res_data[55] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 1013136 0 ) N ;
    - res_data[56] + NET res_data[56] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 1016861 0 ) N ;
    - res_data[57] + NET res_data[57] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 1020587 0 ) N ;
    - res_data[58] + NET res_data[58] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 1024313 0 ) N ;
    - res_data[59] + NET res_data[59] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 1028038 0 ) N ;
    - res_data[60] + NET res_data[60] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 1031764 0 ) N ;
    - res_data[61] + NET res_data[61] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 1035490 0 ) N ;
    - res_data[62] + NET res_data[62] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 1039215 0 ) N ;
    - res_data[63] + NET res_data[63] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 1042941 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 1046667 0 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 1050392 0 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 1054118 0 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 1057844 0 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 1061569 0 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 1065295 0 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 1069021 0 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 1072746 0 ) N ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 1076472 0 ) N ;
    - scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 1080198 0 ) N ;
    - scan_out[10] + NET scan_out[10] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 1083923 0 ) N ;
    - scan_out[11] + NET scan_out[11] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 1087649 0 ) N ;
    - scan_out[12] + NET scan_out[12] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 1091375 0 ) N ;
    - scan_out[13] + NET scan_out[13] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 1095100 0 ) N ;
    - scan_out[14] + NET scan_out[14] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 1098826 0 ) N ;
    - scan_out[15] + NET scan_out[15] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 1102552 0 ) N ;
    - scan_out[16] + NET scan_out[16] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 1106277 0 ) N ;
    - link_valid + NET link_valid + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 722961 1392640 ) N ;
    - link_data[0] + NET link_data[0] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 742444 1392640 ) N ;
    - link_data[1] + NET link_data[1] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 761927 1392640 ) N ;
    - link_data[2] + NET link_data[2] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 781410 1392640 ) N ;
    - link_data[3] + NET link_data[3] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 800893 1392640 ) N ;
    - link_data[4] + NET link_data[4] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 820376 1392640 ) N ;
    - link_data[5] + NET link_data[5] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 839859 1392640 ) N ;
    - link_data[6] + NET link_data[6] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 859342 1392640 ) N ;
    - link_data[7] + NET link_data[7] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 878825 1392640 ) N ;
    - link_data[8] + NET link_data[8] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 898308 1392640 ) N ;
    - link_data[9] + NET link_data[9] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 917791 1392640 ) N ;
    - link_data[10] + NET link_data[10] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 937274 1392640 ) N ;
    - link_data[11] + NET link_data[11] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 956757 1392640 ) N ;
    - link_data[12] + NET link_data[12] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 976240 1392640 ) N ;
    - link_data[13] + NET link_data[13] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 995723 1392640 ) N ;
    - link_data[14] + NET link_data[14] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 1015206 1392640 ) N ;
    - link_data[15] + NET link_data[15] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 1034689 1392640 ) N ;
    - link_data[16] + NET link_data[16] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 1054171 1392640 ) N ;
    - link_data[17] + NET link_data[17] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 1073654 1392640 ) N ;
    - link_data[18] + NET link_data[18] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 1093137 1392640 ) N ;
    - link_data[19] + NET link_data[19] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 1112620 1392640 ) N ;
    - link_data[20] + NET link_data[20] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 1132103 1392640 ) N ;
    - link_data[21] + NET link_data[21] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 1151586 1392640 ) N ;
    - link_data[22] + NET link_data[22] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 1171069 1392640 ) N ;
    - link_data[23] + NET link_data[23] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 1190552 1392640 ) N ;
    - link_data[24] + NET link_data[24] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 1210035 1392640 ) N ;
    - link_data[25] + NET link_data[25] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 1229518 1392640 ) N ;
    - link_data[26] + NET link_data[26] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 1249001 1392640 ) N ;
    - link_data[27] + NET link_data[27] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 1268484 1392640 ) N ;
    - link_data[28] + NET link_data[28] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 1287967 1392640 ) N ;
    - link_data[29] + NET link_data[29] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 1307450 1392640 ) N ;
    - link_data[30] + NET link_data[30] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 1326933 1392640 ) N ;
    - link_data[31] + NET link_data[31] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 1346416 1392640 ) N ;
    - link_ready + NET link_ready + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 1365899 1392640 ) N ;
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
