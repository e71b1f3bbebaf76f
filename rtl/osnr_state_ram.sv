module osnr_state_ram (
  input  logic        clk,
  input  logic        rst,
  input  logic        est_req,
  input  logic        est_we,
  input  logic [6:0]  est_addr,
  input  logic [63:0] est_wdata,
  output logic        est_gnt,
  input  logic        cfg_req,
  input  logic [6:0]  cfg_addr,
  output logic        cfg_gnt,
  output logic [63:0] rd_data
);

  // the estimator first, then indirect reads
  logic       ram_ce;
  logic       ram_we;
  logic [6:0] ram_addr;

  assign est_gnt = est_req;
  assign cfg_gnt = cfg_req && !est_req;
  assign ram_ce = !rst && (est_req || cfg_req);
  assign ram_we = est_req && est_we;
  assign ram_addr = est_req ? est_addr : cfg_addr;

  fakeram7_128x64 u_ram (
    .rd_out(rd_data),
    .addr_in(ram_addr),
    .we_in(ram_we),
    .wd_in(est_wdata),
    .clk(clk),
    .ce_in(ram_ce)
  );

endmodule
