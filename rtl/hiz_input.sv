// Input stage of the cull unit. The packet is captured on the transfer into a
// gated input register, together with its footprint's bank (i mod 3) and entry
// (i div 3), which we compute from the port so that the D stage starts with
// them. At D the packet kind selects the footprint and bin-start flags and the
// loads of the configuration registers, and a footprint of the guard band
// below the bin takes ALWAYS with depth writes off into the lanes. ras_ready
// is registered from the credit checks of the lanes and the output, and held
// low during reset.
module hiz_input
  import hiz_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  input  logic             ras_valid,
  output logic             ras_ready,
  input  logic [1:0]       ras_kind,
  input  logic [11:0]      ras_tag,
  input  logic [4:0]       ras_x,
  input  logic [4:0]       ras_y,
  input  logic [255:0]     ras_cover,
  input  logic [31:0]      ras_z0,
  input  logic [31:0]      ras_dzdx,
  input  logic [31:0]      ras_dzdy,

  input  logic [LANES-1:0] lane_credit_ok,
  input  logic             output_credit_ok,
  output logic             accept_footprint,

  output logic             d_footprint,
  output logic             d_bin_start,
  output logic [11:0]      d_tag,
  output logic [4:0]       d_x,
  output logic [4:0]       d_y,
  output logic [1:0]       d_bank,
  output logic [7:0]       d_entry,
  output logic [255:0]     d_cover,
  output logic [31:0]      d_z0,
  output logic [31:0]      d_dzdx,
  output logic [31:0]      d_dzdy,
  output logic [2:0]       d_lane_func,
  output logic             d_lane_write_off,
  output logic [15:0]      d_clear
);

  // transfer
  logic accept;

  assign accept           = ras_valid && ras_ready;
  assign accept_footprint = accept && (ras_kind == KIND_FOOTPRINT);

  // bank and entry of the footprint index
  // With 32y + x = 3 * 10y + (2y + x), the remainder is that of the small sum
  // 2y + x (at most 77), and its quotient adds to 10y.
  logic [6:0] residue_sum;
  logic [4:0] residue_quotient;
  logic [7:0] entry;
  logic [1:0] bank;

  assign residue_sum      = 7'({ras_y, 1'b0}) + 7'(ras_x);
  assign residue_quotient = 5'(residue_sum / 7'd3);
  assign bank             = 2'(residue_sum % 7'd3);
  assign entry            = 8'({ras_y, 3'b0}) + 8'({ras_y, 1'b0}) + 8'(residue_quotient);

  // input register
  logic input_clk;

  hiz_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    d_tag   <= ras_tag;
    d_x     <= ras_x;
    d_y     <= ras_y;
    d_bank  <= bank;
    d_entry <= entry;
    d_cover <= ras_cover;
    d_z0    <= ras_z0;
    d_dzdx  <= ras_dzdx;
    d_dzdy  <= ras_dzdy;
  end

  // D-stage packet flags
  logic d_depth_func;
  logic d_clear_depth;

  always_ff @(posedge clk) begin
    if (reset) begin
      d_footprint   <= 1'b0;
      d_depth_func  <= 1'b0;
      d_clear_depth <= 1'b0;
      d_bin_start   <= 1'b0;
    end else begin
      d_footprint   <= accept && (ras_kind == KIND_FOOTPRINT);
      d_depth_func  <= accept && (ras_kind == KIND_DEPTH_FUNC);
      d_clear_depth <= accept && (ras_kind == KIND_CLEAR_DEPTH);
      d_bin_start   <= accept && (ras_kind == KIND_BIN_START);
    end
  end

  // configuration registers
  // The clear depth is latched per bin: a CLEAR_DEPTH only sets the pending
  // value, and the next BIN_START copies it, because the depth stage cleared
  // the bin's depth buffer to the value in force at the bin start.
  logic       func_clk;
  logic       pending_clk;
  logic       bin_clear_clk;
  logic [2:0] d_func;
  logic       d_write_off;
  logic [15:0] pending_clear;

  hiz_clock_gate u_func_gate (
    .clk         (clk),
    .enable      (reset || d_depth_func),
    .test_enable (scan_en),
    .gated_clk   (func_clk)
  );

  hiz_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (reset || d_clear_depth),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  hiz_clock_gate u_bin_clear_gate (
    .clk         (clk),
    .enable      (reset || d_bin_start),
    .test_enable (scan_en),
    .gated_clk   (bin_clear_clk)
  );

  always_ff @(posedge func_clk) begin
    d_func      <= reset ? FUNC_LESS : d_z0[2:0];
    d_write_off <= reset ? 1'b0 : d_z0[3];
  end

  always_ff @(posedge pending_clk) begin
    pending_clear <= reset ? 16'hFFFF : d_z0[15:0];
  end

  always_ff @(posedge bin_clear_clk) begin
    d_clear <= reset ? 16'hFFFF : pending_clear;
  end

  // guard band
  // Rows 24 to 31 lie below the bin and have no records. The lanes take
  // their footprints with ALWAYS and depth writes off, so every sample passes
  // and nothing is written. The configuration registers keep their values.
  logic d_guard;

  assign d_guard          = d_y[4] && d_y[3];
  assign d_lane_func      = d_guard ? FUNC_ALWAYS : d_func;
  assign d_lane_write_off = d_guard || d_write_off;

  // ready
  // The register lags the reset by one edge, so the port is also gated by the
  // reset itself: no transfer is taken while the logic behind it is cleared.
  logic ready_register;

  if (LANES == 2) begin : g_ready_halves
    // A footprint holds the input register for its two D cycles, so the port
    // rests in the cycle after its transfer.
    always_ff @(posedge clk) begin
      ready_register <= !reset && !accept_footprint && (&lane_credit_ok) && output_credit_ok;
    end
  end else begin : g_ready
    always_ff @(posedge clk) begin
      ready_register <= !reset && (&lane_credit_ok) && output_credit_ok;
    end
  end

  assign ras_ready = ready_register && !reset;

endmodule
