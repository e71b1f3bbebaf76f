module osnr_estimator
  import osnr_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                   scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                   enable,
  input  logic [CHANNELS-1:0]    chan_mask,
  input  logic                   block_good,
  input  logic [3:0]             pending_any,
  input  logic [SLOT_W-1:0]      est_slot,
  input  logic [CHANNELS-1:0]    est_ok,
  input  logic [CHANNELS*16-1:0] factor_all,
  input  logic [15:0]            k_value,
  output logic [3:0]             hist_req,
  output logic [7:0]             hist_addr,
  input  logic [3:0]             hist_gnt,
  input  logic [255:0]           hist_rdata,
  output logic                   st_req,
  output logic                   st_we,
  output logic [6:0]             st_addr,
  output logic [63:0]            st_wdata,
  input  logic                   st_gnt,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]            st_rdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                   res_we,
  output logic [5:0]             res_ch,
  output logic [23:0]            res_value,
  output logic                   busy
);

  typedef enum logic [1:0] {
    MODE_IDLE,
    MODE_WAIT,
    MODE_SCAN,
    MODE_CHANNEL
  } mode_t;

  // steps of one channel
  localparam logic [5:0] STEP_HIST_READ = 6'd0;
  localparam logic [5:0] STEP_SIGNAL_READ = 6'd1;
  localparam logic [5:0] STEP_NOISE_READ = 6'd2;
  localparam logic [5:0] STEP_SMOOTH = 6'd5;
  localparam logic [5:0] STEP_SIGNAL_WRITE = 6'd6;
  localparam logic [5:0] STEP_NOISE_WRITE = 6'd7;
  localparam logic [5:0] STEP_DIVIDE_LOAD = 6'd10;
  localparam logic [5:0] STEP_DIVIDE_LAST = 6'd34;
  localparam logic [5:0] STEP_RESULT = 6'd35;

  localparam int CHANNEL_W = $clog2(CHANNELS);
  localparam int PASS_LIMIT = 16 + 56 * CHANNELS;

  mode_t       mode;
  logic [5:0]  step;
  logic [5:0]  channel;
  logic [3:0]  wait_count;
  logic [7:0]  hist_base;
  logic        in_channel;
  logic        hold;
  logic        last_channel;
  logic        wait_done;

  assign in_channel = (mode == MODE_CHANNEL);
  assign last_channel = (channel == 6'(CHANNELS - 1));
  assign wait_done = (pending_any == 4'd0) && (wait_count == 4'd15);

  // memory requests
  logic hist_granted;
  logic state_granted;

  assign hist_req = (in_channel && (step == STEP_HIST_READ)) ? (4'd1 << channel[1:0]) : 4'd0;
  assign hist_addr = hist_base + 8'(channel[5:2]);
  assign hist_granted = |(hist_req & hist_gnt);

  assign st_req = in_channel && ((step == STEP_SIGNAL_READ) || (step == STEP_NOISE_READ) || (step == STEP_SIGNAL_WRITE) || (step == STEP_NOISE_WRITE));
  assign st_we = in_channel && ((step == STEP_SIGNAL_WRITE) || (step == STEP_NOISE_WRITE));
  assign st_addr = {channel, (step == STEP_NOISE_READ) || (step == STEP_NOISE_WRITE)};
  assign state_granted = st_req && st_gnt;

  // a request that loses arbitration holds the whole channel
  assign hold = ((|hist_req) && !hist_granted) || (st_req && !st_gnt);

  // sequencing
  always_ff @(posedge clk) begin
    if (rst || !enable) begin
      mode <= MODE_IDLE;
      step <= '0;
      channel <= '0;
      wait_count <= '0;
      hist_base <= '0;
    end else begin
      case (mode)
        MODE_IDLE: begin
          if (block_good) begin
            mode <= MODE_WAIT;
          end
          wait_count <= '0;
        end
        MODE_WAIT: begin
          if (pending_any != 4'd0) begin
            wait_count <= '0;
          end else begin
            wait_count <= wait_count + 1'b1;
          end
          if (wait_done) begin
            mode <= MODE_SCAN;
            channel <= '0;
            hist_base <= 8'(est_slot * CPL);
          end
        end
        MODE_SCAN: begin
          step <= '0;
          if (est_ok[channel[CHANNEL_W-1:0]]) begin
            mode <= MODE_CHANNEL;
          end else if (last_channel) begin
            mode <= MODE_IDLE;
          end else begin
            channel <= channel + 1'b1;
          end
        end
        default: begin
          if (step == STEP_RESULT) begin
            if (last_channel) begin
              mode <= MODE_IDLE;
            end else begin
              mode <= MODE_SCAN;
              channel <= channel + 1'b1;
            end
          end else if (!hold) begin
            step <= step + 1'b1;
          end
        end
      endcase
    end
  end

  // read data is taken only in the cycle after a granted request
  logic hist_take;
  logic state_take;
  logic state_take_noise;

  always_ff @(posedge clk) begin
    if (rst) begin
      hist_take <= 1'b0;
      state_take <= 1'b0;
      state_take_noise <= 1'b0;
    end else begin
      hist_take <= hist_granted;
      state_take <= state_granted && !st_we;
      state_take_noise <= st_addr[0];
    end
  end

  // block moments
  logic [1:0]         hist_lane;
  logic [63:0]        hist_word;
  logic signed [19:0] block_c;
  logic [21:0]        block_p;
  logic signed [21:0] block_u;

  assign hist_lane = channel[1:0];
  assign hist_word = hist_rdata[64 * hist_lane +: 64];

  always_ff @(posedge clk) begin
    if (hist_take) begin
      block_c <= hist_word[19:0];
      block_p <= hist_word[41:20];
      block_u <= hist_word[63:42];
    end
  end

  // stored state
  logic [23:0]        state_signal;
  logic signed [25:0] state_noise;

  always_ff @(posedge clk) begin
    if (state_take && !state_take_noise) begin
      state_signal <= st_rdata[23:0];
    end
  end

  always_ff @(posedge clk) begin
    if (state_take && state_take_noise) begin
      state_noise <= st_rdata[25:0];
    end
  end

  // factor and bandwidth
  logic [15:0] factor;
  logic [15:0] bandwidth;

  always_ff @(posedge clk) begin
    if (in_channel && (step == STEP_HIST_READ)) begin
      factor <= factor_all[16 * channel +: 16];
      bandwidth <= k_value;
    end
  end

  // the stages below run freely and settle from their held inputs within the steps allowed for them

  // square of the correlation sum
  logic signed [29:0] square_low;
  logic signed [29:0] square_high;
  logic [36:0]        square;

  always_ff @(posedge clk) begin
    square_low <= 30'(block_c) * 30'($signed({1'b0, block_c[9:0]}));
    square_high <= 30'(block_c) * 30'($signed(block_c[19:10]));
  end

  always_ff @(posedge clk) begin
    square <= 37'(square_low) + (37'(square_high) << 10);
  end

  // block signal and linear noise
  logic [23:0]        signal_block;
  logic signed [25:0] noise_block;
  logic               round_up;

  assign round_up = |square[12:0];

  always_ff @(posedge clk) begin
    signal_block <= square[36:13];
    noise_block <= 26'({block_p, 2'b00}) - (26'(block_u) <<< 3) - 26'(square[36:13]) - 26'(round_up);
  end

  // smoothing, or a fresh load for a channel whose state is not written
  logic [CHANNELS-1:0] written;
  logic signed [24:0]  signal_delta;
  logic signed [26:0]  noise_delta;
  logic [23:0]         signal_smooth;
  logic signed [25:0]  noise_smooth;
  logic [23:0]         mean_signal;
  logic signed [25:0]  mean_noise;

  assign signal_delta = $signed({1'b0, signal_block}) - $signed({1'b0, state_signal});
  assign noise_delta = 27'(noise_block) - 27'(state_noise);
  assign signal_smooth = 24'($signed({1'b0, state_signal}) + (signal_delta >>> 4));
  assign noise_smooth = 26'(27'(state_noise) + (noise_delta >>> 4));

  always_ff @(posedge clk) begin
    if (rst) begin
      mean_signal <= '0;
      mean_noise <= '0;
    end else if (in_channel && (step == STEP_SMOOTH)) begin
      if (written[channel[CHANNEL_W-1:0]]) begin
        mean_signal <= signal_smooth;
        mean_noise <= noise_smooth;
      end else begin
        mean_signal <= signal_block;
        mean_noise <= noise_block;
      end
    end
  end

  assign st_wdata = (step == STEP_NOISE_WRITE) ? 64'(mean_noise) : 64'(mean_signal);

  // a channel's flag is set once both state words are written
  always_ff @(posedge clk) begin
    if (rst || !enable) begin
      written <= '0;
    end else begin
      for (int ch = 0; ch < CHANNELS; ch++) begin
        if (!chan_mask[ch]) begin
          written[ch] <= 1'b0;
        end else if (in_channel && (step == STEP_NOISE_WRITE) && st_gnt && (channel == 6'(ch))) begin
          written[ch] <= 1'b1;
        end
      end
    end
  end

  // signal times factor
  logic [31:0] scaled_low;
  logic [31:0] scaled_high;
  logic [39:0] scaled;

  always_ff @(posedge clk) begin
    scaled_low <= 32'(mean_signal) * 32'(factor[7:0]);
    scaled_high <= 32'(mean_signal) * 32'(factor[15:8]);
  end

  always_ff @(posedge clk) begin
    scaled <= 40'(scaled_low) + (40'(scaled_high) << 8);
  end

  // times bandwidth
  logic [47:0] product_low;
  logic [47:0] product_high;
  logic [55:0] product;

  always_ff @(posedge clk) begin
    product_low <= 48'(scaled) * 48'(bandwidth[7:0]);
    product_high <= 48'(scaled) * 48'(bandwidth[15:8]);
  end

  always_ff @(posedge clk) begin
    product <= 56'(product_low) + (56'(product_high) << 8);
  end

  // restoring division of floor(product / 2^14) by the noise, one quotient bit a step
  logic [24:0] divisor;
  logic [24:0] remainder;
  logic [23:0] quotient;
  logic [25:0] partial;
  logic        fits;

  assign divisor = mean_noise[24:0];
  assign partial = {remainder, quotient[23]};
  assign fits = partial >= {1'b0, divisor};

  always_ff @(posedge clk) begin
    if (in_channel && (step == STEP_DIVIDE_LOAD)) begin
      remainder <= {7'd0, product[55:38]};
      quotient <= product[37:14];
    end else if (in_channel && (step > STEP_DIVIDE_LOAD) && (step <= STEP_DIVIDE_LAST)) begin
      remainder <= fits ? 25'(partial - {1'b0, divisor}) : partial[24:0];
      quotient <= {quotient[22:0], fits};
    end
  end

  // result with its zero and saturation cases
  logic product_zero;
  logic noise_positive;
  logic quotient_overflow;

  assign product_zero = (product == 56'd0);
  assign noise_positive = !mean_noise[25] && (mean_noise != 26'sd0);
  assign quotient_overflow = {7'd0, product[55:38]} >= divisor;

  always_ff @(posedge clk) begin
    if (rst || !enable) begin
      res_we <= 1'b0;
      res_ch <= '0;
      res_value <= '0;
    end else begin
      res_we <= in_channel && (step == STEP_RESULT);
      if (in_channel && (step == STEP_RESULT)) begin
        res_ch <= channel;
        if (product_zero) begin
          res_value <= '0;
        end else if (!noise_positive || quotient_overflow) begin
          res_value <= '1;
        end else begin
          res_value <= quotient;
        end
      end
    end
  end

  assign busy = (mode == MODE_SCAN) || in_channel || res_we;

  // checks
  logic wait_first;

  assign wait_first = (mode == MODE_WAIT) && (wait_count == 4'd0) && (pending_any == 4'd0);

  assert property (@(posedge clk) disable iff (rst) hist_take |-> $past(hist_req[hist_lane] && hist_gnt[hist_lane]));
  assert property (@(posedge clk) disable iff (rst) state_take |-> $past(st_req && st_gnt && !st_we));
  assert property (@(posedge clk) disable iff (rst) block_good |-> (mode == MODE_IDLE));
  /* verilator lint_off TICKCOUNT */
  assert property (@(posedge clk) disable iff (rst) $past(wait_first, PASS_LIMIT - 1) |-> !busy);
  /* verilator lint_on TICKCOUNT */

endmodule
