`timescale 1ns / 1ps

module osnr_tb;

  import osnr_model_pkg::*;

  localparam int LANE_COUNT = 4;
  localparam logic [3:0] OWN_ID = 4'h9;

  // pilot signal modes
  localparam int SIG_QPSK = 0;
  localparam int SIG_PATTERN = 1;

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
  logic [3:0] inst_id = OWN_ID;
  logic [31:0] cfg_in_data = '0;
  logic cfg_in_valid = 0;
  logic cfg_in_start = 0;
  logic cfg_in_end = 0;
  logic [31:0] cfg_out_data;
  logic cfg_out_valid;
  logic cfg_out_start;
  logic cfg_out_end;
  logic scan_en = 0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  osnr_monitor dut (.*);

  // clock
  real period_ns = 0.984615;
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  osnr_model model;
  string test_name = "workload";
  int seed = 1;
  int bench_errors = 0;
  longint edge_n = 1;
  longint edge_limit = 400000;

  // pilot generator
  bit gen_on = 0;
  int gen_valid_pct = 100;
  longint gen_since = 0;
  longint gen_len = 0;
  longint default_len = FULL_BLOCK;
  longint len_q[$];
  int gen_pos = 0;
  int strobes = 0;
  longint pilots_sent = 0;
  bit gen_garbage = 1;
  int sig_mode[NCH];
  real sig_amp[NCH];
  real sig_cos[NCH];
  real sig_sin[NCH];
  real sig_sigma[NCH];
  int sig_twin[NCH];
  int pat_i[NCH];
  int pat_q0[NCH];
  int pat_q1[NCH];
  int pat_n[NCH];
  int pat_ref0[NCH];
  int pat_ref1[NCH];
  int ch_index[NCH];
  real lane_ni[LANE_COUNT];
  real lane_nq[LANE_COUNT];
  int lane_ref[LANE_COUNT];
  real step_scale[NCH];
  bit step_armed = 0;
  bit auto_check = 0;
  bit auto_history = 0;
  int checked_passes = 0;
  int deadline_reads = 0;

  // packet and side-bus queues, one entry a cycle
  typedef struct {
    bit valid;
    bit start;
    bit stop;
    logic [31:0] data;
  } pkt_t;
  typedef struct {
    bit valid;
    logic [5:0] channel;
    logic [15:0] value;
  } nef_t;
  pkt_t pkt_q[$];
  pkt_t between_q[$];
  nef_t nef_between_q[$];
  bit to_between = 0;
  nef_t nef_q[$];
  bit pkt_garbage = 0;
  bit nef_garbage = 1;
  bit rst_drive = 0;
  int expect_complete = 0;
  int expect_dropped = 0;

  function automatic void error(string msg);
    bench_errors++;
    if (bench_errors <= 40) $display("CHECK FAILED edge %0d: %s", edge_n, msg);
  endfunction

  // signal generation

  function automatic real gauss();
    real sum;
    sum = 0.0;
    for (int n = 0; n < 4; n++) sum += real'($urandom) / 4294967296.0;
    return (sum - 2.0) * 1.7320508;
  endfunction

  function automatic int clamp10(real value);
    int v;
    v = int'(value);
    if (v > 511) v = 511;
    if (v < -512) v = -512;
    return v;
  endfunction

  function automatic void set_qpsk(int ch, real amp, real degrees, real sigma);
    sig_mode[ch] = SIG_QPSK;
    sig_amp[ch] = amp;
    sig_cos[ch] = $cos(degrees * 3.14159265358979 / 180.0);
    sig_sin[ch] = $sin(degrees * 3.14159265358979 / 180.0);
    sig_sigma[ch] = sigma;
    sig_twin[ch] = -1;
  endfunction

  function automatic void set_pattern(int ch, int i, int q0, int q1, int n, int ref0, int ref1);
    sig_mode[ch] = SIG_PATTERN;
    pat_i[ch] = i;
    pat_q0[ch] = q0;
    pat_q1[ch] = q1;
    pat_n[ch] = n;
    pat_ref0[ch] = ref0;
    pat_ref1[ch] = ref1;
  endfunction

  logic [15:0] pattern_table[64];

  function automatic void load_patterns(int run);
    foreach (pattern_table[k]) pattern_table[k] = '0;
    $readmemh("tests/cases/patterns.hex", pattern_table);
    for (int row = 0; row < 8; row++)
      if (pattern_table[8 * row] == 16'(run))
        set_pattern(int'(pattern_table[8 * row + 1]), int'($signed(pattern_table[8 * row + 2])),
                    int'($signed(pattern_table[8 * row + 3])), int'($signed(pattern_table[8 * row + 4])),
                    int'(pattern_table[8 * row + 5]), int'(pattern_table[8 * row + 6]),
                    int'(pattern_table[8 * row + 7]));
  endfunction

  // amplitude 256 and noise for an SNR in dB per polarization component
  function automatic void set_snr(int ch, real snr_db, real degrees);
    real sigma;
    sigma = 256.0 / $pow(10.0, snr_db / 20.0);
    set_qpsk(ch, 256.0, degrees, sigma);
  endfunction

  function automatic void random_channels(real low_db, real high_db, real max_degrees);
    real snr;
    real phase;
    for (int ch = 0; ch < NCH; ch++) begin
      snr = low_db + (high_db - low_db) * real'($urandom_range(0, 1000)) / 1000.0;
      phase = max_degrees * (real'($urandom_range(0, 2000)) / 1000.0 - 1.0);
      set_snr(ch, snr, phase);
      sig_amp[ch] = 120.0 + real'($urandom_range(0, 200));
      sig_sigma[ch] = sig_amp[ch] / $pow(10.0, snr / 20.0);
    end
  endfunction

  function automatic void make_pilot(int ch, int lane, output int i, output int q, output int ref_bits);
    real si;
    real sq;
    real re;
    real im;
    int n;
    n = ch_index[ch];
    if (sig_mode[ch] == SIG_PATTERN) begin
      i = pat_i[ch];
      q = n < pat_n[ch] ? pat_q1[ch] : pat_q0[ch];
      ref_bits = n % 2 == 0 ? pat_ref0[ch] : pat_ref1[ch];
    end else begin
      ref_bits = lane_ref[lane];
      if (sig_twin[ch] >= 0) ref_bits = lane_ref[sig_twin[ch] % 4];
      si = ref_bits[0] ? -1.0 : 1.0;
      sq = ref_bits[1] ? -1.0 : 1.0;
      re = sig_amp[ch] * (si * sig_cos[ch] - sq * sig_sin[ch]);
      im = sig_amp[ch] * (si * sig_sin[ch] + sq * sig_cos[ch]);
      if (sig_twin[ch] >= 0) begin
        re += sig_sigma[ch] * lane_ni[sig_twin[ch] % 4];
        im += sig_sigma[ch] * lane_nq[sig_twin[ch] % 4];
      end else begin
        re += sig_sigma[ch] * lane_ni[lane];
        im += sig_sigma[ch] * lane_nq[lane];
      end
      i = clamp10(re);
      q = clamp10(im);
    end
    ch_index[ch] = n + 1;
  endfunction

  function automatic void pilot_inputs(output bit v, output bit s, output logic [39:0] pi,
                                       output logic [39:0] pq, output logic [7:0] pr);
    int i;
    int q;
    int r;
    int ch;
    pi = gen_garbage ? {$urandom, $urandom} : '0;
    pq = gen_garbage ? {$urandom, $urandom} : '0;
    pr = gen_garbage ? 8'($urandom) : '0;
    v = 0;
    s = gen_garbage ? 1'($urandom) : 0;
    if (!gen_on) return;
    if (gen_valid_pct < 100 && $urandom_range(0, 99) >= gen_valid_pct) return;
    v = 1;
    if (gen_len > 0 && gen_since >= gen_len) begin
      s = 1;
      gen_pos = 0;
      gen_since = 1;
      strobes++;
      gen_len = len_q.size() > 0 ? len_q.pop_front() : default_len;
      foreach (ch_index[c]) ch_index[c] = 0;
      if (step_armed) begin
        foreach (sig_amp[c]) sig_amp[c] *= step_scale[c];
        step_armed = 0;
      end
    end else begin
      s = 0;
      gen_pos = (gen_pos + 1) % NPL;
      gen_since++;
    end
    for (int l = 0; l < LANE_COUNT; l++) begin
      lane_ni[l] = gauss();
      lane_nq[l] = gauss();
      lane_ref[l] = $urandom_range(0, 3);
    end
    for (int l = 0; l < LANE_COUNT; l++) begin
      ch = 4 * gen_pos + l;
      make_pilot(ch, l, i, q, r);
      pi[10*l +: 10] = 10'(i);
      pq[10*l +: 10] = 10'(q);
      pr[2*l +: 2] = 2'(r);
    end
    pilots_sent += LANE_COUNT;
  endfunction

  // one cycle: check what the neighbour samples at the coming edge, then drive it

  event cycle_done;

  always @(negedge clk) begin : drive
    bit v;
    bit s;
    logic [39:0] pi;
    logic [39:0] pq;
    logic [7:0] pr;
    pkt_t p;
    nef_t n;
    if (auto_check && model.passes > checked_passes && !model.pass_waiting && edge_n > model.pass_end) begin
      checked_passes = model.passes;
      while (between_q.size() > 0) pkt_q.push_back(between_q.pop_front());
      while (nef_between_q.size() > 0) nef_q.push_back(nef_between_q.pop_front());
      read_regs(A_OSNR, NCH);
      if (auto_history)
        for (int l = 0; l < 4; l++)
          for (int k = 0; k < NPL; k++) check_word(l, model.pass_slot * NPL + k);
    end
    // the last channel of a pass, read at the first edge the specification promises it
    if (auto_check && model.pass_running && edge_n == model.pass_end - 2 && model.pass_channels > 0 &&
        pkt_q.size() == 0) begin
      int last;
      last = 0;
      for (int ch = 0; ch < NCH; ch++)
        if (model.pass_ok[ch]) last = ch;
      read_regs(A_OSNR + last, 1);
      deadline_reads++;
    end
    model.observe(edge_n, cfg_out_valid, cfg_out_start, cfg_out_end, cfg_out_data);
    if (model.reset_seen && edge_n > 8 && scan_out !== 8'd0) error("scan_out is not 0");
    pilot_inputs(v, s, pi, pq, pr);
    p.valid = 0;
    p.start = pkt_garbage ? 1'($urandom) : 0;
    p.stop = pkt_garbage ? 1'($urandom) : 0;
    p.data = pkt_garbage ? $urandom : 0;
    if (pkt_q.size() > 0) p = pkt_q.pop_front();
    n.valid = 0;
    n.channel = nef_garbage ? 6'($urandom) : 0;
    n.value = nef_garbage ? 16'($urandom) : 0;
    if (nef_q.size() > 0) n = nef_q.pop_front();
    rst_n = rst_drive;
    pilot_valid = v;
    pilot_block_start = s;
    pilot_i = pi;
    pilot_q = pq;
    pilot_ref = pr;
    nef_valid = n.valid;
    nef_channel = n.channel;
    nef_value = n.value;
    cfg_in_valid = p.valid;
    cfg_in_start = p.start;
    cfg_in_end = p.stop;
    cfg_in_data = p.data;
    model.step(edge_n, rst_drive, v, s, pi, pq, pr, n.valid, n.channel, n.value, p.valid, p.start, p.stop,
               p.data);
    edge_n++;
    if (edge_n > edge_limit) begin
      $display("BENCH FAIL watchdog: run passed %0d cycles", edge_limit);
      $finish;
    end
    -> cycle_done;
  end

  task automatic cycle();
    @(cycle_done);
  endtask

  task automatic cycles(longint n);
    repeat (n) cycle();
  endtask

  // reset for some cycles, then up to the first accepted edge
  task automatic reset_dut(int low_cycles);
    rst_drive = 0;
    cycles(low_cycles);
    rst_drive = 1;
    cycles(3);
  endtask

  // packets

  function automatic logic [31:0] header(logic [3:0] id, logic [2:0] op, int count, int address);
    logic [31:0] h;
    h = {id, 1'b0, op, 8'(count), 8'($urandom), 8'(address)};
    return h;
  endfunction

  function automatic void put(bit valid, bit start, bit stop, logic [31:0] data);
    pkt_t p;
    p.valid = valid;
    p.start = start;
    p.stop = stop;
    p.data = data;
    if (to_between) between_q.push_back(p);
    else pkt_q.push_back(p);
  endfunction

  function automatic void put_gap(int n);
    repeat (n) put(0, 0, 0, 0);
  endfunction

  function automatic void packet(logic [31:0] head, logic [31:0] words[$]);
    put(1, 1, words.size() == 0, head);
    foreach (words[k]) put(1, 0, k == words.size() - 1, words[k]);
  endfunction

  function automatic void write_regs(int address, logic [31:0] words[$]);
    packet(header(OWN_ID, 1, words.size(), address), words);
  endfunction

  function automatic void write_reg(int address, logic [31:0] value);
    logic [31:0] words[$];
    words.push_back(value);
    write_regs(address, words);
  endfunction

  function automatic void read_regs(int address, int count);
    logic [31:0] words[$];
    repeat (count) words.push_back($urandom);
    packet(header(OWN_ID, 2, count, address), words);
  endfunction

  function automatic void side(bit valid, int channel, logic [15:0] value);
    nef_t n;
    n.valid = valid;
    n.channel = 6'(channel);
    n.value = value;
    if (to_between) nef_between_q.push_back(n);
    else nef_q.push_back(n);
  endfunction

  task automatic flush();
    while (pkt_q.size() > 0 || nef_q.size() > 0) cycle();
    cycles(5);
  endtask

  // results and memories

  task automatic wait_settled();
    while (edge_n <= model.settled_edge()) cycle();
  endtask

  task automatic check_results();
    int loose;
    wait_settled();
    loose = model.reads_loose + model.reads_unchecked;
    read_regs(A_OSNR, NCH);
    flush();
    if (model.reads_loose + model.reads_unchecked != loose) error("OSNR read outside its guaranteed time");
  endtask

  function automatic void check_word(int memory, int word);
    write_reg(A_MEM_ADDR, 32'((memory << 8) | word));
    put_gap(20);
    read_regs(A_MEM_ADDR, 3);
  endfunction

  task automatic check_history(bit strict);
    int exact;
    int expected;
    exact = model.reads_exact;
    expected = 0;
    for (int l = 0; l < 4; l++)
      for (int w = 0; w < 256; w++)
        if (model.hist[l][w].cur_known) begin
          check_word(l, w);
          expected += 3;
          while (pkt_q.size() > 40) cycle();
        end
    flush();
    if (strict && model.reads_exact - exact < expected) error("a history word read was not exact");
  endtask

  task automatic check_state(bit strict);
    int exact;
    int expected;
    exact = model.reads_exact;
    expected = 0;
    for (int w = 0; w < 2 * NCH; w++)
      if (model.state[w].cur_known) begin
        check_word(4 + (w % 4), (w & 8'h7F) | ($urandom_range(0, 1) << 7));
        expected += 3;
        while (pkt_q.size() > 40) cycle();
      end
    flush();
    if (strict && model.reads_exact - exact < expected) error("a state word read was not exact");
  endtask

  task automatic check_status();
    read_regs(A_STATUS, 1);
    flush();
  endtask

  task automatic enable_monitor(bit on);
    write_reg(A_CTRL, {31'd0, on});
    flush();
    cycles(4);
  endtask

  // generator control

  task automatic start_pilots(longint first_strobe_in);
    gen_since = 0;
    gen_len = first_strobe_in;
    gen_on = 1;
  endtask

  task automatic wait_strobes(int n);
    int target;
    target = strobes + n;
    while (strobes < target) cycle();
  endtask

  // the coming strobe closes a block; run through its estimate and read every result
  task automatic block_and_check();
    wait_strobes(1);
    check_results();
  endtask

  task automatic status_expect(int complete, int dropped);
    if (model.complete_count.cur != 64'(complete) || model.dropped_count.cur != 64'(dropped))
      error($sformatf("model counts %0d complete, %0d dropped, test expects %0d and %0d",
                      model.complete_count.cur, model.dropped_count.cur, complete, dropped));
    cycles(20);
    check_status();
  endtask

  function automatic real db(real value);
    return 10.0 * $ln(value) / $ln(10.0);
  endfunction

  // tests

  // sustained workload

  task automatic test_workload();
    int blocks;
    int stored;
    longint first_open;
    longint last_close;
    longint pilots;
    blocks = 34;
    void'($value$plusargs("blocks=%d", blocks));
    edge_limit = longint'(blocks + 16) * FULL_BLOCK + 60000;
    random_channels(12.0, 30.0, 6.0);
    reset_dut(8);
    write_reg(A_BANDWIDTH, 32'h0000_1A00);
    for (int ch = 0; ch < NCH; ch++) side(1, ch, 16'(16'h3000 + $urandom_range(0, 16'h2000)));
    enable_monitor(1);
    auto_check = 1;
    auto_history = 1;
    start_pilots(8);
    wait_strobes(1);
    for (int b = 0; b < blocks; b++) begin
      // changes for the pass after next go in as this block's pass ends
      if (b == 10) begin
        to_between = 1;
        write_reg(A_BANDWIDTH, 32'h0000_0C80);
        to_between = 0;
      end
      while (strobes < 2 + b) cycle();
      while (checked_passes < model.passes || model.pass_waiting) cycle();
      if (b % 5 == 2)
        for (int k = 0; k < 6; k++) side(1, $urandom_range(0, NCH - 1), 16'($urandom_range(16'h2000, 16'h7FFF)));
    end
    gen_on = 0;
    flush();
    status_expect(blocks, 0);
    check_history(1);
    check_state(1);

    stored = 0;
    foreach (model.blocks[k])
      if (model.blocks[k].stored) begin
        if (stored == 0) first_open = model.blocks[k].open_edge;
        last_close = model.blocks[k].close_edge;
        stored++;
      end
    if (stored != blocks) error($sformatf("%0d blocks reached history, %0d expected", stored, blocks));
    if (deadline_reads < blocks / 2) error($sformatf("only %0d passes read at their deadline", deadline_reads));
    pilots = longint'(stored) * 256 * NCH;
    $display("workload: %0d blocks, %0d pilots over %0d cycles", stored, pilots, last_close - first_open);
    $display("FIGURE pilots_per_kcycle %0d", pilots * 1000 / (last_close - first_open));
  endtask

  // packet port

  function automatic logic [31:0] storm_header();
    logic [3:0] id;
    logic [2:0] op;
    int address;
    int pick;
    id = $urandom_range(0, 1) ? OWN_ID : 4'($urandom);
    pick = $urandom_range(0, 9);
    op = pick < 4 ? 3'd2 : pick < 8 ? 3'd1 : 3'($urandom);
    case ($urandom_range(0, 4))
      0: address = $urandom_range(0, 15);
      1: address = A_FACTOR - 4 + $urandom_range(0, 8);
      2: address = A_OSNR - 4 + $urandom_range(0, 8);
      3: address = $urandom_range(240, 255);
      default: address = $urandom_range(0, 255);
    endcase
    if (op == 3'd1 && address < 2) address = 2;
    return {id, 1'($urandom), op, 8'($urandom_range(0, 12)), 8'($urandom), 8'(address)};
  endfunction

  task automatic test_packets();
    logic [31:0] words[$];
    edge_limit = 200000;
    reset_dut(6);
    pkt_garbage = 1;

    // reset values, unmapped addresses read 0
    read_regs(0, 255);
    read_regs(255, 1);
    flush();

    // every register class written with every bit, then read in place
    write_reg(A_CTRL, 32'hFFFF_FFFE);
    write_reg(A_BANDWIDTH, 32'hFFFF_ABCD);
    write_reg(A_MASK0, 32'h5A5A_C3C3);
    write_reg(A_MASK1, 32'hFFFF_FFFF);
    write_reg(A_STATUS, 32'hFFFF_FFFF);
    write_reg(A_ID, 32'hFFFF_FFFF);
    write_reg(A_MEM_DATA0, 32'hFFFF_FFFF);
    write_reg(A_MEM_DATA1, 32'hFFFF_FFFF);
    foreach (words[k]) words.delete();
    for (int ch = 0; ch < NCH; ch++) words.push_back($urandom);
    write_regs(A_FACTOR, words);
    words.delete();
    for (int ch = 0; ch < NCH; ch++) words.push_back($urandom);
    write_regs(A_OSNR, words);
    foreach (words[k]) words[k] = '1;
    write_reg(8'h06, '1);
    write_reg(8'h07, '1);
    write_reg(8'h0B, '1);
    write_reg(8'h3F, '1);
    write_reg(A_FACTOR + NCH, '1);
    write_reg(8'h7F, '1);
    write_reg(A_OSNR + NCH, '1);
    write_reg(8'hC0, '1);
    write_reg(8'hFF, '1);
    read_regs(0, 255);
    read_regs(255, 1);
    flush();
    write_reg(A_MASK0, 32'hFFFF_FFFF);
    write_reg(A_MASK0, 32'h0000_0000);
    read_regs(A_MASK0, 2);
    write_reg(A_MASK0, 32'hFFFF_FFFF);
    write_reg(A_MASK1, 32'h0000_0000);
    read_regs(A_MASK0, 2);
    write_reg(A_MASK1, 32'hFFFF_FFFF);
    flush();

    // read after write, back to back, and a write between two reads
    for (int k = 0; k < 4; k++) begin
      write_reg(A_FACTOR + 3, $urandom);
      read_regs(A_FACTOR + 3, 1);
      read_regs(A_BANDWIDTH, 1);
      write_reg(A_BANDWIDTH, $urandom);
      read_regs(A_BANDWIDTH, 1);
    end
    flush();

    // other IDs pass unchanged and change nothing
    for (int id = 0; id < 16; id++) begin
      if (4'(id) == OWN_ID) continue;
      words.delete();
      repeat (4) words.push_back($urandom);
      packet(header(4'(id), 1, 4, A_FACTOR), words);
      packet(header(4'(id), 2, 4, A_FACTOR), words);
      packet(header(4'(id), 1, 1, A_BANDWIDTH), words);
    end
    read_regs(A_FACTOR, 4);
    read_regs(A_BANDWIDTH, 1);
    flush();

    // other operations are not answered
    for (int op = 0; op < 8; op++) begin
      if (op == 1 || op == 2) continue;
      words.delete();
      repeat (3) words.push_back($urandom);
      packet(header(OWN_ID, 3'(op), 3, A_FACTOR + 8), words);
    end
    read_regs(A_FACTOR + 8, 3);
    flush();

    // answered already set, on our ID and on another
    words.delete();
    words.push_back($urandom);
    packet(header(OWN_ID, 2, 1, A_ID) | 32'h0800_0000, words);
    packet(header(OWN_ID ^ 4'h1, 2, 1, A_ID) | 32'h0800_0000, words);
    flush();

    // count 0, words beyond count, count beyond the packet
    words.delete();
    repeat (3) words.push_back($urandom);
    packet(header(OWN_ID, 1, 0, A_FACTOR + 12), words);
    words.delete();
    repeat (5) words.push_back($urandom);
    packet(header(OWN_ID, 1, 2, A_FACTOR + 12), words);
    packet(header(OWN_ID, 2, 2, A_FACTOR + 12), words);
    words.delete();
    repeat (3) words.push_back($urandom);
    packet(header(OWN_ID, 1, 10, A_FACTOR + 16), words);
    packet(header(OWN_ID, 2, 200, A_FACTOR + 14), words);
    read_regs(A_FACTOR + 12, 10);
    flush();

    // the address wraps past 255
    read_regs(8'hFE, 4);
    words.delete();
    words.push_back($urandom);
    words.push_back(32'hFFFF_FFFE);
    words.push_back(32'h0000_1234);
    write_regs(8'hFF, words);
    read_regs(8'hFD, 6);
    flush();

    // a start inside an open packet abandons it
    put(1, 1, 0, header(OWN_ID, 1, 4, A_FACTOR + 20));
    put(1, 0, 0, $urandom);
    put(1, 0, 0, $urandom);
    put(1, 1, 0, header(OWN_ID, 2, 4, A_FACTOR + 20));
    put(1, 0, 0, $urandom);
    put(1, 0, 0, $urandom);
    put(1, 0, 0, $urandom);
    put(1, 0, 1, $urandom);
    flush();

    // words with no packet open are dropped, an end with none open too
    put(1, 0, 0, $urandom);
    put(1, 0, 1, $urandom);
    put(1, 1, 1, header(OWN_ID, 1, 1, A_FACTOR + 24));
    put(1, 0, 0, $urandom);
    put(1, 0, 1, $urandom);
    put(0, 1, 0, header(OWN_ID, 1, 1, A_FACTOR + 25));
    put(1, 0, 1, 32'h0000_0BAD);
    read_regs(A_FACTOR + 24, 2);
    flush();

    // gaps inside a packet, and a packet of one header word
    put(1, 1, 0, header(OWN_ID, 2, 3, A_FACTOR));
    put_gap(2);
    put(1, 0, 0, $urandom);
    put_gap(1);
    put(1, 0, 0, $urandom);
    put_gap(3);
    put(1, 0, 1, $urandom);
    put(1, 1, 1, header(OWN_ID, 2, 5, A_CTRL));
    put(1, 1, 1, header(OWN_ID, 1, 5, A_CTRL));
    flush();

    // back-to-back packets with no gap
    for (int k = 0; k < 20; k++) begin
      if (k % 2 == 0) write_reg(A_FACTOR + (k % NCH), $urandom);
      else read_regs(A_FACTOR + ((k - 1) % NCH), 2);
    end
    flush();

    // memory address register: ready, replacement of a pending read
    write_reg(A_MEM_ADDR, 32'hFFFF_FFFF);
    put_gap(20);
    read_regs(A_MEM_ADDR, 3);
    write_reg(A_MEM_ADDR, 32'h0000_0105);
    write_reg(A_MEM_ADDR, 32'h0000_0507);
    put_gap(20);
    read_regs(A_MEM_ADDR, 3);
    flush();

    // history and state through the memory registers
    random_channels(14.0, 30.0, 4.0);
    write_reg(A_MASK0, 32'hFFFF_FFFF);
    write_reg(A_MASK1, 32'hFFFF_FFFF);
    write_reg(A_BANDWIDTH, 32'h0000_1000);
    enable_monitor(1);
    auto_check = 1;
    start_pilots(10);
    wait_strobes(3);
    while (checked_passes < model.passes || model.pass_waiting) cycle();
    gen_on = 0;
    flush();
    check_history(1);
    check_state(1);
    write_reg(A_MEM_ADDR, 32'h0000_0203);
    write_reg(A_MEM_ADDR, 32'h0000_0703);
    put_gap(20);
    read_regs(A_MEM_ADDR, 3);
    flush();

    // random stream with gaps, flags on gaps and malformed packets
    enable_monitor(0);
    for (int n = 0; n < 6000; n++) begin
      if ($urandom_range(0, 9) < 3) put(0, 1'($urandom), 1'($urandom), $urandom);
      else if ($urandom_range(0, 9) == 0) put(1, 1, $urandom_range(0, 5) == 0, storm_header());
      else put(1, 0, $urandom_range(0, 7) == 0, $urandom);
    end
    flush();
    read_regs(0, 255);
    read_regs(255, 1);
    flush();
  endtask

  // review cases of the signal path

  task automatic test_review();
    real scale;
    real before_step;
    real noise_before;
    real worst;
    longint n0;
    longint n3;
    edge_limit = 120000;
    random_channels(15.0, 30.0, 4.0);
    set_qpsk(0, 256.0, 0.0, 0.0);
    set_qpsk(1, 0.0, 0.0, 0.0);
    set_snr(2, 16.0, 0.0);
    set_snr(3, 16.0, 3.0);
    sig_twin[3] = 2;
    load_patterns(1);
    set_snr(6, 22.0, 0.0);
    set_snr(7, 22.0, 0.0);
    set_qpsk(8, 511.0, 0.0, 0.0);
    set_qpsk(9, 511.0, 3.0, 0.0);
    foreach (step_scale[c]) step_scale[c] = 1.0;
    scale = $pow(10.0, 1.0 / 20.0);
    step_scale[6] = scale;
    step_scale[7] = 1.0 / scale;
    reset_dut(6);
    enable_monitor(1);
    auto_check = 1;
    start_pilots(10);
    wait_strobes(1);
    for (int b = 0; b < 14; b++) begin
      wait_strobes(1);
      while (checked_passes < model.passes || model.pass_waiting) cycle();
      flush();
      for (int ch = 0; ch < 10; ch++) begin
        check_word(4, 2 * ch);
        check_word(5, 2 * ch + 1);
      end
      flush();

      // single rounding of the full square
      if (model.last_estimate[4].s16 != 2888631 || model.last_estimate[5].s16 != 2888631)
        error($sformatf("S16 of sum 153830: %0d and %0d, 2888631 expected", model.last_estimate[4].s16,
                        model.last_estimate[5].s16));
      if (b == 0 && (model.last_estimate[4].n16 != 4 || model.last_estimate[4].osnr != 24'hFFFFFF))
        error($sformatf("N16 of sum 153830: %0d, 4 expected", model.last_estimate[4].n16));

      // noise-free full scale and dark channels
      if (model.last_estimate[0].n16 != 0 || model.last_estimate[0].osnr != 24'hFFFFFF)
        error($sformatf("noise-free channel: N16 %0d OSNR %h", model.last_estimate[0].n16,
                        model.last_estimate[0].osnr));
      if (model.last_estimate[8].n16 != 0 || model.last_estimate[8].osnr != 24'hFFFFFF)
        error($sformatf("noise-free 511 channel: N16 %0d OSNR %h", model.last_estimate[8].n16,
                        model.last_estimate[8].osnr));
      if (model.last_estimate[1].osnr != 0) error("dark channel does not read 0");

      // a static phase error leaves the linear noise alone
      n0 = model.last_estimate[2].n16;
      n3 = model.last_estimate[3].n16;
      if (n3 - n0 > n0 / 20 || n0 - n3 > n0 / 20)
        error($sformatf("block noise at 0 and 3 degrees: %0d and %0d", n0, n3));
      if (b == 0) $display("review: block noise %0d at 0 degrees, %0d at 3 degrees, S16 %0d", n0, n3,
                           model.last_estimate[3].s16);
      if (model.last_estimate[9].n16 > 16 || model.last_estimate[9].n16 < -16)
        error($sformatf("noise-free channel at 3 degrees: N16 %0d", model.last_estimate[9].n16));

      // 1 dB power step, armed for the strobe that opens block 6
      if (b == 4) begin
        before_step = db(real'(model.last_estimate[6].osnr));
        noise_before = real'(model.last_estimate[6].mn);
        worst = before_step;
        step_armed = 1;
      end
      if (b > 5) begin
        if (db(real'(model.last_estimate[6].osnr)) < worst) worst = db(real'(model.last_estimate[6].osnr));
        if (real'(model.last_estimate[6].mn) > 1.25 * noise_before ||
            real'(model.last_estimate[6].mn) < 0.75 * noise_before)
          error($sformatf("smoothed noise moved from %0.0f to %0d after a power step", noise_before,
                          model.last_estimate[6].mn));
        $display("review: block %0d after the step, channel 6 at %0.2f dB, channel 7 at %0.2f dB", b - 5,
                 db(real'(model.last_estimate[6].osnr)) - before_step,
                 db(real'(model.last_estimate[7].osnr)) - before_step);
      end
    end
    if (worst < before_step - 0.3) error($sformatf("power step read %0.2f dB low", before_step - worst));
  endtask

  // framing, strobes and gaps

  task automatic pause_pilots(bit pause);
    gen_valid_pct = pause ? 0 : 100;
  endtask

  task automatic release_at_position(int position);
    pause_pilots(0);
    rst_drive = 0;
    cycles(4);
    while ((gen_pos + 4) % NPL != position || gen_len - gen_since < 8) cycle();
    pkt_q.delete();
    rst_drive = 1;
    cycles(3);
    write_reg(A_CTRL, 1);
    expect_complete = 0;
    expect_dropped = 0;
    gen_len = gen_since + 24 + 37 * position;
    wait_strobes(1);
    run_blocks('{FULL_BLOCK});
    settle();
    pause_pilots(1);
    for (int l = 0; l < 4; l++)
      for (int k = 0; k < NPL; k++) check_word(l, k);
    counts_expect();
  endtask

  // the open block closes first, the last length is left open
  task automatic run_blocks(longint lengths[$]);
    int target;
    longint closing;
    target = strobes + lengths.size();
    closing = gen_len;
    foreach (lengths[k]) begin
      if (closing == FULL_BLOCK) expect_complete++;
      else expect_dropped++;
      closing = lengths[k];
      len_q.push_back(lengths[k]);
    end
    while (strobes < target) cycle();
  endtask

  task automatic counts_expect();
    settle();
    status_expect(expect_complete, expect_dropped);
  endtask

  task automatic settle();
    while (model.pass_waiting || checked_passes < model.passes) cycle();
    flush();
  endtask

  // changes queued for the pass end land away from every strobe
  task automatic after_next_pass();
    int target;
    target = checked_passes + 1;
    while (checked_passes < target) cycle();
  endtask

  function automatic void align_queues();
    while (between_q.size() < nef_between_q.size()) put_gap(1);
    while (nef_between_q.size() < between_q.size()) side(0, 0, 0);
  endfunction

  function automatic void write_mask(logic [63:0] bits);
    write_reg(A_MASK0, bits[31:0]);
    if (NCH > 32) write_reg(A_MASK1, bits[63:32]);
  endfunction

  // STATUS reads around one closing strobe, at the interface's eight cycles. With S the edge that
  // samples the strobe at the pins, data words are sampled at every other edge from S - 3 + parity
  // to S + 10: parity 0 has a read entering stage 2 at S, which must return the old count, and
  // parity 1 one entering at S + 9 (sampled at S + 8), which must return the new count, so a
  // count that changes 9 or more cycles after the strobe fails. The model checks every read; here
  // the probe is placed, a count may not go back, and the edge of the change is bounded.
  longint probe_lo[2] = '{-1000, -1000};
  longint probe_hi[2] = '{1000, 1000};
  int probes[2] = '{0, 0};

  function automatic string rel_edge(longint d);
    return d < 0 ? $sformatf("S - %0d", -d) : $sformatf("S + %0d", d);
  endfunction

  task automatic status_probe(int parity, longint next_len);
    longint s;
    longint first;
    longint t;
    longint last_old;
    longint first_new;
    int kind;
    int reads;
    logic [63:0] complete_old;
    logic [63:0] dropped_old;
    logic [15:0] old_value;
    logic [15:0] new_value;
    logic [15:0] seen;
    string count_name;
    if (!gen_on || gen_valid_pct != 100 || gen_since >= gen_len || gen_len - gen_since < 8) begin
      error("status probe: no strobe ahead at a known edge");
      return;
    end
    s = edge_n + gen_len - gen_since;
    first = s - 3 + parity;
    if (next_len > 0) len_q.push_back(next_len);
    while (edge_n < first - 1) cycle();
    if (pkt_q.size() != 0) error($sformatf("status probe: %0d packet words still queued", pkt_q.size()));
    complete_old = model.complete_count.cur;
    dropped_old = model.dropped_count.cur;
    model.status_log.delete();
    for (longint p = first; p <= s + 10; p += 2) read_regs(A_STATUS, 1);
    flush();
    cycles(4);
    if (model.strobe_edge != s) error($sformatf("status probe: strobe at edge %0d, %0d expected", model.strobe_edge, s));
    if (model.complete_count.cur != complete_old) kind = 0;
    else if (model.dropped_count.cur != dropped_old) kind = 1;
    else begin
      error("status probe: the strobe changed neither count");
      return;
    end
    if ((kind == 0 ? model.complete_count.new_from : model.dropped_count.new_from) != s + STATUS_COUNT_CYCLES + 1)
      error("status probe: the model's window is not the interface's eight cycles");
    if (kind == 0) count_name = "complete";
    else count_name = "dropped";
    old_value = kind == 0 ? 16'(complete_old) : 16'(dropped_old);
    new_value = kind == 0 ? 16'(model.complete_count.cur) : 16'(model.dropped_count.cur);
    reads = 0;
    last_old = -1;
    first_new = -1;
    foreach (model.status_log[k]) begin
      t = model.status_log[k].in_edge + 1;
      if (t < s - 3 || t > s + 11) continue;
      reads++;
      if (model.status_log[k].in_edge != first + 2 * (reads - 1))
        error($sformatf("status probe: a read sampled at edge %0d, %0d expected", model.status_log[k].in_edge,
                        first + 2 * (reads - 1)));
      seen = kind == 0 ? model.status_log[k].data[15:0] : 16'(model.status_log[k].data[30:16]);
      if (seen === new_value) begin
        if (first_new < 0) first_new = t;
      end else if (seen === old_value) begin
        if (first_new >= 0) error($sformatf("status probe: count back to %0d in the read sampled at edge %0d after %0d",
                                            seen, t - 1, new_value));
        last_old = t;
      end
    end
    if (reads != (s + 10 - first) / 2 + 1) error($sformatf("status probe: %0d reads came out, %0d sent", reads,
                                                           (s + 10 - first) / 2 + 1));
    // the register takes the new count at an edge E with last_old <= E <= first_new - 1
    if (last_old >= 0 && last_old - s > probe_lo[kind]) probe_lo[kind] = last_old - s;
    if (first_new >= 0 && first_new - 1 - s < probe_hi[kind]) probe_hi[kind] = first_new - 1 - s;
    probes[kind]++;
    // by the edges that sampled the data words at the pins
    $display("status probe: %s count %0d to %0d, strobe sampled at edge S = %0d; %0d reads sampled at every other edge from %s: old up to %s, new from %s",
             count_name, old_value, new_value, s, reads, rel_edge(first - s), rel_edge(last_old - 1 - s),
             rel_edge(first_new - 1 - s));
  endtask

  task automatic test_framing();
    edge_limit = 200000;
    random_channels(15.0, 28.0, 4.0);
    for (int ch = 0; ch < NCH; ch++) sig_amp[ch] = 100.0 + 9.0 * ch;
    reset_dut(6);
    auto_check = 1;
    start_pilots(40);

    // reset released mid-block, first accepted pilot at every rotation position
    for (int position = 0; position < NPL; position++) release_at_position(position);

    // early, late and missing strobes; the counter must saturate
    pause_pilots(0);
    run_blocks('{FULL_BLOCK, 1000, FULL_BLOCK, FULL_BLOCK + 1, FULL_BLOCK, FULL_BLOCK - 1, FULL_BLOCK,
                 FULL_BLOCK + 4096, FULL_BLOCK, FULL_BLOCK + 8192, FULL_BLOCK, FULL_BLOCK});
    counts_expect();

    // valid gaps
    gen_valid_pct = 70;
    run_blocks('{FULL_BLOCK, FULL_BLOCK, 700, FULL_BLOCK, FULL_BLOCK});
    settle();
    gen_valid_pct = 100;

    // early strobes just after a complete block lose nothing
    run_blocks('{3, FULL_BLOCK, 1, FULL_BLOCK, NPL - 1, FULL_BLOCK, NPL + 1, FULL_BLOCK, 2, FULL_BLOCK,
                 FULL_BLOCK});
    settle();
    pause_pilots(1);
    for (int l = 0; l < 4; l++)
      for (int w = 0; w < 256; w++)
        if (model.hist_write_edge[l][w] > edge_n - 6 * FULL_BLOCK && model.hist[l][w].cur_known) check_word(l, w);
    counts_expect();
    pause_pilots(0);

    // an early strobe with gaps right after the close
    gen_valid_pct = 40;
    run_blocks('{3, FULL_BLOCK});
    gen_valid_pct = 100;
    run_blocks('{FULL_BLOCK});
    settle();

    // strobes that land on the estimator's reads
    run_blocks('{150, 300, 420, 250, FULL_BLOCK, 40, 60, FULL_BLOCK, FULL_BLOCK});
    counts_expect();

    // STATUS counts read on both sides of the interface's eight cycles: two complete closes, then
    // two dropped ones (500 and 700 cycles, closed during the pass of the second complete block)
    if (gen_len - gen_since < 40) wait_strobes(1);
    status_probe(0, 0);
    status_probe(1, 500);
    status_probe(0, 700);
    status_probe(1, 0);
    expect_complete += 2;
    expect_dropped += 2;
    for (int kind = 0; kind < 2; kind++) begin
      string count_name;
      if (kind == 0) count_name = "complete";
      else count_name = "dropped";
      if (probes[kind] != 2) error($sformatf("status probe: %0d probes of the %s count", probes[kind], count_name));
      $display("status: the %s count takes its new value %0d to %0d cycles after the strobe edge (at most %0d)",
               count_name, probe_lo[kind], probe_hi[kind], STATUS_COUNT_CYCLES);
      if (probe_lo[kind] >= STATUS_COUNT_CYCLES + 1)
        error($sformatf("status probe: the %s count changed %0d cycles after the strobe, at most %0d allowed",
                        count_name, probe_lo[kind], STATUS_COUNT_CYCLES));
    end
    counts_expect();

    // enable cleared and set mid-block: the block is in neither count
    cycles(400);
    write_reg(A_CTRL, 0);
    flush();
    cycles(300);
    write_reg(A_CTRL, 1);
    flush();
    expect_complete = int'(model.complete_count.cur);
    expect_dropped = int'(model.dropped_count.cur);
    wait_strobes(1);
    run_blocks('{FULL_BLOCK, FULL_BLOCK});
    counts_expect();
    gen_on = 0;
  endtask

  // reset alone, in mid-traffic

  task automatic reset_in_traffic(int low_cycles, int side_channel);
    bit busy;
    // a long packet, or header-only packets with both flags, and side-bus words are in flight
    if (side_channel % 8 == 0) read_regs(A_FACTOR, 100);
    else repeat (60) put(1, 1, 1, header(4'($urandom), 3'($urandom), $urandom_range(0, 9), $urandom));
    busy = model.pass_waiting || model.pass_running && edge_n < model.pass_end + 2;
    for (int k = 0; k < 40; k++) begin
      int ch;
      ch = $urandom_range(0, NCH - 1);
      side(1, ch, busy || k < 20 ? model.factor[ch] : 16'($urandom));
    end
    cycles(30);
    rst_drive = 0;
    cycles(low_cycles);
    pkt_q.delete();
    nef_q.delete();
    rst_drive = 1;
    gen_len = gen_since + 3;
    cycle();

    // edges 1 and 2 are discarded, edge 3 is the first accepted
    side(1, side_channel + 1, 16'h1111);
    side(1, side_channel + 2, 16'h2222);
    side(1, side_channel, 16'h0ABC);
    put(1, 1, 1, header(OWN_ID, 2, 1, A_FACTOR + side_channel + 3));
    put(1, 1, 1, header(OWN_ID, 1, 1, A_FACTOR + side_channel + 3));
    put(1, 1, 0, header(OWN_ID, 2, 128, A_FACTOR));
    for (int k = 0; k < 128; k++) put(1, 0, k == 127, $urandom);
    read_regs(A_CTRL, 11);
    flush();
    if (model.enable) error("enable survived the reset");

    // a reset in mid-packet: the rest of that packet is dropped up to the next start
    put(1, 1, 0, header(OWN_ID, 1, 12, A_FACTOR + 20));
    for (int k = 0; k < 24; k++) put(1, 0, k == 23, 32'h0000_5000 + k);
    read_regs(A_FACTOR + 18, 16);
    cycles(6);
    rst_drive = 0;
    cycles(2);
    rst_drive = 1;
    flush();

    // traffic starts again from the first slot
    expect_complete = 0;
    expect_dropped = 0;
    enable_monitor(1);
    gen_len = gen_since + 30;
    wait_strobes(1);
    run_blocks('{FULL_BLOCK});
    settle();
    pause_pilots(1);
    for (int l = 0; l < 4; l++)
      for (int k = 0; k < NPL; k++) check_word(l, k);
    counts_expect();
    pause_pilots(0);
  endtask

  task automatic test_reset();
    edge_limit = 150000;
    random_channels(15.0, 28.0, 4.0);
    reset_dut(6);
    read_regs(A_FACTOR, 128);
    flush();
    auto_check = 1;
    write_reg(A_BANDWIDTH, 32'h0000_1800);
    write_reg(A_MASK0, 32'hFFFF_FFDF);
    for (int ch = 0; ch < NCH; ch++) side(1, ch, 16'(16'h2000 + 97 * ch));
    enable_monitor(1);
    start_pilots(20);
    wait_strobes(3);
    settle();

    // mid-block, with one cycle low
    cycles(700);
    reset_in_traffic(1, 4);

    // mid-pass
    wait_strobes(1);
    while (model.pass_waiting) cycle();
    cycles(400);
    reset_in_traffic(3, 0);

    // while history writes are pending
    wait_strobes(1);
    cycles(2);
    reset_in_traffic(10, 8);

    // reset held long, then the state loads afresh
    cycles(900);
    reset_in_traffic(40, 12);
    wait_strobes(1);
    settle();
    gen_on = 0;
  endtask

  // conflicts on one register or one memory

  task automatic factor_conflicts();
    // same edge, same channel: the side bus wins
    put(1, 1, 0, header(OWN_ID, 1, 1, A_FACTOR + 5));
    put(1, 0, 1, 32'h0000_1111);
    side(0, 0, 0);
    side(1, 5, 16'h2222);
    align_queues();
    // same edge, other channels: both are written
    put(1, 1, 0, header(OWN_ID, 1, 1, A_FACTOR + 6));
    put(1, 0, 1, 32'h0000_3333);
    side(0, 0, 0);
    side(1, 7, 16'h4444);
    align_queues();
    // side bus one edge ahead, then one edge behind
    put(1, 1, 0, header(OWN_ID, 1, 1, A_FACTOR + 8));
    put(1, 0, 1, 32'h0000_6666);
    side(1, 8, 16'h5555);
    put(1, 1, 0, header(OWN_ID, 1, 1, A_FACTOR + 9));
    put(1, 0, 1, 32'h0000_7777);
    side(0, 0, 0);
    side(0, 0, 0);
    side(0, 0, 0);
    side(1, 9, 16'h8888);
    align_queues();
    // a read at the edge the side-bus word takes effect, and one edge later
    put(1, 1, 0, header(OWN_ID, 2, 2, A_FACTOR + 10));
    put(1, 0, 0, $urandom);
    put(1, 0, 1, $urandom);
    side(0, 0, 0);
    side(1, 10, 16'h9999);
    side(1, 11, 16'hAAAA);
    align_queues();
    // channels past C are ignored
    for (int ch = NCH; ch < 64; ch++) side(1, ch, 16'(ch));
    // a burst on every channel while a packet reads them all
    read_regs(A_FACTOR, NCH);
    for (int ch = 0; ch < NCH; ch++) side(1, NCH - 1 - ch, 16'(16'h2000 + $urandom_range(0, 16'h3000)));
  endtask

  task automatic test_conflicts();
    edge_limit = 150000;
    random_channels(14.0, 28.0, 4.0);
    reset_dut(6);
    auto_check = 1;
    enable_monitor(1);
    start_pilots(16);
    after_next_pass();

    // factor writes from both sides, used by the pass after
    to_between = 1;
    factor_conflicts();
    to_between = 0;
    after_next_pass();
    read_regs(A_FACTOR, 64);
    after_next_pass();

    // indirect reads and status during a pass
    wait_strobes(1);
    while (model.pass_waiting) cycle();
    cycles(20);
    for (int l = 0; l < 4; l++) check_word(l, model.pass_slot * NPL + $urandom_range(0, NPL - 1));
    for (int w = 0; w < 2 * NCH; w += 5) check_word(4, w);
    while (edge_n < model.pass_edge + 100) cycle();
    check_status();
    settle();
    check_status();

    // mask cleared and set inside one block: that block is not estimated, the next loads afresh
    to_between = 1;
    write_mask(~64'h9);
    put_gap(100);
    write_mask('1);
    to_between = 0;
    after_next_pass();
    after_next_pass();
    after_next_pass();

    // every channel masked: the pass is empty
    to_between = 1;
    write_mask('0);
    to_between = 0;
    after_next_pass();
    after_next_pass();
    to_between = 1;
    write_mask('1);
    write_reg(A_BANDWIDTH, 32'h0000_2345);
    to_between = 0;
    after_next_pass();
    after_next_pass();

    // enable cleared during a pass: results stay old or new, the next pass loads afresh
    wait_strobes(1);
    while (model.pass_waiting) cycle();
    cycles(300);
    write_reg(A_CTRL, 0);
    flush();
    cycles(200);
    check_status();
    write_reg(A_CTRL, 1);
    flush();
    wait_strobes(2);
    settle();
    wait_strobes(1);
    settle();
    last_result_edge();
    gen_on = 0;
  endtask

  // the last result of a pass read at the edge of its write

  task automatic next_pass_start();
    int target;
    target = model.passes + 1;
    while (model.passes < target) cycle();
  endtask

  // STATUS at every other edge of a pass; gives the last edge, counted from the pass start, at
  // which a read entering stage 2 saw busy, and the first after it that did not
  task automatic busy_stream(int phase, output longint last_busy, output longint first_idle);
    longint start;
    longint t;
    flush();
    next_pass_start();
    start = model.pass_edge;
    model.status_log.delete();
    put_gap(phase);
    for (longint data_at = edge_n + phase + 1; data_at < model.pass_end + 4; data_at += 2) read_regs(A_STATUS, 1);
    flush();
    last_busy = -1;
    first_idle = -1;
    foreach (model.status_log[k]) begin
      t = model.status_log[k].in_edge + 1 - start;
      if (model.status_log[k].data[31]) begin
        last_busy = t;
        first_idle = -1;
      end else if (last_busy >= 0 && first_idle < 0) begin
        first_idle = t;
      end
    end
  endtask

  // busy falls at the edge after the pass's last result write, so two streams, one at each phase,
  // give that edge. A third pass with the same pilot timing reads the last channel's OSNR there,
  // where the old value is due, and two edges later, where the new one is.
  task automatic last_result_edge();
    longint last_busy[2];
    longint first_idle[2];
    longint write_at;
    longint start;
    int last;
    for (int phase = 0; phase < 2; phase++) busy_stream(phase, last_busy[phase], first_idle[phase]);
    if (last_busy[0] < 0 || last_busy[1] < 0 || first_idle[0] < 0 || first_idle[1] < 0) begin
      error("last result edge: busy was not seen to fall in both passes");
      return;
    end
    write_at = last_busy[0] > last_busy[1] ? last_busy[0] : last_busy[1];
    if (first_idle[0] > write_at + 2 || first_idle[1] > write_at + 2 ||
        (last_busy[0] - last_busy[1] != 1 && last_busy[1] - last_busy[0] != 1))
      error($sformatf("last result edge: busy last seen at start + %0d and + %0d, idle from + %0d and + %0d",
                      last_busy[0], last_busy[1], first_idle[0], first_idle[1]));
    last = 0;
    for (int ch = 0; ch < NCH; ch++)
      if (model.pass_ok[ch]) last = ch;

    flush();
    next_pass_start();
    start = model.pass_edge;
    model.pin_result_edge(last, start + write_at);
    if (model.osnr[last].cur == model.osnr[last].prev) error("last result edge: the result did not change");
    while (edge_n < start + write_at - 4) cycle();
    if (pkt_q.size() != 0) error("last result edge: packet words still queued");
    read_regs(A_STATUS, 1);
    read_regs(A_OSNR + last, 1);
    read_regs(A_OSNR + last, 1);
    read_regs(A_STATUS, 1);
    flush();
    $display("last result edge: channel %0d written at pass start + %0d", last, write_at);
  endtask

  // saturation and the ends of F and K

  function automatic void set_factors(logic [15:0] low, logic [15:0] high);
    for (int ch = 0; ch < NCH; ch++) side(1, ch, ch % 2 == 0 ? low : high);
  endfunction

  function automatic void check_extreme_state();
    for (int ch = 0; ch < 9; ch++) begin
      check_word(4, 2 * ch);
      check_word(4, 2 * ch + 1);
    end
  endfunction

  task automatic test_extremes();
    int complete;
    edge_limit = 150000;
    random_channels(10.0, 40.0, 4.0);
    set_qpsk(0, 256.0, 0.0, 0.0);
    set_qpsk(1, 500.0, 0.0, 0.6);
    load_patterns(2);
    set_qpsk(6, 0.0, 0.0, 0.0);
    set_qpsk(7, 500.0, 0.0, 4.0);
    set_qpsk(8, 16.0, 0.0, 30.0);
    reset_dut(6);
    auto_check = 1;
    enable_monitor(1);
    start_pilots(16);
    after_next_pass();
    check_extreme_state();
    if (model.last_estimate[2].n16 >= 0) error($sformatf("channel 2 block noise %0d is not negative",
                                                          model.last_estimate[2].n16));
    if (model.last_estimate[3].s16 != 64'sd8388608) error("channel 3 is not at the largest signal");

    // each setting goes in at one pass end and is used by the next pass
    to_between = 1;
    write_reg(A_BANDWIDTH, 32'h0000_0000);
    to_between = 0;
    after_next_pass();
    to_between = 1;
    write_reg(A_BANDWIDTH, 32'h0000_FFFF);
    set_factors(16'hFFFF, 16'hFFFF);
    to_between = 0;
    after_next_pass();
    to_between = 1;
    write_reg(A_BANDWIDTH, 32'h0000_0001);
    set_factors(16'h0000, 16'h0001);
    check_extreme_state();
    to_between = 0;
    after_next_pass();
    to_between = 1;
    set_factors(16'hFFFF, 16'h8000);
    to_between = 0;
    after_next_pass();
    to_between = 1;
    write_reg(A_BANDWIDTH, 32'h0000_FFFF);
    set_factors(16'h0001, 16'h0000);
    to_between = 0;
    after_next_pass();
    to_between = 1;
    write_reg(A_BANDWIDTH, 32'h0000_1000);
    for (int ch = 0; ch < NCH; ch++) side(1, ch, 16'($urandom));
    to_between = 0;
    after_next_pass();
    after_next_pass();
    check_extreme_state();
    flush();

    // the dropped count saturates at 32767
    complete = int'(model.complete_count.cur);
    pause_pilots(1);
    len_q.delete();
    default_len = 1;
    gen_len = gen_since + 20;
    pause_pilots(0);
    wait_strobes(32800);
    default_len = FULL_BLOCK;
    gen_len = gen_since + 20;
    wait_strobes(2);
    settle();
    status_expect(complete + 1, 32767);
    gen_on = 0;
  endtask

  // random mix

  task automatic test_random();
    int pick;
    longint len;
    edge_limit = 200000;
    random_channels(5.0, 35.0, 10.0);
    pkt_garbage = 1;
    reset_dut(6);
    auto_check = 1;
    auto_history = $urandom_range(0, 1);
    write_reg(A_BANDWIDTH, 32'($urandom_range(16'h0400, 16'h4000)));
    for (int ch = 0; ch < NCH; ch++) side(1, ch, 16'($urandom_range(16'h1000, 16'h8000)));
    enable_monitor(1);
    start_pilots(16);
    wait_strobes(1);
    for (int b = 0; b < 16; b++) begin
      pick = $urandom_range(0, 19);
      if (pick < 13) len = FULL_BLOCK;
      else if (pick < 15) len = $urandom_range(1, NPL + 2);
      else if (pick < 17) len = $urandom_range(1, FULL_BLOCK - 1);
      else len = FULL_BLOCK + $urandom_range(1, 300);
      gen_valid_pct = $urandom_range(0, 2) == 0 ? $urandom_range(50, 99) : 100;
      to_between = 1;
      case ($urandom_range(0, 4))
        0: write_reg(A_BANDWIDTH, 32'($urandom_range(16'h0100, 16'hFFFF)));
        1: for (int k = 0; k < 8; k++) side(1, $urandom_range(0, 63), 16'($urandom));
        2: write_mask({$urandom | $urandom, $urandom | $urandom});
        3: write_mask('1);
        default: read_regs($urandom_range(0, 255), $urandom_range(1, 20));
      endcase
      to_between = 0;
      run_blocks('{len});
      settle();
      read_regs(A_STATUS, 1);
      read_regs(A_FACTOR, NCH);
      read_regs($urandom_range(0, 255), $urandom_range(1, 8));
    end
    gen_valid_pct = 100;
    run_blocks('{FULL_BLOCK, FULL_BLOCK});
    settle();
    gen_on = 0;
    check_history(1);
    check_state(1);
  endtask

  initial begin
    int blocks;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    model = new("dut", OWN_ID);
    for (int ch = 0; ch < NCH; ch++) begin
      set_snr(ch, 20.0, 0.0);
      ch_index[ch] = 0;
    end
    $display("test %s seed %0d channels %0d period %0.6f ns", test_name, seed, NCH, period_ns);
    case (test_name)
      "workload": test_workload();
      "packets": test_packets();
      "review": test_review();
      "framing": test_framing();
      "reset": test_reset();
      "conflicts": test_conflicts();
      "extremes": test_extremes();
      "random": test_random();
      default: error($sformatf("no test named %s", test_name));
    endcase
    gen_on = 0;
    flush();
    cycles(12);
    if (model.words_waiting() != 0) error($sformatf("%0d packet words never came out", model.words_waiting()));
    if (model.words_out > 0) $display("FIGURE passthrough_cycles %0d", model.max_latency);
    if (auto_check) $display("%0d passes, %0d read at their deadline", model.passes, deadline_reads);
    $display("reads %0d exact, %0d either of two, %0d unchecked; %0d words out; %0d passes; %0d cycles",
             model.reads_exact, model.reads_loose, model.reads_unchecked, model.words_out, model.passes, edge_n);
    if (model.errors + bench_errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d model mismatches, %0d check failures", model.errors, bench_errors);
    $finish;
  end

  initial begin
    #(period_ns * 1.0e6);
    $display("BENCH FAIL watchdog: time limit");
    $finish;
  end

endmodule
