// Reset from an all-X start: both resets held for their minimum, then idle traffic
`timescale 1ps/10fs

module reset_xcheck_tb;
  localparam realtime RASTER = 1142.8;
  localparam realtime FABRIC = 952.3;
  localparam int HOLD = 4;
  localparam int AFTER = 12;

  logic clk = 1'b0;
  logic fab_clk = 1'b0;
  logic rst_n = 1'b0;
  logic fab_rst_n = 1'b0;
  wire ras_ready, res_valid, l2_out_valid;

  always #(RASTER / 2) clk = ~clk;
  always #(FABRIC / 2) fab_clk = ~fab_clk;

  // Data inputs stay unknown: with the valid flags low, nothing may depend on them.
  apatite_hiz dut (
    .clk(clk), .rst_n(rst_n), .fab_clk(fab_clk), .fab_rst_n(fab_rst_n),
    .ras_valid(1'b0), .ras_ready(ras_ready), .ras_kind('x), .ras_tag('x), .ras_x('x), .ras_y('x),
    .ras_cover('x), .ras_z0('x), .ras_dzdx('x), .ras_dzdy('x),
    .res_valid(res_valid), .res_ready(1'b1), .res_tag(), .res_x(), .res_y(), .res_cover(),
    .l2_in_valid(1'b0), .l2_in_data('x), .l2_out_valid(l2_out_valid), .l2_out_data(),
    .scan_en(1'b0), .scan_in('x), .scan_out()
  );

  int faults = 0;
  int rise = 0;
  bit raster_done = 0;
  bit fabric_done = 0;

  task automatic expect_value(string name, logic value, logic expected, string phase, int cycle);
    if (value !== expected) begin
      $display("%s is %b after edge %0d %s, expected %b", name, value, cycle, phase, expected);
      faults++;
    end
  endtask

  // raster side: sampled a quarter period after each rising edge
  initial begin
    for (int cycle = 1; cycle <= HOLD; cycle++) begin
      @(posedge clk);
      #(RASTER / 4);
      if (cycle >= 2) begin
        expect_value("ras_ready", ras_ready, 1'b0, "in reset", cycle);
        expect_value("res_valid", res_valid, 1'b0, "in reset", cycle);
      end
    end
    rst_n = 1'b1;
    for (int cycle = 1; cycle <= AFTER; cycle++) begin
      @(posedge clk);
      #(RASTER / 4);
      if (rise == 0 && ras_ready === 1'b1) rise = cycle;
      expect_value("ras_ready", ras_ready, rise != 0, "after release", cycle);
      expect_value("res_valid", res_valid, 1'b0, "after release", cycle);
    end
    raster_done = 1;
  end

  // fabric side
  initial begin
    for (int cycle = 1; cycle <= HOLD; cycle++) begin
      @(posedge fab_clk);
      #(FABRIC / 4);
      if (cycle >= 2) expect_value("l2_out_valid", l2_out_valid, 1'b0, "in reset", cycle);
    end
    fab_rst_n = 1'b1;
    for (int cycle = 1; cycle <= AFTER; cycle++) begin
      @(posedge fab_clk);
      #(FABRIC / 4);
      expect_value("l2_out_valid", l2_out_valid, 1'b0, "after release", cycle);
    end
    fabric_done = 1;
  end

  initial begin
    wait (raster_done && fabric_done);
    $display("reset x: ras_ready rises at edge %0d after release, faults %0d", rise, faults);
    if (faults != 0 || !(rise inside {3, 4})) $error("reset check failed");
    $finish;
  end
endmodule
