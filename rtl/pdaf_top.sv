module pdaf_top (
  input  logic        clk_core,
  input  logic        clk_link,
  input  logic        rst_core_n,
  input  logic        rst_link_n,
  input  logic        link_valid,
  input  logic [31:0] link_data,
  output logic        link_ready,
  output logic        res_valid,
  output logic [63:0] res_data,
  input  logic        res_ready,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [16:0] scan_in,
  output logic [16:0] scan_out
);

  localparam int LANES = pdaf_pkg::LANES;

  // chains are stitched after synthesis
  assign scan_out = '0;

  // resets
  logic core_rst_n;
  logic link_rst_n;
  logic link_pins_n;

  // either pin clears the whole link side at once
  assign link_pins_n = rst_core_n & rst_link_n;

  pdaf_reset_sync u_core_reset_sync (
    .clk(clk_core),
    .rst_async_n(rst_core_n),
    .test_mode(test_mode),
    .rst_n(core_rst_n)
  );

  pdaf_reset_sync u_link_reset_sync (
    .clk(clk_link),
    .rst_async_n(link_pins_n),
    .test_mode(test_mode),
    .rst_n(link_rst_n)
  );

  // link receiver
  logic        link_up;
  logic        beat_valid;
  logic [31:0] beat_data;
  logic        beat_ready;

  pdaf_link_rx u_link_rx (
    .clk_core(clk_core),
    .clk_link(clk_link),
    .rst_core_n(core_rst_n),
    .rst_link_n(link_rst_n),
    .scan_en(scan_en),
    .link_valid(link_valid),
    .link_data(link_data),
    .link_ready(link_ready),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_ready(beat_ready),
    .link_up(link_up)
  );

  // packet parser
  logic        frame_start;
  logic [3:0]  frame_tag;
  logic        frame_end;
  logic        packet_dropped;
  logic        reg_write;
  logic [7:0]  reg_address;
  logic [15:0] reg_data;
  logic        line_write;
  logic [11:0] line_address;
  logic [29:0] line_data;
  logic        line_write_ready;
  logic        line_done;
  logic [3:0]  line_window;
  logic        line_pupil;
  logic        load_start;
  logic        load_byte_valid;
  logic [7:0]  load_byte;
  logic        load_end;
  logic        frame_open;
  logic        open_bank;
  logic [31:0] open_present;
  logic        next_bank_free;
  logic        load_allowed;

  pdaf_packet u_packet (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .link_up(link_up),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_ready(beat_ready),
    .frame_start(frame_start),
    .frame_tag(frame_tag),
    .frame_end(frame_end),
    .packet_dropped(packet_dropped),
    .reg_write(reg_write),
    .reg_address(reg_address),
    .reg_data(reg_data),
    .line_write(line_write),
    .line_address(line_address),
    .line_data(line_data),
    .line_write_ready(line_write_ready),
    .line_done(line_done),
    .line_window(line_window),
    .line_pupil(line_pupil),
    .load_start(load_start),
    .load_byte_valid(load_byte_valid),
    .load_byte(load_byte),
    .load_end(load_end),
    .frame_open(frame_open),
    .open_bank(open_bank),
    .open_present(open_present),
    .next_bank_free(next_bank_free),
    .load_allowed(load_allowed)
  );

  // configuration and frame state
  logic        table_current;
  logic        table_current_valid;
  logic [1:0]  store_bound;
  logic [1:0]  bank_in_flight;
  logic [1:0]  bank_ended;
  logic        oldest_bank;
  logic [31:0] oldest_present;
  logic [15:0] oldest_enable;
  logic [3:0]  oldest_tag;
  logic        oldest_store;
  logic        oldest_store_valid;
  logic [3:0]  window_select;
  logic [3:0]  window_zone;
  logic [11:0] window_gain_a;
  logic [11:0] window_gain_b;
  logic [7:0]  window_slope_a;
  logic [7:0]  window_slope_b;
  logic        window_dropped;
  logic [15:0] defocus_gain;
  logic [7:0]  settle_limit;
  logic [11:0] start_width;
  logic        bank_release;

  pdaf_config u_config (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .frame_start(frame_start),
    .frame_tag(frame_tag),
    .frame_end(frame_end),
    .packet_dropped(packet_dropped),
    .reg_write(reg_write),
    .reg_address(reg_address),
    .reg_data(reg_data),
    .line_done(line_done),
    .line_window(line_window),
    .line_pupil(line_pupil),
    .frame_open(frame_open),
    .open_bank(open_bank),
    .open_present(open_present),
    .next_bank_free(next_bank_free),
    .table_current(table_current),
    .table_current_valid(table_current_valid),
    .store_bound(store_bound),
    .bank_in_flight(bank_in_flight),
    .bank_ended(bank_ended),
    .oldest_bank(oldest_bank),
    .oldest_present(oldest_present),
    .oldest_enable(oldest_enable),
    .oldest_tag(oldest_tag),
    .oldest_store(oldest_store),
    .oldest_store_valid(oldest_store_valid),
    .window_select(window_select),
    .window_zone(window_zone),
    .window_gain_a(window_gain_a),
    .window_gain_b(window_gain_b),
    .window_slope_a(window_slope_a),
    .window_slope_b(window_slope_b),
    .window_dropped(window_dropped),
    .defocus_gain(defocus_gain),
    .settle_limit(settle_limit),
    .start_width(start_width),
    .bank_release(bank_release)
  );

  // line buffer
  logic        fetch_start;
  logic [11:0] fetch_base_a;
  logic [11:0] fetch_base_b;
  logic        word_valid;
  logic [29:0] word_a;
  logic [29:0] word_b;

  pdaf_line_buffer u_line_buffer (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .line_write(line_write),
    .line_address(line_address),
    .line_data(line_data),
    .line_write_ready(line_write_ready),
    .fetch_start(fetch_start),
    .fetch_base_a(fetch_base_a),
    .fetch_base_b(fetch_base_b),
    .word_valid(word_valid),
    .word_a(word_a),
    .word_b(word_b)
  );

  // table unit
  logic            zone_start;
  logic            zone_done;
  logic            taps_start;
  logic [11:0]     taps_width;
  logic            taps_valid;
  logic [7:0][7:0] taps_a;
  logic [7:0][7:0] taps_b;

  pdaf_table u_table (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .load_start(load_start),
    .load_byte_valid(load_byte_valid),
    .load_byte(load_byte),
    .load_end(load_end),
    .load_allowed(load_allowed),
    .store_bound(store_bound),
    .table_current(table_current),
    .table_current_valid(table_current_valid),
    .zone_start(zone_start),
    .zone_store(oldest_store),
    .zone_index(window_zone),
    .zone_done(zone_done),
    .taps_start(taps_start),
    .taps_width(taps_width),
    .taps_valid(taps_valid),
    .taps_a(taps_a),
    .taps_b(taps_b)
  );

  // processing stream
  logic        window_active;
  logic        pixel_valid;
  logic [9:0]  pixel_a;
  logic [9:0]  pixel_b;
  logic        conv_valid;
  logic        conv_first;
  logic [10:0] conv_a;
  logic [10:0] conv_b;
  logic                   sums_valid;
  logic [LANES-1:0][17:0] sums;
  logic        min_valid;
  logic [5:0]  min_index;
  logic [17:0] min_sum;
  logic [17:0] next_sum;
  logic [17:0] previous_sum;

  pdaf_vignette u_vignette (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .window_active(window_active),
    .fetch_start(fetch_start),
    .word_valid(word_valid),
    .word_a(word_a),
    .word_b(word_b),
    .gain_a(window_gain_a),
    .gain_b(window_gain_b),
    .slope_a(window_slope_a),
    .slope_b(window_slope_b),
    .pixel_valid(pixel_valid),
    .pixel_a(pixel_a),
    .pixel_b(pixel_b)
  );

  pdaf_convolver u_convolver (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .window_active(window_active),
    .pixel_valid(pixel_valid),
    .pixel_a(pixel_a),
    .pixel_b(pixel_b),
    .taps_valid(taps_valid),
    .taps_a(taps_a),
    .taps_b(taps_b),
    .conv_valid(conv_valid),
    .conv_first(conv_first),
    .conv_a(conv_a),
    .conv_b(conv_b)
  );

  pdaf_correlator #(.LANES(LANES)) u_correlator (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .window_active(window_active),
    .conv_valid(conv_valid),
    .conv_first(conv_first),
    .conv_a(conv_a),
    .conv_b(conv_b),
    .sums_valid(sums_valid),
    .sums(sums)
  );

  pdaf_min_search #(.LANES(LANES)) u_min_search (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .sums_valid(sums_valid),
    .sums(sums),
    .min_valid(min_valid),
    .min_index(min_index),
    .min_sum(min_sum),
    .next_sum(next_sum),
    .previous_sum(previous_sum)
  );

  // loop controller and result queue
  logic        result_push;
  logic [63:0] result_word;
  logic        result_room;

  pdaf_loop u_loop (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .bank_in_flight(bank_in_flight),
    .bank_ended(bank_ended),
    .oldest_bank(oldest_bank),
    .oldest_present(oldest_present),
    .oldest_enable(oldest_enable),
    .oldest_tag(oldest_tag),
    .oldest_store_valid(oldest_store_valid),
    .window_select(window_select),
    .window_dropped(window_dropped),
    .defocus_gain(defocus_gain),
    .settle_limit(settle_limit),
    .start_width(start_width),
    .bank_release(bank_release),
    .zone_start(zone_start),
    .zone_done(zone_done),
    .taps_start(taps_start),
    .taps_width(taps_width),
    .fetch_start(fetch_start),
    .fetch_base_a(fetch_base_a),
    .fetch_base_b(fetch_base_b),
    .window_active(window_active),
    .min_valid(min_valid),
    .min_index(min_index),
    .min_sum(min_sum),
    .next_sum(next_sum),
    .previous_sum(previous_sum),
    .result_push(result_push),
    .result_word(result_word),
    .result_room(result_room)
  );

  pdaf_result u_result (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .result_push(result_push),
    .result_word(result_word),
    .result_room(result_room),
    .res_valid(res_valid),
    .res_data(res_data),
    .res_ready(res_ready)
  );

endmodule
