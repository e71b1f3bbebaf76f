`timescale 1ns/1ps

module osnr_reset_tb;
  import osnr_pkg::*;

  localparam logic [3:0] ID = 4'h9;
  localparam int READ_COUNT = 128;
  localparam int MAX_REPORTS = 12;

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

  always #5 clk = ~clk;

  int errors = 0;
  int seed = 1;

  task automatic fail(input string message);
    errors++;
    if (errors <= MAX_REPORTS) begin
      $error("%0t: %s", $time, message);
    end
  endtask

  // edges counted from the start, and the first edge at which the reset holds
  int edge_count = 0;
  int hold_edge = -1;
  bit in_reset = 1'b0;
  bit zero_window = 1'b0;
  bit known_window = 1'b0;

  always @(posedge clk) begin
    edge_count++;
    if (rst_n === 1'b0 && !in_reset) begin
      in_reset = 1'b1;
      hold_edge = edge_count + 3;
      known_window = 1'b0;
    end else if (rst_n === 1'b1) begin
      in_reset = 1'b0;
    end
  end

  // outputs are sampled half a cycle after each edge
  typedef struct {
    logic [31:0] data;
    logic        start;
    logic        stop;
  } word_t;
  word_t words[$];

  always @(negedge clk) begin
    if (hold_edge >= 0 && edge_count >= hold_edge && in_reset) begin
      zero_window = 1'b1;
      known_window = 1'b1;
    end
    if (known_window) begin
      if ($isunknown({cfg_out_valid, cfg_out_start, cfg_out_end})) begin
        fail($sformatf("control outputs unknown: valid %b start %b end %b", cfg_out_valid, cfg_out_start, cfg_out_end));
      end else if (!cfg_out_valid && {cfg_out_data, cfg_out_start, cfg_out_end} !== 34'd0) begin
        fail($sformatf("gap not all zeros: data %h start %b end %b", cfg_out_data, cfg_out_start, cfg_out_end));
      end
    end
    if (zero_window && cfg_out_valid === 1'b1 && !in_reset) begin
      zero_window = 1'b0;
    end
    if (zero_window && {cfg_out_valid, cfg_out_start, cfg_out_end} !== 3'b000) begin
      fail($sformatf("packet outputs not idle after the reset: valid %b start %b end %b", cfg_out_valid, cfg_out_start, cfg_out_end));
    end
    if (cfg_out_valid === 1'b1) begin
      words.push_back('{cfg_out_data, cfg_out_start, cfg_out_end});
    end
  end

  // stimulus, applied at the falling edge
  function automatic logic [31:0] random_word();
    return $urandom();
  endfunction

  task automatic inputs_unknown();
    pilot_valid = 1'bx;
    pilot_block_start = 1'bx;
    pilot_i = 'x;
    pilot_q = 'x;
    pilot_ref = 'x;
    nef_valid = 1'bx;
    nef_channel = 'x;
    nef_value = 'x;
    cfg_in_data = 'x;
    cfg_in_valid = 1'bx;
    cfg_in_start = 1'bx;
    cfg_in_end = 1'bx;
    scan_in = 'x;
  endtask

  // known valids, and data left unknown where its valid is low
  task automatic inputs_idle();
    pilot_valid = $urandom_range(1);
    pilot_block_start = pilot_valid ? 1'b0 : 1'bx;
    pilot_i = pilot_valid ? {random_word(), 8'(random_word())} : 'x;
    pilot_q = pilot_valid ? {random_word(), 8'(random_word())} : 'x;
    pilot_ref = pilot_valid ? 8'(random_word()) : 'x;
    nef_valid = 1'b0;
    nef_channel = 'x;
    nef_value = 'x;
    cfg_in_valid = 1'b0;
    cfg_in_data = 'x;
    cfg_in_start = 1'bx;
    cfg_in_end = 1'bx;
    scan_in = 'x;
  endtask

  task automatic inputs_random();
    pilot_valid = $urandom_range(1);
    pilot_block_start = $urandom_range(1);
    pilot_i = {random_word(), 8'(random_word())};
    pilot_q = {random_word(), 8'(random_word())};
    pilot_ref = 8'(random_word());
    nef_valid = $urandom_range(1);
    nef_channel = 6'(random_word());
    nef_value = 16'(random_word());
    cfg_in_data = random_word();
    cfg_in_valid = $urandom_range(1);
    cfg_in_start = $urandom_range(1);
    cfg_in_end = $urandom_range(1);
    scan_in = 8'(random_word());
  endtask

  task automatic send_word(input logic [31:0] data, input logic start, input logic stop);
    inputs_idle();
    cfg_in_valid = 1'b1;
    cfg_in_data = data;
    cfg_in_start = start;
    cfg_in_end = stop;
    @(negedge clk);
  endtask

  // a read of READ_COUNT registers from address
  task automatic send_read(input logic [7:0] address);
    logic [31:0] header;
    header = {ID, 1'b0, 3'd2, 8'(READ_COUNT), 8'(random_word()), address};
    send_word(header, 1'b1, 1'b0);
    for (int k = 0; k < READ_COUNT; k++) begin
      send_word(random_word(), 1'b0, k == READ_COUNT - 1);
    end
  endtask

  // reset value of a register, or x where the interface leaves it to the state
  function automatic logic [31:0] reset_value(input logic [7:0] address);
    logic [31:0] mask0;
    logic [31:0] mask1;
    mask0 = '0;
    mask1 = '0;
    for (int ch = 0; ch < CHANNELS; ch++) begin
      if (ch < 32) begin
        mask0[ch] = 1'b1;
      end else begin
        mask1[ch-32] = 1'b1;
      end
    end
    if (address >= 8'h40 && address < 8'h40 + CHANNELS) begin
      return 32'h0000_4000;
    end
    if (address >= 8'h80 && address < 8'h80 + CHANNELS) begin
      return 32'd0;
    end
    case (address)
      8'h00:   return 32'd0;
      8'h01:   return 32'h0000_1000;
      8'h02:   return mask0;
      8'h03:   return mask1;
      8'h04:   return 32'd0;
      8'h05:   return {16'd0, 8'(CHANNELS), 4'd0, ID};
      8'h08:   return 32'd0;
      8'h09:   return 32'd0;
      8'h0A:   return 32'd0;
      default: return 32'd0;
    endcase
  endfunction

  // the two read packets that follow each reset, as they leave the east edge
  task automatic check_reads(input string round);
    int index;
    index = 0;
    if (words.size() != 2 * (READ_COUNT + 1)) begin
      fail($sformatf("%s: %0d words came out, %0d expected", round, words.size(), 2 * (READ_COUNT + 1)));
    end
    for (int packet = 0; packet < 2 && index < words.size(); packet++) begin
      logic [7:0] base;
      word_t header;
      base = packet ? 8'h80 : 8'h00;
      header = words[index++];
      if ($isunknown(header.data) || !header.start || header.data[27] !== 1'b1 || header.data[7:0] !== base) begin
        fail($sformatf("%s: header %h start %b not answered for address %h", round, header.data, header.start, base));
      end
      for (int k = 0; k < READ_COUNT && index < words.size(); k++) begin
        word_t word;
        logic [7:0] address;
        word = words[index++];
        address = base + 8'(k);
        if ($isunknown(word.data)) begin
          fail($sformatf("%s: register %h reads %h after reset", round, address, word.data));
        end else if (word.data !== reset_value(address)) begin
          fail($sformatf("%s: register %h reads %h after reset, %h expected", round, address, word.data, reset_value(address)));
        end
        if (word.start !== 1'b0 || word.stop !== (k == READ_COUNT - 1)) begin
          fail($sformatf("%s: word %0d of the read at %h has start %b end %b", round, k, base, word.start, word.stop));
        end
      end
    end
    words.delete();
  endtask

  // reset with unknown inputs, then the two reads from the first accepted edge
  task automatic reset_and_read(input string round, input int low_cycles);
    rst_n = 1'b0;
    inputs_unknown();
    for (int cycle = 0; cycle < low_cycles; cycle++) begin
      @(negedge clk);
      if (cycle >= low_cycles / 2) begin
        inputs_random();
      end
    end
    if (!zero_window) begin
      fail($sformatf("%s: the reset did not hold within %0d cycles", round, low_cycles));
    end
    words.delete();
    rst_n = 1'b1;
    inputs_unknown();
    repeat (3) @(negedge clk);
    send_read(8'h00);
    send_read(8'h80);
    repeat (8) begin
      inputs_idle();
      @(negedge clk);
    end
    check_reads(round);
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    scan_en = 1'b0;
    inst_id = ID;
    rst_n = 1'b0;
    inputs_unknown();

    reset_and_read("reset from power-up", 8);

    // traffic for another instance and pilots, then a reset in the middle of it
    for (int k = 0; k < 40; k++) begin
      send_word({ID + 4'd1, 1'b0, 3'd2, 8'd60, 8'd0, 8'h80} ^ (k == 0 ? 32'd0 : random_word()), k == 0, 1'b0);
    end
    @(negedge clk);
    reset_and_read("reset in traffic", 6);

    $display("%s osnr_reset_tb: %0d errors, seed %0d, control outputs known from the reset on and %0d registers read after each of 2 resets",
             errors ? "FAIL" : "PASS", errors, seed, 2 * READ_COUNT);
    if (errors) begin
      $fatal(1, "reset check failed");
    end
    $finish;
  end

  initial begin
    #200000;
    $fatal(1, "FAIL osnr_reset_tb: time-out");
  end

endmodule
