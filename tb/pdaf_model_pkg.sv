`timescale 1ns/1ps

package pdaf_model_pkg;

  localparam int WINDOWS = 16;
  localparam int LINE_PIXELS = 120;
  localparam int LINE_BEATS = 40;
  localparam int TABLE_BYTES = 1024;
  localparam int TABLE_BEATS = 342;
  localparam int TAPS = 8;
  localparam int CONVOLVED = 113;
  localparam int LANES = 48;
  localparam int REGISTERS = 68;
  localparam int SAD_FIELD_MAX = 131071;

  localparam int TYPE_FRAME_START = 1;
  localparam int TYPE_FRAME_END = 2;
  localparam int TYPE_REGISTER = 3;
  localparam int TYPE_LINE = 4;
  localparam int TYPE_TABLE = 5;

  localparam int ADDR_WIN_CTRL = 'h00;
  localparam int ADDR_GAIN_A = 'h10;
  localparam int ADDR_GAIN_B = 'h20;
  localparam int ADDR_SLOPE = 'h30;
  localparam int ADDR_DEFOCUS_GAIN = 'h40;
  localparam int ADDR_SETTLE_LIMIT = 'h41;
  localparam int ADDR_START_WIDTH = 'h42;

  localparam int STATUS_MISSING = 44;
  localparam int STATUS_TABLE_ERROR = 45;
  localparam int STATUS_LOW_CONFIDENCE = 46;
  localparam int STATUS_NOT_SETTLED = 47;
  localparam int STATUS_DROPPED = 48;

  typedef logic [15:0] register_file_t [REGISTERS];
  typedef int pixel_line_t [LINE_PIXELS];
  typedef int table_t [TABLE_BYTES];
  typedef logic [31:0] beat_queue_t [$];

  // packet builders

  function automatic logic [31:0] header_beat(int packet_type, logic [25:0] fields);
    logic [3:0] kind;
    kind = packet_type[3:0];
    return {2'b11, kind, fields};
  endfunction

  function automatic logic [31:0] frame_start_beat(int tag);
    logic [25:0] fields;
    fields = '0;
    fields[3:0] = tag[3:0];
    return header_beat(TYPE_FRAME_START, fields);
  endfunction

  function automatic logic [31:0] frame_end_beat();
    return header_beat(TYPE_FRAME_END, '0);
  endfunction

  function automatic logic [31:0] register_beat(int address, int data);
    logic [25:0] fields;
    fields = '0;
    fields[23:16] = address[7:0];
    fields[15:0] = data[15:0];
    return header_beat(TYPE_REGISTER, fields);
  endfunction

  function automatic logic [31:0] line_header_beat(int window, int pupil);
    logic [25:0] fields;
    fields = '0;
    fields[3:0] = window[3:0];
    fields[4] = pupil[0];
    return header_beat(TYPE_LINE, fields);
  endfunction

  function automatic logic [31:0] pixel_beat(int first, int second, int third);
    logic [31:0] beat;
    beat = '0;
    beat[9:0] = first[9:0];
    beat[19:10] = second[9:0];
    beat[29:20] = third[9:0];
    return beat;
  endfunction

  function automatic void add_line(ref beat_queue_t beats, input int window, input int pupil,
                                   const ref pixel_line_t pixels);
    beats.push_back(line_header_beat(window, pupil));
    for (int j = 0; j < LINE_BEATS; j++)
      beats.push_back(pixel_beat(pixels[3 * j], pixels[3 * j + 1], pixels[3 * j + 2]));
  endfunction

  function automatic void add_table(ref beat_queue_t beats, const ref table_t bytes);
    logic [31:0] beat;
    beats.push_back(header_beat(TYPE_TABLE, '0));
    for (int j = 0; j < TABLE_BEATS; j++) begin
      beat = '0;
      beat[7:0] = bytes[3 * j][7:0];
      if (j < TABLE_BEATS - 1) begin
        beat[15:8] = bytes[3 * j + 1][7:0];
        beat[23:16] = bytes[3 * j + 2][7:0];
      end
      beats.push_back(beat);
    end
  endfunction

  // register map

  function automatic logic [15:0] register_mask(int address);
    if (address < 8'h10) return 16'h00f1;
    if (address < 8'h30) return 16'h0fff;
    if (address < 8'h40) return 16'hffff;
    if (address == ADDR_DEFOCUS_GAIN) return 16'hffff;
    if (address == ADDR_SETTLE_LIMIT) return 16'h00ff;
    if (address == ADDR_START_WIDTH) return 16'h0fff;
    return 16'h0000;
  endfunction

  function automatic void reset_registers(ref register_file_t regs);
    for (int a = 0; a < REGISTERS; a++) regs[a] = '0;
    for (int w = 0; w < WINDOWS; w++) begin
      regs[ADDR_GAIN_A + w] = 16'd1024;
      regs[ADDR_GAIN_B + w] = 16'd1024;
    end
    regs[ADDR_DEFOCUS_GAIN] = 16'd256;
    regs[ADDR_SETTLE_LIMIT] = 16'd16;
    regs[ADDR_START_WIDTH] = 16'd256;
  endfunction

  // result computation

  function automatic int clamp(int x, int lo, int hi);
    if (x < lo) return lo;
    if (x > hi) return hi;
    return x;
  endfunction

  function automatic int magnitude(int x);
    return (x < 0) ? -x : x;
  endfunction

  function automatic int vignette(int pixel, int gain, int slope, int x);
    int g;
    int v;
    g = clamp(gain + ((slope * x) >>> 6), 0, 4095);
    v = (pixel * g) >>> 10;
    return (v > 1023) ? 1023 : v;
  endfunction

  typedef int samples_t [32];

  function automatic int sample_at(samples_t samples, int j);
    if (j < 0 || j > 31) return 0;
    return samples[j];
  endfunction

  function automatic void make_taps(samples_t samples, int width, output int taps[TAPS]);
    int step;
    int pos;
    int i;
    int f;
    step = 131072 / width;
    for (int k = 0; k < TAPS; k++) begin
      pos = 4096 + (((2 * k - 7) * step) >>> 1);
      i = pos >>> 8;
      f = pos - 256 * i;
      taps[k] = (sample_at(samples, i) * (256 - f) + sample_at(samples, i + 1) * f) >>> 8;
    end
  endfunction

  function automatic void table_taps(const ref table_t tbl, input int zone, input int pupil,
                                     input int width, output int taps[TAPS]);
    samples_t samples;
    for (int j = 0; j < 32; j++) samples[j] = tbl[64 * zone + 32 * pupil + j];
    make_taps(samples, width, taps);
  endfunction

  function automatic void convolve(int taps[TAPS], int pixels[LINE_PIXELS],
                                   output int filtered[CONVOLVED]);
    int sum;
    for (int t = 0; t < CONVOLVED; t++) begin
      sum = 0;
      for (int k = 0; k < TAPS; k++) sum += taps[k] * pixels[t + k];
      filtered[t] = sum >>> 10;
    end
  endfunction

  function automatic void correlate(int a[CONVOLVED], int b[CONVOLVED], output int sad[LANES]);
    int s;
    for (int k = 0; k < LANES; k++) begin
      s = 23 - k;
      sad[k] = 0;
      for (int i = 24; i <= 89; i++) sad[k] += magnitude(a[i] - b[i + s]);
    end
  endfunction

  // minimum, neighbours and sub-pixel fit of one iteration; den is returned so that the
  // checks can hold it positive wherever the minimum has two neighbours
  function automatic void fit(int sad[LANES], output int lane, output int delta,
                              output bit low_confidence, output int den);
    int left;
    int middle;
    int right;
    lane = 0;
    for (int k = 1; k < LANES; k++)
      if (sad[k] < sad[lane]) lane = k;
    delta = 0;
    den = 1;
    low_confidence = (lane == 0) || (lane == LANES - 1);
    if (!low_confidence) begin
      left = sad[lane + 1];
      middle = sad[lane];
      right = sad[lane - 1];
      den = left + right - 2 * middle;
      if (den > 0) delta = ((left - right) * 128) / den;
    end
  endfunction

  class pdaf_outcome;
    int shift;
    int defocus;
    int min_sad;
    bit low_confidence;
    bit not_settled;
    int iterations;
    int lanes[4];
    int deltas[4];
    int widths[4];
    int sums[4];
    bit low[4];
    bit bad_fit;
  endclass

  // every iteration of one window, from its registers, table and lines
  function automatic pdaf_outcome process_window(const ref register_file_t regs,
                                                 const ref table_t tbl, input int window,
                                                 const ref pixel_line_t line_a,
                                                 const ref pixel_line_t line_b);
    pdaf_outcome outcome;
    int zone;
    int gain_a;
    int gain_b;
    int slope_a;
    int slope_b;
    int defocus_gain;
    int settle_limit;
    int width;
    int vig_a[LINE_PIXELS];
    int vig_b[LINE_PIXELS];
    int taps_a[TAPS];
    int taps_b[TAPS];
    int filtered_a[CONVOLVED];
    int filtered_b[CONVOLVED];
    int sad[LANES];
    samples_t samples_a;
    samples_t samples_b;
    int lane;
    int delta;
    bit low;
    int den;
    int shift;
    int previous_shift;
    longint product;

    outcome = new();
    outcome.bad_fit = 1'b0;
    zone = int'(regs[ADDR_WIN_CTRL + window][7:4]);
    gain_a = int'(regs[ADDR_GAIN_A + window][11:0]);
    gain_b = int'(regs[ADDR_GAIN_B + window][11:0]);
    slope_a = int'($signed(regs[ADDR_SLOPE + window][7:0]));
    slope_b = int'($signed(regs[ADDR_SLOPE + window][15:8]));
    defocus_gain = int'(regs[ADDR_DEFOCUS_GAIN]);
    settle_limit = int'(regs[ADDR_SETTLE_LIMIT][7:0]);
    width = clamp(int'(regs[ADDR_START_WIDTH][11:0]), 32, 4095);

    for (int x = 0; x < LINE_PIXELS; x++) begin
      vig_a[x] = vignette(line_a[x], gain_a, slope_a, x);
      vig_b[x] = vignette(line_b[x], gain_b, slope_b, x);
    end

    for (int j = 0; j < 32; j++) begin
      samples_a[j] = tbl[64 * zone + j];
      samples_b[j] = tbl[64 * zone + 32 + j];
    end

    previous_shift = 0;
    outcome.not_settled = 1'b1;
    for (int n = 1; n <= 4; n++) begin
      make_taps(samples_a, width, taps_a);
      make_taps(samples_b, width, taps_b);
      convolve(taps_b, vig_a, filtered_a);
      convolve(taps_a, vig_b, filtered_b);
      correlate(filtered_a, filtered_b, sad);
      fit(sad, lane, delta, low, den);
      if (den <= 0) outcome.bad_fit = 1'b1;
      shift = (23 - lane) * 256 + delta;
      product = longint'(shift) * longint'(defocus_gain);
      outcome.shift = shift;
      outcome.defocus = clamp(int'(product >>> 12), -4095, 4095);
      outcome.min_sad = sad[lane];
      outcome.low_confidence = low;
      outcome.iterations = n;
      outcome.lanes[n - 1] = lane;
      outcome.deltas[n - 1] = delta;
      outcome.widths[n - 1] = width;
      outcome.sums[n - 1] = sad[lane];
      outcome.low[n - 1] = low;
      if (n >= 2 && magnitude(shift - previous_shift) <= settle_limit) begin
        outcome.not_settled = 1'b0;
        break;
      end
      previous_shift = shift;
      width = clamp(magnitude(outcome.defocus), 32, 4095);
    end
    return outcome;
  endfunction

  function automatic logic [63:0] result_word(int tag, int window, bit missing, bit table_error,
                                              bit dropped, pdaf_outcome outcome);
    logic [63:0] word;
    word = '0;
    word[63:60] = tag[3:0];
    word[59:56] = window[3:0];
    word[STATUS_MISSING] = missing;
    word[STATUS_TABLE_ERROR] = table_error;
    word[STATUS_DROPPED] = dropped;
    if (outcome != null) begin
      word[STATUS_LOW_CONFIDENCE] = outcome.low_confidence;
      word[STATUS_NOT_SETTLED] = outcome.not_settled;
      word[43:30] = outcome.shift[13:0];
      word[29:17] = outcome.defocus[12:0];
      word[16:0] = (outcome.min_sad > SAD_FIELD_MAX) ? 17'(SAD_FIELD_MAX) : outcome.min_sad[16:0];
    end
    return word;
  endfunction

  function automatic string describe_word(logic [63:0] word);
    return $sformatf("tag %0d window %0d status %03h shift %0d defocus %0d min_sad %0d",
                     word[63:60], word[59:56], word[55:44], $signed(word[43:30]),
                     $signed(word[29:17]), word[16:0]);
  endfunction

  // the state that a frame-start packet finds, so that a link reset can drop a start that waits

  class pdaf_snapshot;
    register_file_t regs;
    bit uncertain[REGISTERS];
    bit store_valid[2];
    table_t store_data[2];
    int current;
    bit table_uncertain;
    int label_horizon;
    int next_bank;
  endclass

  // frames in the block

  class pdaf_frame;
    int id;
    int tag;
    int bank;
    register_file_t regs;
    bit uncertain[REGISTERS];
    bit line_seen;
    int store;
    bit table_valid;
    table_t tbl;
    bit present[WINDOWS][2];
    pixel_line_t lines[WINDOWS][2];
    bit ended;
    bit window_dropped[WINDOWS];
    bit loose;
    int next_window;
    int outstanding;
    int last_window;
    longint end_cycle;
    bit closed;
    longint start_serial;
    pdaf_snapshot at_start;

    function new();
      id = 0;
      tag = 0;
      bank = 0;
      line_seen = 1'b0;
      store = 0;
      table_valid = 1'b0;
      foreach (present[w, p]) present[w][p] = 1'b0;
      foreach (uncertain[a]) uncertain[a] = 1'b0;
      ended = 1'b0;
      foreach (window_dropped[w]) window_dropped[w] = 1'b0;
      loose = 1'b0;
      next_window = 0;
      outstanding = 0;
      last_window = -1;
      end_cycle = 0;
      closed = 1'b0;
      start_serial = 0;
      at_start = null;
    endfunction
  endclass

  class pdaf_expected;
    logic [63:0] word;
    logic [63:0] care;
    bit loose;
    pdaf_frame frame;
    int window;
    int iterations;
    bit processed;

    function new();
      word = '0;
      care = '1;
      loose = 1'b0;
      frame = null;
      window = 0;
      iterations = 0;
      processed = 1'b0;
    endfunction
  endclass

  typedef enum int {PARSE_IDLE, PARSE_LINE, PARSE_TABLE, PARSE_DISCARD} parse_state_t;

  class pdaf_model;
    // beats older than this many accepted beats are taken to have left the receive FIFO
    int uncertain_beats = 64;
    bit verbose = 1'b0;

    register_file_t last_regs;
    bit last_uncertain[REGISTERS];
    bit store_valid[2];
    table_t store_data[2];
    int current;
    bit table_uncertain;
    int next_bank;
    int next_id;

    pdaf_frame frames[$];
    pdaf_frame loose_frames[$];
    pdaf_frame open;
    pdaf_expected expected[$];

    parse_state_t state;
    int beat_count;
    int line_window;
    int line_pupil;
    pixel_line_t line_buffer;
    int load_store;
    bit load_unsure;
    int label_horizon;
    table_t load_buffer;

    int history_before[$];
    int history_after[$];
    bit history_table[$];
    int history_register[$];
    longint history_serial[$];
    bit history_wait[$];
    longint beat_serial;
    bit load_may_wait;

    longint now_cycle;
    int errors;
    int loose_words;
    int exact_words;
    int dropped_packets;
    int waited_loads;
    int dropped_starts;
    int certain_resets;

    function new();
      uncertain_beats = 64;
      verbose = 1'b0;
      next_id = 0;
      now_cycle = 0;
      errors = 0;
      loose_words = 0;
      exact_words = 0;
      dropped_packets = 0;
      waited_loads = 0;
      dropped_starts = 0;
      certain_resets = 0;
      beat_serial = 0;
      load_may_wait = 1'b0;
      beat_count = 0;
      line_window = 0;
      line_pupil = 0;
      load_store = 0;
      core_reset();
    endfunction

    function void core_reset();
      reset_registers(last_regs);
      foreach (last_uncertain[a]) last_uncertain[a] = 1'b0;
      store_valid[0] = 1'b0;
      store_valid[1] = 1'b0;
      current = 0;
      table_uncertain = 1'b0;
      label_horizon = 0;
      load_unsure = 1'b0;
      next_bank = 0;
      frames.delete();
      loose_frames.delete();
      expected.delete();
      open = null;
      state = PARSE_IDLE;
      clear_history();
    endfunction

    function void clear_history();
      history_before.delete();
      history_after.delete();
      history_table.delete();
      history_register.delete();
      history_serial.delete();
      history_wait.delete();
    endfunction

    function int frame_id(pdaf_frame f);
      return (f == null) ? -1 : f.id;
    endfunction

    function pdaf_frame find_frame(int id);
      foreach (frames[i])
        if (frames[i].id == id) return frames[i];
      return null;
    endfunction

    function bit store_bound(int store);
      foreach (frames[i])
        if (frames[i].store == store) return 1'b1;
      return 1'b0;
    endfunction

    function int frames_in_block();
      return frames.size();
    endfunction

    function bit idle();
      return frames.size() == 0 && expected.size() == 0;
    endfunction

    // nothing left but words of frames cut by a reset
    function bit exact_idle();
      foreach (expected[i])
        if (!expected[i].loose) return 1'b0;
      foreach (frames[i])
        if (!frames[i].loose) return 1'b0;
      return 1'b1;
    endfunction

    // link reset: packets near the reset may or may not have left the receive FIFO. quiet says
    // that no beat was taken for long enough that the parser has used every beat that no
    // waiting packet holds back.
    function void link_reset(bit quiet);
      pdaf_frame waiting;
      int first;
      int last;
      bit certain;
      waiting = waiting_start();
      last = 0;
      if (waiting != null) begin
        foreach (history_serial[i])
          if (history_serial[i] < waiting.start_serial) last = i + 1;
        drop_waiting(waiting);
      end else begin
        last = history_before.size();
      end
      certain = quiet && (waiting != null || frames.size() <= 2);
      for (int i = 0; i < last; i++)
        if (history_wait[i]) certain = 1'b0;
      if (certain) begin
        certain_resets++;
      end else begin
        first = last - uncertain_beats;
        if (first < 0) first = 0;
        for (int i = first; i < last; i++) begin
          mark_loose(find_frame(history_before[i]));
          mark_loose(find_frame(history_after[i]));
          if (history_table[i]) table_uncertain = 1'b1;
          if (history_register[i] >= 0) last_uncertain[history_register[i]] = 1'b1;
        end
        // the frame that the waiting start ended, if the parser had reached it
        if (waiting != null && last < history_before.size()) mark_loose(find_frame(history_before[last]));
      end
      clear_history();
      if (state == PARSE_TABLE && load_unsure) table_uncertain = 1'b1;
      state = PARSE_IDLE;
      if (open != null) begin
        if (!certain) mark_loose(open);
        mark_dropped(open);
        end_frame();
      end
      advance();
    endfunction

    // the first frame whose start must still wait: the two frames before it hold both banks
    function pdaf_frame waiting_start();
      for (int i = 2; i < frames.size(); i++)
        if (surely_in_block(frames[i - 2]) && surely_in_block(frames[i - 1])) return frames[i];
      return null;
    endfunction

    // a start dropped by a link reset, with every packet behind it
    function void drop_waiting(pdaf_frame f);
      pdaf_snapshot b;
      pdaf_frame kept[$];
      pdaf_expected left[$];
      b = f.at_start;
      last_regs = b.regs;
      last_uncertain = b.uncertain;
      store_valid = b.store_valid;
      store_data = b.store_data;
      current = b.current;
      table_uncertain = b.table_uncertain;
      label_horizon = b.label_horizon;
      next_bank = b.next_bank;
      while (frames.size() > 0 && frames[frames.size() - 1].id >= f.id) void'(frames.pop_back());
      foreach (loose_frames[i])
        if (loose_frames[i].id < f.id) kept.push_back(loose_frames[i]);
      loose_frames = kept;
      foreach (expected[i])
        if (expected[i].frame.id < f.id) left.push_back(expected[i]);
      expected = left;
      open = null;
      state = PARSE_IDLE;
      dropped_starts++;
      if (verbose) $display("model: frame %0d tag %0d dropped while its start waited", f.id, f.tag);
    endfunction

    function pdaf_snapshot snapshot();
      pdaf_snapshot b;
      b = new();
      b.regs = last_regs;
      b.uncertain = last_uncertain;
      b.store_valid = store_valid;
      b.store_data = store_data;
      b.current = current;
      b.table_uncertain = table_uncertain;
      b.label_horizon = label_horizon;
      b.next_bank = next_bank;
      return b;
    endfunction

    function void mark_loose(pdaf_frame f);
      if (f == null || f.loose) return;
      f.loose = 1'b1;
      loose_frames.push_back(f);
      foreach (expected[i])
        if (expected[i].frame == f) expected[i].loose = 1'b1;
    endfunction

    // a dropped packet marks the windows of the open frame that do not yet have both lines
    function void mark_dropped(pdaf_frame f);
      if (f == null) return;
      dropped_packets++;
      foreach (f.window_dropped[w])
        if (!(f.present[w][0] && f.present[w][1])) f.window_dropped[w] = 1'b1;
    endfunction

    function void malformed();
      if (open != null) mark_dropped(open);
    endfunction

    // one accepted link beat
    function void beat(logic [31:0] data);
      int open_before;
      bit table_event;
      int register_address;
      bit wait_event;
      open_before = frame_id(open);
      table_event = 1'b0;
      wait_event = 1'b0;
      register_address = -1;
      beat_serial++;

      if (data[31:30] == 2'b11) begin
        cut_packet();
        case (int'(data[29:26]))
          TYPE_FRAME_START: begin
            if (open != null) end_frame();
            start_frame(int'(data[3:0]));
            state = PARSE_IDLE;
          end
          TYPE_FRAME_END: begin
            if (open != null) end_frame();
            state = PARSE_IDLE;
          end
          TYPE_REGISTER: begin
            if (open != null) begin
              if (open.line_seen) begin
                malformed();
              end else begin
                write_register(int'(data[23:16]), data[15:0]);
                register_address = int'(data[23:16]);
                if (register_address >= REGISTERS) register_address = -1;
              end
            end
            state = PARSE_IDLE;
          end
          TYPE_LINE: begin
            state = PARSE_DISCARD;
            if (open != null) begin
              open.line_seen = 1'b1;
              line_window = int'(data[3:0]);
              line_pupil = int'(data[4]);
              if (open.present[line_window][line_pupil]) begin
                malformed();
              end else begin
                state = PARSE_LINE;
                beat_count = 0;
              end
            end
          end
          TYPE_TABLE: begin
            start_table();
            table_event = 1'b1;
            wait_event = load_may_wait;
          end
          default: begin
            malformed();
            state = PARSE_DISCARD;
          end
        endcase
      end else if (data[31:30] == 2'b00) begin
        case (state)
          PARSE_LINE: line_data(data);
          PARSE_TABLE: table_event = table_data(data);
          PARSE_IDLE: begin
            malformed();
            state = PARSE_DISCARD;
          end
          default: ;
        endcase
      end else begin
        case (state)
          PARSE_LINE, PARSE_TABLE: begin
            cut_packet();
            state = PARSE_DISCARD;
          end
          PARSE_IDLE: begin
            malformed();
            state = PARSE_DISCARD;
          end
          default: ;
        endcase
      end

      history_before.push_back(open_before);
      history_after.push_back(frame_id(open));
      history_table.push_back(table_event);
      history_register.push_back(register_address);
      history_serial.push_back(beat_serial);
      history_wait.push_back(wait_event);
      while (history_before.size() > uncertain_beats) begin
        void'(history_before.pop_front());
        void'(history_after.pop_front());
        void'(history_table.pop_front());
        void'(history_register.pop_front());
        void'(history_serial.pop_front());
        void'(history_wait.pop_front());
      end
      advance();
    endfunction

    function void cut_packet();
      if (state == PARSE_LINE || state == PARSE_TABLE) malformed();
      if (state == PARSE_TABLE && load_unsure) table_uncertain = 1'b1;
      state = PARSE_IDLE;
    endfunction

    function void start_frame(int tag);
      pdaf_frame f;
      f = new();
      f.at_start = snapshot();
      f.start_serial = beat_serial;
      f.id = next_id++;
      f.tag = tag;
      f.bank = next_bank;
      next_bank ^= 1;
      f.regs = last_regs;
      f.uncertain = last_uncertain;
      f.store = current;
      f.table_valid = store_valid[current];
      f.tbl = store_data[current];
      f.next_window = 0;
      f.last_window = -1;
      frames.push_back(f);
      open = f;
      if (table_uncertain) mark_loose(f);
      if (verbose)
        $display("model: frame %0d tag %0d bank %0d table store %0d valid %0d", f.id, tag, f.bank,
                 f.store, f.table_valid);
    endfunction

    function void end_frame();
      open.ended = 1'b1;
      open.end_cycle = now_cycle;
      open = null;
    endfunction

    function void write_register(int address, logic [15:0] data);
      if (address >= REGISTERS) return;
      open.regs[address] = data & register_mask(address);
      open.uncertain[address] = 1'b0;
      last_regs[address] = open.regs[address];
      last_uncertain[address] = 1'b0;
    endfunction

    function void line_data(logic [31:0] data);
      line_buffer[3 * beat_count] = int'(data[9:0]);
      line_buffer[3 * beat_count + 1] = int'(data[19:10]);
      line_buffer[3 * beat_count + 2] = int'(data[29:20]);
      beat_count++;
      if (beat_count == LINE_BEATS) begin
        open.present[line_window][line_pupil] = 1'b1;
        open.lines[line_window][line_pupil] = line_buffer;
        state = PARSE_IDLE;
      end
    endfunction

    // a frame that the block cannot yet have finished: it waits for lines, or more of its
    // words and those before it are outstanding than the block can hold
    function bit surely_in_block(pdaf_frame f);
      int waiting;
      if (f.loose) return 1'b0;
      if (!f.ended || f.next_window < WINDOWS) return 1'b1;
      waiting = 0;
      foreach (frames[i]) begin
        waiting += frames[i].outstanding;
        if (frames[i] == f) break;
      end
      return waiting > 5;
    endfunction

    function bit store_surely_bound(int store);
      foreach (frames[i])
        if (frames[i].store == store && surely_in_block(frames[i])) return 1'b1;
      return 1'b0;
    endfunction

    function bit labels_unsure();
      foreach (frames[i])
        if (frames[i].id < label_horizon) return 1'b1;
      return 1'b0;
    endfunction

    function int exact_frames_in_block();
      int count;
      count = 0;
      foreach (frames[i])
        if (!frames[i].loose) count++;
      return count;
    endfunction

    function void start_table();
      int other;
      other = 1 - current;
      // which store a load takes follows from frames whose end the ports may not show yet
      load_unsure = labels_unsure() || store_bound(0) != store_surely_bound(0)
                    || store_bound(1) != store_surely_bound(1);
      if (load_unsure) label_horizon = next_id;
      load_may_wait = load_unsure || (store_bound(0) && store_bound(1));
      if (!store_bound(other)) begin
        load_store = other;
      end else if (!store_bound(current)) begin
        load_store = current;
      end else begin
        // both bound: the load waits, and the older frames, bound to the other store, leave first
        load_store = other;
        waited_loads++;
      end
      store_valid[load_store] = 1'b0;
      state = PARSE_TABLE;
      beat_count = 0;
      if (verbose) $display("model: table load into store %0d (current %0d)", load_store, current);
    endfunction

    function bit table_data(logic [31:0] data);
      load_buffer[3 * beat_count] = int'(data[7:0]);
      if (beat_count < TABLE_BEATS - 1) begin
        load_buffer[3 * beat_count + 1] = int'(data[15:8]);
        load_buffer[3 * beat_count + 2] = int'(data[23:16]);
      end
      beat_count++;
      if (beat_count == TABLE_BEATS) begin
        store_data[load_store] = load_buffer;
        store_valid[load_store] = 1'b1;
        current = load_store;
        table_uncertain = 1'b0;
        state = PARSE_IDLE;
        return 1'b1;
      end
      return 1'b0;
    endfunction

    // predict result words in processing order as far as the beats so far decide them
    function void advance();
      pdaf_frame f;
      int w;
      for (int i = 0; i < frames.size(); i++) begin
        f = frames[i];
        while (f.next_window < WINDOWS) begin
          if (!f.line_seen && !f.ended) return;
          w = f.next_window;
          if (!f.regs[ADDR_WIN_CTRL + w][0]) begin
            f.next_window++;
            continue;
          end
          if (f.present[w][0] && f.present[w][1]) emit(f, w);
          else if (f.ended) emit(f, w);
          else return;
          f.next_window++;
        end
      end
    endfunction

    function void emit(pdaf_frame f, int w);
      pdaf_expected e;
      pdaf_outcome outcome;
      bit missing;
      bit table_error;
      e = new();
      missing = !(f.present[w][0] && f.present[w][1]);
      table_error = !f.table_valid;
      outcome = null;
      if (!missing && !table_error)
        outcome = process_window(f.regs, f.tbl, w, f.lines[w][0], f.lines[w][1]);
      foreach (f.uncertain[a])
        if (f.uncertain[a]) mark_loose(f);
      if (outcome != null && outcome.bad_fit)
        error($sformatf("model: fit denominator not positive at an interior minimum, tag %0d window %0d",
                        f.tag, w));
      e.word = result_word(f.tag, w, missing, table_error, f.window_dropped[w], outcome);
      e.care = '1;
      e.frame = f;
      e.window = w;
      e.loose = f.loose;
      e.processed = (outcome != null);
      e.iterations = (outcome != null) ? outcome.iterations : 0;
      f.outstanding++;
      expected.push_back(e);
      if (verbose) $display("model: expect %s", describe_word(e.word));
    endfunction

    function void retire();
      pdaf_frame f;
      while (frames.size() > 0) begin
        f = frames[0];
        if (!(f.ended && f.next_window == WINDOWS && f.outstanding == 0)) break;
        void'(frames.pop_front());
      end
    endfunction

    function void close_loose_before(int id);
      while (loose_frames.size() > 0 && loose_frames[0].id < id) begin
        loose_frames[0].closed = 1'b1;
        void'(loose_frames.pop_front());
      end
    endfunction

    function pdaf_frame open_loose_frame(int tag, int newest_id);
      foreach (loose_frames[i])
        if (loose_frames[i].tag == tag && loose_frames[i].id <= newest_id) return loose_frames[i];
      return null;
    endfunction

    function void drop_head();
      pdaf_expected e;
      e = expected.pop_front();
      e.frame.outstanding--;
    endfunction

    function void error(string text);
      errors++;
      $display("BENCH ERROR at cycle %0d: %s", now_cycle, text);
    endfunction

    // a word of a frame cut by a reset: its fields are held only to what the reset cannot change
    function void check_loose(logic [63:0] word, pdaf_frame f, pdaf_expected e);
      loose_words++;
      if (verbose) $display("model: loose word %s", describe_word(word));
      if (int'(word[59:56]) <= f.last_window)
        error($sformatf("window out of order in a frame cut by a reset: %s", describe_word(word)));
      f.last_window = int'(word[59:56]);
      if (word[55:49] != '0)
        error($sformatf("reserved status bits set: %s", describe_word(word)));
      if ((word[STATUS_MISSING] || word[STATUS_TABLE_ERROR]) &&
          (word[43:0] != '0 || word[STATUS_LOW_CONFIDENCE] || word[STATUS_NOT_SETTLED]))
        error($sformatf("window not processed but fields set: %s", describe_word(word)));
      if (e != null && e.word[STATUS_MISSING] && !word[STATUS_MISSING])
        error($sformatf("line never sent but no missing-data status: %s", describe_word(word)));
    endfunction

    function void report_mismatch(logic [63:0] word, pdaf_expected e);
      logic [63:0] diff;
      diff = (word ^ e.word) & e.care;
      error($sformatf("result word %0d of frame tag %0d differs", exact_words, e.frame.tag));
      $display("  expected %016h  %s", e.word, describe_word(e.word));
      $display("  seen     %016h  %s", word, describe_word(word));
      if (diff[63:60] != 0) $display("  field frame tag: expected %0d seen %0d", e.word[63:60], word[63:60]);
      if (diff[59:56] != 0) $display("  field window: expected %0d seen %0d", e.word[59:56], word[59:56]);
      if (diff[55:44] != 0) $display("  field status: expected %03h seen %03h (care %03h)", e.word[55:44], word[55:44], e.care[55:44]);
      if (diff[43:30] != 0) $display("  field shift: expected %0d seen %0d", $signed(e.word[43:30]), $signed(word[43:30]));
      if (diff[29:17] != 0) $display("  field defocus: expected %0d seen %0d", $signed(e.word[29:17]), $signed(word[29:17]));
      if (diff[16:0] != 0) $display("  field minimum SAD: expected %0d seen %0d", e.word[16:0], word[16:0]);
    endfunction

    // one result word taken at the ports; returns the matched prediction of an exact word
    function pdaf_expected receive(logic [63:0] word);
      int tag;
      int window;
      pdaf_expected e;
      pdaf_frame f;
      tag = int'(word[63:60]);
      window = int'(word[59:56]);
      forever begin
        if (expected.size() == 0) begin
          f = open_loose_frame(tag, next_id);
          if (f != null) begin
            check_loose(word, f, null);
            close_loose_before(f.id);
          end else begin
            error($sformatf("unexpected result word %016h  %s", word, describe_word(word)));
          end
          return null;
        end
        e = expected[0];
        f = open_loose_frame(tag, e.frame.id);
        if (f != null && f != e.frame) begin
          check_loose(word, f, null);
          close_loose_before(f.id);
          return null;
        end
        if (e.loose) begin
          if (tag != e.frame.tag || window > e.window) begin
            drop_head();
            retire();
            continue;
          end
          if (window == e.window) begin
            check_loose(word, e.frame, e);
            drop_head();
          end else begin
            check_loose(word, e.frame, null);
          end
          close_loose_before(e.frame.id);
          retire();
          return null;
        end
        close_loose_before(e.frame.id);
        if (((word ^ e.word) & e.care) != '0) report_mismatch(word, e);
        exact_words++;
        drop_head();
        retire();
        return e;
      end
    endfunction

  endclass

endpackage
