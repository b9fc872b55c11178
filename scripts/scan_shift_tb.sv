// Shift test of the stitched netlist: a 0011 walk and a random pattern through every chain
`timescale 1ns/1ps

module scan_shift_tb;
  // CHAINS, LENGTH, INVERT, LONGEST and SEED, written from the netlist's chains
  `include "chains.svh"

  localparam int PATTERN = 2 * LONGEST;
  localparam int CYCLES = PATTERN + LONGEST;

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  logic stream [CHAINS][CYCLES];

  // One scan clock drives both clock ports.
  always #5 clock = ~clock;

  apatite_hiz dut (
    .clk(clock), .rst_n(1'b1), .fab_clk(clock), .fab_rst_n(1'b1),
    .ras_valid(1'b0), .ras_ready(), .ras_kind('0), .ras_tag('0), .ras_x('0), .ras_y('0),
    .ras_cover('0), .ras_z0('0), .ras_dzdx('0), .ras_dzdy('0),
    .res_valid(), .res_ready(1'b1), .res_tag(), .res_x(), .res_y(), .res_cover(),
    .l2_in_valid(1'b0), .l2_in_data('0), .l2_out_valid(), .l2_out_data(),
    .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out)
  );

  int checked = 0;
  int mismatches [CHAINS];
  int total = 0;

  initial begin
    automatic int seed = SEED;
    logic expected;

    // patterns, shifted by the chain index so that neighbours differ
    for (int k = 0; k < CHAINS; k++) begin
      for (int n = 0; n < CYCLES; n++) begin
        if (n < LONGEST) stream[k][n] = ((n + k) / 2) % 2;
        else if (n < PATTERN) stream[k][n] = $random(seed);
        else stream[k][n] = 1'b0;
      end
      mismatches[k] = 0;
    end

    // drive after the falling edge, compare after the rising edge that follows
    for (int n = 0; n < CYCLES; n++) begin
      for (int k = 0; k < CHAINS; k++) scan_in[k] = stream[k][n];
      @(posedge clock);
      @(negedge clock);
      for (int k = 0; k < CHAINS; k++) begin
        if (n + 1 < LENGTH[k]) continue;
        expected = stream[k][n + 1 - LENGTH[k]] ^ INVERT[k];
        checked++;
        if (scan_out[k] !== expected) begin
          if (mismatches[k] < 4)
            $display("chain %0d cycle %0d: scan_out %b, expected %b", k, n + 1, scan_out[k], expected);
          mismatches[k]++;
        end
      end
    end

    for (int k = 0; k < CHAINS; k++) begin
      $display("chain %0d length %0d invert %0d mismatches %0d", k, LENGTH[k], INVERT[k], mismatches[k]);
      total += mismatches[k];
    end
    $display("scan shift: chains %0d cycles %0d checked %0d mismatches %0d", CHAINS, CYCLES, checked, total);
    if (total != 0) $error("scan shift failed");
    $finish;
  end
endmodule
