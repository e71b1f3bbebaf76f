diff --git a/rtl/osnr_cfg.sv b/rtl/osnr_cfg.sv
index 2600f68..b3ce59a 100644
--- a/rtl/osnr_cfg.sv
+++ b/rtl/osnr_cfg.sv
@@ -24,6 +24,9 @@ module osnr_cfg
 
   input  logic [CHANNELS*24-1:0] osnr_all,
   input  logic [CHANNELS*16-1:0] factor_all,
+  input  logic                   res_we,
+  input  logic [CH_W-1:0]        res_ch,
+  input  logic [23:0]            res_value,
   input  logic                   block_good,
   input  logic                   block_dropped,
   input  logic                   busy,
@@ -44,9 +47,12 @@ module osnr_cfg
   localparam logic [7:0] ADDR_MASK1     = 8'h03;
   localparam logic [7:0] ADDR_STATUS    = 8'h04;
   localparam logic [7:0] ADDR_ID        = 8'h05;
+  localparam logic [7:0] ADDR_THRESHOLD = 8'h06;
   localparam logic [7:0] ADDR_MEM_ADDR  = 8'h08;
   localparam logic [7:0] ADDR_MEM_DATA0 = 8'h09;
   localparam logic [7:0] ADDR_MEM_DATA1 = 8'h0A;
+  localparam logic [7:0] ADDR_ALARM0    = 8'h0C;
+  localparam logic [7:0] ADDR_ALARM1    = 8'h0D;
 
   localparam logic [2:0] OP_WRITE = 3'd1;
   localparam logic [2:0] OP_READ  = 3'd2;
@@ -134,6 +140,10 @@ module osnr_cfg
   logic [31:0] read_value;
   logic [31:0] mask_word0;
   logic [31:0] mask_word1;
+  logic [23:0] threshold;
+  logic [CHANNELS-1:0] alarm;
+  logic [31:0] alarm_word0;
+  logic [31:0] alarm_word1;
   logic [15:0] good_count;
   logic [14:0] dropped_count;
   logic        mem_ready;
@@ -157,11 +167,15 @@ module osnr_cfg
   always_comb begin
     mask_word0 = '0;
     mask_word1 = '0;
+    alarm_word0 = '0;
+    alarm_word1 = '0;
     for (int ch = 0; ch < CHANNELS; ch++) begin
       if (ch < 32) begin
         mask_word0[ch] = chan_mask[ch];
+        alarm_word0[ch] = alarm[ch];
       end else begin
         mask_word1[ch-32] = chan_mask[ch];
+        alarm_word1[ch-32] = alarm[ch];
       end
     end
   end
@@ -177,9 +191,12 @@ module osnr_cfg
           ADDR_MASK1:     read_value = mask_word1;
           ADDR_STATUS:    read_value = {busy, dropped_count, good_count};
           ADDR_ID:        read_value = {16'd0, 8'(CHANNELS), 4'd0, strap_id};
+          ADDR_THRESHOLD: read_value[23:0] = threshold;
           ADDR_MEM_ADDR:  read_value = {mem_ready, 20'd0, mem_select, mem_word};
           ADDR_MEM_DATA0: read_value = mem_data[31:0];
           ADDR_MEM_DATA1: read_value = mem_data[63:32];
+          ADDR_ALARM0:    read_value = alarm_word0;
+          ADDR_ALARM1:    read_value = alarm_word1;
           default:        read_value = '0;
         endcase
       end
@@ -244,12 +261,18 @@ module osnr_cfg
   logic write_mask0;
   logic write_mask1;
   logic write_mem_addr;
+  logic write_threshold;
+  logic write_alarm0;
+  logic write_alarm1;
 
   assign write_ctrl = do_write & (reg_addr == ADDR_CTRL);
   assign write_bandwidth = do_write & (reg_addr == ADDR_BANDWIDTH);
   assign write_mask0 = do_write & (reg_addr == ADDR_MASK0);
   assign write_mask1 = do_write & (reg_addr == ADDR_MASK1);
   assign write_mem_addr = do_write & (reg_addr == ADDR_MEM_ADDR);
+  assign write_threshold = do_write & (reg_addr == ADDR_THRESHOLD);
+  assign write_alarm0 = do_write & (reg_addr == ADDR_ALARM0);
+  assign write_alarm1 = do_write & (reg_addr == ADDR_ALARM1);
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -281,6 +304,41 @@ module osnr_cfg
     end
   end
 
+  // osnr alarm threshold, and alarms set by the estimator's result writes
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      threshold <= '0;
+    end else if (write_threshold) begin
+      threshold <= stage1_data[23:0];
+    end
+  end
+
+  logic                result_below;
+  logic [CHANNELS-1:0] alarm_set;
+  logic [CHANNELS-1:0] alarm_clear;
+
+  assign result_below = res_value < threshold;
+
+  always_comb begin
+    for (int ch = 0; ch < CHANNELS; ch++) begin
+      alarm_set[ch] = res_we & (res_ch == CH_W'(ch)) & result_below;
+      if (ch < 32) begin
+        alarm_clear[ch] = write_alarm0 & stage1_data[ch%32];
+      end else begin
+        alarm_clear[ch] = write_alarm1 & stage1_data[ch%32];
+      end
+    end
+  end
+
+  // a set and a clear at the same edge leave the bit set, so no alarm is lost
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      alarm <= '0;
+    end else begin
+      alarm <= alarm_set | (alarm & ~alarm_clear);
+    end
+  end
+
   // factor writes go to the channel registers
   assign pkt_we = do_write & (reg_addr[7:6] == 2'b01) & (reg_addr[5:0] < CH_W'(CHANNELS));
   assign pkt_ch = reg_addr[5:0];
@@ -367,4 +425,12 @@ module osnr_cfg
   assign st_req = mem_request[4];
   assign st_addr = mem_word[6:0];
 
+  // checks
+  logic [CHANNELS-1:0] alarm_meet;
+
+  assign alarm_meet = alarm_set & alarm_clear;
+
+  alarm_set_wins: assert property (@(posedge clk) disable iff (rst) (|alarm_meet) |=> ((alarm & $past(alarm_meet)) == $past(alarm_meet)));
+  alarm_meet_seen: cover property (@(posedge clk) disable iff (rst) |alarm_meet);
+
 endmodule
diff --git a/rtl/osnr_monitor.sv b/rtl/osnr_monitor.sv
index c82dd74..53c3d84 100644
--- a/rtl/osnr_monitor.sv
+++ b/rtl/osnr_monitor.sv
@@ -237,6 +237,9 @@ module osnr_monitor
     .pkt_data(pkt_data),
     .osnr_all(osnr_all),
     .factor_all(factor_all),
+    .res_we(res_we),
+    .res_ch(res_ch),
+    .res_value(res_value),
     .block_good(block_good[0]),
     .block_dropped(block_dropped[0]),
     .busy(busy),
