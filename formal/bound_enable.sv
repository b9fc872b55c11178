// Clock-gate enables of the bound unit against its stage valids

// Enable latched while the clock is low, as in the kit cell
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA || SE;
    end
  end

  assign GCLK = CLK && enable_latched;

endmodule

module bound_enable (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        d_footprint,
  input  logic [4:0]  d_x,
  input  logic [4:0]  d_y,
  input  logic [31:0] d_z0,
  input  logic [31:0] d_dzdx,
  input  logic [31:0] d_dzdy
);

  // block under test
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

  // stage valids
  // We keep our own copy of the R-stage footprint flag instead of reading the
  // unit's, so a fault on the unit's flag or its use cannot hide from the check.
  logic footprint_at_r;
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    footprint_at_r <= d_footprint;
    started        <= 1'b1;
  end

  // gate enables
  logic r_enable;
  logic s_enable;

  assign r_enable = u_bound.u_r_gate.enable;
  assign s_enable = u_bound.u_s_gate.enable;

  // properties
  // The unit has no reset, so only the time before the first clock edge is
  // left out, when the R-stage flag has no history yet. Scan forces the gates
  // open through their test enable and is left out as well.
  always_comb begin
    if (started && !scan_en) begin
      assert (!r_enable || d_footprint);
      assert (!d_footprint || r_enable);
      assert (!s_enable || footprint_at_r);
      assert (!footprint_at_r || s_enable);
      cover (r_enable);
      cover (!r_enable);
      cover (s_enable);
      cover (!s_enable);
    end
  end

endmodule
