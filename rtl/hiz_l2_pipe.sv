// Two fabric-clock stages of the L2 return that crosses the block. Stage 1
// sits at the west edge and stage 2 at the east edge. The valid flags are the
// only reset state, and each data group is clocked only when a beat arrives.
module hiz_l2_pipe #(
  parameter int WIDTH  = 552,
  parameter int GROUPS = 8
) (
  input  logic             fab_clk,
  input  logic             fab_reset,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data
);

  localparam int GROUP_WIDTH = WIDTH / GROUPS;

  logic             stage1_valid;
  logic [WIDTH-1:0] stage1_data;
  logic             stage2_valid;
  logic [WIDTH-1:0] stage2_data;

  // valid flags
  always_ff @(posedge fab_clk) begin
    if (fab_reset) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= in_valid;
      stage2_valid <= stage1_valid;
    end
  end

  // data stages, gated per group
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic stage1_clk;
    logic stage2_clk;

    hiz_clock_gate u_gate1 (
      .clk         (fab_clk),
      .enable      (in_valid),
      .test_enable (scan_en),
      .gated_clk   (stage1_clk)
    );

    hiz_clock_gate u_gate2 (
      .clk         (fab_clk),
      .enable      (stage1_valid),
      .test_enable (scan_en),
      .gated_clk   (stage2_clk)
    );

    logic [GROUP_WIDTH-1:0] stage1_group;
    logic [GROUP_WIDTH-1:0] stage2_group;

    always_ff @(posedge stage1_clk) begin
      stage1_group <= in_data[g*GROUP_WIDTH +: GROUP_WIDTH];
    end

    always_ff @(posedge stage2_clk) begin
      stage2_group <= stage1_group;
    end

    assign stage1_data[g*GROUP_WIDTH +: GROUP_WIDTH] = stage1_group;
    assign stage2_data[g*GROUP_WIDTH +: GROUP_WIDTH] = stage2_group;
  end

  // The flag lags the reset by one edge, so the port is also gated by the
  // reset itself: no beat leaves while the stages are cleared.
  assign out_valid = stage2_valid && !fab_reset;
  assign out_data  = stage2_data;

endmodule
