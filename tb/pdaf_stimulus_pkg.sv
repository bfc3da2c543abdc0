`timescale 1ns/1ps

package pdaf_stimulus_pkg;
  import pdaf_model_pkg::*;

  // xorshift generator, so that every simulator draws the same stimulus from one seed
  class pdaf_random;
    logic [63:0] state;

    function new(int seed);
      state = 64'h9e37_79b9_7f4a_7c15 ^ 64'(unsigned'(seed));
      repeat (4) void'(next());
    endfunction

    function logic [63:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function int below(int limit);
      logic [63:0] value;
      value = next();
      return int'(value[62:32] % 31'(limit));
    endfunction

    function int range(int lo, int hi);
      return lo + below(hi - lo + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  localparam int SCENE_LENGTH = 200;
  localparam int SCENE_ORIGIN = 40;

  typedef int scene_t [SCENE_LENGTH];

  // smooth random scene: knots every eight pixels, linear in between, then a 1-2-1 filter
  function automatic void make_scene(pdaf_random rng, output scene_t scene, input int lo,
                                     input int hi);
    int knots[SCENE_LENGTH / 8 + 2];
    int raw[SCENE_LENGTH];
    int x;
    foreach (knots[i]) knots[i] = rng.range(lo, hi);
    for (x = 0; x < SCENE_LENGTH; x++)
      raw[x] = (knots[x / 8] * (8 - x % 8) + knots[x / 8 + 1] * (x % 8)) / 8;
    scene[0] = raw[0];
    scene[SCENE_LENGTH - 1] = raw[SCENE_LENGTH - 1];
    for (x = 1; x < SCENE_LENGTH - 1; x++) scene[x] = (raw[x - 1] + 2 * raw[x] + raw[x + 1]) / 4;
  endfunction

  // A sees the scene, B sees it displaced by shift pixels, so the correlation finds shift
  function automatic void displaced_pair(const ref scene_t scene, input int shift,
                                         output pixel_line_t line_a, output pixel_line_t line_b);
    for (int x = 0; x < LINE_PIXELS; x++) begin
      line_a[x] = scene[SCENE_ORIGIN + x];
      line_b[x] = scene[SCENE_ORIGIN + x - shift];
    end
  endfunction

  function automatic void flat_line(output pixel_line_t line, input int value);
    for (int x = 0; x < LINE_PIXELS; x++) line[x] = value;
  endfunction

  // pupil line-spread functions: a triangle per zone, B the mirror image of A
  function automatic void lsf_table(pdaf_random rng, output table_t tbl);
    int centre;
    int half_width;
    int peak;
    int value;
    for (int zone = 0; zone < 16; zone++) begin
      centre = 13 + zone / 5 + rng.range(0, 2);
      half_width = 8 + zone / 2 + rng.range(0, 4);
      peak = rng.range(170, 250);
      for (int j = 0; j < 32; j++) begin
        value = peak - peak * magnitude(j - centre) / half_width;
        if (value < 0) value = 0;
        tbl[64 * zone + j] = value;
        tbl[64 * zone + 32 + 31 - j] = value;
      end
    end
  endfunction

  // a wide, symmetric spread that leaves no tap at zero at any width, the same for both pupils
  function automatic void broad_table(pdaf_random rng, output table_t tbl);
    int peak;
    for (int zone = 0; zone < 16; zone++) begin
      peak = rng.range(180, 250);
      for (int j = 0; j < 32; j++) begin
        tbl[64 * zone + j] = peak - peak * magnitude(2 * j - 31) / 64;
        tbl[64 * zone + 32 + j] = tbl[64 * zone + j];
      end
    end
  endfunction

  function automatic void same_pupils(ref table_t tbl);
    for (int zone = 0; zone < 16; zone++)
      for (int j = 0; j < 32; j++) tbl[64 * zone + 32 + j] = tbl[64 * zone + j];
  endfunction

  function automatic void random_table(pdaf_random rng, output table_t tbl);
    for (int n = 0; n < TABLE_BYTES; n++) tbl[n] = rng.range(0, 255);
  endfunction

  function automatic void flat_table(output table_t tbl, input int value);
    for (int n = 0; n < TABLE_BYTES; n++) tbl[n] = value;
  endfunction

  // one frame as sent: its tag, register writes and lines
  class pdaf_frame_plan;
    int tag;
    int write_address[$];
    int write_data[$];
    pixel_line_t lines[WINDOWS][2];
    bit has_lines[WINDOWS];
    int order[$];

    function new(int frame_tag);
      tag = frame_tag;
      foreach (has_lines[w]) has_lines[w] = 1'b0;
    endfunction

    function void write(int address, int data);
      write_address.push_back(address);
      write_data.push_back(data);
    endfunction

    function void window(int w, bit enable, int zone, int gain_a, int gain_b, int slope_a,
                         int slope_b);
      write(ADDR_WIN_CTRL + w, (zone << 4) | int'(enable));
      write(ADDR_GAIN_A + w, gain_a);
      write(ADDR_GAIN_B + w, gain_b);
      write(ADDR_SLOPE + w, ((slope_b & 255) << 8) | (slope_a & 255));
    endfunction

    function void globals(int defocus_gain, int settle_limit, int start_width);
      write(ADDR_DEFOCUS_GAIN, defocus_gain);
      write(ADDR_SETTLE_LIMIT, settle_limit);
      write(ADDR_START_WIDTH, start_width);
    endfunction

    // any order of the writes, so that no write relies on another one coming after it
    function void shuffle_writes(pdaf_random rng);
      int j;
      int address;
      int data;
      for (int i = write_address.size() - 1; i > 0; i--) begin
        j = rng.below(i + 1);
        address = write_address[i];
        data = write_data[i];
        write_address[i] = write_address[j];
        write_data[i] = write_data[j];
        write_address[j] = address;
        write_data[j] = data;
      end
    endfunction

    // every listed register, so that nothing depends on earlier frames
    function void all_registers(int enables);
      for (int w = 0; w < WINDOWS; w++) window(w, enables[w], w, 1024, 1024, 0, 0);
      globals(256, 16, 256);
      write(8'h43, 16'hffff);
    endfunction

    function void add_lines(int w, const ref pixel_line_t line_a, const ref pixel_line_t line_b);
      lines[w][0] = line_a;
      lines[w][1] = line_b;
      if (!has_lines[w]) order.push_back(w);
      has_lines[w] = 1'b1;
    endfunction

    function void add_start(ref beat_queue_t beats);
      beats.push_back(frame_start_beat(tag));
      foreach (write_address[i]) beats.push_back(register_beat(write_address[i], write_data[i]));
    endfunction

    function void add_line_packets(ref beat_queue_t beats, input int w);
      add_line(beats, w, 0, lines[w][0]);
      add_line(beats, w, 1, lines[w][1]);
    endfunction

    function void add_all_lines(ref beat_queue_t beats);
      foreach (order[i]) add_line_packets(beats, order[i]);
    endfunction

    function void add_frame(ref beat_queue_t beats);
      add_start(beats);
      add_all_lines(beats);
      beats.push_back(frame_end_beat());
    endfunction
  endclass

endpackage
