`timescale 1ns/1ps

module osnr_scan_tb;

  localparam int CHAINS = 8;
  localparam int MAX_LENGTH = 4096;
  localparam int COMPARED = 512;
  localparam int CYCLES = MAX_LENGTH + COMPARED;

  logic        clk = 1'b0;
  logic        rst_n;
  logic        pilot_valid;
  logic        pilot_block_start;
  logic [39:0] pilot_i;
  logic [39:0] pilot_q;
  logic [7:0]  pilot_ref;
  logic        nef_valid;
  logic [5:0]  nef_channel;
  logic [15:0] nef_value;
  logic [3:0]  inst_id;
  logic [31:0] cfg_in_data;
  logic        cfg_in_valid;
  logic        cfg_in_start;
  logic        cfg_in_end;
  logic [31:0] cfg_out_data;
  logic        cfg_out_valid;
  logic        cfg_out_start;
  logic        cfg_out_end;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  osnr_monitor dut (.*);

  // shift clock at 200 MHz
  always #2.5 clk = ~clk;

  logic [CHAINS-1:0] shifted [CYCLES];
  int length [CHAINS];
  bit inverting [CHAINS];
  int errors [CHAINS];
  int seed = 1;

  // the flip-flops start unknown, so the first known bit at a scan output
  // is the first bit shifted in, after as many edges as the chain is long
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    rst_n = 1'b1;
    pilot_valid = 1'b0;
    pilot_block_start = 1'b0;
    pilot_i = '0;
    pilot_q = '0;
    pilot_ref = '0;
    nef_valid = 1'b0;
    nef_channel = '0;
    nef_value = '0;
    inst_id = '0;
    cfg_in_data = '0;
    cfg_in_valid = 1'b0;
    cfg_in_start = 1'b0;
    cfg_in_end = 1'b0;
    scan_en = 1'b1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = -1;
      errors[chain] = 0;
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      shifted[cycle] = CHAINS'($urandom());
      scan_in = shifted[cycle];
      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int edges;
        edges = cycle + 1;
        if (length[chain] < 0 && !$isunknown(scan_out[chain])) begin
          length[chain] = edges;
          inverting[chain] = scan_out[chain] !== shifted[0][chain];
        end else if (length[chain] >= 0) begin
          if (scan_out[chain] !== (shifted[edges - length[chain]][chain] ^ inverting[chain])) begin
            errors[chain]++;
          end
        end
      end
    end

    begin
      int broken;
      broken = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        int compared;
        compared = length[chain] < 0 ? 0 : CYCLES - length[chain];
        if (length[chain] < 0 || errors[chain] > 0 || compared < COMPARED) begin
          broken++;
          $error("chain %0d broken: %s, %0d of %0d bits wrong", chain,
                 length[chain] < 0 ? "scan_out never known" : $sformatf("first bit after %0d edges", length[chain]),
                 errors[chain], compared);
        end else begin
          $display("chain %0d: %0d flip-flops, %s, %0d bits shifted through", chain, length[chain],
                   inverting[chain] ? "inverting" : "not inverting", compared);
        end
      end
      $display("%s osnr_scan_tb: %0d of %0d chains broken, seed %0d", broken ? "FAIL" : "PASS", broken, CHAINS, seed);
      if (broken) begin
        $fatal(1, "scan shift failed");
      end
    end
    $finish;
  end

endmodule
