module pdaf_table (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            load_start,
  input  logic            load_byte_valid,
  input  logic [7:0]      load_byte,
  input  logic            load_end,
  output logic            load_allowed,
  input  logic [1:0]      store_bound,
  output logic            table_current,
  output logic            table_current_valid,
  input  logic            zone_start,
  input  logic            zone_store,
  input  logic [3:0]      zone_index,
  output logic            zone_done,
  input  logic            taps_start,
  input  logic [11:0]     taps_width,
  output logic            taps_valid,
  output logic [7:0][7:0] taps_a,
  output logic [7:0][7:0] taps_b
);

  logic             current;
  logic [1:0]       store_valid;
  logic             target;
  logic             load_target;
  logic [9:0]       load_address;
  logic [1:0]       ram_csb;
  logic [1:0]       ram_web;
  logic [1:0][9:0]  ram_address;
  logic [1:0][7:0]  ram_write_data;
  logic [1:0][7:0]  ram_read_data;
  logic [1:0][7:0]  read_data;
  logic             reading;
  logic             read_store;
  logic [3:0]       read_zone;
  logic [5:0]       read_count;
  logic             issue_valid;
  logic             issue_last;
  logic             capture_valid;
  logic             capture_last;
  logic             cache_valid;
  logic             cache_last;
  logic             cache_clk;
  logic [63:0][7:0] cache;
  logic [7:0]       cache_byte;
  logic             dividing;
  logic [2:0]       divide_count;
  logic [11:0]      width;
  logic [13:0]      width_triple;
  logic [11:0]      remainder;
  logic [13:0]      remainder_shifted;
  logic [1:0]       digit;
  logic [12:0]      quotient;
  logic [16:0]      first_offset;
  logic             positioning;
  logic             sampling;
  logic [2:0]       tap_count;
  logic [15:0]      position;
  logic             position_inside;
  logic             position_before;
  logic [4:0]       position_index;
  logic [4:0]       following_index;
  logic             sample_valid;
  logic             sample_last;
  logic [7:0]       fraction;
  logic [7:0]       sample_low_a;
  logic [7:0]       sample_high_a;
  logic [7:0]       sample_low_b;
  logic [7:0]       sample_high_b;
  logic             part_valid;
  logic             part_last;
  logic [7:0]       base_a;
  logic [7:0]       base_b;
  logic [12:0]      part_low_a;
  logic [12:0]      part_high_a;
  logic [12:0]      part_low_b;
  logic [12:0]      part_high_b;
  logic             taps_clk;

  // store selection
  assign load_allowed = !(store_bound[0] && store_bound[1]);
  assign load_target = store_bound[!current] ? current : !current;
  assign table_current = current;
  assign table_current_valid = store_valid[current];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current <= 1'b0;
      store_valid <= 2'b00;
      target <= 1'b0;
      load_address <= '0;
    end else begin
      if (load_start) begin
        target <= load_target;
        store_valid[load_target] <= 1'b0;
        load_address <= '0;
      end else if (load_byte_valid) begin
        load_address <= load_address + 10'd1;
      end
      if (load_end) begin
        store_valid[target] <= 1'b1;
        current <= target;
      end
    end
  end

  // macro ports, loads have priority over zone reads
  for (genvar store = 0; store < 2; store++) begin : g_store
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        ram_csb[store] <= 1'b1;
        ram_web[store] <= 1'b1;
      end else begin
        ram_csb[store] <= !((load_byte_valid && target == store) || (reading && read_store == store));
        ram_web[store] <= !(load_byte_valid && target == store);
      end
    end

    always_ff @(posedge clk) begin
      ram_address[store] <= (load_byte_valid && target == store) ? load_address : {read_zone, read_count};
      ram_write_data[store] <= load_byte;
    end

    // read data follow the falling edge, so they go straight into flops
    always_ff @(posedge clk) begin
      read_data[store] <= ram_read_data[store];
    end
  end

  pdaf_tb_ram u_ram_0 (
    .clk(clk),
    .csb(ram_csb[0]),
    .web(ram_web[0]),
    .address(ram_address[0]),
    .write_data(ram_write_data[0]),
    .read_data(ram_read_data[0])
  );

  pdaf_tb_ram u_ram_1 (
    .clk(clk),
    .csb(ram_csb[1]),
    .web(ram_web[1]),
    .address(ram_address[1]),
    .write_data(ram_write_data[1]),
    .read_data(ram_read_data[1])
  );

  // zone copy, 64 reads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      read_count <= '0;
      issue_valid <= 1'b0;
      issue_last <= 1'b0;
      capture_valid <= 1'b0;
      capture_last <= 1'b0;
      cache_valid <= 1'b0;
      cache_last <= 1'b0;
      zone_done <= 1'b0;
    end else begin
      if (zone_start) begin
        reading <= 1'b1;
      end else if (read_count == 6'd63) begin
        reading <= 1'b0;
      end
      read_count <= reading ? read_count + 6'd1 : 6'd0;
      issue_valid <= reading;
      issue_last <= reading && (read_count == 6'd63);
      capture_valid <= issue_valid;
      capture_last <= issue_last;
      cache_valid <= capture_valid;
      cache_last <= capture_last;
      zone_done <= cache_last;
    end
  end

  always_ff @(posedge clk) begin
    if (zone_start) begin
      read_store <= zone_store;
      read_zone <= zone_index;
    end
  end

  pdaf_clock_gate u_cache_gate (
    .clk(clk),
    .enable(cache_valid),
    .scan_en(scan_en),
    .gated_clk(cache_clk)
  );

  assign cache_byte = read_data[read_store];

  always_ff @(posedge cache_clk) begin
    cache <= {cache_byte, cache[63:1]};
  end

  // tap step 131072 / width, radix 4
  assign remainder_shifted = {remainder, 2'b00};
  assign digit = (remainder_shifted >= width_triple) ? 2'd3 : (remainder_shifted >= {1'b0, width, 1'b0}) ? 2'd2 : (remainder_shifted >= {2'b00, width}) ? 2'd1 : 2'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dividing <= 1'b0;
      divide_count <= '0;
      positioning <= 1'b0;
    end else begin
      if (taps_start) begin
        dividing <= 1'b1;
      end else if (divide_count == 3'd6) begin
        dividing <= 1'b0;
      end
      divide_count <= dividing ? divide_count + 3'd1 : 3'd0;
      positioning <= dividing && (divide_count == 3'd6);
    end
  end

  // The dividend is 8 times 4 to the 7th, so the first remainder is 8 and
  // seven digits give the whole quotient.
  always_ff @(posedge clk) begin
    if (taps_start) begin
      width <= taps_width;
      width_triple <= {1'b0, taps_width, 1'b0} + {2'b00, taps_width};
      remainder <= 12'd8;
    end else if (dividing) begin
      remainder <= 12'(remainder_shifted - 14'(digit) * {2'b00, width});
      quotient <= {quotient[10:0], digit};
    end
  end

  // tap positions, pos(k) = pos(0) + k * step
  assign first_offset = {4'd0, quotient} - {1'b0, quotient, 3'b000};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sampling <= 1'b0;
      tap_count <= '0;
    end else begin
      if (positioning) begin
        sampling <= 1'b1;
      end else if (tap_count == 3'd7) begin
        sampling <= 1'b0;
      end
      tap_count <= sampling ? tap_count + 3'd1 : 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (positioning) begin
      position <= 16'd4096 + 16'($signed(first_offset) >>> 1);
    end else if (sampling) begin
      position <= position + {3'd0, quotient};
    end
  end

  // samples S(i) and S(i + 1), zero outside the table
  assign position_inside = (position[15:13] == 3'd0);
  assign position_before = (position[15:8] == 8'hff);
  assign position_index = position[12:8];
  assign following_index = position_index + 5'd1;

  always_ff @(posedge clk) begin
    fraction <= position[7:0];
    sample_low_a <= position_inside ? cache[{1'b0, position_index}] : 8'd0;
    sample_low_b <= position_inside ? cache[{1'b1, position_index}] : 8'd0;
    if (position_before) begin
      sample_high_a <= cache[0];
      sample_high_b <= cache[32];
    end else if (position_inside && position_index != 5'd31) begin
      sample_high_a <= cache[{1'b0, following_index}];
      sample_high_b <= cache[{1'b1, following_index}];
    end else begin
      sample_high_a <= 8'd0;
      sample_high_b <= 8'd0;
    end
  end

  // interpolation, S(i) + ((S(i + 1) - S(i)) * f >> 8)
  always_ff @(posedge clk) begin
    base_a <= sample_low_a;
    base_b <= sample_low_b;
    part_low_a <= 13'($signed({1'b0, sample_high_a}) - $signed({1'b0, sample_low_a})) * $signed({1'b0, fraction[3:0]});
    part_high_a <= 13'($signed({1'b0, sample_high_a}) - $signed({1'b0, sample_low_a})) * $signed({1'b0, fraction[7:4]});
    part_low_b <= 13'($signed({1'b0, sample_high_b}) - $signed({1'b0, sample_low_b})) * $signed({1'b0, fraction[3:0]});
    part_high_b <= 13'($signed({1'b0, sample_high_b}) - $signed({1'b0, sample_low_b})) * $signed({1'b0, fraction[7:4]});
  end

  function automatic logic [7:0] interpolate(input logic [7:0] base, input logic [12:0] part_low, input logic [12:0] part_high);
    return 8'(base + 8'((18'($signed(part_low)) + 18'($signed({part_high, 4'd0}))) >>> 8));
  endfunction

  pdaf_clock_gate u_taps_gate (
    .clk(clk),
    .enable(part_valid),
    .scan_en(scan_en),
    .gated_clk(taps_clk)
  );

  always_ff @(posedge taps_clk) begin
    taps_a <= {interpolate(base_a, part_low_a, part_high_a), taps_a[7:1]};
    taps_b <= {interpolate(base_b, part_low_b, part_high_b), taps_b[7:1]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_last <= 1'b0;
      part_valid <= 1'b0;
      part_last <= 1'b0;
      taps_valid <= 1'b0;
    end else begin
      sample_valid <= sampling;
      sample_last <= sampling && (tap_count == 3'd7);
      part_valid <= sample_valid;
      part_last <= sample_last;
      taps_valid <= part_last;
    end
  end

endmodule
