module osnr_monitor
  import osnr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pilot_valid,
  input  logic        pilot_block_start,
  input  logic [39:0] pilot_i,
  input  logic [39:0] pilot_q,
  input  logic [7:0]  pilot_ref,
  input  logic        nef_valid,
  input  logic [5:0]  nef_channel,
  input  logic [15:0] nef_value,
  input  logic [3:0]  inst_id,
  input  logic [31:0] cfg_in_data,
  input  logic        cfg_in_valid,
  input  logic        cfg_in_start,
  input  logic        cfg_in_end,
  output logic [31:0] cfg_out_data,
  output logic        cfg_out_valid,
  output logic        cfg_out_start,
  output logic        cfg_out_end,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  logic rst;

  osnr_reset u_rst (
    .clk(clk),
    .rst_n(rst_n),
    .rst(rst)
  );

  // register file
  logic                   enable;
  logic [CHANNELS-1:0]    chan_mask;
  logic [15:0]            k_value;
  logic                   pkt_we;
  logic [CH_W-1:0]        pkt_ch;
  logic [15:0]            pkt_data;
  logic [CHANNELS*24-1:0] osnr_all;
  logic [CHANNELS*16-1:0] factor_all;

  // estimator
  logic                   busy;
  logic                   res_we;
  logic [CH_W-1:0]        res_ch;
  logic [23:0]            res_value;

  // lanes
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LANES-1:0]       block_good;
  logic [LANES-1:0]       block_dropped;
  logic [SLOT_W-1:0]      est_slot [LANES];
  /* verilator lint_on UNUSEDSIGNAL */
  logic [LANES-1:0]       pending_any;
  logic [CHANNELS-1:0]    est_ok;

  // history ports
  logic [LANES-1:0]       est_hist_req;
  logic [7:0]             est_hist_addr;
  logic [LANES-1:0]       est_hist_gnt;
  logic [LANES-1:0]       cfg_hist_req;
  logic [7:0]             cfg_hist_addr;
  logic [LANES-1:0]       cfg_hist_gnt;
  logic [LANES*64-1:0]    hist_rdata;

  // state port
  logic                   est_st_req;
  logic                   est_st_we;
  logic [6:0]             est_st_addr;
  logic [63:0]            est_st_wdata;
  logic                   est_st_gnt;
  logic                   cfg_st_req;
  logic [6:0]             cfg_st_addr;
  logic                   cfg_st_gnt;
  logic [63:0]            st_rdata;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic                     pv_valid;
    logic                     pv_first;
    logic [POS_W-1:0]         pv_pos;
    logic signed [11:0]       pv_c;
    logic [19:0]              pv_p;
    logic signed [21:0]       pv_u;
    logic [CPL-1:0]           lane_mask;
    logic [CPL-1:0]           lane_ok;
    logic                     hw_en;
    logic [7:0]               hw_addr;
    logic [63:0]              hw_data;

    for (genvar k = 0; k < CPL; k++) begin : g_pos
      assign lane_mask[k] = chan_mask[LANES * k + lane];
      assign est_ok[LANES * k + lane] = lane_ok[k];
    end

    osnr_lane #(
      .LANE(lane)
    ) u_lane (
      .clk(clk),
      .rst(rst),
      .enable(enable),
      .in_valid(pilot_valid),
      .in_start(pilot_block_start),
      .in_i(pilot_i[10 * lane +: 10]),
      .in_q(pilot_q[10 * lane +: 10]),
      .in_ref(pilot_ref[2 * lane +: 2]),
      .pv_valid(pv_valid),
      .pv_first(pv_first),
      .pv_pos(pv_pos),
      .pv_c(pv_c),
      .pv_p(pv_p),
      .pv_u(pv_u)
    );

    osnr_acc_bank #(
      .LANE(lane)
    ) u_acc (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .enable(enable),
      .chan_mask(lane_mask),
      .pv_valid(pv_valid),
      .pv_first(pv_first),
      .pv_pos(pv_pos),
      .pv_c(pv_c),
      .pv_p(pv_p),
      .pv_u(pv_u),
      .hw_en(hw_en),
      .hw_addr(hw_addr),
      .hw_data(hw_data),
      .block_good(block_good[lane]),
      .block_dropped(block_dropped[lane]),
      .pending_any(pending_any[lane]),
      .est_slot(est_slot[lane]),
      .est_ok(lane_ok)
    );

    osnr_hist_ram u_hist (
      .clk(clk),
      .rst(rst),
      .wr_en(hw_en),
      .wr_addr(hw_addr),
      .wr_data(hw_data),
      .est_req(est_hist_req[lane]),
      .est_addr(est_hist_addr),
      .est_gnt(est_hist_gnt[lane]),
      .cfg_req(cfg_hist_req[lane]),
      .cfg_addr(cfg_hist_addr),
      .cfg_gnt(cfg_hist_gnt[lane]),
      .rd_data(hist_rdata[64 * lane +: 64])
    );
  end

  // the four lanes frame on the same strobes, so lane 0 speaks for the block
  osnr_estimator u_est (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .enable(enable),
    .chan_mask(chan_mask),
    .block_good(block_good[0]),
    .pending_any(pending_any),
    .est_slot(est_slot[0]),
    .est_ok(est_ok),
    .factor_all(factor_all),
    .k_value(k_value),
    .hist_req(est_hist_req),
    .hist_addr(est_hist_addr),
    .hist_gnt(est_hist_gnt),
    .hist_rdata(hist_rdata),
    .st_req(est_st_req),
    .st_we(est_st_we),
    .st_addr(est_st_addr),
    .st_wdata(est_st_wdata),
    .st_gnt(est_st_gnt),
    .st_rdata(st_rdata),
    .res_we(res_we),
    .res_ch(res_ch),
    .res_value(res_value),
    .busy(busy)
  );

  osnr_state_ram u_state (
    .clk(clk),
    .rst(rst),
    .est_req(est_st_req),
    .est_we(est_st_we),
    .est_addr(est_st_addr),
    .est_wdata(est_st_wdata),
    .est_gnt(est_st_gnt),
    .cfg_req(cfg_st_req),
    .cfg_addr(cfg_st_addr),
    .cfg_gnt(cfg_st_gnt),
    .rd_data(st_rdata)
  );

  osnr_chan_regs u_chan (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .nef_valid(nef_valid),
    .nef_channel(nef_channel),
    .nef_value(nef_value),
    .pkt_we(pkt_we),
    .pkt_ch(pkt_ch),
    .pkt_data(pkt_data),
    .res_we(res_we),
    .res_ch(res_ch),
    .res_value(res_value),
    .osnr_all(osnr_all),
    .factor_all(factor_all)
  );

  osnr_cfg u_cfg (
    .clk(clk),
    .rst(rst),
    .inst_id(inst_id),
    .cfg_in_data(cfg_in_data),
    .cfg_in_valid(cfg_in_valid),
    .cfg_in_start(cfg_in_start),
    .cfg_in_end(cfg_in_end),
    .cfg_out_data(cfg_out_data),
    .cfg_out_valid(cfg_out_valid),
    .cfg_out_start(cfg_out_start),
    .cfg_out_end(cfg_out_end),
    .enable(enable),
    .chan_mask(chan_mask),
    .k_value(k_value),
    .pkt_we(pkt_we),
    .pkt_ch(pkt_ch),
    .pkt_data(pkt_data),
    .osnr_all(osnr_all),
    .factor_all(factor_all),
    .block_good(block_good[0]),
    .block_dropped(block_dropped[0]),
    .busy(busy),
    .hist_req(cfg_hist_req),
    .hist_addr(cfg_hist_addr),
    .hist_gnt(cfg_hist_gnt),
    .hist_rdata(hist_rdata),
    .st_req(cfg_st_req),
    .st_addr(cfg_st_addr),
    .st_gnt(cfg_st_gnt),
    .st_rdata(st_rdata)
  );

  assign scan_out = '0;

endmodule
