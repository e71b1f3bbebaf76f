diff -ruN a/tests/osnr_model_pkg.sv b/tests/osnr_model_pkg.sv
--- a/tests/osnr_model_pkg.sv
+++ b/tests/osnr_model_pkg.sv
@@ -24,9 +24,12 @@
   localparam int A_MASK1 = 'h03;
   localparam int A_STATUS = 'h04;
   localparam int A_ID = 'h05;
+  localparam int A_THRESHOLD = 'h06;
   localparam int A_MEM_ADDR = 'h08;
   localparam int A_MEM_DATA0 = 'h09;
   localparam int A_MEM_DATA1 = 'h0A;
+  localparam int A_ALARM0 = 'h0C;
+  localparam int A_ALARM1 = 'h0D;
   localparam int A_FACTOR = 'h40;
   localparam int A_OSNR = 'h80;
 
@@ -72,6 +75,25 @@
     logic [31:0] data;
   } status_seen_t;
 
+  // a word read through the packet port, by the edge that sampled its data word at the pins
+  typedef struct {
+    longint in_edge;
+    int address;
+    logic [31:0] data;
+  } read_seen_t;
+
+  // an alarm bit, and the set that the estimator's result write can make at one edge of a window
+  typedef struct {
+    bit may_read0;
+    bit may_read1;
+    bit pending;
+    longint first_edge;
+    longint last_edge;
+    logic [23:0] result;
+    bit sets_some;
+    bit sets_every;
+  } alarm_t;
+
   typedef struct {
     longint s16;
     longint n16;
@@ -172,6 +194,10 @@
     return word;
   endfunction
 
+  function automatic bit below_threshold(logic [23:0] result, logic [23:0] threshold);
+    return threshold != 0 && result < threshold;
+  endfunction
+
   // tracked values
 
   // tracked values are passed in and returned by value. Verilator 5.046 hands a ref or inout
@@ -272,6 +298,8 @@
     tracked_t osnr[NCH];
     tracked_t complete_count;
     tracked_t dropped_count;
+    logic [23:0] threshold;
+    alarm_t alarm[NCH];
     logic [10:0] mem_addr;
     logic [63:0] mem_value;
     logic [63:0] mem_alt;
@@ -341,6 +369,8 @@
     int reads_loose;
     int reads_unchecked;
     status_seen_t status_log[$];
+    bit watch[256];
+    read_seen_t read_log[$];
 
     function new(string label = "dut", logic [3:0] id = 4'h0);
       name = label;
@@ -366,6 +396,7 @@
       reads_loose = 0;
       reads_unchecked = 0;
       passes = 0;
+      foreach (watch[a]) watch[a] = 0;
       for (int l = 0; l < 4; l++)
         for (int w = 0; w < 256; w++) begin
           hist[l][w] = track_unknown(hist[l][w]);
@@ -411,6 +442,12 @@
       end
       complete_count = track_reset(0);
       dropped_count = track_reset(0);
+      threshold = 0;
+      for (int ch = 0; ch < NCH; ch++) begin
+        alarm[ch].may_read0 = 1;
+        alarm[ch].may_read1 = 0;
+        alarm[ch].pending = 0;
+      end
       mem_addr = 0;
       mem_value = 0;
       mem_alt = 0;
@@ -452,6 +489,8 @@
             state[2 * ch + 1] = track_unknown(state[2 * ch + 1]);
             osnr[ch].new_from = FOREVER;
             osnr[ch].old_until = -1;
+            alarm[ch].sets_every = 0;
+            alarm[ch].last_edge = FOREVER;
           end
         busy_loose_until = now + 16;
         pass_end = now;
@@ -504,6 +543,8 @@
       end
       in_reset = 0;
       if (!reset_seen) return;
+      for (int ch = 0; ch < NCH; ch++)
+        if (alarm[ch].pending && now > alarm[ch].last_edge) alarm_settle(ch);
 
       // stage 2 of the packet port, then the side bus
       if (s1_valid) packet_word(s1_edge, s1_start, s1_end, s1_data);
@@ -674,6 +715,13 @@
         state[2 * ch + 1] = track_set(state[2 * ch + 1], noise_word(last_estimate[ch].mn), 1, now, now + 16,
                                       pass_end);
         osnr[ch] = track_set(osnr[ch], 64'(last_estimate[ch].osnr), 1, now, now + 16, pass_end);
+        if (alarm[ch].pending) alarm_settle(ch);
+        alarm[ch].pending = 1;
+        alarm[ch].first_edge = now + 16;
+        alarm[ch].last_edge = pass_end - 1;
+        alarm[ch].result = last_estimate[ch].osnr;
+        alarm[ch].sets_some = below_threshold(alarm[ch].result, threshold);
+        alarm[ch].sets_every = alarm[ch].sets_some;
         written[ch] = 1;
         if (verbose > 1)
           $display("model %s pass ch %0d S16 %0d N16 %0d mS %0d mN %0d OSNR %06h", name, ch,
@@ -692,6 +740,80 @@
       osnr[ch].new_from = at + 1;
     endfunction
 
+    // alarms
+
+    function void alarm_settle(int ch);
+      if (alarm[ch].sets_every) alarm[ch].may_read0 = 0;
+      if (alarm[ch].sets_some) alarm[ch].may_read1 = 1;
+      alarm[ch].pending = 0;
+    endfunction
+
+    // a result write at an edge after the clear sets the bit again, and one at the same edge too
+    function void alarm_clear(int ch);
+      if (alarm[ch].pending && now > alarm[ch].first_edge) alarm[ch].sets_every = 0;
+      alarm[ch].may_read0 = 1;
+      alarm[ch].may_read1 = 0;
+    endfunction
+
+    // result writes up to this edge compare with the old threshold, later ones with the new
+    function void threshold_change(int ch);
+      bit sets;
+      if (!alarm[ch].pending || now >= alarm[ch].last_edge) return;
+      sets = below_threshold(alarm[ch].result, threshold);
+      if (now < alarm[ch].first_edge) begin
+        alarm[ch].sets_some = sets;
+        alarm[ch].sets_every = sets;
+      end else begin
+        alarm[ch].sets_some |= sets;
+        alarm[ch].sets_every &= sets;
+      end
+    endfunction
+
+    function expect_t alarm_word(int address, longint t);
+      expect_t x;
+      bit read0;
+      bit read1;
+      x = exact32(0);
+      for (int ch = 0; ch < NCH; ch++) begin
+        if ((address == A_ALARM0) != (ch < 32)) continue;
+        read0 = alarm[ch].may_read0;
+        read1 = alarm[ch].may_read1;
+        if (alarm[ch].pending && t > alarm[ch].first_edge && alarm[ch].sets_some) read1 = 1;
+        if (read0 && read1) x.care[ch % 32] = 0;
+        else x.value[ch % 32] = read1;
+      end
+      x.alt = x.value;
+      return x;
+    endfunction
+
+    // the bench measured the edge at which the result of channel ch is written in this pass
+    function void result_edge(int ch, longint at);
+      if (!alarm[ch].pending || now >= alarm[ch].first_edge || at < alarm[ch].first_edge ||
+          at > alarm[ch].last_edge) begin
+        rule($sformatf("result edge %0d of channel %0d given outside its window or too late", at, ch));
+        return;
+      end
+      alarm[ch].first_edge = at;
+      alarm[ch].last_edge = at;
+      osnr[ch].old_until = at;
+      osnr[ch].new_from = at + 1;
+    endfunction
+
+    function logic [63:0] alarms_set();
+      logic [63:0] bits;
+      bits = '0;
+      for (int ch = 0; ch < NCH; ch++) bits[ch] = alarm[ch].may_read1 && !alarm[ch].may_read0 && !alarm[ch].pending;
+      return bits;
+    endfunction
+
+    function logic [63:0] alarms_open();
+      logic [63:0] bits;
+      bits = '0;
+      for (int ch = 0; ch < NCH; ch++)
+        bits[ch] = alarm[ch].pending && alarm[ch].sets_some || alarm[ch].may_read0 && alarm[ch].may_read1;
+      return bits;
+    endfunction
+
     // edge from which every result given so far is settled
     function longint settled_edge();
       if (pass_waiting) return FOREVER;
@@ -732,6 +854,14 @@
             end
           end
         end
+        A_THRESHOLD: begin
+          threshold = data[23:0];
+          for (int ch = 0; ch < NCH; ch++) threshold_change(ch);
+        end
+        A_ALARM0, A_ALARM1: begin
+          for (int ch = 0; ch < NCH; ch++)
+            if ((address == A_ALARM0) == (ch < 32) && data[ch % 32]) alarm_clear(ch);
+        end
         A_MEM_ADDR: begin
           mem_addr = data[10:0];
           mem_requested = 1;
@@ -790,7 +920,9 @@
       expect_t x;
       expect_t y;
       logic [31:0] value;
+      bit open_bits;
       x = exact32(0);
+      open_bits = 0;
       case (address)
         A_CTRL: x = exact32({31'd0, enable});
         A_BANDWIDTH: x = exact32({16'd0, k_value});
@@ -810,6 +942,11 @@
           busy_expect(t, x);
         end
         A_ID: x = exact32({16'd0, 8'(NCH), 4'd0, inst_id});
+        A_THRESHOLD: x = exact32({8'd0, threshold});
+        A_ALARM0, A_ALARM1: begin
+          x = alarm_word(address, t);
+          open_bits = x.care != '1;
+        end
         A_MEM_ADDR: begin
           x = exact32({1'b0, 20'd0, mem_addr});
           if (mem_requested) begin
@@ -828,7 +965,7 @@
         end
       endcase
       if (x.care == 0) reads_unchecked++;
-      else if (((x.value ^ x.alt) & x.care) != 0) reads_loose++;
+      else if (((x.value ^ x.alt) & x.care) != 0 || open_bits) reads_loose++;
       else reads_exact++;
       return x;
     endfunction
@@ -931,6 +1068,10 @@
       if (!expect_match(w.data, data))
         fail($sformatf("data of word from edge %0d (register %02h): %h, expected %h (or %h) care %h", w.in_edge,
                        w.address, data, w.data.value, w.data.alt, w.data.care));
+      if (w.address >= 0 && watch[w.address]) begin
+        read_log.push_back('{w.in_edge, w.address, data});
+        if (read_log.size() > 20000) void'(read_log.pop_front());
+      end
       if (w.address == A_STATUS) begin
         seen.in_edge = w.in_edge;
         seen.data = data;
diff -ruN a/tests/osnr_tb.sv b/tests/osnr_tb.sv
--- a/tests/osnr_tb.sv
+++ b/tests/osnr_tb.sv
@@ -1448,6 +1448,451 @@
     gen_on = 0;
   endtask
 
+  // alarms
+
+  // fixed patterns give each channel the same result in every pass; channel 1 is dark
+  function automatic void alarm_channels();
+    for (int ch = 0; ch < NCH; ch++)
+      set_pattern(ch, 200, 200, 188 - (37 * ch) % 150, 24 + (53 * ch) % 200, 0, 0);
+    set_pattern(1, 0, 0, 0, 0, 0, 0);
+  endfunction
+
+  function automatic void write_alarms(logic [63:0] bits);
+    write_reg(A_ALARM0, bits[31:0]);
+    write_reg(A_ALARM1, bits[63:32]);
+  endfunction
+
+  function automatic void read_alarms();
+    read_regs(A_ALARM0, 2);
+  endfunction
+
+  function automatic logic [63:0] every_channel();
+    return (64'd1 << NCH) - 1;
+  endfunction
+
+  function automatic logic [63:0] results_below(logic [23:0] limit);
+    logic [63:0] bits;
+    bits = '0;
+    for (int ch = 0; ch < NCH; ch++) bits[ch] = model.last_estimate[ch].osnr < limit;
+    return bits;
+  endfunction
+
+  // the model's settled alarms against the test's own expectation, then read at the ports
+  task automatic alarms_expect(logic [63:0] expected, string what);
+    if (model.alarms_open() != 0) error($sformatf("%s: alarms %h not settled", what, model.alarms_open()));
+    if (model.alarms_set() != expected)
+      error($sformatf("%s: model alarms %h, test expects %h", what, model.alarms_set(), expected));
+    read_alarms();
+    flush();
+  endtask
+
+  task automatic test_alarms();
+    logic [31:0] words[$];
+    logic [23:0] sorted[$];
+    logic [23:0] limit;
+    logic [63:0] held;
+    logic [63:0] cleared;
+    logic [63:0] masked;
+    int above;
+    int below;
+    edge_limit = 150000;
+    alarm_channels();
+    reset_dut(6);
+
+    // the threshold holds 24 bits, and ALARM writes with no alarm set change nothing
+    words = '{32'h005A_5A5A, 32'hFFA5_A5A5, 32'h8000_0000, 32'hFFFF_FFFF, 32'h0000_0001, 32'h0000_0000};
+    foreach (words[k]) begin
+      write_reg(A_THRESHOLD, words[k]);
+      read_regs(A_THRESHOLD, 1);
+    end
+    write_alarms('1);
+    write_alarms('0);
+    read_regs(A_ID, 9);
+    flush();
+
+    // threshold 0 sets nothing, not even for the dark channel's result of 0
+    enable_monitor(1);
+    auto_check = 1;
+    start_pilots(16);
+    after_next_pass();
+    if (model.last_estimate[1].osnr != 0) error("channel 1 is not dark");
+    alarms_expect('0, "threshold 0");
+    for (int ch = 0; ch < NCH; ch++) sorted.push_back(model.last_estimate[ch].osnr);
+    sorted.sort();
+    for (int k = 1; k < NCH; k++)
+      if (sorted[k] == sorted[k - 1]) error($sformatf("two channels share the result %h", sorted[k]));
+
+    // a result below the threshold sets its bit, a result equal to it does not
+    limit = sorted[NCH / 2];
+    write_reg(A_THRESHOLD, 32'(limit));
+    read_regs(A_THRESHOLD, 1);
+    after_next_pass();
+    held = results_below(limit);
+    alarms_expect(held, "threshold at the median result");
+    if ($countones(held) != NCH / 2) error($sformatf("%0d alarms at the median", $countones(held)));
+
+    // a lower threshold leaves the bits set
+    write_reg(A_THRESHOLD, 32'(sorted[NCH / 4]) + 1);
+    after_next_pass();
+    alarms_expect(held, "threshold lowered");
+
+    // writing 0 leaves every bit, writing 1 clears its own bit alone
+    write_alarms('0);
+    read_alarms();
+    write_alarms(64'hFFFF_FF0F_0F0F_0F0F);
+    cleared = held & ~64'hFFFF_FF0F_0F0F_0F0F;
+    read_alarms();
+    flush();
+    if (model.alarms_set() != cleared) error("alarms after the clear");
+    after_next_pass();
+    alarms_expect(cleared | results_below(sorted[NCH / 4] + 1), "set again by a low result");
+
+    // a result equal to the full-scale threshold sets nothing
+    write_reg(A_THRESHOLD, 32'h00FF_FFFF);
+    after_next_pass();
+    if (model.last_estimate[0].osnr != 24'hFF_FFFF) error("channel 0 is not at full scale");
+    alarms_expect(every_channel() & ~64'd1, "threshold at full scale");
+
+    // the new result is compared: one channel crosses below the threshold, one above
+    above = -1;
+    below = -1;
+    for (int ch = 0; ch < NCH; ch++) begin
+      if (model.last_estimate[ch].osnr == sorted[NCH / 2 + 1]) above = ch;
+      if (model.last_estimate[ch].osnr == sorted[NCH / 2 - 1]) below = ch;
+    end
+    write_alarms('1);
+    write_reg(A_THRESHOLD, 32'(limit));
+    side(1, above, 16'h2000);
+    side(1, below, 16'h7FFF);
+    side(1, 0, 16'h0400);
+    after_next_pass();
+    alarms_expect(results_below(limit), "results after a change of factors");
+    if (!model.alarms_set()[above] || model.alarms_set()[below])
+      error($sformatf("factor change: channels %0d and %0d did not cross the threshold", above, below));
+
+    // every bit at once, then each cleared alone; bits of absent channels read 0
+    write_reg(A_THRESHOLD, 32'h00FF_FFFF);
+    after_next_pass();
+    alarms_expect(every_channel(), "every channel");
+    pause_pilots(1);
+    write_reg(A_ALARM1, 32'hFFFF_FF00);
+    read_alarms();
+    for (int ch = 0; ch < NCH; ch++) begin
+      write_reg(ch < 32 ? A_ALARM0 : A_ALARM1, 32'd1 << (ch % 32));
+      read_alarms();
+      while (pkt_q.size() > 40) cycle();
+    end
+    flush();
+    if (model.alarms_set() != 0) error("alarms left after clearing each bit");
+
+    // a masked channel is not estimated, so its bit is not set
+    masked = (64'd1 << 3) | (64'd1 << (NCH - 5));
+    write_mask(~masked);
+    flush();
+    pause_pilots(0);
+    wait_strobes(1);
+    after_next_pass();
+    alarms_expect(every_channel() & ~masked, "two channels masked");
+
+    // CTRL.enable and MASK leave the alarms as they are
+    pause_pilots(1);
+    write_mask('1);
+    read_alarms();
+    write_reg(A_CTRL, 0);
+    read_alarms();
+    write_mask('0);
+    read_alarms();
+    write_reg(A_CTRL, 1);
+    write_mask('1);
+    read_alarms();
+    flush();
+    if (model.alarms_set() != (every_channel() & ~masked)) error("alarms changed by CTRL or MASK");
+    gen_on = 0;
+  endtask
+
+  // reset alone, with alarms set and alarm packets in flight
+
+  task automatic alarms_running();
+    write_reg(A_THRESHOLD, 32'h00FF_FFFF);
+    enable_monitor(1);
+    wait_strobes(1);
+    after_next_pass();
+    alarms_expect(every_channel() & ~64'd1, "alarms before the reset");
+  endtask
+
+  task automatic alarm_reset(int low_cycles, int first);
+    for (int k = 0; k < 6; k++) begin
+      write_reg(A_THRESHOLD, $urandom);
+      write_reg(k % 2 == 0 ? A_ALARM0 : A_ALARM1, $urandom);
+      read_alarms();
+    end
+    cycles(9);
+    if ((model.alarms_set() | model.alarms_open()) == 0) error("no alarm set when the reset starts");
+    rst_drive = 0;
+    cycles(low_cycles);
+    pkt_q.delete();
+    rst_drive = 1;
+    cycle();
+
+    // edges 1 and 2 are discarded, the header at edge 3 is the first word accepted
+    put(1, 1, 0, header(OWN_ID, 1, 1, A_THRESHOLD));
+    put(1, 0, 1, 32'h00FF_FFFF);
+    if (first == A_THRESHOLD) begin
+      read_regs(A_THRESHOLD, 8);
+    end else if (first == A_ALARM0) begin
+      read_regs(A_ALARM0, 2);
+      read_regs(A_THRESHOLD, 1);
+    end else if (first == A_ALARM1) begin
+      read_regs(A_ALARM1, 1);
+      read_regs(A_THRESHOLD, 1);
+      read_regs(A_ALARM0, 1);
+    end else begin
+      write_reg(A_THRESHOLD, 32'h0012_3456);
+      read_regs(A_THRESHOLD, 8);
+    end
+    flush();
+    if (model.alarms_set() != 0 || model.alarms_open() != 0) error("alarms survived the reset");
+    if (model.threshold != (first < 0 ? 24'h12_3456 : 24'h0)) error("threshold after the reset");
+  endtask
+
+  task automatic test_alarm_reset();
+    edge_limit = 150000;
+    alarm_channels();
+    reset_dut(6);
+    auto_check = 1;
+    start_pilots(20);
+    alarms_running();
+
+    // mid-block, one cycle low
+    cycles(60);
+    alarm_reset(1, A_THRESHOLD);
+    alarms_running();
+
+    // mid-pass, with results still to be written
+    wait_strobes(1);
+    while (model.pass_waiting) cycle();
+    cycles(700);
+    alarm_reset(3, A_ALARM0);
+    alarms_running();
+
+    // while history writes are pending
+    wait_strobes(1);
+    cycles(2);
+    alarm_reset(10, A_ALARM1);
+    alarms_running();
+
+    // held long, with a threshold write in the first accepted cycle
+    cycles(900);
+    alarm_reset(40, -1);
+    alarms_running();
+    gen_on = 0;
+  endtask
+
+  // set and clear at one edge
+
+  // the interface leaves the edge of each result write free within the pass, so three calibration
+  // passes measure it for every channel from the ports (ALARM0 and ALARM1 read at every third edge,
+  // one phase a pass) and the model is given it for the aimed passes
+
+  localparam longint NO_EDGE = 64'sh3fff_ffff;
+  longint result_low[NCH];
+  longint result_high[NCH];
+  pkt_t aimed[longint];
+  logic [15:0] factor_turn = 16'h4000;
+  int meetings = 0;
+
+  task automatic wait_pass_start();
+    int target;
+    target = model.passes + 1;
+    while (model.passes < target) cycle();
+  endtask
+
+  // between passes: alarms cleared, full-scale threshold, and every factor changed so that every
+  // result differs from the one before
+  task automatic alarms_between();
+    write_alarms('1);
+    write_reg(A_THRESHOLD, 32'h00FF_FFFF);
+    factor_turn = factor_turn == 16'h4000 ? 16'h3000 : 16'h4000;
+    for (int ch = 0; ch < NCH; ch++) side(1, ch, ch == 0 ? factor_turn >> 4 : factor_turn);
+    flush();
+  endtask
+
+  task automatic alarm_stream(int phase);
+    longint start;
+    wait_pass_start();
+    start = model.pass_edge;
+    if (pkt_q.size() != 0) error("alarm stream: packet words still queued");
+    model.read_log.delete();
+    put_gap(phase);
+    for (longint data_at = start + 2 + phase; data_at + 2 < model.pass_end; data_at += 3) read_regs(A_ALARM0, 2);
+    after_next_pass();
+    foreach (model.read_log[k]) begin
+      longint t;
+      t = model.read_log[k].in_edge + 1 - start;
+      for (int ch = 0; ch < NCH; ch++) begin
+        if ((model.read_log[k].address == A_ALARM0) != (ch < 32)) continue;
+        if (model.read_log[k].data[ch % 32]) begin
+          if (t - 1 < result_high[ch]) result_high[ch] = t - 1;
+        end else if (t > result_low[ch]) begin
+          result_low[ch] = t;
+        end
+      end
+    end
+    alarms_between();
+  endtask
+
+  function automatic void aim(longint at, bit start, bit stop, logic [31:0] data);
+    pkt_t p;
+    if (aimed.exists(at)) error($sformatf("two words aimed at edge %0d", at));
+    p.valid = 1;
+    p.start = start;
+    p.stop = stop;
+    p.data = data;
+    aimed[at] = p;
+  endfunction
+
+  // a read whose data word is sampled at the pins at edge at
+  function automatic void aim_read(longint at, int address);
+    aim(at - 1, 1, 0, header(OWN_ID, 2, 1, address));
+    aim(at, 0, 1, $urandom);
+  endfunction
+
+  // a write that takes effect at edge at
+  function automatic void aim_write(longint at, int address, logic [31:0] data);
+    aim(at - 2, 1, 0, header(OWN_ID, 1, 1, address));
+    aim(at - 1, 0, 1, data);
+  endfunction
+
+  function automatic logic [31:0] logged(int address, longint in_edge);
+    foreach (model.read_log[k])
+      if (model.read_log[k].address == address && model.read_log[k].in_edge == in_edge) return model.read_log[k].data;
+    error($sformatf("no read of %02h sampled at edge %0d", address, in_edge));
+    return 'x;
+  endfunction
+
+  function automatic logic [31:0] last_logged(int address);
+    for (int k = model.read_log.size() - 1; k >= 0; k--)
+      if (model.read_log[k].address == address) return model.read_log[k].data;
+    error($sformatf("no read of %02h", address));
+    return 'x;
+  endfunction
+
+  // kinds: 0 clear at the result edge, 1 clear one edge later, 2 threshold to 0 at the result edge,
+  // 3 threshold to 0 one edge before it
+  task automatic aimed_pass(int kind, int targets[$]);
+    longint start;
+    longint at;
+    longint last;
+    logic [23:0] old_result[NCH];
+    logic [31:0] word;
+    int ch;
+    for (int c = 0; c < NCH; c++) old_result[c] = model.osnr[c].cur[23:0];
+    wait_pass_start();
+    start = model.pass_edge;
+    for (int c = 0; c < NCH; c++) model.result_edge(c, start + result_low[c]);
+    model.read_log.delete();
+    foreach (targets[k]) begin
+      ch = targets[k];
+      at = start + result_low[ch];
+      case (kind)
+        0: begin
+          aim_read(at - 3, A_OSNR + ch);
+          aim_write(at, ch < 32 ? A_ALARM0 : A_ALARM1, 32'd1 << (ch % 32));
+          aim_read(at + 1, A_OSNR + ch);
+        end
+        1: begin
+          aim_read(at - 2, A_OSNR + ch);
+          aim_write(at + 1, ch < 32 ? A_ALARM0 : A_ALARM1, 32'd1 << (ch % 32));
+          aim_read(at + 2, A_OSNR + ch);
+        end
+        2: aim_write(at, A_THRESHOLD, 0);
+        default: aim_write(at - 1, A_THRESHOLD, 0);
+      endcase
+    end
+    if (pkt_q.size() != 0) error("aimed pass: packet words still queued");
+    last = edge_n;
+    foreach (aimed[e]) last = e;
+    for (longint e = edge_n; e <= last; e++) begin
+      if (aimed.exists(e)) pkt_q.push_back(aimed[e]);
+      else put_gap(1);
+    end
+    aimed.delete();
+    after_next_pass();
+    read_alarms();
+    flush();
+
+    // a meeting is counted when the result read two edges before the clear is the old one, the one
+    // read two edges after it is the new one, and the bit ended set
+    foreach (targets[k]) begin
+      ch = targets[k];
+      at = start + result_low[ch];
+      if (model.alarms_set()[ch] != (kind == 0 || kind == 2))
+        error($sformatf("aimed pass %0d: model alarm of channel %0d is %b", kind, ch, model.alarms_set()[ch]));
+      if (kind != 0) continue;
+      if (old_result[ch] == model.osnr[ch].cur[23:0]) error($sformatf("channel %0d: result unchanged", ch));
+      word = last_logged(ch < 32 ? A_ALARM0 : A_ALARM1);
+      if (word[ch % 32] === 1'b1 && logged(A_OSNR + ch, at - 3) === 32'(old_result[ch]) &&
+          logged(A_OSNR + ch, at + 1) === 32'(model.osnr[ch].cur[23:0]))
+        meetings++;
+    end
+    alarms_between();
+  endtask
+
+  task automatic test_alarm_meet();
+    int candidates[$];
+    int targets[$];
+    bit apart;
+    longint first;
+    longint last;
+    edge_limit = 150000;
+    alarm_channels();
+    set_pattern(0, 200, 200, 150, 100, 0, 0);
+    for (int ch = 0; ch < NCH; ch++) begin
+      result_low[ch] = -1;
+      result_high[ch] = NO_EDGE;
+    end
+    reset_dut(6);
+    model.watch[A_ALARM0] = 1;
+    model.watch[A_ALARM1] = 1;
+    for (int ch = 0; ch < NCH; ch++) model.watch[A_OSNR + ch] = 1;
+    alarms_between();
+    enable_monitor(1);
+    auto_check = 1;
+    start_pilots(16);
+
+    // calibration: every result edge pinned to one edge
+    for (int phase = 0; phase < 3; phase++) alarm_stream(phase);
+    first = NO_EDGE;
+    last = -1;
+    for (int ch = 0; ch < NCH; ch++) begin
+      if (result_low[ch] != result_high[ch])
+        error($sformatf("channel %0d: result written from start + %0d to start + %0d, not at one edge", ch,
+                        result_low[ch], result_high[ch]));
+      if (result_low[ch] < first) first = result_low[ch];
+      if (result_low[ch] > last) last = result_low[ch];
+    end
+
+    // targets in both alarm registers, their result edges at least 8 apart
+    candidates = '{0, 13, 31, 32, NCH - 1};
+    foreach (candidates[k]) begin
+      apart = 1;
+      foreach (targets[j])
+        if (result_low[candidates[k]] - result_low[targets[j]] < 8 &&
+            result_low[targets[j]] - result_low[candidates[k]] < 8) apart = 0;
+      if (apart) targets.push_back(candidates[k]);
+    end
+
+    aimed_pass(0, targets);
+    aimed_pass(1, targets);
+    aimed_pass(2, '{targets[0]});
+    aimed_pass(3, '{targets[0]});
+    aimed_pass(0, targets);
+    $display("alarm_meet: results written from start + %0d to start + %0d; %0d set and clear meetings aimed, %0d seen",
+             first, last, 2 * targets.size(), meetings);
+    if (meetings == 0) error("no result write met a clear of its alarm at one edge");
+    gen_on = 0;
+  endtask
+
   // random mix
 
   task automatic test_random();
@@ -1514,6 +1959,9 @@
       "conflicts": test_conflicts();
       "extremes": test_extremes();
       "random": test_random();
+      "alarms": test_alarms();
+      "alarm_reset": test_alarm_reset();
+      "alarm_meet": test_alarm_meet();
       default: error($sformatf("no test named %s", test_name));
     endcase
     gen_on = 0;
