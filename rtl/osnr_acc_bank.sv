module osnr_acc_bank
  import osnr_pkg::*;
#(
  /* verilator lint_off UNUSEDPARAM */
  parameter int LANE = 0
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,
  input  logic                     enable,
  input  logic        [CPL-1:0]    chan_mask,
  input  logic                     pv_valid,
  input  logic                     pv_first,
  input  logic        [POS_W-1:0]  pv_pos,
  input  logic signed [11:0]       pv_c,
  input  logic        [19:0]       pv_p,
  input  logic signed [21:0]       pv_u,
  output logic                     hw_en,
  output logic        [7:0]        hw_addr,
  output logic        [63:0]       hw_data,
  output logic                     block_good,
  output logic                     block_dropped,
  output logic                     pending_any,
  output logic        [SLOT_W-1:0] est_slot,
  output logic        [CPL-1:0]    est_ok
);

  localparam int SUM_W = SUMC_W + SUMP_W + SUMU_W;
  localparam int GATE_SPLIT = SUM_W / 2;

  // enable and mask delayed to meet the pilots that the lane took with them
  localparam int DELAY = LANE_DEPTH + 1;

  logic [DELAY-1:0] enable_line;
  logic [CPL-1:0]   mask_line [DELAY];
  logic             enable_now;
  logic [CPL-1:0]   mask_now;

  always_ff @(posedge clk) begin
    if (rst) begin
      enable_line <= '0;
    end else begin
      enable_line <= {enable_line[DELAY-2:0], enable};
    end
  end

  always_ff @(posedge clk) begin
    mask_line[0] <= chan_mask;
    for (int k = 1; k < DELAY; k++) begin
      mask_line[k] <= mask_line[k - 1];
    end
  end

  assign enable_now = enable_line[DELAY-1];
  assign mask_now = mask_line[DELAY-1];

  // framing
  logic                block_open;
  logic [VCOUNT_W-1:0] valid_count;
  logic [CPL-1:0]      pending;
  logic [CPL-1:0]      mask_held;
  logic [SLOT_W-1:0]   slot;
  logic [7:0]          slot_base;
  logic [7:0]          est_base;

  logic strobe;
  logic close_complete;
  logic close_dropped;
  logic load;
  logic write;
  logic [7:0] write_base;

  assign strobe = pv_valid && pv_first;
  assign close_complete = strobe && block_open && (valid_count == VCOUNT_W'(BLOCK_CYCLES));
  assign close_dropped = strobe && block_open && (valid_count != VCOUNT_W'(BLOCK_CYCLES));
  assign load = pv_first || (valid_count < VCOUNT_W'(CPL));
  assign write = pv_valid && load && (pending[pv_pos] || close_complete);
  assign write_base = close_complete ? slot_base : est_base;

  always_ff @(posedge clk) begin
    if (rst || !enable_now) begin
      block_open <= 1'b0;
    end else if (strobe) begin
      block_open <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || !enable_now) begin
      valid_count <= '0;
    end else if (strobe) begin
      valid_count <= VCOUNT_W'(1);
    end else if (pv_valid && (valid_count != '1)) begin
      valid_count <= valid_count + 1'b1;
    end
  end

  // the strobe pilot is position 0, so its own pending bit is never set
  always_ff @(posedge clk) begin
    if (rst || !enable_now) begin
      pending <= '0;
    end else if (close_complete) begin
      pending <= {{(CPL - 1){1'b1}}, 1'b0};
    end else if (write) begin
      pending[pv_pos] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (strobe) begin
      mask_held <= mask_now;
    end else begin
      mask_held <= mask_held & mask_now;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot <= '0;
      slot_base <= '0;
      est_slot <= '0;
      est_base <= '0;
      est_ok <= '0;
    end else if (close_complete) begin
      est_slot <= slot;
      est_base <= slot_base;
      est_ok <= mask_held & mask_now;
      if (slot == SLOT_W'(SLOTS - 1)) begin
        slot <= '0;
        slot_base <= '0;
      end else begin
        slot <= slot + 1'b1;
        slot_base <= slot_base + 8'(CPL);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      block_good <= 1'b0;
      block_dropped <= 1'b0;
    end else begin
      block_good <= close_complete;
      block_dropped <= close_dropped;
    end
  end

  // stage a: select the old sums
  logic [SUM_W-1:0] sums [CPL];
  logic [SUM_W-1:0] old_sum;
  logic             a_valid;
  logic             a_load;
  logic             a_write;
  logic [POS_W-1:0] a_pos;
  logic [7:0]       a_addr;
  logic signed [11:0] a_c;
  logic [19:0]        a_p;
  logic signed [21:0] a_u;

  always_ff @(posedge clk) begin
    if (rst) begin
      a_valid <= 1'b0;
      a_write <= 1'b0;
    end else begin
      a_valid <= pv_valid;
      a_write <= write;
    end
  end

  always_ff @(posedge clk) begin
    old_sum <= sums[pv_pos];
    a_load <= load;
    a_pos <= pv_pos;
    a_addr <= write_base + 8'(pv_pos);
    a_c <= pv_c;
    a_p <= pv_p;
    a_u <= pv_u;
  end

  // history word from the old sums
  logic signed [SUMC_W-1:0] old_c;
  logic        [SUMP_W-1:0] old_p;
  logic signed [SUMU_W-1:0] old_u;

  assign old_c = old_sum[SUMC_W-1:0];
  assign old_p = old_sum[SUMC_W+:SUMP_W];
  assign old_u = old_sum[SUMC_W+SUMP_W+:SUMU_W];

  assign hw_en = a_write;
  assign hw_addr = a_addr;
  assign hw_data = {old_u[SUMU_W-1:8], old_p[SUMP_W-1:6], old_c};

  assign pending_any = (|pending) || a_write;

  // stage b: add and write back
  logic signed [SUMC_W-1:0] new_c;
  logic        [SUMP_W-1:0] new_p;
  logic signed [SUMU_W-1:0] new_u;
  logic        [SUM_W-1:0]  new_sum;

  always_comb begin
    if (rst) begin
      new_c = '0;
      new_p = '0;
      new_u = '0;
    end else if (a_load) begin
      new_c = SUMC_W'(a_c);
      new_p = SUMP_W'(a_p);
      new_u = SUMU_W'(a_u);
    end else begin
      new_c = old_c + SUMC_W'(a_c);
      new_p = old_p + SUMP_W'(a_p);
      new_u = old_u + SUMU_W'(a_u);
    end
  end

  assign new_sum = {new_u, new_p, new_c};

  // two gated groups per channel, opened by reset as well
  for (genvar k = 0; k < CPL; k++) begin : g_chan
    logic write_back;
    logic gclk_low;
    logic gclk_high;

    assign write_back = (a_valid && (a_pos == POS_W'(k))) || rst;

    osnr_clock_gate u_cg_low (
      .clk(clk),
      .enable(write_back),
      .test_enable(scan_en),
      .gclk(gclk_low)
    );

    osnr_clock_gate u_cg_high (
      .clk(clk),
      .enable(write_back),
      .test_enable(scan_en),
      .gclk(gclk_high)
    );

    logic [GATE_SPLIT-1:0]       sum_low;
    logic [SUM_W-1:GATE_SPLIT]   sum_high;

    always_ff @(posedge gclk_low) begin
      sum_low <= new_sum[GATE_SPLIT-1:0];
    end

    always_ff @(posedge gclk_high) begin
      sum_high <= new_sum[SUM_W-1:GATE_SPLIT];
    end

    assign sums[k] = {sum_high, sum_low};
  end

endmodule
