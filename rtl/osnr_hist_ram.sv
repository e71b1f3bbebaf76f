module osnr_hist_ram (
  input  logic        clk,
  input  logic        rst,
  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic        est_req,
  input  logic [7:0]  est_addr,
  output logic        est_gnt,
  input  logic        cfg_req,
  input  logic [7:0]  cfg_addr,
  output logic        cfg_gnt,
  output logic [63:0] rd_data
);

  // block-end writes first, then the estimator, then indirect reads
  logic       ram_ce;
  logic [7:0] ram_addr;

  assign est_gnt = est_req && !wr_en;
  assign cfg_gnt = cfg_req && !wr_en && !est_req;
  assign ram_ce = !rst && (wr_en || est_req || cfg_req);

  always_comb begin
    if (wr_en) begin
      ram_addr = wr_addr;
    end else if (est_req) begin
      ram_addr = est_addr;
    end else begin
      ram_addr = cfg_addr;
    end
  end

  fakeram_256x64 u_ram (
    .rd_out(rd_data),
    .addr_in(ram_addr),
    .we_in(wr_en),
    .wd_in(wr_data),
    .clk(clk),
    .ce_in(ram_ce)
  );

endmodule
