VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pdaf_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3399860 968320 ) ;
ROW ROW_0 unithd 10120 10880 N DO 7347 BY 1 STEP 460 0 ;
ROW ROW_347 unithd 10120 954720 FS DO 7347 BY 1 STEP 460 0 ;
COMPONENTS 66 ;
    - u_line_buffer.u_ram_0.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 10120 540900 ) FN ;
    - u_line_buffer.u_ram_1.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 733220 540900 ) N ;
    - u_line_buffer.u_ram_2.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 10120 10880 ) S ;
    - u_line_buffer.u_ram_3.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 733220 10880 ) FS ;
    - u_line_buffer.u_ram_4.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 2706640 540900 ) N ;
    - u_table.u_ram_0.u_macro sky130_sram_1kbyte_1rw1r_8x1024_8 + FIXED ( 2439140 10880 ) S ;
    - u_table.u_ram_1.u_macro sky130_sram_1kbyte_1rw1r_8x1024_8 + FIXED ( 2934440 10880 ) FS ;
    - u_correlator.bulk_0 floorplan_test_logic + PLACED ( 1440000 60000 ) N ;
    - u_correlator.bulk_1 floorplan_test_logic + PLACED ( 1930000 60000 ) N ;
    - u_correlator.bulk_2 floorplan_test_logic + PLACED ( 1440000 620000 ) N ;
    - u_correlator.bulk_3 floorplan_test_logic + PLACED ( 1930000 620000 ) N ;
    - u_correlator.sum\[0\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1440000 400000 ) N ;
    - u_correlator.sum\[1\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1452000 400000 ) N ;
    - u_correlator.sum\[2\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1464000 400000 ) N ;
    - u_correlator.sum\[3\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1476000 400000 ) N ;
    - u_correlator.sum\[4\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1488000 400000 ) N ;
    - u_correlator.sum\[5\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1500000 400000 ) N ;
    - u_correlator.sum\[6\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1512000 400000 ) N ;
    - u_correlator.sum\[7\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1524000 400000 ) N ;
    - u_correlator.sum\[8\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1536000 400000 ) N ;
    - u_link_rx.u_write_gray_sync.stage\[0\]\[0\]$_DFF_PN0_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1548000 400000 ) N ;
    - u_link_rx.u_write_gray_sync.stage\[1\]\[0\]$_DFF_PN0_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1560000 400000 ) N ;
    - u_link_rx.u_write_gray_sync.stage\[2\]\[0\]$_DFF_PN0_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1572000 400000 ) N ;
    - u_correlator.sum\[12\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1584000 400000 ) N ;
    - u_correlator.sum\[13\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1596000 400000 ) N ;
    - u_correlator.sum\[14\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1608000 400000 ) N ;
    - u_correlator.sum\[15\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1620000 400000 ) N ;
    - u_correlator.sum\[16\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1632000 400000 ) N ;
    - u_correlator.sum\[17\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1644000 400000 ) N ;
    - u_correlator.sum\[18\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1656000 400000 ) N ;
    - u_correlator.sum\[19\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1668000 400000 ) N ;
    - u_correlator.sum\[20\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1680000 400000 ) N ;
    - u_correlator.sum\[21\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1692000 400000 ) N ;
    - u_correlator.sum\[22\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1704000 400000 ) N ;
    - u_correlator.sum\[23\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1716000 400000 ) N ;
    - u_correlator.sum\[24\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1728000 400000 ) N ;
    - u_correlator.sum\[25\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1740000 400000 ) N ;
    - u_correlator.sum\[26\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1752000 400000 ) N ;
    - u_correlator.sum\[27\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1764000 400000 ) N ;
    - u_correlator.sum\[28\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1776000 400000 ) N ;
    - u_correlator.sum\[29\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1788000 400000 ) N ;
    - u_correlator.sum\[30\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1800000 400000 ) N ;
    - u_correlator.sum\[31\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1812000 400000 ) N ;
    - u_correlator.sum\[32\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1824000 400000 ) N ;
    - u_correlator.sum\[33\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1836000 400000 ) N ;
    - u_correlator.sum\[34\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1848000 400000 ) N ;
    - u_correlator.sum\[35\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1860000 400000 ) N ;
    - u_correlator.sum\[36\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1872000 400000 ) N ;
    - u_correlator.sum\[37\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1884000 400000 ) N ;
    - u_correlator.sum\[38\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1896000 400000 ) N ;
    - u_correlator.sum\[39\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1908000 400000 ) N ;
    - u_correlator.sum\[40\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1920000 400000 ) N ;
    - u_correlator.sum\[41\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1932000 400000 ) N ;
    - u_correlator.sum\[42\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1944000 400000 ) N ;
    - u_correlator.sum\[43\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1956000 400000 ) N ;
    - u_correlator.sum\[44\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1968000 400000 ) N ;
    - u_correlator.sum\[45\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1980000 400000 ) N ;
    - u_correlator.sum\[46\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1992000 400000 ) N ;
    - u_correlator.sum\[47\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 2004000 400000 ) N ;
    - u_link_rx.write_pointer\[0\]$_DFF_PN0_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 2016000 400000 ) N ;
    - u_link_rx.u_read_gray_sync.stage\[0\]\[0\]$_DFF_PN0_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 2028000 400000 ) N ;
    - u_link_rx.u_read_gray_sync.stage\[1\]\[0\]$_DFF_PN0_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 2040000 400000 ) N ;
    - u_correlator.u_gate.u_cell sky130_fd_sc_hd__sdlclkp_1 + PLACED ( 1440000 440800 ) N ;
    - output_buffer_0 sky130_fd_sc_hd__buf_2 + PLACED ( 1460000 440800 ) N ;
    - TAP_0 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 1480000 440800 ) N ;
    - spare_search_sdfrtp_0 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 1700000 440800 ) N ;
END COMPONENTS
PINS 49 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 1450000 0 ) N ;
    - clk_link + NET clk_link + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 1470000 0 ) N ;
    - rst_core_n + NET rst_core_n + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 1490000 0 ) N ;
    - rst_link_n + NET rst_link_n + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 1510000 0 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 1530000 0 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 1550000 0 ) N ;
    - res_valid + NET res_valid + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 1570000 0 ) N ;
    - res_ready + NET res_ready + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 1590000 0 ) N ;
    - res_data[0] + NET res_data[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 1610000 0 ) N ;
    - res_data[1] + NET res_data[1] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 1630000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 1650000 0 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 1670000 0 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 1690000 0 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 1710000 0 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 1730000 0 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 1750000 0 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 1770000 0 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 1790000 0 ) N ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 1810000 0 ) N ;
    - scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 1830000 0 ) N ;
    - scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 1850000 0 ) N ;
    - scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 1870000 0 ) N ;
    - scan_in[12] + NET scan_in[12] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 1890000 0 ) N ;
    - scan_in[13] + NET scan_in[13] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 1910000 0 ) N ;
    - scan_in[14] + NET scan_in[14] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 1930000 0 ) N ;
    - scan_in[15] + NET scan_in[15] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 1950000 0 ) N ;
    - scan_in[16] + NET scan_in[16] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 1970000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 1990000 0 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 2010000 0 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 2030000 0 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 2050000 0 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 2070000 0 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 2090000 0 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 2110000 0 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 2130000 0 ) N ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 2150000 0 ) N ;
    - scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 2170000 0 ) N ;
    - scan_out[10] + NET scan_out[10] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 2190000 0 ) N ;
    - scan_out[11] + NET scan_out[11] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 2210000 0 ) N ;
    - scan_out[12] + NET scan_out[12] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 2230000 0 ) N ;
    - scan_out[13] + NET scan_out[13] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 2250000 0 ) N ;
    - scan_out[14] + NET scan_out[14] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 2270000 0 ) N ;
    - scan_out[15] + NET scan_out[15] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 2290000 0 ) N ;
    - scan_out[16] + NET scan_out[16] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -1000 ) ( 140 1000 )
    + PLACED ( 2310000 0 ) N ;
    - link_valid + NET link_valid + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER met3 ( -300 -300 ) ( 300 300 )
    + PLACED ( 1800000 968320 ) N ;
    - link_data[0] + NET link_data[0] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER met3 ( -300 -300 ) ( 300 300 )
    + PLACED ( 1820000 968320 ) N ;
    - link_data[1] + NET link_data[1] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER met3 ( -300 -300 ) ( 300 300 )
    + PLACED ( 1840000 968320 ) N ;
    - link_ready + NET link_ready + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER met3 ( -300 -300 ) ( 300 300 )
    + PLACED ( 1860000 968320 ) N ;
    - VPWR + NET VPWR + SPECIAL + DIRECTION INOUT + USE POWER
  + PORT
    + LAYER met5 ( -800 -800 ) ( 800 800 )
    + FIXED ( 1700000 500000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VPWR ( PIN VPWR ) ( * VPWR ) + USE POWER
      + ROUTED met5 1600 + SHAPE STRIPE ( 1700000 20000 ) ( 1700000 940000 )
      NEW met4 1600 + SHAPE STRIPE ( 1500000 20000 ) ( 1500000 940000 ) ;
END SPECIALNETS
NETS 72 ;
    - clk_core ( PIN clk_core ) ( u_correlator.u_gate.u_cell CLK ) ( u_correlator.sum\[3\]$_DFF_P_ CLK ) ( u_correlator.sum\[4\]$_DFF_P_ CLK ) ( u_correlator.sum\[5\]$_DFF_P_ CLK ) ( u_correlator.sum\[6\]$_DFF_P_ CLK ) ( u_correlator.sum\[7\]$_DFF_P_ CLK ) ( u_correlator.sum\[8\]$_DFF_P_ CLK ) ( u_link_rx.u_write_gray_sync.stage\[0\]\[0\]$_DFF_PN0_ CLK ) ( u_link_rx.u_write_gray_sync.stage\[1\]\[0\]$_DFF_PN0_ CLK ) ( u_link_rx.u_write_gray_sync.stage\[2\]\[0\]$_DFF_PN0_ CLK ) ( u_correlator.sum\[12\]$_DFF_P_ CLK ) ( u_correlator.sum\[13\]$_DFF_P_ CLK ) ( u_correlator.sum\[14\]$_DFF_P_ CLK ) ( u_correlator.sum\[15\]$_DFF_P_ CLK ) ( u_correlator.sum\[16\]$_DFF_P_ CLK ) ( u_correlator.sum\[17\]$_DFF_P_ CLK ) ( u_correlator.sum\[18\]$_DFF_P_ CLK ) ( u_correlator.sum\[19\]$_DFF_P_ CLK ) ( u_correlator.sum\[20\]$_DFF_P_ CLK ) ( u_correlator.sum\[21\]$_DFF_P_ CLK ) ( u_correlator.sum\[22\]$_DFF_P_ CLK ) ( u_correlator.sum\[23\]$_DFF_P_ CLK ) ( u_correlator.sum\[24\]$_DFF_P_ CLK ) ( u_correlator.sum\[25\]$_DFF_P_ CLK ) ( u_correlator.sum\[26\]$_DFF_P_ CLK ) ( u_correlator.sum\[27\]$_DFF_P_ CLK ) ( u_correlator.sum\[28\]$_DFF_P_ CLK ) ( u_correlator.sum\[29\]$_DFF_P_ CLK ) ( u_correlator.sum\[30\]$_DFF_P_ CLK ) ( u_correlator.sum\[31\]$_DFF_P_ CLK ) ( u_correlator.sum\[32\]$_DFF_P_ CLK ) ( u_correlator.sum\[33\]$_DFF_P_ CLK ) ( u_correlator.sum\[34\]$_DFF_P_ CLK ) ( u_correlator.sum\[35\]$_DFF_P_ CLK ) ( u_correlator.sum\[36\]$_DFF_P_ CLK ) ( u_correlator.sum\[37\]$_DFF_P_ CLK ) ( u_correlator.sum\[38\]$_DFF_P_ CLK ) ( u_correlator.sum\[39\]$_DFF_P_ CLK ) ( u_correlator.sum\[40\]$_DFF_P_ CLK ) ( u_correlator.sum\[41\]$_DFF_P_ CLK ) ( u_correlator.sum\[42\]$_DFF_P_ CLK ) ( u_correlator.sum\[43\]$_DFF_P_ CLK ) ( u_correlator.sum\[44\]$_DFF_P_ CLK ) ( u_correlator.sum\[45\]$_DFF_P_ CLK ) ( u_correlator.sum\[46\]$_DFF_P_ CLK ) ( u_correlator.sum\[47\]$_DFF_P_ CLK ) ( spare_search_sdfrtp_0 CLK ) + USE CLOCK ;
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
