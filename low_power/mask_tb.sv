`timescale 1ns / 1ps

module mask_tb;

  import osnr_model_pkg::*;

  localparam logic [3:0] ID = 4'h5;
  localparam int UNMASKED = 11;
  localparam int MASKED = 25;
  localparam longint EDGE_LIMIT = 20000;

  logic clk = 0;
  logic rst_n = 0;
  logic pilot_valid = 0;
  logic pilot_block_start = 0;
  logic [39:0] pilot_i = '0;
  logic [39:0] pilot_q = '0;
  logic [7:0] pilot_ref = '0;
  logic nef_valid = 0;
  logic [5:0] nef_channel = '0;
  logic [15:0] nef_value = '0;
  logic [31:0] cfg_in_data = '0;
  logic cfg_in_valid = 0;
  logic cfg_in_start = 0;
  logic cfg_in_end = 0;
  logic [31:0] cfg_out_data;
  logic cfg_out_valid;
  logic cfg_out_start;
  logic cfg_out_end;
  logic [7:0] scan_out;

  osnr_monitor dut (
    .clk(clk),
    .rst_n(rst_n),
    .pilot_valid(pilot_valid),
    .pilot_block_start(pilot_block_start),
    .pilot_i(pilot_i),
    .pilot_q(pilot_q),
    .pilot_ref(pilot_ref),
    .nef_valid(nef_valid),
    .nef_channel(nef_channel),
    .nef_value(nef_value),
    .inst_id(ID),
    .cfg_in_data(cfg_in_data),
    .cfg_in_valid(cfg_in_valid),
    .cfg_in_start(cfg_in_start),
    .cfg_in_end(cfg_in_end),
    .cfg_out_data(cfg_out_data),
    .cfg_out_valid(cfg_out_valid),
    .cfg_out_start(cfg_out_start),
    .cfg_out_end(cfg_out_end),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  real period_ns = 0.853333;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  osnr_model model;
  longint edge_count = 1;
  int failures = 0;

  function automatic void check(bit condition, string text);
    if (!condition) begin
      failures++;
      $display("CHECK FAILED edge %0d: %s", edge_count, text);
    end
  endfunction

  // pilots: one QPSK pilot a lane and cycle, every channel with its own level
  bit pilots_on = 0;
  longint since_strobe = 0;
  int strobes = 0;

  function automatic int noisy(int amplitude, int spread);
    int value;
    value = amplitude + $signed($urandom_range(0, 2 * spread)) - spread;
    if (value > 511) value = 511;
    if (value < -512) value = -512;
    return value;
  endfunction

  // packet words wait here, one a cycle
  typedef struct {
    bit start;
    bit stop;
    logic [31:0] data;
  } word_t;

  word_t words[$];

  function automatic void send(logic [2:0] op, int address, logic [31:0] data[$]);
    word_t w;
    w.start = 1;
    w.stop = data.size() == 0;
    w.data = {ID, 1'b0, op, 8'(data.size()), 8'h00, 8'(address)};
    words.push_back(w);
    foreach (data[k]) begin
      w.start = 0;
      w.stop = k == data.size() - 1;
      w.data = data[k];
      words.push_back(w);
    end
  endfunction

  function automatic void write_register(int address, logic [31:0] value);
    logic [31:0] data[$];
    data.push_back(value);
    send(3'd1, address, data);
  endfunction

  function automatic void read_registers(int address, int count);
    logic [31:0] data[$];
    repeat (count) data.push_back(32'hDEAD_0000 | 32'(data.size()));
    send(3'd2, address, data);
  endfunction

  function automatic void write_mask(logic [NCH-1:0] bits);
    write_register(A_MASK0, bits[31:0]);
    write_register(A_MASK1, 32'(bits[NCH-1:32]));
  endfunction

  // one clock: compare what leaves at the coming edge, then drive it
  task automatic tick();
    bit valid;
    bit start;
    word_t w;
    int lane_channel;
    int level;
    int sign_i;
    int sign_q;
    logic [1:0] reference;

    @(negedge clk);
    model.observe(edge_count, cfg_out_valid, cfg_out_start, cfg_out_end, cfg_out_data);
    check(scan_out === 8'd0 || edge_count < 8, "scan_out not 0");

    valid = pilots_on;
    start = 0;
    if (pilots_on) begin
      if (since_strobe == 0 || since_strobe == FULL_BLOCK) begin
        start = 1;
        since_strobe = 0;
        strobes++;
      end
      for (int lane = 0; lane < 4; lane++) begin
        lane_channel = 4 * int'(since_strobe % NPL) + lane;
        level = 140 + 8 * lane_channel;
        reference = 2'($urandom_range(0, 3));
        sign_i = reference[0] ? -1 : 1;
        sign_q = reference[1] ? -1 : 1;
        pilot_i[10*lane +: 10] = 10'(noisy(sign_i * level, 12 + lane_channel));
        pilot_q[10*lane +: 10] = 10'(noisy(sign_q * level, 12 + lane_channel));
        pilot_ref[2*lane +: 2] = reference;
      end
      since_strobe++;
    end
    pilot_valid = valid;
    pilot_block_start = start;

    w.start = 0;
    w.stop = 0;
    w.data = '0;
    cfg_in_valid = words.size() > 0;
    if (words.size() > 0) w = words.pop_front();
    cfg_in_start = w.start;
    cfg_in_end = w.stop;
    cfg_in_data = w.data;

    model.step(edge_count, rst_n, pilot_valid, pilot_block_start, pilot_i, pilot_q, pilot_ref,
               nef_valid, nef_channel, nef_value, cfg_in_valid, cfg_in_start, cfg_in_end, cfg_in_data);
    edge_count++;
    if (edge_count > EDGE_LIMIT) begin
      $display("BENCH FAIL watchdog at edge %0d", edge_count);
      $finish;
    end
  endtask

  task automatic ticks(int count);
    repeat (count) tick();
  endtask

  task automatic drain();
    while (words.size() > 0) tick();
    ticks(8);
  endtask

  task automatic until_strobe(int count);
    while (strobes < count) tick();
  endtask

  // results are read once the pass of the block before has written them
  task automatic read_results();
    int exact;
    while (model.pass_waiting || model.now < model.pass_end) tick();
    exact = model.reads_exact;
    read_registers(A_OSNR, NCH);
    drain();
    check(model.reads_exact - exact == NCH, $sformatf("%0d of %0d results read exactly", model.reads_exact - exact,
                                                       NCH));
  endtask

  // mask changes must stay clear of the pass and of the next strobe
  task automatic change_mask(logic [NCH-1:0] bits);
    write_mask(bits);
    drain();
    ticks(24);
    check(since_strobe < FULL_BLOCK - 8, "mask change too close to the next strobe");
    check(!model.pass_waiting && model.now > model.pass_end, "mask change inside a pass");
  endtask

  logic [NCH-1:0] all_on;

  initial begin
    int first_pass;
    model = new("dut", ID);
    all_on = '1;
    $display("test mask channels %0d period %0.6f ns", NCH, period_ns);

    rst_n = 0;
    ticks(6);
    rst_n = 1;
    ticks(8);

    // channel 11 starts masked
    write_mask(all_on & ~(NCH'(1) << UNMASKED));
    write_register(A_CTRL, 32'd1);
    drain();
    ticks(8);
    pilots_on = 1;

    // block 1 gives every result but channel 11
    until_strobe(2);
    read_results();
    check(model.passes == 1 && model.pass_ok[MASKED] && !model.pass_ok[UNMASKED], "first pass channels");

    // block 2: channel 25 masked and unmasked again alone in its lane, then channel 11 unmasked alone
    change_mask(all_on & ~(NCH'(1) << UNMASKED) & ~(NCH'(1) << MASKED));
    change_mask(all_on & ~(NCH'(1) << UNMASKED));
    change_mask(all_on);
    read_registers(A_MASK0, 2);
    drain();

    // block 2 closes without either channel, block 3 with both
    until_strobe(3);
    read_results();
    first_pass = model.passes;
    check(!model.pass_ok[MASKED] && !model.pass_ok[UNMASKED], "second pass left both channels out");
    until_strobe(4);
    read_results();
    check(model.passes == first_pass + 1 && model.pass_ok[MASKED] && model.pass_ok[UNMASKED],
          "third pass took both channels");
    check(model.osnr[UNMASKED].cur != 0, "channel 11 has no result");
    until_strobe(5);
    read_results();

    pilots_on = 0;
    drain();
    check(model.words_waiting() == 0, "packet words never came out");
    $display("reads %0d exact, %0d either of two, %0d unchecked; %0d passes; %0d cycles", model.reads_exact,
             model.reads_loose, model.reads_unchecked, model.passes, edge_count);
    if (model.errors == 0 && failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d model mismatches, %0d check failures", model.errors, failures);
    $finish;
  end

endmodule
