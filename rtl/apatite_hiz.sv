// Apatite-HiZ hierarchical-Z cull unit, top level

// A design file selects the two-lane derivative with HIZ_LANES=2.
`ifndef HIZ_LANES
`define HIZ_LANES 4
`endif

module apatite_hiz #(
  parameter int LANES = `HIZ_LANES
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         fab_clk,
  input  logic         fab_rst_n,

  input  logic         ras_valid,
  output logic         ras_ready,
  input  logic [1:0]   ras_kind,
  input  logic [11:0]  ras_tag,
  input  logic [4:0]   ras_x,
  input  logic [4:0]   ras_y,
  input  logic [255:0] ras_cover,
  input  logic [31:0]  ras_z0,
  input  logic [31:0]  ras_dzdx,
  input  logic [31:0]  ras_dzdy,

  output logic         res_valid,
  input  logic         res_ready,
  output logic [11:0]  res_tag,
  output logic [4:0]   res_x,
  output logic [4:0]   res_y,
  output logic [255:0] res_cover,

  input  logic         l2_in_valid,
  input  logic [551:0] l2_in_data,
  output logic         l2_out_valid,
  output logic [551:0] l2_out_data,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Only four lanes and the two-lane derivative build: the banks and the
  // clock assume them. Any other value instantiates a module that does not
  // exist, so elaboration stops.
  if (LANES != 4 && LANES != 2) begin : g_lanes_must_be_2_or_4
    hiz_unsupported_lane_count u_stop ();
  end

  // resets
  logic reset;
  logic fab_reset;

  hiz_reset_sync u_raster_reset (
    .clk           (clk),
    .reset_n_async (rst_n),
    .reset         (reset)
  );

  hiz_reset_sync u_fabric_reset (
    .clk           (fab_clk),
    .reset_n_async (fab_rst_n),
    .reset         (fab_reset)
  );

  // input, decode and configuration
  logic               accept_footprint;
  logic [LANES-1:0]   lane_credit_ok;
  logic               output_credit_ok;
  logic               d_footprint;
  logic               d_bin_start;
  logic [11:0]        d_tag;
  logic [4:0]         d_x;
  logic [4:0]         d_y;
  logic [1:0]         d_bank;
  logic [7:0]         d_entry;
  logic [255:0]       d_cover;
  logic [31:0]        d_z0;
  logic [31:0]        d_dzdx;
  logic [31:0]        d_dzdy;
  logic [2:0]         d_lane_func;
  logic               d_lane_write_off;
  logic [15:0]        d_clear;

  hiz_input #(
    .LANES (LANES)
  ) u_input (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .ras_valid        (ras_valid),
    .ras_ready        (ras_ready),
    .ras_kind         (ras_kind),
    .ras_tag          (ras_tag),
    .ras_x            (ras_x),
    .ras_y            (ras_y),
    .ras_cover        (ras_cover),
    .ras_z0           (ras_z0),
    .ras_dzdx         (ras_dzdx),
    .ras_dzdy         (ras_dzdy),
    .lane_credit_ok   (lane_credit_ok),
    .output_credit_ok (output_credit_ok),
    .accept_footprint (accept_footprint),
    .d_footprint      (d_footprint),
    .d_bin_start      (d_bin_start),
    .d_tag            (d_tag),
    .d_x              (d_x),
    .d_y              (d_y),
    .d_bank           (d_bank),
    .d_entry          (d_entry),
    .d_cover          (d_cover),
    .d_z0             (d_z0),
    .d_dzdx           (d_dzdx),
    .d_dzdy           (d_dzdy),
    .d_lane_func      (d_lane_func),
    .d_lane_write_off (d_lane_write_off),
    .d_clear          (d_clear)
  );

  // tile bounds
  logic [3:0][15:0] s_tmin;
  logic [3:0][15:0] s_tmax;

  hiz_bound u_bound (
    .clk         (clk),
    .scan_en     (scan_en),
    .d_footprint (d_footprint),
    .d_x         (d_x),
    .d_y         (d_y),
    .d_z0        (d_z0),
    .d_dzdx      (d_dzdx),
    .d_dzdy      (d_dzdy),
    .s_tmin      (s_tmin),
    .s_tmax      (s_tmax)
  );

  // lanes
  // Lane l takes tile l + LANES*h in half h, and at four lanes there is
  // only half 0.
  localparam int TILES = 4 / LANES;

  logic [64*LANES-1:0] w_survivors;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [TILES-1:0][63:0] lane_cover;
    logic [TILES-1:0][15:0] lane_tmin;
    logic [TILES-1:0][15:0] lane_tmax;

    for (genvar h = 0; h < TILES; h++) begin : g_half
      assign lane_cover[h] = d_cover[64*(l + LANES*h) +: 64];
      assign lane_tmin[h]  = s_tmin[l + LANES*h];
      assign lane_tmax[h]  = s_tmax[l + LANES*h];
    end

    hiz_lane #(
      .LANES (LANES)
    ) u_lane (
      .clk              (clk),
      .reset            (reset),
      .scan_en          (scan_en),
      .accept_footprint (accept_footprint),
      .credit_ok        (lane_credit_ok[l]),
      .d_footprint      (d_footprint),
      .d_bin_start      (d_bin_start),
      .d_bank           (d_bank),
      .d_entry          (d_entry),
      .d_cover          (lane_cover),
      .d_func           (d_lane_func),
      .d_write_off      (d_lane_write_off),
      .d_clear          (d_clear),
      .s_tmin           (lane_tmin),
      .s_tmax           (lane_tmax),
      .w_survivors      (w_survivors[64*l +: 64])
    );
  end

  // results
  hiz_output #(
    .LANES (LANES)
  ) u_output (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .accept_footprint (accept_footprint),
    .credit_ok        (output_credit_ok),
    .d_footprint      (d_footprint),
    .d_tag            (d_tag),
    .d_x              (d_x),
    .d_y              (d_y),
    .w_survivors      (w_survivors),
    .res_valid        (res_valid),
    .res_ready        (res_ready),
    .res_tag          (res_tag),
    .res_x            (res_x),
    .res_y            (res_y),
    .res_cover        (res_cover)
  );

  // L2 return
  hiz_l2_pipe u_l2_pipe (
    .fab_clk   (fab_clk),
    .fab_reset (fab_reset),
    .scan_en   (scan_en),
    .in_valid  (l2_in_valid),
    .in_data   (l2_in_data),
    .out_valid (l2_out_valid),
    .out_data  (l2_out_data)
  );

  // scan chains are stitched by the flow
  assign scan_out = '0;

endmodule
