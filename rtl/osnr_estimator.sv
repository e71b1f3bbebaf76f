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
  localparam logic [5:0] STEP_SMOOTH = 6'd7;
  localparam logic [5:0] STEP_SIGNAL_WRITE = 6'd8;
  localparam logic [5:0] STEP_NOISE_WRITE = 6'd9;
  localparam logic [5:0] STEP_DIVIDE_LOAD = 6'd12;
  localparam logic [5:0] STEP_DIVIDE_LAST = 6'd36;
  localparam logic [5:0] STEP_RESULT = 6'd37;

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

  // per-channel selects
  logic [CHANNELS-1:0] channel_select;
  logic [CHANNELS-1:0] written;
  logic                channel_ok;
  logic                channel_written;
  logic [15:0]         channel_factor;

  always_comb begin
    channel_factor = '0;
    for (int ch = 0; ch < CHANNELS; ch++) begin
      channel_select[ch] = (channel == 6'(ch));
      channel_factor = channel_factor | (factor_all[16*ch +: 16] & {16{channel_select[ch]}});
    end
  end

  assign channel_ok = |(est_ok & channel_select);
  assign channel_written = |(written & channel_select);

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
          if (channel_ok) begin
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
      factor <= channel_factor;
      bandwidth <= k_value;
    end
  end

  // the stages below run freely and settle from their held inputs within the steps allowed for them

  // square of the correlation sum
  logic [19:0] magnitude;
  logic [36:0] square;

  always_ff @(posedge clk) begin
    magnitude <= block_c[19] ? 20'(-block_c) : 20'(block_c);
  end

  // every multiplier has two stages, rows of a few bits of one operand and then their sum
  logic [24:0] square_rows [4];
  logic [36:0] square_sum;

  always_ff @(posedge clk) begin
    for (int r = 0; r < 4; r++) begin
      square_rows[r] <= 25'(magnitude) * 25'(magnitude[5*r +: 5]);
    end
  end

  always_comb begin
    square_sum = '0;
    for (int r = 0; r < 4; r++) begin
      square_sum = square_sum + (37'(square_rows[r]) << (5 * r));
    end
  end

  // a history sum never exceeds 2^18 in magnitude, so its square fits in 37 bits
  always_ff @(posedge clk) begin
    square <= square_sum;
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
  logic signed [24:0]  signal_delta;
  logic signed [26:0]  noise_delta;
  logic [23:0]         signal_smooth;
  logic signed [25:0]  noise_smooth;
  logic [23:0]         mean_signal;
  logic signed [25:0]  mean_noise;
  logic signed [20:0]  signal_step;
  logic signed [22:0]  noise_step;

  assign signal_delta = $signed({1'b0, signal_block}) - $signed({1'b0, state_signal});
  assign noise_delta = 27'(noise_block) - 27'(state_noise);

  always_ff @(posedge clk) begin
    signal_step <= 21'(signal_delta >>> 4);
    noise_step <= 23'(noise_delta >>> 4);
  end

  assign signal_smooth = 24'($signed({1'b0, state_signal}) + 25'(signal_step));
  assign noise_smooth = 26'(state_noise + 26'(noise_step));

  always_ff @(posedge clk) begin
    if (rst) begin
      mean_signal <= '0;
      mean_noise <= '0;
    end else if (in_channel && (step == STEP_SMOOTH)) begin
      if (channel_written) begin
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
        end else if (in_channel && (step == STEP_NOISE_WRITE) && st_gnt && channel_select[ch]) begin
          written[ch] <= 1'b1;
        end
      end
    end
  end

  // signal times factor, then times bandwidth
  logic [39:0] scaled;
  logic [55:0] product;
  logic [27:0] scaled_rows [4];
  logic [39:0] scaled_sum;

  always_ff @(posedge clk) begin
    for (int r = 0; r < 4; r++) begin
      scaled_rows[r] <= 28'(mean_signal) * 28'(factor[4*r +: 4]);
    end
  end

  always_comb begin
    scaled_sum = '0;
    for (int r = 0; r < 4; r++) begin
      scaled_sum = scaled_sum + (40'(scaled_rows[r]) << (4 * r));
    end
  end

  always_ff @(posedge clk) begin
    scaled <= scaled_sum;
  end

  logic [43:0] product_rows [4];
  logic [55:0] product_sum;

  always_ff @(posedge clk) begin
    for (int r = 0; r < 4; r++) begin
      product_rows[r] <= 44'(scaled) * 44'(bandwidth[4*r +: 4]);
    end
  end

  always_comb begin
    product_sum = '0;
    for (int r = 0; r < 4; r++) begin
      product_sum = product_sum + (56'(product_rows[r]) << (4 * r));
    end
  end

  always_ff @(posedge clk) begin
    product <= product_sum;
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
