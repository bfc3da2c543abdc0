module pdaf_packet (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        link_up,
  input  logic        beat_valid,
  input  logic [31:0] beat_data,
  output logic        beat_ready,
  output logic        frame_start,
  output logic [3:0]  frame_tag,
  output logic        frame_end,
  output logic        packet_dropped,
  output logic        reg_write,
  output logic [7:0]  reg_address,
  output logic [15:0] reg_data,
  output logic        line_write,
  output logic [11:0] line_address,
  output logic [29:0] line_data,
  input  logic        line_write_ready,
  output logic        line_done,
  output logic [3:0]  line_window,
  output logic        line_pupil,
  output logic        load_start,
  output logic        load_byte_valid,
  output logic [7:0]  load_byte,
  output logic        load_end,
  input  logic        frame_open,
  input  logic        open_bank,
  input  logic [31:0] open_present,
  input  logic        next_bank_free,
  input  logic        load_allowed
);

  typedef enum logic [1:0] {
    IDLE,
    SKIP,
    LINE,
    LOAD
  } state_t;

  state_t      state;
  logic [5:0]  word_count;
  logic        line_last;
  logic        line_seen;
  logic [9:0]  byte_index;
  logic [1:0]  byte_phase;

  // beat decode
  logic       header;
  logic       data;
  logic [3:0] kind;
  logic       busy;
  logic       take_header;

  assign header = beat_data[31:30] == 2'b11;
  assign data = beat_data[31:30] == 2'b00;
  assign kind = beat_data[29:26];

  // a header waits for the line writes and the load end ahead of it
  assign busy = line_write | load_end;
  assign take_header = link_up && beat_valid && header && !busy && (state == IDLE || state == SKIP);

  logic cut;
  logic header_frame_start;
  logic header_frame_end;
  logic header_register;
  logic header_line;
  logic header_load;
  logic header_unknown;
  logic duplicate;

  assign cut = link_up && beat_valid && !busy && !data && (state == LINE || state == LOAD);
  assign header_frame_start = take_header && kind == 4'd1;
  assign header_frame_end = take_header && kind == 4'd2;
  assign header_register = take_header && kind == 4'd3;
  assign header_line = take_header && kind == 4'd4;
  assign header_load = take_header && kind == 4'd5;
  assign header_unknown = take_header && (kind == 4'd0 || kind > 4'd5);
  assign duplicate = open_present[{beat_data[3:0], beat_data[4]}];

  // data beats
  logic stray;
  logic line_beat;
  logic line_accept;
  logic load_beat;
  logic load_last_byte;

  assign stray = link_up && beat_valid && !header && !busy && state == IDLE;
  assign line_beat = link_up && beat_valid && data && state == LINE;
  assign line_accept = line_beat && (!line_write || line_write_ready);
  assign load_beat = link_up && beat_valid && data && state == LOAD;
  assign load_last_byte = byte_index == 10'd1023;

  assign load_byte_valid = load_beat;
  assign load_byte = beat_data[8*byte_phase +: 8];
  assign load_start = header_load && load_allowed;
  assign line_done = link_up && line_write && line_write_ready && line_last;

  // pop
  always_comb begin
    beat_ready = 1'b0;
    if (!link_up) begin
      beat_ready = 1'b0;
    end else if (state == SKIP && !header) begin
      beat_ready = 1'b1;
    end else if (stray) begin
      beat_ready = 1'b1;
    end else if (line_accept) begin
      beat_ready = 1'b1;
    end else if (load_beat) begin
      beat_ready = byte_phase == 2'd2 || load_last_byte;
    end else if (cut) begin
      beat_ready = !header;
    end else if (header_frame_start) begin
      beat_ready = frame_start;
    end else if (header_load) begin
      beat_ready = load_allowed;
    end else if (take_header) begin
      beat_ready = 1'b1;
    end
  end

  // packet state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      line_seen <= 1'b0;
      word_count <= '0;
      line_last <= 1'b0;
      byte_index <= '0;
      byte_phase <= '0;
    end else if (!link_up) begin
      state <= IDLE;
    end else begin
      if (cut) begin
        state <= header ? IDLE : SKIP;
      end else if (stray) begin
        state <= SKIP;
      end else if (line_accept && word_count == 6'd39) begin
        state <= IDLE;
      end else if (load_beat && load_last_byte) begin
        state <= IDLE;
      end else if (header_line) begin
        state <= frame_open && !duplicate ? LINE : SKIP;
      end else if (header_load && load_allowed) begin
        state <= LOAD;
      end else if (take_header && beat_ready) begin
        state <= header_unknown ? SKIP : IDLE;
      end

      if (frame_start) begin
        line_seen <= 1'b0;
      end else if (header_line && frame_open) begin
        line_seen <= 1'b1;
      end

      if (header_line) begin
        word_count <= '0;
      end else if (line_accept) begin
        word_count <= word_count + 6'd1;
      end

      if (line_accept) begin
        line_last <= word_count == 6'd39;
      end

      if (header_load) begin
        byte_index <= '0;
      end else if (load_beat) begin
        byte_index <= byte_index + 10'd1;
      end

      if (header_load || (load_beat && byte_phase == 2'd2)) begin
        byte_phase <= '0;
      end else if (load_beat) begin
        byte_phase <= byte_phase + 2'd1;
      end
    end
  end

  // line base address, 1280 x bank + 80 x window + 40 x pupil
  logic [11:0] bank_base;
  logic [11:0] window_base;
  logic [11:0] pupil_base;

  assign bank_base = {1'b0, open_bank, 1'b0, open_bank, 8'd0};
  assign window_base = {2'd0, beat_data[3:0], 6'd0} + {4'd0, beat_data[3:0], 4'd0};
  assign pupil_base = {6'd0, beat_data[4], 1'b0, beat_data[4], 3'd0};

  // line writes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_write <= 1'b0;
    end else begin
      line_write <= link_up && (line_accept || (line_write && !line_write_ready));
    end
  end

  always_ff @(posedge clk) begin
    if (header_line) begin
      line_window <= beat_data[3:0];
      line_pupil <= beat_data[4];
    end

    if (header_line) begin
      line_address <= bank_base + window_base + pupil_base;
    end else if (line_write && line_write_ready) begin
      line_address <= line_address + 12'd1;
    end

    if (line_accept) begin
      line_data <= beat_data[29:0];
    end
  end

  // frame, register and load events
  assign frame_start = header_frame_start && !frame_open && next_bank_free;
  assign frame_tag = beat_data[3:0];
  assign frame_end = frame_open && (!link_up || header_frame_end || header_frame_start);
  logic duplicate_line;
  logic late_register;
  logic link_lost;

  assign duplicate_line = header_line && frame_open && duplicate;
  assign late_register = header_register && line_seen;
  assign link_lost = !link_up && frame_open;
  assign packet_dropped = cut || stray || header_unknown || duplicate_line || late_register || link_lost;
  assign reg_write = header_register && frame_open && !line_seen;
  assign reg_address = beat_data[23:16];
  assign reg_data = beat_data[15:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_end <= 1'b0;
    end else begin
      load_end <= load_beat && load_last_byte;
    end
  end

endmodule
