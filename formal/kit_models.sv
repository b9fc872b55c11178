// Formal stand-ins for the kit clock gate and the SRAM macro

// Kept as a cell, so that ungate.tcl can turn the flops behind it into
// enable flops on the main clock
(* blackbox *)
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
endmodule

// The read data is left undriven, so the proof takes any value in every step.
module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);
endmodule
