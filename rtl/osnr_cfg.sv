module osnr_cfg
  import osnr_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic [3:0]             inst_id,

  input  logic [31:0]            cfg_in_data,
  input  logic                   cfg_in_valid,
  input  logic                   cfg_in_start,
  input  logic                   cfg_in_end,
  output logic [31:0]            cfg_out_data,
  output logic                   cfg_out_valid,
  output logic                   cfg_out_start,
  output logic                   cfg_out_end,

  output logic                   enable,
  output logic [CHANNELS-1:0]    chan_mask,
  output logic [15:0]            k_value,

  output logic                   pkt_we,
  output logic [CH_W-1:0]        pkt_ch,
  output logic [15:0]            pkt_data,

  input  logic [CHANNELS*24-1:0] osnr_all,
  input  logic [CHANNELS*16-1:0] factor_all,
  input  logic                   block_good,
  input  logic                   block_dropped,
  input  logic                   busy,

  output logic [3:0]             hist_req,
  output logic [7:0]             hist_addr,
  input  logic [3:0]             hist_gnt,
  input  logic [255:0]           hist_rdata,
  output logic                   st_req,
  output logic [6:0]             st_addr,
  input  logic                   st_gnt,
  input  logic [63:0]            st_rdata
);

  localparam logic [7:0] ADDR_CTRL      = 8'h00;
  localparam logic [7:0] ADDR_BANDWIDTH = 8'h01;
  localparam logic [7:0] ADDR_MASK0     = 8'h02;
  localparam logic [7:0] ADDR_MASK1     = 8'h03;
  localparam logic [7:0] ADDR_STATUS    = 8'h04;
  localparam logic [7:0] ADDR_ID        = 8'h05;
  localparam logic [7:0] ADDR_MEM_ADDR  = 8'h08;
  localparam logic [7:0] ADDR_MEM_DATA0 = 8'h09;
  localparam logic [7:0] ADDR_MEM_DATA1 = 8'h0A;

  localparam logic [2:0] OP_WRITE = 3'd1;
  localparam logic [2:0] OP_READ  = 3'd2;

  // stage 1, pin registers at the west edge
  logic [31:0] stage1_data;
  logic        stage1_valid;
  logic        stage1_start;
  logic        stage1_end;
  logic [3:0]  strap_id;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_data <= '0;
      stage1_valid <= 1'b0;
      stage1_start <= 1'b0;
      stage1_end <= 1'b0;
    end else begin
      stage1_data <= cfg_in_data;
      stage1_valid <= cfg_in_valid;
      stage1_start <= cfg_in_start;
      stage1_end <= cfg_in_end;
    end
  end

  always_ff @(posedge clk) begin
    strap_id <= inst_id;
  end

  // word classification
  logic       packet_open;
  logic       write_active;
  logic       read_active;
  logic [7:0] words_left;
  logic [7:0] reg_addr;

  logic [2:0] header_op;
  logic [7:0] header_count;
  logic       header;
  logic       body;
  logic       keep;
  logic       answer;
  logic       do_write;
  logic       do_read;
  logic       last_word;

  assign header_op = stage1_data[26:24];
  assign header_count = stage1_data[23:16];
  assign header = stage1_valid & stage1_start;
  assign body = stage1_valid & !stage1_start & packet_open;
  assign keep = header | body;
  assign answer = header & (stage1_data[31:28] == strap_id) & ((header_op == OP_WRITE) | (header_op == OP_READ));
  assign do_write = body & write_active;
  assign do_read = body & read_active;
  assign last_word = words_left == 8'd1;

  // packet framing and running address
  always_ff @(posedge clk) begin
    if (rst) begin
      packet_open <= 1'b0;
      write_active <= 1'b0;
      read_active <= 1'b0;
      words_left <= '0;
      reg_addr <= '0;
    end else if (header) begin
      packet_open <= !stage1_end;
      write_active <= answer & (header_op == OP_WRITE) & (header_count != 8'd0);
      read_active <= answer & (header_op == OP_READ) & (header_count != 8'd0);
      words_left <= header_count;
      reg_addr <= stage1_data[7:0];
    end else if (body) begin
      packet_open <= !stage1_end;
      if (write_active | read_active) begin
        words_left <= words_left - 8'd1;
        reg_addr <= reg_addr + 8'd1;
      end
      if (last_word) begin
        write_active <= 1'b0;
        read_active <= 1'b0;
      end
    end
  end

  // register read, selected by the running address
  logic [31:0] read_value;
  logic [31:0] mask_word0;
  logic [31:0] mask_word1;
  logic [15:0] good_count;
  logic [14:0] dropped_count;
  logic        mem_ready;
  logic [2:0]  mem_select;
  logic [7:0]  mem_word;
  logic [63:0] mem_data;
  logic [15:0] factor_table [64];
  logic [23:0] osnr_table [64];

  always_comb begin
    for (int ch = 0; ch < 64; ch++) begin
      factor_table[ch] = '0;
      osnr_table[ch] = '0;
    end
    for (int ch = 0; ch < CHANNELS; ch++) begin
      factor_table[ch] = factor_all[16*ch +: 16];
      osnr_table[ch] = osnr_all[24*ch +: 24];
    end
  end

  always_comb begin
    mask_word0 = '0;
    mask_word1 = '0;
    for (int ch = 0; ch < CHANNELS; ch++) begin
      if (ch < 32) begin
        mask_word0[ch] = chan_mask[ch];
      end else begin
        mask_word1[ch-32] = chan_mask[ch];
      end
    end
  end

  always_comb begin
    read_value = '0;
    case (reg_addr[7:6])
      2'b00: begin
        case (reg_addr)
          ADDR_CTRL:      read_value[0] = enable;
          ADDR_BANDWIDTH: read_value[15:0] = k_value;
          ADDR_MASK0:     read_value = mask_word0;
          ADDR_MASK1:     read_value = mask_word1;
          ADDR_STATUS:    read_value = {busy, dropped_count, good_count};
          ADDR_ID:        read_value = {16'd0, 8'(CHANNELS), 4'd0, strap_id};
          ADDR_MEM_ADDR:  read_value = {mem_ready, 20'd0, mem_select, mem_word};
          ADDR_MEM_DATA0: read_value = mem_data[31:0];
          ADDR_MEM_DATA1: read_value = mem_data[63:32];
          default:        read_value = '0;
        endcase
      end
      2'b01:   read_value[15:0] = factor_table[reg_addr[5:0]];
      2'b10:   read_value[23:0] = osnr_table[reg_addr[5:0]];
      default: read_value = '0;
    endcase
  end

  // stage 2, in the centre
  logic [31:0] stage2_data;
  logic        stage2_valid;
  logic        stage2_start;
  logic        stage2_end;
  logic [31:0] stage2_next;

  always_comb begin
    stage2_next = '0;
    if (keep) begin
      stage2_next = stage1_data;
    end
    if (answer) begin
      stage2_next[27] = 1'b1;
    end
    if (do_read) begin
      stage2_next = read_value;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage2_data <= '0;
      stage2_valid <= 1'b0;
      stage2_start <= 1'b0;
      stage2_end <= 1'b0;
    end else begin
      stage2_data <= stage2_next;
      stage2_valid <= keep;
      stage2_start <= header;
      stage2_end <= keep & stage1_end;
    end
  end

  // stage 3, output registers at the east edge
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_out_data <= '0;
      cfg_out_valid <= 1'b0;
      cfg_out_start <= 1'b0;
      cfg_out_end <= 1'b0;
    end else begin
      cfg_out_data <= stage2_data;
      cfg_out_valid <= stage2_valid;
      cfg_out_start <= stage2_start;
      cfg_out_end <= stage2_end;
    end
  end

  // register writes
  logic write_ctrl;
  logic write_bandwidth;
  logic write_mask0;
  logic write_mask1;
  logic write_mem_addr;

  assign write_ctrl = do_write & (reg_addr == ADDR_CTRL);
  assign write_bandwidth = do_write & (reg_addr == ADDR_BANDWIDTH);
  assign write_mask0 = do_write & (reg_addr == ADDR_MASK0);
  assign write_mask1 = do_write & (reg_addr == ADDR_MASK1);
  assign write_mem_addr = do_write & (reg_addr == ADDR_MEM_ADDR);

  always_ff @(posedge clk) begin
    if (rst) begin
      enable <= 1'b0;
      k_value <= 16'h1000;
    end else begin
      if (write_ctrl) begin
        enable <= stage1_data[0];
      end
      if (write_bandwidth) begin
        k_value <= stage1_data[15:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int ch = 0; ch < CHANNELS; ch++) begin
      if (rst) begin
        chan_mask[ch] <= 1'b1;
      end else if (ch < 32) begin
        if (write_mask0) begin
          chan_mask[ch] <= stage1_data[ch%32];
        end
      end else begin
        if (write_mask1) begin
          chan_mask[ch] <= stage1_data[ch%32];
        end
      end
    end
  end

  // factor writes go to the channel registers
  assign pkt_we = do_write & (reg_addr[7:6] == 2'b01) & (reg_addr[5:0] < CH_W'(CHANNELS));
  assign pkt_ch = reg_addr[5:0];
  assign pkt_data = stage1_data[15:0];

  // block counters
  always_ff @(posedge clk) begin
    if (rst) begin
      good_count <= '0;
      dropped_count <= '0;
    end else begin
      if (block_good & !(&good_count)) begin
        good_count <= good_count + 16'd1;
      end
      if (block_dropped & !(&dropped_count)) begin
        dropped_count <= dropped_count + 15'd1;
      end
    end
  end

  // indirect memory read
  logic [4:0]  mem_request;
  logic        mem_granted;
  logic        mem_capture;
  logic [4:0]  mem_request_next;
  logic [63:0] mem_rdata;

  assign mem_granted = |(mem_request & {st_gnt, hist_gnt});

  always_comb begin
    mem_request_next = '0;
    if (stage1_data[10]) begin
      mem_request_next[4] = 1'b1;
    end else begin
      mem_request_next[{1'b0, stage1_data[9:8]}] = 1'b1;
    end
  end

  always_comb begin
    case (mem_select)
      3'd0:    mem_rdata = hist_rdata[63:0];
      3'd1:    mem_rdata = hist_rdata[127:64];
      3'd2:    mem_rdata = hist_rdata[191:128];
      3'd3:    mem_rdata = hist_rdata[255:192];
      default: mem_rdata = st_rdata;
    endcase
  end

  // a new address replaces the pending request and drops a grant already in flight
  always_ff @(posedge clk) begin
    if (rst) begin
      mem_request <= '0;
      mem_capture <= 1'b0;
      mem_ready <= 1'b0;
      mem_select <= '0;
      mem_word <= '0;
    end else if (write_mem_addr) begin
      mem_request <= mem_request_next;
      mem_capture <= 1'b0;
      mem_ready <= 1'b0;
      mem_select <= stage1_data[10:8];
      mem_word <= stage1_data[7:0];
    end else begin
      if (mem_granted) begin
        mem_request <= '0;
      end
      mem_capture <= mem_granted;
      if (mem_capture) begin
        mem_ready <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mem_data <= '0;
    end else if (mem_capture & !write_mem_addr) begin
      mem_data <= mem_rdata;
    end
  end

  assign hist_req = mem_request[3:0];
  assign hist_addr = mem_word;
  assign st_req = mem_request[4];
  assign st_addr = mem_word[6:0];

endmodule
