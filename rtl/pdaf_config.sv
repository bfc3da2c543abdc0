module pdaf_config (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        frame_start,
  input  logic [3:0]  frame_tag,
  input  logic        frame_end,
  input  logic        packet_dropped,
  input  logic        reg_write,
  input  logic [7:0]  reg_address,
  input  logic [15:0] reg_data,
  input  logic        line_done,
  input  logic [3:0]  line_window,
  input  logic        line_pupil,
  output logic        frame_open,
  output logic        open_bank,
  output logic [31:0] open_present,
  output logic        next_bank_free,
  input  logic        table_current,
  input  logic        table_current_valid,
  output logic [1:0]  store_bound,
  output logic [1:0]  bank_in_flight,
  output logic [1:0]  bank_ended,
  output logic        oldest_bank,
  output logic [31:0] oldest_present,
  output logic [15:0] oldest_enable,
  output logic [3:0]  oldest_tag,
  output logic        oldest_store,
  output logic        oldest_store_valid,
  input  logic [3:0]  window_select,
  output logic [3:0]  window_zone,
  output logic [11:0] window_gain_a,
  output logic [11:0] window_gain_b,
  output logic [7:0]  window_slope_a,
  output logic [7:0]  window_slope_b,
  output logic        window_dropped,
  output logic [15:0] defocus_gain,
  output logic [7:0]  settle_limit,
  output logic [11:0] start_width,
  input  logic        bank_release
);

  localparam int WINDOWS = pdaf_pkg::WINDOWS;

  // frame state per bank
  logic              next_bank;
  logic [3:0]        tag [2];
  logic [1:0]        store;
  logic [1:0]        store_valid;
  logic [31:0]       present [2];
  logic [1:0]        dropped;
  logic [WINDOWS-1:0] captured [2];

  assign open_bank = ~next_bank;
  assign frame_open = bank_in_flight[open_bank] & ~bank_ended[open_bank];
  assign open_present = present[open_bank];
  assign next_bank_free = ~bank_in_flight[next_bank];

  // The loop releases a frame that its end lets leave in the cycle after the
  // end, and the release takes effect at the edge after that. Both stores
  // count as bound in the cycle after a frame end, so that a table load right
  // behind it waits one cycle and sees the frame gone.
  logic end_before;

  for (genvar s = 0; s < 2; s++) begin : g_store
    assign store_bound[s] = end_before || (bank_in_flight[0] && store[0] == s) || (bank_in_flight[1] && store[1] == s);
  end

  logic dropped_now;

  assign dropped_now = dropped[open_bank] | packet_dropped;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_bank <= 1'b0;
      oldest_bank <= 1'b0;
      end_before <= 1'b0;
    end else begin
      next_bank <= next_bank ^ frame_start;
      oldest_bank <= oldest_bank ^ bank_release;
      end_before <= frame_end;
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic starting;
    logic open;

    assign starting = frame_start && next_bank == b;
    assign open = frame_open && open_bank == b;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_in_flight[b] <= 1'b0;
        bank_ended[b] <= 1'b0;
        store[b] <= 1'b0;
        store_valid[b] <= 1'b0;
        present[b] <= '0;
        dropped[b] <= 1'b0;
      end else begin
        if (starting) begin
          bank_in_flight[b] <= 1'b1;
        end else if (bank_release && oldest_bank == b) begin
          bank_in_flight[b] <= 1'b0;
        end

        if (starting) begin
          bank_ended[b] <= 1'b0;
        end else if (open && frame_end) begin
          bank_ended[b] <= 1'b1;
        end

        if (starting) begin
          store[b] <= table_current;
          store_valid[b] <= table_current_valid;
        end

        if (starting) begin
          present[b] <= '0;
        end else if (open && line_done) begin
          present[b][{line_window, line_pupil}] <= 1'b1;
        end

        if (starting) begin
          dropped[b] <= 1'b0;
        end else if (open && packet_dropped) begin
          dropped[b] <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (starting) begin
        tag[b] <= frame_tag;
      end
    end

    // packet-dropped flag of each window, taken when its second line is
    // done, or at frame end for a window that misses a line
    for (genvar w = 0; w < WINDOWS; w++) begin : g_window
      logic both_present;
      logic second_line;

      assign both_present = present[b][2*w] & present[b][2*w+1];
      assign second_line = line_done && line_window == w && present[b][{line_window, ~line_pupil}];

      always_ff @(posedge clk) begin
        if (open && (second_line || (frame_end && !both_present))) begin
          captured[b][w] <= dropped_now;
        end
      end
    end
  end

  // register writes and the frame-start copy, one cycle after the parser
  logic        write_pending;
  logic        write_bank;
  logic [7:0]  write_address;
  logic [15:0] write_data;
  logic [1:0]  copy_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      copy_pending <= '0;
    end else begin
      write_pending <= reg_write;
      copy_pending <= {frame_start & next_bank, frame_start & ~next_bank};
    end
  end

  always_ff @(posedge clk) begin
    if (reg_write) begin
      write_bank <= open_bank;
      write_address <= reg_address;
      write_data <= reg_data;
    end
  end

  // register sets
  logic             enable [2][WINDOWS];
  logic [3:0]       zone [2][WINDOWS];
  logic [11:0]      gain_a [2][WINDOWS];
  logic [11:0]      gain_b [2][WINDOWS];
  logic [7:0]       slope_a [2][WINDOWS];
  logic [7:0]       slope_b [2][WINDOWS];
  logic [15:0]      defocus [2];
  logic [7:0]       settle [2];
  logic [11:0]      width [2];

  // The gates also open in reset, so that the reset values load even where a
  // simulation holds the reset low from time 0 and gives it no edge. The
  // release comes from the synchronizer just after an edge, so the gates are
  // closed again at the next one.
  for (genvar b = 0; b < 2; b++) begin : g_set
    logic bank_write;
    logic copy;

    assign bank_write = write_pending && write_bank == b;
    assign copy = copy_pending[b];

    for (genvar w = 0; w < WINDOWS; w++) begin : g_window
      logic window_write;
      logic window_clk;

      assign window_write = bank_write && write_address[7:6] == 2'd0 && write_address[3:0] == w;

      pdaf_clock_gate u_gate (
        .clk(clk),
        .enable(copy | window_write | ~rst_n),
        .scan_en(scan_en),
        .gated_clk(window_clk)
      );

      logic        enable_q;
      logic [3:0]  zone_q;
      logic [11:0] gain_a_q;
      logic [11:0] gain_b_q;
      logic [7:0]  slope_a_q;
      logic [7:0]  slope_b_q;

      always_ff @(posedge window_clk or negedge rst_n) begin
        if (!rst_n) begin
          enable_q <= 1'b0;
          zone_q <= 4'd0;
          gain_a_q <= 12'd1024;
          gain_b_q <= 12'd1024;
          slope_a_q <= 8'd0;
          slope_b_q <= 8'd0;
        end else if (copy) begin
          enable_q <= enable[1-b][w];
          zone_q <= zone[1-b][w];
          gain_a_q <= gain_a[1-b][w];
          gain_b_q <= gain_b[1-b][w];
          slope_a_q <= slope_a[1-b][w];
          slope_b_q <= slope_b[1-b][w];
        end else begin
          case (write_address[5:4])
            2'd0: begin
              enable_q <= write_data[0];
              zone_q <= write_data[7:4];
            end
            2'd1: gain_a_q <= write_data[11:0];
            2'd2: gain_b_q <= write_data[11:0];
            2'd3: begin
              slope_a_q <= write_data[7:0];
              slope_b_q <= write_data[15:8];
            end
          endcase
        end
      end

      assign enable[b][w] = enable_q;
      assign zone[b][w] = zone_q;
      assign gain_a[b][w] = gain_a_q;
      assign gain_b[b][w] = gain_b_q;
      assign slope_a[b][w] = slope_a_q;
      assign slope_b[b][w] = slope_b_q;
    end

    logic global_write;
    logic global_clk;

    assign global_write = bank_write && write_address[7:2] == 6'b010000 && write_address[1:0] != 2'd3;

    pdaf_clock_gate u_global_gate (
      .clk(clk),
      .enable(copy | global_write | ~rst_n),
      .scan_en(scan_en),
      .gated_clk(global_clk)
    );

    logic [15:0] defocus_q;
    logic [7:0]  settle_q;
    logic [11:0] width_q;

    always_ff @(posedge global_clk or negedge rst_n) begin
      if (!rst_n) begin
        defocus_q <= 16'd256;
        settle_q <= 8'd16;
        width_q <= 12'd256;
      end else if (copy) begin
        defocus_q <= defocus[1-b];
        settle_q <= settle[1-b];
        width_q <= width[1-b];
      end else if (write_address[1:0] == 2'd0) begin
        defocus_q <= write_data;
      end else if (write_address[1:0] == 2'd1) begin
        settle_q <= write_data[7:0];
      end else begin
        width_q <= write_data[11:0];
      end
    end

    assign defocus[b] = defocus_q;
    assign settle[b] = settle_q;
    assign width[b] = width_q;
  end

  // oldest bank toward the loop
  for (genvar w = 0; w < WINDOWS; w++) begin : g_enable
    assign oldest_enable[w] = enable[oldest_bank][w];
  end

  assign oldest_present = present[oldest_bank];
  assign oldest_tag = tag[oldest_bank];
  assign oldest_store = store[oldest_bank];
  assign oldest_store_valid = store_valid[oldest_bank];
  assign defocus_gain = defocus[oldest_bank];
  assign settle_limit = settle[oldest_bank];
  assign start_width = width[oldest_bank];

  always_ff @(posedge clk) begin
    window_dropped <= captured[oldest_bank][window_select];
    window_zone <= zone[oldest_bank][window_select];
    window_gain_a <= gain_a[oldest_bank][window_select];
    window_gain_b <= gain_b[oldest_bank][window_select];
    window_slope_a <= slope_a[oldest_bank][window_select];
    window_slope_b <= slope_b[oldest_bank][window_select];
  end

endmodule
