// Depth bound of the four tiles of a footprint. The plane is linear, so each
// tile's minimum lies at the corner that the slope signs pick and its maximum at
// the opposite one. At D we evaluate the plane at the footprint origin and the
// corner offsets along each axis, at R we add them per tile, clamp to [0, 1] and
// quantize, the minimum rounded down and the maximum up.
module hiz_bound (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             d_footprint,
  input  logic [4:0]       d_x,
  input  logic [4:0]       d_y,
  input  logic [31:0]      d_z0,
  input  logic [31:0]      d_dzdx,
  input  logic [31:0]      d_dzdy,
  output logic [3:0][15:0] s_tmin,
  output logic [3:0][15:0] s_tmax
);

  // Depth in 24 fraction bits to a 16-bit code q for q/65535, exactly. With the
  // depth clamped below 1.0 as a, a*65535 / 2^24 = a[23:8] - (a - {a[7:0], 16'b0}) / 2^24,
  // and the second term lies in (-1, 1), so only the rounding step depends on it.
  function automatic logic [15:0] code_floor(input logic signed [43:0] depth);
    logic below;
    below = (depth[7:0] < depth[23:16]) || ((depth[7:0] == depth[23:16]) && (depth[15:0] != 16'd0));
    if (depth[43]) begin
      return 16'h0000;
    end else if (depth[42:24] != 19'd0) begin
      return 16'hFFFF;
    end else begin
      return depth[23:8] - 16'(below);
    end
  endfunction

  function automatic logic [15:0] code_ceil(input logic signed [43:0] depth);
    logic above;
    above = depth[7:0] > depth[23:16];
    if (depth[43]) begin
      return 16'h0000;
    end else if (depth[42:24] != 19'd0) begin
      return 16'hFFFF;
    end else begin
      return depth[23:8] + 16'(above);
    end
  endfunction

  // D: depth at the footprint origin
  logic signed [43:0] origin;

  assign origin = 44'($signed(d_z0))
                + ((44'($signed(d_dzdx)) * 44'(d_x)) <<< 4)
                + ((44'($signed(d_dzdy)) * 44'(d_y)) <<< 4);

  // D: corner offsets along each axis
  // Index 0 is the tile at offset 0 along the axis, index 1 the one at offset 8.
  logic signed [35:0] x_times8;
  logic signed [35:0] x_times7;
  logic signed [35:0] x_times15;
  logic signed [35:0] y_times8;
  logic signed [35:0] y_times7;
  logic signed [35:0] y_times15;
  logic signed [35:0] x_near [2];
  logic signed [35:0] x_far  [2];
  logic signed [35:0] y_near [2];
  logic signed [35:0] y_far  [2];

  assign x_times8  = 36'($signed(d_dzdx)) <<< 3;
  assign x_times7  = x_times8 - 36'($signed(d_dzdx));
  assign x_times15 = (36'($signed(d_dzdx)) <<< 4) - 36'($signed(d_dzdx));
  assign y_times8  = 36'($signed(d_dzdy)) <<< 3;
  assign y_times7  = y_times8 - 36'($signed(d_dzdy));
  assign y_times15 = (36'($signed(d_dzdy)) <<< 4) - 36'($signed(d_dzdy));

  assign x_near[0] = d_dzdx[31] ? x_times7  : 36'sd0;
  assign x_far[0]  = d_dzdx[31] ? 36'sd0    : x_times7;
  assign x_near[1] = d_dzdx[31] ? x_times15 : x_times8;
  assign x_far[1]  = d_dzdx[31] ? x_times8  : x_times15;
  assign y_near[0] = d_dzdy[31] ? y_times7  : 36'sd0;
  assign y_far[0]  = d_dzdy[31] ? 36'sd0    : y_times7;
  assign y_near[1] = d_dzdy[31] ? y_times15 : y_times8;
  assign y_far[1]  = d_dzdy[31] ? y_times8  : y_times15;

  // D to R registers
  logic               r_footprint;
  logic               r_clk;
  logic signed [43:0] r_origin;
  logic signed [35:0] r_x_near [2];
  logic signed [35:0] r_x_far  [2];
  logic signed [35:0] r_y_near [2];
  logic signed [35:0] r_y_far  [2];

  always_ff @(posedge clk) begin
    r_footprint <= d_footprint;
  end

  hiz_clock_gate u_r_gate (
    .clk         (clk),
    .enable      (d_footprint),
    .test_enable (scan_en),
    .gated_clk   (r_clk)
  );

  always_ff @(posedge r_clk) begin
    r_origin <= origin;
    r_x_near <= x_near;
    r_x_far  <= x_far;
    r_y_near <= y_near;
    r_y_far  <= y_far;
  end

  // R: tile corners, clamp and quantize
  logic [3:0][15:0] tmin;
  logic [3:0][15:0] tmax;

  for (genvar t = 0; t < 4; t++) begin : g_tile
    logic signed [43:0] depth_near;
    logic signed [43:0] depth_far;

    assign depth_near = r_origin + 44'(r_x_near[t % 2]) + 44'(r_y_near[t / 2]);
    assign depth_far  = r_origin + 44'(r_x_far[t % 2])  + 44'(r_y_far[t / 2]);
    assign tmin[t]    = code_floor(depth_near);
    assign tmax[t]    = code_ceil(depth_far);
  end

  // R to S registers
  logic s_clk;

  hiz_clock_gate u_s_gate (
    .clk         (clk),
    .enable      (r_footprint),
    .test_enable (scan_en),
    .gated_clk   (s_clk)
  );

  always_ff @(posedge s_clk) begin
    s_tmin <= tmin;
    s_tmax <= tmax;
  end

endmodule
