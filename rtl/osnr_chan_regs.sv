module osnr_chan_regs
  import osnr_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  input  logic                   nef_valid,
  input  logic [CH_W-1:0]        nef_channel,
  input  logic [15:0]            nef_value,

  input  logic                   pkt_we,
  input  logic [CH_W-1:0]        pkt_ch,
  input  logic [15:0]            pkt_data,

  input  logic                   res_we,
  input  logic [CH_W-1:0]        res_ch,
  input  logic [23:0]            res_value,

  output logic [CHANNELS*24-1:0] osnr_all,
  output logic [CHANNELS*16-1:0] factor_all
);

  // side bus pin registers, with the channel decoded ahead of the register
  logic [CHANNELS-1:0] side_select;
  logic [15:0]         side_value;

  always_ff @(posedge clk) begin
    for (int ch = 0; ch < CHANNELS; ch++) begin
      if (rst) begin
        side_select[ch] <= 1'b0;
      end else begin
        side_select[ch] <= nef_valid & (nef_channel == CH_W'(ch));
      end
    end
  end

  always_ff @(posedge clk) begin
    side_value <= nef_value;
  end

  // per-channel factor and result, one clock gate each
  for (genvar ch = 0; ch < CHANNELS; ch++) begin : g_chan
    logic        side_hit;
    logic        packet_hit;
    logic        result_hit;
    logic        factor_clk;
    logic        result_clk;
    logic [15:0] factor;
    logic [23:0] result;

    assign side_hit = side_select[ch];
    assign packet_hit = pkt_we & (pkt_ch == CH_W'(ch));
    assign result_hit = res_we & (res_ch == CH_W'(ch));

    osnr_clock_gate u_cg_factor (
      .clk         (clk),
      .enable      (rst | side_hit | packet_hit),
      .test_enable (scan_en),
      .gclk        (factor_clk)
    );

    osnr_clock_gate u_cg_result (
      .clk         (clk),
      .enable      (rst | result_hit),
      .test_enable (scan_en),
      .gclk        (result_clk)
    );

    // the side bus wins over a packet write of the same channel
    always_ff @(posedge factor_clk) begin
      if (rst) begin
        factor <= 16'h4000;
      end else if (side_hit) begin
        factor <= side_value;
      end else begin
        factor <= pkt_data;
      end
    end

    always_ff @(posedge result_clk) begin
      if (rst) begin
        result <= '0;
      end else begin
        result <= res_value;
      end
    end

    assign factor_all[16*ch +: 16] = factor;
    assign osnr_all[24*ch +: 24] = result;
  end

endmodule
