module pdaf_loop (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  bank_in_flight,
  input  logic [1:0]  bank_ended,
  input  logic        oldest_bank,
  input  logic [31:0] oldest_present,
  input  logic [15:0] oldest_enable,
  input  logic [3:0]  oldest_tag,
  input  logic        oldest_store_valid,
  output logic [3:0]  window_select,
  input  logic        window_dropped,
  input  logic [15:0] defocus_gain,
  input  logic [7:0]  settle_limit,
  input  logic [11:0] start_width,
  output logic        bank_release,
  output logic        zone_start,
  input  logic        zone_done,
  output logic        taps_start,
  output logic [11:0] taps_width,
  output logic        fetch_start,
  output logic [11:0] fetch_base_a,
  output logic [11:0] fetch_base_b,
  output logic        window_active,
  input  logic        min_valid,
  input  logic [5:0]  min_index,
  input  logic [17:0] min_sum,
  input  logic [17:0] next_sum,
  input  logic [17:0] previous_sum,
  output logic        result_push,
  output logic [63:0] result_word,
  input  logic        result_room
);

  // The reads start so that pixel 7 reaches the convolver with the taps:
  // 19 cycles of resampling, less 6 to the first line-buffer word, 4 of
  // vignetting and 7 pixels to fill the delay line.
  localparam int FETCH_DELAY = 19 - 6 - 4 - 7;
  localparam logic [2:0] ITERATION_LIMIT = 3'd4;

  typedef enum logic [2:0] {
    SCAN,
    SELECT,
    DECIDE,
    ZONE,
    STREAM,
    FIT,
    RESULT
  } state_t;

  state_t                 state;
  logic [4:0]             scan_position;
  logic [15:0]            candidates;
  logic [3:0]             pick;
  logic [1:0]             pick_present;
  logic                   frame_waiting;
  logic                   frame_ended;
  logic                   window_ready;
  logic [3:0]             window;
  logic                   missing;
  logic                   table_error;
  logic                   dropped;
  logic [FETCH_DELAY-1:0] fetch_pending;
  logic [2:0]             iteration;
  logic [3:0]             fit_step;
  logic [5:0]             index;
  logic                   outermost;
  logic                   low_confidence;
  logic [16:0]            minimum;
  logic [19:0]            denominator;
  logic                   negative;
  logic [20:0]            remainder;
  logic [20:0]            remainder_trial;
  logic [7:0]             quotient;
  logic [7:0]             delta;
  logic [13:0]            shift;
  logic [13:0]            previous_shift;
  logic [14:0]            shift_change;
  logic [14:0]            shift_change_magnitude;
  logic                   settled;
  logic [21:0]            product_low;
  logic [21:0]            product_high;
  logic [17:0]            scaled;
  logic                   scaled_high;
  logic                   scaled_low;
  logic [11:0]            scaled_magnitude;
  logic [12:0]            defocus;
  logic [11:0]            next_width;
  logic                   stop;
  logic                   not_settled;
  logic [11:0]            status;
  logic                   processed;

  // next enabled window of the oldest frame
  assign candidates = oldest_enable & ~((16'd1 << scan_position[3:0]) - 16'd1) & {16{!scan_position[4]}};

  always_comb begin
    pick = 4'd0;
    for (int w = 15; w >= 0; w--) begin
      if (candidates[w]) begin
        pick = 4'(w);
      end
    end
  end

  assign pick_present = oldest_present[2 * pick +: 2];
  assign frame_waiting = bank_in_flight[oldest_bank];
  assign frame_ended = bank_ended[oldest_bank];
  assign window_ready = frame_waiting && (candidates != 16'd0) && ((pick_present == 2'b11) || frame_ended);
  assign bank_release = (state == SCAN) && frame_waiting && frame_ended && (candidates == 16'd0);

  assign window_select = window;
  assign fetch_start = fetch_pending[FETCH_DELAY-1];

  // window and iteration sequencing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= SCAN;
      scan_position <= '0;
      window <= '0;
      missing <= 1'b0;
      table_error <= 1'b0;
      dropped <= 1'b0;
      zone_start <= 1'b0;
      taps_start <= 1'b0;
      fetch_pending <= '0;
      window_active <= 1'b0;
      iteration <= '0;
      fit_step <= '0;
    end else begin
      zone_start <= 1'b0;
      taps_start <= 1'b0;
      fetch_pending <= {fetch_pending[FETCH_DELAY-2:0], taps_start};
      case (state)
        SCAN: begin
          if (bank_release) begin
            scan_position <= '0;
          end else if (window_ready) begin
            window <= pick;
            missing <= (pick_present != 2'b11);
            state <= SELECT;
          end
        end
        SELECT: begin
          state <= DECIDE;
        end
        DECIDE: begin
          table_error <= !oldest_store_valid;
          dropped <= window_dropped;
          if (missing || !oldest_store_valid) begin
            state <= RESULT;
          end else begin
            zone_start <= 1'b1;
            window_active <= 1'b1;
            state <= ZONE;
          end
        end
        ZONE: begin
          if (zone_done) begin
            taps_start <= 1'b1;
            iteration <= 3'd1;
            state <= STREAM;
          end
        end
        STREAM: begin
          fit_step <= '0;
          if (min_valid) begin
            state <= FIT;
          end
        end
        FIT: begin
          fit_step <= fit_step + 4'd1;
          if (fit_step == 4'd11) begin
            if (stop) begin
              state <= RESULT;
            end else begin
              taps_start <= 1'b1;
              iteration <= iteration + 3'd1;
              state <= STREAM;
            end
          end
        end
        // result
        default: begin
          if (result_room) begin
            window_active <= 1'b0;
            scan_position <= {1'b0, window} + 5'd1;
            state <= SCAN;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == DECIDE) begin
      fetch_base_a <= {oldest_bank, 1'b0, oldest_bank, 8'd0} + {2'd0, window, 6'd0} + {4'd0, window, 4'd0};
      fetch_base_b <= {oldest_bank, 1'b0, oldest_bank, 8'd0} + {2'd0, window, 6'd0} + {4'd0, window, 4'd0} + 12'd40;
    end
  end

  // widths, START_WIDTH first and then the defocus of the iteration before
  always_ff @(posedge clk) begin
    if (state == ZONE) begin
      taps_width <= (start_width < 12'd32) ? 12'd32 : start_width;
    end else if (state == FIT && fit_step == 4'd11) begin
      taps_width <= next_width;
    end
  end

  // fit terms at the minimum
  always_ff @(posedge clk) begin
    if (state == STREAM) begin
      index <= min_index;
      outermost <= (min_index == 6'd0) || (min_index == 6'd47);
      minimum <= (min_sum[17] == 1'b1) ? 17'h1ffff : min_sum[16:0];
      denominator <= 20'(next_sum) + 20'(previous_sum) - {1'b0, min_sum, 1'b0};
      negative <= (next_sum < previous_sum);
      remainder <= (next_sum < previous_sum) ? 21'(previous_sum - next_sum) : 21'(next_sum - previous_sum);
    end else if (state == FIT && fit_step < 4'd8) begin
      remainder <= remainder_trial[20] ? {remainder[19:0], 1'b0} : {remainder_trial[19:0], 1'b0};
    end
  end

  // delta = (L - R) * 128 / den, one quotient bit a cycle
  assign remainder_trial = remainder - {1'b0, denominator};

  always_ff @(posedge clk) begin
    if (state == FIT && fit_step < 4'd8) begin
      quotient <= {quotient[6:0], !remainder_trial[20]};
    end
  end

  always_ff @(posedge clk) begin
    if (state == FIT && fit_step == 4'd0) begin
      low_confidence <= outermost;
    end
  end

  assign delta = low_confidence ? 8'd0 : quotient;

  // shift, then defocus
  always_ff @(posedge clk) begin
    if (state == FIT && fit_step == 4'd8) begin
      shift <= {6'd23 - index, 8'd0} + (negative ? -{6'd0, delta} : {6'd0, delta});
    end
  end

  always_ff @(posedge clk) begin
    if (state == FIT && fit_step == 4'd9) begin
      product_low <= $signed(shift) * $signed({1'b0, defocus_gain[7:0]});
      product_high <= $signed(shift) * $signed({1'b0, defocus_gain[15:8]});
      settled <= (shift_change_magnitude <= {7'd0, settle_limit});
    end
  end

  assign shift_change = {shift[13], shift} - {previous_shift[13], previous_shift};
  assign shift_change_magnitude = shift_change[14] ? -shift_change : shift_change;

  always_ff @(posedge clk) begin
    if (state == FIT && fit_step == 4'd10) begin
      scaled <= 18'((30'($signed(product_low)) + 30'($signed({product_high, 8'd0}))) >>> 12);
    end
  end

  // d = clamp(shift * DEFOCUS_GAIN >> 12), the next width clamp(|d|)
  assign scaled_high = !scaled[17] && (scaled[16:12] != 5'd0);
  assign scaled_low = scaled[17] && ((scaled[16:12] != 5'h1f) || (scaled[11:0] == 12'd0));
  assign scaled_magnitude = scaled[17] ? 12'(-scaled[11:0]) : scaled[11:0];
  assign next_width = (scaled_high || scaled_low) ? 12'd4095 : (scaled_magnitude < 12'd32) ? 12'd32 : scaled_magnitude;

  assign stop = ((iteration >= 3'd2) && settled) || (iteration == ITERATION_LIMIT);

  always_ff @(posedge clk) begin
    if (state == FIT && fit_step == 4'd11) begin
      defocus <= scaled_high ? 13'd4095 : scaled_low ? -13'd4095 : scaled[12:0];
      previous_shift <= shift;
      not_settled <= !settled && (iteration == ITERATION_LIMIT);
    end
  end

  // result word, zero fields for a window that was not processed
  assign processed = !(missing || table_error);
  assign status = {7'd0, dropped, processed && not_settled, processed && low_confidence, table_error, missing};
  assign result_word = {oldest_tag, window, status, processed ? shift : 14'd0, processed ? defocus : 13'd0, processed ? minimum : 17'd0};
  assign result_push = (state == RESULT) && result_room;

endmodule
