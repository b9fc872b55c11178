// Two-flop reset synchronizer, release and assertion both on the clock
module hiz_reset_sync (
  input  logic clk,
  input  logic reset_n_async,
  output logic reset
);

  logic stage1_n;
  logic stage2_n;

  always_ff @(posedge clk) begin
    stage1_n <= reset_n_async;
    stage2_n <= stage1_n;
  end

  assign reset = !stage2_n;

endmodule
