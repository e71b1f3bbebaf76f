package osnr_model_pkg;

  import osnr_pkg::CHANNELS;

  localparam int NCH = CHANNELS;
  localparam int NPL = CHANNELS / 4;
  localparam int NSLOT = 256 / NPL;
  localparam int FULL_BLOCK = 256 * NPL;
  localparam longint PASS_LIMIT = 16 + 56 * CHANNELS;
  localparam longint FOREVER = 64'sh3fff_ffff_ffff_ffff;

  // STATUS: a count changes within eight cycles of the strobe that closes the block (interface,
  // STATUS). With S the edge that samples the closing strobe at the pins, the count holds its new
  // value after edge S + 8 at the latest. A read returns the value held just before the edge at
  // which its data word enters stage 2, so a read entering stage 2 at S + 9 or later (data word
  // sampled at the pins at S + 8 or later) must return the new count, and one entering at S or
  // earlier (sampled at S - 1 or earlier) the old; in between either is right.
  localparam longint STATUS_COUNT_CYCLES = 8;

  // register addresses
  localparam int A_CTRL = 'h00;
  localparam int A_BANDWIDTH = 'h01;
  localparam int A_MASK0 = 'h02;
  localparam int A_MASK1 = 'h03;
  localparam int A_STATUS = 'h04;
  localparam int A_ID = 'h05;
  localparam int A_MEM_ADDR = 'h08;
  localparam int A_MEM_DATA0 = 'h09;
  localparam int A_MEM_DATA1 = 'h0A;
  localparam int A_FACTOR = 'h40;
  localparam int A_OSNR = 'h80;

  localparam logic [15:0] FACTOR_RESET = 16'h4000;
  localparam logic [15:0] K_RESET = 16'h1000;

  // a value whose change lands somewhere in a window of edges
  typedef struct {
    logic [63:0] cur;
    logic [63:0] prev;
    bit cur_known;
    bit prev_known;
    longint old_until;
    longint new_from;
  } tracked_t;

  // an expected 32-bit value, or one of two
  typedef struct {
    logic [31:0] value;
    logic [31:0] alt;
    logic [31:0] care;
  } expect_t;

  typedef struct {
    longint in_edge;
    bit start;
    bit stop;
    int address;
    expect_t data;
  } out_word_t;

  typedef struct {
    longint open_edge;
    longint close_edge;
    longint last_write_edge;
    int slot;
    bit stored;
  } block_log_t;

  // a STATUS word that came out on cfg_out, by the edge that sampled its data word at the pins
  typedef struct {
    longint in_edge;
    logic [31:0] data;
  } status_seen_t;

  typedef struct {
    longint s16;
    longint n16;
    longint ms;
    longint mn;
    logic [23:0] osnr;
  } estimate_t;

  // arithmetic

  function automatic logic [63:0] history_word(longint sum_c, longint sum_p, longint sum_u);
    logic [63:0] word;
    logic [63:0] c_bits;
    logic [63:0] p_bits;
    logic [63:0] u_bits;
    c_bits = sum_c;
    p_bits = sum_p >>> 6;
    u_bits = sum_u >>> 8;
    word = '0;
    word[19:0] = c_bits[19:0];
    word[41:20] = p_bits[21:0];
    word[63:42] = u_bits[21:0];
    return word;
  endfunction

  function automatic longint field_c(logic [63:0] word);
    longint value;
    value = longint'(word[19:0]);
    if (word[19]) value = value - (longint'(1) << 20);
    return value;
  endfunction

  function automatic longint field_p(logic [63:0] word);
    return longint'(word[41:20]);
  endfunction

  function automatic longint field_u(logic [63:0] word);
    longint value;
    value = longint'(word[63:42]);
    if (word[63]) value = value - (longint'(1) << 22);
    return value;
  endfunction

  // S16 and N16 with the square of the full sum rounded once
  function automatic void block_values(logic [63:0] word, output longint s16, output longint n16);
    longint sum_c;
    longint square;
    sum_c = field_c(word);
    square = sum_c * sum_c;
    s16 = square / 8192;
    n16 = 4 * field_p(word) - 8 * field_u(word) - (square + 8191) / 8192;
  endfunction

  function automatic longint floor_shift4(longint value);
    return value >>> 4;
  endfunction

  function automatic logic [23:0] osnr_value(longint ms, longint mn, longint factor, longint k);
    longint a;
    longint q;
    a = ms * factor * k;
    if (a == 0) return 24'd0;
    if (mn <= 0) return 24'hFFFFFF;
    q = a / (mn * 16384);
    if (q > 64'sd16777215) return 24'hFFFFFF;
    return q[23:0];
  endfunction

  function automatic estimate_t estimate(logic [63:0] word, bit first, longint ms_old, longint mn_old,
                                         longint factor, longint k);
    estimate_t e;
    block_values(word, e.s16, e.n16);
    if (first) begin
      e.ms = e.s16;
      e.mn = e.n16;
    end else begin
      e.ms = ms_old + floor_shift4(e.s16 - ms_old);
      e.mn = mn_old + floor_shift4(e.n16 - mn_old);
    end
    e.osnr = osnr_value(e.ms, e.mn, factor, k);
    return e;
  endfunction

  function automatic longint state_signal(logic [63:0] word);
    return longint'(word[23:0]);
  endfunction

  function automatic longint state_noise(logic [63:0] word);
    longint value;
    value = longint'(word[25:0]);
    if (word[25]) value = value - (longint'(1) << 26);
    return value;
  endfunction

  function automatic logic [63:0] noise_word(longint mn);
    logic [63:0] word;
    word = mn;
    return word;
  endfunction

  // tracked values

  // tracked values are passed in and returned by value. Verilator 5.046 hands a ref or inout
  // argument that names an element of an array of non-power-of-two size (osnr) a temporary that
  // does not hold the element, which lost the old value (tests/cases/ref_element.sv).
  function automatic tracked_t track_set(tracked_t w, logic [63:0] value, bit known, longint now,
                                         longint old_until, longint new_from);
    if (now < w.new_from) begin
      w.prev_known = 0;
    end else begin
      w.prev = w.cur;
      w.prev_known = w.cur_known;
    end
    w.cur = value;
    w.cur_known = known;
    w.old_until = old_until;
    w.new_from = new_from;
    return w;
  endfunction

  function automatic tracked_t track_reset(logic [63:0] value);
    tracked_t w;
    w.cur = value;
    w.prev = value;
    w.cur_known = 1;
    w.prev_known = 1;
    w.old_until = -1;
    w.new_from = -1;
    return w;
  endfunction

  function automatic tracked_t track_unknown(tracked_t w);
    w.cur_known = 0;
    w.prev_known = 0;
    w.old_until = -1;
    w.new_from = -1;
    return w;
  endfunction

  // value seen by an access made at some edge from t0 to t1
  function automatic void track_over(tracked_t w, longint t0, longint t1, output logic [63:0] value,
                                     output logic [63:0] alt, output bit known);
    if (t1 <= w.old_until) begin
      value = w.prev;
      alt = w.prev;
      known = w.prev_known;
    end else if (t0 >= w.new_from) begin
      value = w.cur;
      alt = w.cur;
      known = w.cur_known;
    end else begin
      value = w.cur;
      alt = w.prev;
      known = w.cur_known && w.prev_known;
    end
  endfunction

  function automatic expect_t exact32(logic [31:0] value);
    expect_t x;
    x.value = value;
    x.alt = value;
    x.care = '1;
    return x;
  endfunction

  function automatic bit expect_match(expect_t x, logic [31:0] seen);
    if ($isunknown(seen & x.care)) return 0;
    return (((seen ^ x.value) & x.care) == 0) || (((seen ^ x.alt) & x.care) == 0);
  endfunction

  class osnr_model;

    string name;
    logic [3:0] inst_id;
    int errors;
    int rule_errors;
    int verbose;

    // reset pipeline
    bit rst_samples[4];
    bit reset_seen;
    bit in_reset;
    longint now;
    longint reset_low_edge;
    longint reset_high_edge;
    longint zero_from;
    longint zero_to;
    longint loose_from;
    longint loose_to;
    longint drop_in_from;
    longint drop_in_to;

    // registers
    bit enable;
    logic [15:0] k_value;
    bit mask[NCH];
    logic [15:0] factor[NCH];
    tracked_t osnr[NCH];
    tracked_t complete_count;
    tracked_t dropped_count;
    logic [10:0] mem_addr;
    logic [63:0] mem_value;
    logic [63:0] mem_alt;
    bit mem_known;
    bit mem_prev_known;
    logic [63:0] mem_prev;
    longint mem_request_edge;
    bit mem_requested;
    longint enable_edge;
    longint mask_edge;
    longint factor_edge;
    longint strobe_edge;

    // memories
    tracked_t hist[4][256];
    tracked_t state[128];
    longint hist_write_edge[4][256];

    // lanes
    bit framed;
    longint count;
    int pos;
    longint open_edge;
    longint sum_c[4][NPL];
    longint sum_p[4][NPL];
    longint sum_u[4][NPL];
    bit seen[4][NPL];
    longint t_prev[4][NPL];
    bit pending[4][NPL];
    int pending_slot;
    int slot;
    bit mask_ok[NCH];

    // estimator
    bit pass_waiting;
    bit pass_ok[NCH];
    int pass_slot;
    bit written[NCH];
    bit pass_running;
    longint pass_edge;
    longint pass_end;
    int pass_channels;
    longint busy_loose_until;
    estimate_t last_estimate[NCH];
    int passes;
    block_log_t blocks[$];

    // packets
    bit pkt_open;
    bit pkt_ours;
    logic [2:0] pkt_op;
    int pkt_count;
    int pkt_addr;
    int pkt_index;
    bit s1_valid;
    bit s1_start;
    bit s1_end;
    logic [31:0] s1_data;
    longint s1_edge;
    bit nef_pending;
    int nef_ch;
    logic [15:0] nef_val;
    out_word_t out_q[$];
    int max_latency;
    int words_out;
    int reads_exact;
    int reads_loose;
    int reads_unchecked;
    status_seen_t status_log[$];

    function new(string label = "dut", logic [3:0] id = 4'h0);
      name = label;
      inst_id = id;
      errors = 0;
      rule_errors = 0;
      verbose = 0;
      now = -1;
      reset_seen = 0;
      in_reset = 0;
      foreach (rst_samples[i]) rst_samples[i] = 0;
      reset_low_edge = -100;
      reset_high_edge = -100;
      zero_from = FOREVER;
      zero_to = FOREVER;
      loose_from = -1;
      loose_to = -1;
      drop_in_from = FOREVER;
      drop_in_to = FOREVER;
      max_latency = 0;
      words_out = 0;
      reads_exact = 0;
      reads_loose = 0;
      reads_unchecked = 0;
      passes = 0;
      for (int l = 0; l < 4; l++)
        for (int w = 0; w < 256; w++) begin
          hist[l][w] = track_unknown(hist[l][w]);
          hist_write_edge[l][w] = -1000;
        end
      for (int w = 0; w < 128; w++) state[w] = track_unknown(state[w]);
      for (int ch = 0; ch < NCH; ch++) begin
        osnr[ch] = track_unknown(osnr[ch]);
        written[ch] = 0;
      end
      complete_count = track_unknown(complete_count);
      dropped_count = track_unknown(dropped_count);
      pass_running = 0;
      pass_end = -1;
      busy_loose_until = -1;
      hard_reset();
    endfunction

    function void fail(string msg);
      errors++;
      if (errors <= 40) $display("MISMATCH %s edge %0d: %s", name, now, msg);
    endfunction

    function void rule(string msg);
      rule_errors++;
      errors++;
      if (rule_errors <= 20) $display("BENCH RULE %s edge %0d: %s", name, now, msg);
    endfunction

    // reset

    function void hard_reset();
      unframe();
      enable = 0;
      k_value = K_RESET;
      for (int ch = 0; ch < NCH; ch++) begin
        mask[ch] = 1;
        factor[ch] = FACTOR_RESET;
        osnr[ch] = track_reset(0);
        written[ch] = 0;
        mask_ok[ch] = 0;
        pass_ok[ch] = 0;
      end
      complete_count = track_reset(0);
      dropped_count = track_reset(0);
      mem_addr = 0;
      mem_value = 0;
      mem_alt = 0;
      mem_known = 1;
      mem_prev = 0;
      mem_prev_known = 1;
      mem_requested = 0;
      mem_request_edge = -1000;
      enable_edge = -1000;
      mask_edge = -1000;
      factor_edge = -1000;
      strobe_edge = -1000;
      slot = 0;
      pkt_open = 0;
      s1_valid = 0;
      nef_pending = 0;
    endfunction

    function void unframe();
      framed = 0;
      count = 0;
      pos = 0;
      for (int l = 0; l < 4; l++)
        for (int k = 0; k < NPL; k++) begin
          pending[l][k] = 0;
          seen[l][k] = 0;
        end
      pass_waiting = 0;
      abort_pass();
      for (int ch = 0; ch < NCH; ch++) written[ch] = 0;
    endfunction

    // a pass cut short leaves its words and results open
    function void abort_pass();
      if (pass_running && now < pass_end) begin
        for (int ch = 0; ch < NCH; ch++)
          if (pass_ok[ch]) begin
            state[2 * ch] = track_unknown(state[2 * ch]);
            state[2 * ch + 1] = track_unknown(state[2 * ch + 1]);
            osnr[ch].new_from = FOREVER;
            osnr[ch].old_until = -1;
          end
        busy_loose_until = now + 16;
        pass_end = now;
      end
      pass_running = 0;
    endfunction

    function void forget_recent_history();
      for (int l = 0; l < 4; l++)
        for (int w = 0; w < 256; w++)
          if (hist_write_edge[l][w] >= now - 12) hist[l][w] = track_unknown(hist[l][w]);
    endfunction

    // one rising edge, with the inputs sampled at it

    function void step(longint at, bit rst_n,
                       bit pv, bit pstart, logic [39:0] pi, logic [39:0] pq, logic [7:0] pref,
                       bit nv, logic [5:0] nch, logic [15:0] nval,
                       bit cv, bit cs, bit ce, logic [31:0] cd);
      bit active;
      now = at;
      rst_samples[3] = rst_samples[2];
      rst_samples[2] = rst_samples[1];
      rst_samples[1] = rst_samples[0];
      rst_samples[0] = rst_n;

      // output windows around a reset
      if (!rst_samples[0] && rst_samples[1]) begin
        reset_low_edge = at;
        loose_from = at + 1;
        loose_to = at + 3;
        zero_from = at + 4;
        zero_to = FOREVER;
        drop_in_from = at - 2;
        drop_in_to = at + 2;
        while (out_q.size() > 0 && out_q[$].in_edge >= at - 2) void'(out_q.pop_back());
      end
      if (rst_samples[0] && !rst_samples[1]) begin
        reset_high_edge = at;
        zero_to = at + 5;
      end

      active = !rst_samples[3];
      if (active) begin
        if (!in_reset) forget_recent_history();
        in_reset = 1;
        reset_seen = 1;
        hard_reset();
        return;
      end
      in_reset = 0;
      if (!reset_seen) return;

      // stage 2 of the packet port, then the side bus
      if (s1_valid) packet_word(s1_edge, s1_start, s1_end, s1_data);
      if (nef_pending) begin
        if (nef_ch < NCH) begin
          if (factor[nef_ch] != nef_val) note_factor_change();
          factor[nef_ch] = nef_val;
        end
      end

      // pilots
      if (pv) pilot_cycle(pstart, pi, pq, pref);

      // stage 1
      s1_valid = cv;
      s1_start = cs;
      s1_end = ce;
      s1_data = cd;
      s1_edge = at;
      nef_pending = nv;
      nef_ch = nch;
      nef_val = nval;
    endfunction

    function void note_factor_change();
      factor_edge = now;
      if (pass_waiting || (pass_running && now < pass_end))
        rule("factor or K changed while a block waits for its estimate");
    endfunction

    // lanes, framing and block sums

    function void pilot_cycle(bit strobe, logic [39:0] pi, logic [39:0] pq, logic [7:0] pref);
      if (strobe) begin
        if (now - enable_edge <= 5 || now - mask_edge <= 5) rule("strobe inside the enable or mask window");
        strobe_edge = now;
      end
      if (!enable) return;
      if (strobe) begin
        if (framed) close_block();
        else begin
          for (int l = 0; l < 4; l++)
            for (int k = 0; k < NPL; k++) t_prev[l][k] = 0;
        end
        framed = 1;
        count = 1;
        pos = 0;
        open_edge = now;
        for (int l = 0; l < 4; l++)
          for (int k = 0; k < NPL; k++) seen[l][k] = 0;
        for (int ch = 0; ch < NCH; ch++) mask_ok[ch] = mask[ch];
      end else begin
        if (!framed) return;
        if (count < 64'sd1000000000) count++;
        pos = (pos + 1) % NPL;
      end
      for (int l = 0; l < 4; l++) lane_pilot(l, pi[10*l +: 10], pq[10*l +: 10], pref[2*l +: 2]);
      if (pass_waiting && !any_pending()) start_pass();
    endfunction

    function bit any_pending();
      for (int l = 0; l < 4; l++)
        for (int k = 0; k < NPL; k++)
          if (pending[l][k]) return 1;
      return 0;
    endfunction

    function void close_block();
      logic [63:0] value;
      block_log_t entry;
      if (count == FULL_BLOCK) begin
        if (pass_waiting || (pass_running && now < pass_end))
          rule("complete block closed while the previous one is being estimated");
        for (int l = 0; l < 4; l++)
          for (int k = 0; k < NPL; k++) pending[l][k] = 1;
        pending_slot = slot;
        slot = (slot + 1) % NSLOT;
        pass_waiting = 1;
        pass_slot = pending_slot;
        for (int ch = 0; ch < NCH; ch++) pass_ok[ch] = mask_ok[ch];
        value = complete_count.cur;
        if (value < 64'd65535) value++;
        complete_count = track_set(complete_count, value, 1, now, now, now + STATUS_COUNT_CYCLES + 1);
        entry.open_edge = open_edge;
        entry.close_edge = now;
        entry.last_write_edge = -1;
        entry.slot = pending_slot;
        entry.stored = 0;
        blocks.push_back(entry);
      end else begin
        value = dropped_count.cur;
        if (value < 64'd32767) value++;
        dropped_count = track_set(dropped_count, value, 1, now, now, now + STATUS_COUNT_CYCLES + 1);
      end
    endfunction

    function void lane_pilot(int l, logic [9:0] i_bits, logic [9:0] q_bits, logic [1:0] ref_bits);
      longint i;
      longint q;
      longint si;
      longint sq;
      longint c;
      longint t;
      longint p;
      longint u;
      int address;
      i = longint'($signed(i_bits));
      q = longint'($signed(q_bits));
      si = ref_bits[0] ? -1 : 1;
      sq = ref_bits[1] ? -1 : 1;
      c = si * i + sq * q;
      t = si * q - sq * i;
      p = i * i + q * q;
      u = t * t_prev[l][pos];
      t_prev[l][pos] = t;
      if (pending[l][pos]) begin
        address = pending_slot * NPL + pos;
        hist[l][address] = track_set(hist[l][address], history_word(sum_c[l][pos], sum_p[l][pos],
                                     sum_u[l][pos]), 1, now, now, now + 10);
        hist_write_edge[l][address] = now;
        pending[l][pos] = 0;
      end
      if (!seen[l][pos]) begin
        sum_c[l][pos] = c;
        sum_p[l][pos] = p;
        sum_u[l][pos] = u;
        seen[l][pos] = 1;
      end else begin
        sum_c[l][pos] += c;
        sum_p[l][pos] += p;
        sum_u[l][pos] += u;
      end
    endfunction

    // estimator

    function void start_pass();
      int l;
      int k;
      longint ms;
      longint mn;
      logic [63:0] word;
      pass_waiting = 0;
      pass_running = 1;
      pass_edge = now;
      pass_end = now + PASS_LIMIT + 1;
      pass_channels = 0;
      passes++;
      if (blocks.size() > 0) begin
        blocks[$].last_write_edge = now;
        blocks[$].stored = 1;
      end
      for (int ch = 0; ch < NCH; ch++) begin
        if (!pass_ok[ch]) continue;
        pass_channels++;
        l = ch % 4;
        k = ch / 4;
        word = hist[l][pass_slot * NPL + k].cur;
        if (written[ch]) begin
          ms = state_signal(state[2 * ch].cur);
          mn = state_noise(state[2 * ch + 1].cur);
        end else begin
          ms = 0;
          mn = 0;
        end
        last_estimate[ch] = estimate(word, !written[ch], ms, mn, factor[ch], k_value);
        state[2 * ch] = track_set(state[2 * ch], 64'(last_estimate[ch].ms), 1, now, now + 16, pass_end);
        state[2 * ch + 1] = track_set(state[2 * ch + 1], noise_word(last_estimate[ch].mn), 1, now, now + 16,
                                      pass_end);
        osnr[ch] = track_set(osnr[ch], 64'(last_estimate[ch].osnr), 1, now, now + 16, pass_end);
        written[ch] = 1;
        if (verbose > 1)
          $display("model %s pass ch %0d S16 %0d N16 %0d mS %0d mN %0d OSNR %06h", name, ch,
                   last_estimate[ch].s16, last_estimate[ch].n16, last_estimate[ch].ms,
                   last_estimate[ch].mn, last_estimate[ch].osnr);
      end
    endfunction

    // the bench measured the edge at which the result of channel ch is written in this pass
    function void pin_result_edge(int ch, longint at);
      if (!pass_running || !pass_ok[ch] || at <= pass_edge + 16 || at >= pass_end) begin
        rule($sformatf("result edge %0d of channel %0d outside its pass", at, ch));
        return;
      end
      osnr[ch].old_until = at;
      osnr[ch].new_from = at + 1;
    endfunction

    // edge from which every result given so far is settled
    function longint settled_edge();
      if (pass_waiting) return FOREVER;
      if (pass_running) return pass_end;
      return now;
    endfunction

    // register file

    function void write_register(int address, logic [31:0] data);
      case (address)
        A_CTRL: begin
          if (enable != data[0]) begin
            enable_edge = now;
            if (now - strobe_edge <= 5) rule("enable changed next to a strobe");
            if (pass_waiting) rule("enable changed while history writes are pending");
            if (!data[0]) unframe();
          end
          enable = data[0];
        end
        A_BANDWIDTH: begin
          if (k_value != data[15:0]) note_factor_change();
          k_value = data[15:0];
        end
        A_MASK0, A_MASK1: begin
          for (int ch = 0; ch < NCH; ch++) begin
            if ((address == A_MASK0) != (ch < 32)) continue;
            if (mask[ch] != data[ch % 32]) begin
              mask_edge = now;
              if (now - strobe_edge <= 5) rule("mask changed next to a strobe");
              if (pass_waiting || (pass_running && now < pass_end))
                rule("mask changed while a block waits for its estimate");
            end
            mask[ch] = data[ch % 32];
            if (!mask[ch]) begin
              mask_ok[ch] = 0;
              written[ch] = 0;
            end
          end
        end
        A_MEM_ADDR: begin
          mem_addr = data[10:0];
          mem_requested = 1;
          mem_request_edge = now;
          memory_read();
        end
        default: begin
          if (address >= A_FACTOR && address < A_FACTOR + NCH) begin
            if (factor[address - A_FACTOR] != data[15:0]) note_factor_change();
            factor[address - A_FACTOR] = data[15:0];
          end
        end
      endcase
    endfunction

    // the memory answers somewhere in the next 20 edges
    function void memory_read();
      tracked_t word;
      if (mem_addr[10]) word = state[mem_addr[6:0]];
      else word = hist[mem_addr[9:8]][mem_addr[7:0]];
      mem_prev = mem_value;
      mem_prev_known = mem_known && mem_value == mem_alt;
      track_over(word, now, now + 20, mem_value, mem_alt, mem_known);
    endfunction

    function expect_t data_half(int half, longint t);
      expect_t x;
      x = exact32(0);
      if (!mem_requested || t >= mem_request_edge + 20) begin
        x.value = half ? mem_value[63:32] : mem_value[31:0];
        x.alt = half ? mem_alt[63:32] : mem_alt[31:0];
        if (!mem_known) x.care = '0;
      end else if (t <= mem_request_edge) begin
        x.value = half ? mem_prev[63:32] : mem_prev[31:0];
        x.alt = x.value;
        if (!mem_prev_known) x.care = '0;
      end else begin
        x.care = '0;
      end
      return x;
    endfunction

    function expect_t tracked32(tracked_t w, longint t, int width);
      expect_t x;
      logic [63:0] value;
      logic [63:0] alt;
      bit known;
      track_over(w, t, t, value, alt, known);
      x.value = value[31:0];
      x.alt = alt[31:0];
      x.care = known ? 32'((64'd1 << width) - 1) : '0;
      return x;
    endfunction

    function expect_t read_register(int address, longint t);
      expect_t x;
      expect_t y;
      logic [31:0] value;
      x = exact32(0);
      case (address)
        A_CTRL: x = exact32({31'd0, enable});
        A_BANDWIDTH: x = exact32({16'd0, k_value});
        A_MASK0, A_MASK1: begin
          value = 0;
          for (int ch = 0; ch < NCH; ch++)
            if ((address == A_MASK0) == (ch < 32)) value[ch % 32] = mask[ch];
          x = exact32(value);
        end
        A_STATUS: begin
          x = tracked32(complete_count, t, 16);
          y = tracked32(dropped_count, t, 15);
          x.value[30:16] = y.value[14:0];
          x.alt[30:16] = y.alt[14:0];
          x.care[30:16] = y.care[14:0];
          if (x.value[15:0] != x.alt[15:0] && y.value[14:0] != y.alt[14:0]) x.care = '0;
          busy_expect(t, x);
        end
        A_ID: x = exact32({16'd0, 8'(NCH), 4'd0, inst_id});
        A_MEM_ADDR: begin
          x = exact32({1'b0, 20'd0, mem_addr});
          if (mem_requested) begin
            if (t >= mem_request_edge + 20) x.value[31] = 1;
            else x.care[31] = 0;
          end
          x.alt = x.value;
        end
        A_MEM_DATA0: x = data_half(0, t);
        A_MEM_DATA1: x = data_half(1, t);
        default: begin
          if (address >= A_FACTOR && address < A_FACTOR + NCH)
            x = exact32({16'd0, factor[address - A_FACTOR]});
          else if (address >= A_OSNR && address < A_OSNR + NCH)
            x = tracked32(osnr[address - A_OSNR], t, 24);
        end
      endcase
      if (x.care == 0) reads_unchecked++;
      else if (((x.value ^ x.alt) & x.care) != 0) reads_loose++;
      else reads_exact++;
      return x;
    endfunction

    // a pass of n channels holds the state port for at least 4 n cycles
    function void busy_expect(longint t, ref expect_t x);
      bit value;
      bit known;
      known = 1;
      value = 0;
      if (t < busy_loose_until) known = 0;
      else if (pass_waiting) value = 0;
      else if (pass_running || pass_end > t) begin
        if (t >= pass_end) value = 0;
        else if (t <= pass_edge) value = 0;
        else if (t >= pass_edge + 30 && t < pass_edge + 16 + 4 * pass_channels) value = 1;
        else known = 0;
      end
      x.value[31] = value;
      x.alt[31] = value;
      x.care[31] = known;
    endfunction

    // packets

    function void push_out(longint in_edge, bit start, bit stop, expect_t data, int address = -1);
      out_word_t w;
      if (in_edge >= drop_in_from && in_edge <= drop_in_to) return;
      w.in_edge = in_edge;
      w.start = start;
      w.stop = stop;
      w.data = data;
      w.address = address;
      out_q.push_back(w);
    endfunction

    function void packet_word(longint in_edge, bit start, bit stop, logic [31:0] data);
      expect_t x;
      int address;
      if (start) begin
        pkt_open = !stop;
        pkt_op = data[26:24];
        pkt_ours = data[31:28] == inst_id && (data[26:24] == 3'd1 || data[26:24] == 3'd2);
        pkt_count = data[23:16];
        pkt_addr = data[7:0];
        pkt_index = 0;
        x = exact32(pkt_ours ? (data | 32'h0800_0000) : data);
        push_out(in_edge, 1, stop, x);
        return;
      end
      if (!pkt_open) return;
      x = exact32(data);
      if (pkt_ours && pkt_index < pkt_count) begin
        address = (pkt_addr + pkt_index) % 256;
        if (pkt_op == 3'd1) write_register(address, data);
        else x = read_register(address, now);
      end
      pkt_index++;
      if (stop) pkt_open = 0;
      push_out(in_edge, 0, stop, x, pkt_ours && pkt_op == 3'd2 && pkt_index <= pkt_count ? address : -1);
    endfunction

    // cfg_out as sampled by the east neighbour at an edge
    function void observe(longint at, logic valid, logic start, logic stop, logic [31:0] data);
      out_word_t w;
      int latency;
      status_seen_t seen;
      if (!reset_seen || at <= 5) return;
      if (at >= loose_from && at <= loose_to) return;
      if (at >= zero_from && at <= zero_to) begin
        if (valid !== 1'b0 || start !== 1'b0 || stop !== 1'b0 || data !== 32'd0)
          fail($sformatf("cfg_out not 0 in reset: valid %b start %b end %b data %h", valid, start, stop, data));
        return;
      end
      if ($isunknown(valid)) begin
        fail("cfg_out_valid unknown");
        return;
      end
      while (out_q.size() > 0 && at - out_q[0].in_edge > 8) begin
        w = out_q.pop_front();
        fail($sformatf("word sampled at edge %0d never came out (data %h)", w.in_edge, w.data.value));
      end
      if (!valid) begin
        if (start !== 1'b0 || stop !== 1'b0 || data !== 32'd0)
          fail($sformatf("gap slot not all zeros: start %b end %b data %h", start, stop, data));
        return;
      end
      if (out_q.size() == 0) begin
        fail($sformatf("unexpected word out: start %b end %b data %h", start, stop, data));
        return;
      end
      w = out_q.pop_front();
      latency = int'(at - w.in_edge);
      words_out++;
      if (latency > max_latency) max_latency = latency;
      if (latency != 3) fail($sformatf("word sampled at edge %0d came out after %0d cycles", w.in_edge, latency));
      if (start !== w.start || stop !== w.stop)
        fail($sformatf("flags of word from edge %0d: start %b end %b, expected %b %b", w.in_edge, start, stop,
                       w.start, w.stop));
      if (!expect_match(w.data, data))
        fail($sformatf("data of word from edge %0d (register %02h): %h, expected %h (or %h) care %h", w.in_edge,
                       w.address, data, w.data.value, w.data.alt, w.data.care));
      if (w.address == A_STATUS) begin
        seen.in_edge = w.in_edge;
        seen.data = data;
        status_log.push_back(seen);
        if (status_log.size() > 4096) void'(status_log.pop_front());
      end
    endfunction

    function int words_waiting();
      return out_q.size();
    endfunction

  endclass

endpackage
