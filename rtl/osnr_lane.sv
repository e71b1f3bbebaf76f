module osnr_lane
  import osnr_pkg::*;
#(
  /* verilator lint_off UNUSEDPARAM */
  parameter int LANE = 0
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    enable,
  input  logic                    in_valid,
  input  logic                    in_start,
  input  logic        [9:0]       in_i,
  input  logic        [9:0]       in_q,
  input  logic        [1:0]       in_ref,
  output logic                    pv_valid,
  output logic                    pv_first,
  output logic        [POS_W-1:0] pv_pos,
  output logic signed [11:0]      pv_c,
  output logic        [19:0]      pv_p,
  output logic signed [21:0]      pv_u
);

  // pin registers
  logic               pin_valid;
  logic               pin_start;
  logic signed [9:0]  pin_i;
  logic signed [9:0]  pin_q;
  logic        [1:0]  pin_ref;
  logic               enable_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      pin_valid <= 1'b0;
      enable_q <= 1'b0;
    end else begin
      pin_valid <= in_valid;
      enable_q <= enable;
    end
  end

  always_ff @(posedge clk) begin
    pin_start <= in_start;
    pin_i <= in_i;
    pin_q <= in_q;
    pin_ref <= in_ref;
  end

  // framing and rotation
  logic             framed;
  logic [POS_W-1:0] position;
  logic             take;
  logic [POS_W-1:0] position_now;

  assign take = pin_valid && enable_q && (framed || pin_start);
  assign position_now = pin_start ? '0 : position;

  always_ff @(posedge clk) begin
    if (rst || !enable_q) begin
      framed <= 1'b0;
    end else if (pin_valid && pin_start) begin
      framed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      position <= '0;
    end else if (take) begin
      if (position_now == POS_W'(CPL - 1)) begin
        position <= '0;
      end else begin
        position <= position_now + 1'b1;
      end
    end
  end

  // stage 1: signed sums, partial squares and the previous t of the channel
  logic signed [10:0] i_signed;
  logic signed [10:0] q_signed;
  logic signed [10:0] i_cross;
  logic signed [10:0] q_cross;
  logic signed [4:0]  i_high;
  logic        [4:0]  i_low;
  logic signed [4:0]  q_high;
  logic        [4:0]  q_low;

  assign i_signed = pin_ref[0] ? -11'(pin_i) : 11'(pin_i);
  assign q_signed = pin_ref[1] ? -11'(pin_q) : 11'(pin_q);
  assign q_cross = pin_ref[0] ? -11'(pin_q) : 11'(pin_q);
  assign i_cross = pin_ref[1] ? -11'(pin_i) : 11'(pin_i);
  assign i_high = pin_i[9:5];
  assign i_low = pin_i[4:0];
  assign q_high = pin_q[9:5];
  assign q_low = pin_q[4:0];

  logic signed [11:0] t_prev [CPL];
  logic               s1_valid;
  logic               s1_first;
  logic [POS_W-1:0]   s1_pos;
  logic signed [11:0] s1_c;
  logic signed [11:0] s1_t;
  logic signed [11:0] s1_t_prev;
  logic        [9:0]  s1_i_hh;
  logic signed [10:0] s1_i_hl;
  logic        [9:0]  s1_i_ll;
  logic        [9:0]  s1_q_hh;
  logic signed [10:0] s1_q_hl;
  logic        [9:0]  s1_q_ll;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    s1_first <= pin_start;
    s1_pos <= position_now;
    s1_c <= 12'(i_signed) + 12'(q_signed);
    s1_t <= 12'(q_cross) - 12'(i_cross);
    s1_i_hh <= 10'(i_high * i_high);
    s1_i_hl <= i_high * $signed({1'b0, i_low});
    s1_i_ll <= i_low * i_low;
    s1_q_hh <= 10'(q_high * q_high);
    s1_q_hl <= q_high * $signed({1'b0, q_low});
    s1_q_ll <= q_low * q_low;
  end

  // the pilot in stage 1 writes its t at the same edge, so a channel that
  // recurs at once after a strobe takes t from stage 1
  always_ff @(posedge clk) begin
    if (!framed) begin
      s1_t_prev <= '0;
    end else if (s1_valid && (s1_pos == position_now)) begin
      s1_t_prev <= s1_t;
    end else begin
      s1_t_prev <= t_prev[position_now];
    end
  end

  // t' restarts at zero whenever the lane is framed anew
  always_ff @(posedge clk) begin
    if (!framed) begin
      for (int k = 0; k < CPL; k++) begin
        t_prev[k] <= '0;
      end
    end else if (s1_valid) begin
      t_prev[s1_pos] <= s1_t;
    end
  end

  // stage 2: power and product with the previous t
  logic               s2_valid;
  logic               s2_first;
  logic [POS_W-1:0]   s2_pos;
  logic signed [11:0] s2_c;
  logic [19:0]        s2_p;
  logic signed [21:0] s2_u;
  logic [19:0]        i_square;
  logic [19:0]        q_square;

  assign i_square = {s1_i_hh, 10'b0} + 20'($signed({s1_i_hl, 6'b0})) + 20'(s1_i_ll);
  assign q_square = {s1_q_hh, 10'b0} + 20'($signed({s1_q_hl, 6'b0})) + 20'(s1_q_ll);

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_first <= s1_first;
    s2_pos <= s1_pos;
    s2_c <= s1_c;
    s2_p <= i_square + q_square;
    s2_u <= 22'(s1_t * s1_t_prev);
  end

  // register into the bank
  always_ff @(posedge clk) begin
    if (rst) begin
      pv_valid <= 1'b0;
    end else begin
      pv_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    pv_first <= s2_first;
    pv_pos <= s2_pos;
    pv_c <= s2_c;
    pv_p <= s2_p;
    pv_u <= s2_u;
  end

endmodule
