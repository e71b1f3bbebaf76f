module osnr_reset (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic rst_n_pin;
  logic rst_n_stage1;
  logic rst_n_stage2;

  always_ff @(posedge clk) begin
    rst_n_pin <= rst_n;
    rst_n_stage1 <= rst_n_pin;
    rst_n_stage2 <= rst_n_stage1;
  end

  assign rst = !rst_n_stage2;

endmodule
