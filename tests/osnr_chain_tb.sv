`timescale 1ns / 1ps

module osnr_chain_tb;

  import osnr_model_pkg::*;

  localparam int COUNT = 4;

  logic clk = 0;
  logic [COUNT-1:0] rst_n = '0;
  logic [31:0] in_data = '0;
  logic in_valid = 0;
  logic in_start = 0;
  logic in_end = 0;
  logic [31:0] link_data[COUNT+1];
  logic link_valid[COUNT+1];
  logic link_start[COUNT+1];
  logic link_end[COUNT+1];
  logic [7:0] scan_out[COUNT];

  assign link_data[0] = in_data;
  assign link_valid[0] = in_valid;
  assign link_start[0] = in_start;
  assign link_end[0] = in_end;

  for (genvar k = 0; k < COUNT; k++) begin : g_inst
    osnr_monitor dut (
      .clk(clk),
      .rst_n(rst_n[k]),
      .pilot_valid(1'b0),
      .pilot_block_start(1'b0),
      .pilot_i(40'd0),
      .pilot_q(40'd0),
      .pilot_ref(8'd0),
      .nef_valid(1'b0),
      .nef_channel(6'd0),
      .nef_value(16'd0),
      .inst_id(4'(k)),
      .cfg_in_data(link_data[k]),
      .cfg_in_valid(link_valid[k]),
      .cfg_in_start(link_start[k]),
      .cfg_in_end(link_end[k]),
      .cfg_out_data(link_data[k+1]),
      .cfg_out_valid(link_valid[k+1]),
      .cfg_out_start(link_start[k+1]),
      .cfg_out_end(link_end[k+1]),
      .scan_en(1'b0),
      .scan_in(8'd0),
      .scan_out(scan_out[k])
    );
  end

  real period_ns = 0.984615;
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  typedef struct {
    bit valid;
    bit start;
    bit stop;
    logic [31:0] data;
  } pkt_t;

  osnr_model model[COUNT];
  pkt_t pkt_q[$];
  longint edge_n = 1;
  int bench_errors = 0;
  int seed = 1;
  bit [COUNT-1:0] rst_drive = '0;

  // words for no instance cross the chain unchanged
  longint through_edge[logic [31:0]];
  int through_words = 0;
  int through_max = 0;
  int through_min = 1000;

  function automatic void error(string msg);
    bench_errors++;
    if (bench_errors <= 40) $display("CHECK FAILED edge %0d: %s", edge_n, msg);
  endfunction

  function automatic void put(bit valid, bit start, bit stop, logic [31:0] data);
    pkt_t p;
    p.valid = valid;
    p.start = start;
    p.stop = stop;
    p.data = data;
    pkt_q.push_back(p);
  endfunction

  function automatic logic [31:0] header(logic [3:0] id, logic [2:0] op, int count, int address);
    return {id, 1'b0, op, 8'(count), 8'($urandom), 8'(address)};
  endfunction

  function automatic void packet(logic [31:0] head, int words);
    put(1, 1, words == 0, head);
    for (int k = 0; k < words; k++) put(1, 0, k == words - 1, $urandom);
  endfunction

  // a packet for no instance, its words tagged to time the whole chain
  function automatic void tagged_packet(int words);
    logic [31:0] data;
    put(1, 1, 0, header(4'($urandom_range(COUNT, 15)), 2, words, 0));
    for (int k = 0; k < words; k++) begin
      data = {$urandom} | 32'h8000_0000;
      put(1, 0, k == words - 1, data);
    end
  endfunction

  function automatic void random_packet();
    int id;
    int count;
    id = $urandom_range(0, COUNT);
    count = $urandom_range(1, 24);
    case ($urandom_range(0, 3))
      0: packet(header(4'(id), 1, count, A_FACTOR + $urandom_range(0, NCH - 1)), count + $urandom_range(0, 2));
      1: packet(header(4'(id), 2, count, A_FACTOR + $urandom_range(0, NCH - 1)), count);
      2: packet(header(4'(id), 1, 1, A_BANDWIDTH), 1);
      default: tagged_packet(count);
    endcase
    if ($urandom_range(0, 3) == 0) repeat ($urandom_range(1, 3)) put(0, 0, 0, 0);
  endfunction

  event cycle_done;

  always @(negedge clk) begin : drive
    pkt_t p;
    for (int k = 0; k < COUNT; k++)
      model[k].observe(edge_n, link_valid[k+1], link_start[k+1], link_end[k+1], link_data[k+1]);
    if (link_valid[COUNT] === 1'b1 && !link_start[COUNT] && through_edge.exists(link_data[COUNT])) begin
      int latency;
      latency = int'(edge_n - through_edge[link_data[COUNT]]);
      through_edge.delete(link_data[COUNT]);
      through_words++;
      if (latency > through_max) through_max = latency;
      if (latency < through_min) through_min = latency;
    end
    p.valid = 0;
    p.start = 0;
    p.stop = 0;
    p.data = 0;
    if (pkt_q.size() > 0) p = pkt_q.pop_front();
    rst_n = rst_drive;
    in_valid = p.valid;
    in_start = p.start;
    in_end = p.stop;
    in_data = p.data;
    if (p.valid && !p.start && p.data[31]) through_edge[p.data] = edge_n;
    for (int k = 0; k < COUNT; k++) begin
      if (k == 0)
        model[k].step(edge_n, rst_drive[k], 0, 0, '0, '0, '0, 0, '0, '0, p.valid, p.start, p.stop, p.data);
      else
        model[k].step(edge_n, rst_drive[k], 0, 0, '0, '0, '0, 0, '0, '0, link_valid[k], link_start[k],
                      link_end[k], link_data[k]);
    end
    edge_n++;
    if (edge_n > 100000) begin
      $display("BENCH FAIL watchdog");
      $finish;
    end
    -> cycle_done;
  end

  task automatic cycle();
    @(cycle_done);
  endtask

  task automatic cycles(int n);
    repeat (n) cycle();
  endtask

  task automatic flush();
    while (pkt_q.size() > 0) cycle();
    cycles(16);
  endtask

  task automatic read_back();
    for (int k = 0; k < COUNT; k++) begin
      packet(header(4'(k), 2, NCH + 2, A_FACTOR - 2), NCH + 2);
      packet(header(4'(k), 2, 6, A_CTRL), 6);
    end
    flush();
  endtask

  initial begin
    int low;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int k = 0; k < COUNT; k++) model[k] = new($sformatf("instance %0d", k), 4'(k));
    rst_drive = '0;
    cycles(6);
    rst_drive = '1;
    cycles(3);

    // pass-through of every instance
    repeat (40) random_packet();
    flush();
    read_back();

    // each instance reset alone, in mid-packet
    for (int k = 0; k < COUNT; k++) begin
      for (int n = 0; n < 3; n++) begin
        repeat (30) random_packet();
        packet(header(4'((k + 1) % COUNT), 1, 40, A_FACTOR), 40);
        repeat (20) random_packet();
        cycles($urandom_range(20, 200));
        while (!(link_valid[k] === 1'b1 && link_start[k] === 1'b0)) cycle();
        low = n == 0 ? 1 : $urandom_range(2, 12);
        rst_drive[k] = 0;
        cycles(low);
        rst_drive[k] = 1;
        flush();
        read_back();
      end
    end

    repeat (60) random_packet();
    flush();
    read_back();
    for (int k = 0; k < COUNT; k++) begin
      bench_errors += model[k].errors;
      if (model[k].words_waiting() != 0) error($sformatf("instance %0d: words never came out", k));
      $display("instance %0d: %0d words out, pass-through %0d cycles, reads %0d exact %0d unchecked", k,
               model[k].words_out, model[k].max_latency, model[k].reads_exact, model[k].reads_unchecked);
      if (model[k].max_latency != 3) error($sformatf("instance %0d pass-through %0d cycles", k,
                                                     model[k].max_latency));
    end
    if (through_words == 0 || through_min != 12 || through_max != 12)
      error($sformatf("end to end: %0d words, %0d to %0d cycles", through_words, through_min, through_max));
    $display("end to end: %0d words, %0d to %0d cycles", through_words, through_min, through_max);
    $display("FIGURE chain_passthrough_cycles %0d", through_max);
    if (bench_errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", bench_errors);
    $finish;
  end

endmodule
