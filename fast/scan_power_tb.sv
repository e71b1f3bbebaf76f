`timescale 1ns/1ps

module osnr_scan_power_tb;

  localparam int CHAINS = 8;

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

  int seed = 1;
  int load_cycles = 5000;
  int window_cycles = 4000;
  string pattern = "random";
  string dump_file = "";
  int unknown_cycles = 0;
  int toggles [CHAINS];
  logic [CHAINS-1:0] previous_out;

  // a checker pattern toggles every flip-flop on every shift, with
  // neighbouring chains in opposite phase
  function automatic logic [CHAINS-1:0] shift_bits(int cycle);
    if (pattern == "checker") begin
      return {(CHAINS / 2){2'b01}} ^ {CHAINS{cycle[0]}};
    end
    return CHAINS'($urandom());
  endfunction

  // the window must start on full chains: the flip-flops start unknown, so
  // scan_out is known only once a chain holds shifted bits alone
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("load=%d", load_cycles));
    void'($value$plusargs("window=%d", window_cycles));
    void'($value$plusargs("pattern=%s", pattern));
    void'($value$plusargs("vcd=%s", dump_file));
    void'($urandom(seed));
    if (pattern != "random" && pattern != "checker") begin
      $fatal(1, "unknown pattern %s", pattern);
    end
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
      toggles[chain] = 0;
    end

    for (int cycle = 0; cycle < load_cycles + window_cycles; cycle++) begin
      if (cycle == load_cycles) begin
        $display("window: %0d shift cycles from %0d ns to %0d ns", window_cycles, $time,
                 $time + 5 * window_cycles);
        previous_out = scan_out;
        // the dump opens with the window, so that it holds shifting alone
        if (dump_file != "") begin
          $dumpfile(dump_file);
          $dumpvars(0, dut);
        end
      end
      scan_in = shift_bits(cycle);
      @(posedge clk);
      @(negedge clk);
      if (cycle >= load_cycles) begin
        if ($isunknown(scan_out)) begin
          unknown_cycles++;
        end
        for (int chain = 0; chain < CHAINS; chain++) begin
          if (scan_out[chain] !== previous_out[chain]) begin
            toggles[chain]++;
          end
        end
        previous_out = scan_out;
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: scan_out %.3f toggles a shift", chain, real'(toggles[chain]) / window_cycles);
    end
    if (unknown_cycles > 0) begin
      $error("scan_out unknown in %0d of %0d shift cycles of the window", unknown_cycles, window_cycles);
      $display("FAIL osnr_scan_power_tb: pattern %s, seed %0d", pattern, seed);
      $fatal(1, "chains not loaded");
    end
    $display("PASS osnr_scan_power_tb: pattern %s, seed %0d, %0d load and %0d window cycles", pattern, seed,
             load_cycles, window_cycles);
    $finish;
  end

endmodule
