// Clock-gate enables of a lane's valid bits against their write condition,
// and the gated bits against the ungated array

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

module valid_gate
  import hiz_pkg::*;
#(
  parameter int  LANES = 4,
  localparam int TILES = 4 / LANES
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic                   accept_footprint,
  input  logic                   d_footprint,
  input  logic                   d_bin_start,
  input  logic [1:0]             d_bank,
  input  logic [7:0]             d_entry,
  input  logic [TILES-1:0][63:0] d_cover,
  input  logic [2:0]             d_func,
  input  logic                   d_write_off,
  input  logic [15:0]            d_clear,
  input  logic [TILES-1:0][15:0] s_tmin,
  input  logic [TILES-1:0][15:0] s_tmax
);

  localparam int BANKS     = lane_banks(LANES);
  localparam int BANK_BITS = bank_bits(LANES);

  // lane under test
  logic        credit_ok;
  logic [63:0] w_survivors;

  hiz_lane #(
    .LANES (LANES)
  ) u_lane (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .accept_footprint (accept_footprint),
    .credit_ok        (credit_ok),
    .d_footprint      (d_footprint),
    .d_bin_start      (d_bin_start),
    .d_bank           (d_bank),
    .d_entry          (d_entry),
    .d_cover          (d_cover),
    .d_func           (d_func),
    .d_write_off      (d_write_off),
    .d_clear          (d_clear),
    .s_tmin           (s_tmin),
    .s_tmax           (s_tmax),
    .w_survivors      (w_survivors)
  );

  // write condition
  // We rebuild the set from the W-stage registers that the ungated array
  // read, not from the lane's own decode, so a fault in that decode shows.
  logic                 set_at_w;
  logic [BANK_BITS-1:0] set_bank;
  logic [2:0]           set_group;
  logic                 clear;

  assign set_at_w  = u_lane.w_active && !u_lane.w_old;
  assign set_bank  = u_lane.w_bank;
  assign set_group = u_lane.w_entry[7:5];
  assign clear     = reset || d_bin_start;

  // The covers and the array compare count only after a reset, so that a set
  // must come from a footprint that entered at D and not from a free start
  // state.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  // footprints with depth writes off, D to W
  // The flag is taken from the lane's inputs and carried here, not from the
  // lane's own registers, so a fault in their pipeline shows. Bits 0 to 3 are
  // R, S, M and W. At two lanes the second half is at D in the cycle after
  // the footprint, with the lower tiles' cover.
  logic [3:0] write_off_stage;
  logic       write_off_at_w;
  logic       record_at_d;
  logic [63:0] cover_at_d;

  if (LANES == 2) begin : g_halves
    logic second_half;

    always_ff @(posedge clk) begin
      if (reset) begin
        second_half <= 1'b0;
      end else begin
        second_half <= d_footprint;
      end
    end

    assign record_at_d = d_footprint || second_half;
    assign cover_at_d  = second_half ? d_cover[1] : d_cover[0];
  end else begin : g_tile
    assign record_at_d = d_footprint;
    assign cover_at_d  = d_cover;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_off_stage <= '0;
    end else begin
      write_off_stage <= {write_off_stage[2:0], record_at_d && |cover_at_d && d_write_off};
    end
  end

  assign write_off_at_w = reset_seen && write_off_stage[3];

  // properties
  // Scan forces every gate open through its test enable and is left out.
  // Only the footprint at W sets a valid bit, so while a writes-off one is
  // there only reset or a bin start may open a gate, in its own tile's group
  // or any other.
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    for (genvar g = 0; g < 8; g++) begin : g_group
      logic enable;
      logic write;

      assign enable = u_lane.g_valid_bank[b].g_valid_group[g].u_valid_gate.enable;
      assign write  = clear || (set_at_w && set_bank == BANK_BITS'(b) && set_group == 3'(g));

      always_comb begin
        if (!scan_en) begin
          open_on_write: assert (!write || enable);
          open_only_on_write: assert (!enable || write);
          closed_on_write_off: assert (!write_off_at_w || !enable || clear);
          cover (reset_seen && enable && !clear);
          cover (reset_seen && !enable);
        end
      end
    end
  end

  always_comb begin
    if (!scan_en) begin
      cover (write_off_at_w && !clear);
    end
  end

  // ungated array, written as the lane wrote it before the gates
  logic [BANKS-1:0][255:0] reference_bits;

  always_ff @(posedge clk) begin
    if (clear) begin
      reference_bits <= '0;
    end else if (set_at_w) begin
      reference_bits[set_bank][u_lane.w_entry] <= 1'b1;
    end
  end

  always_comb begin
    if (reset_seen) begin
      same_bits: assert (u_lane.valid_bits == reference_bits);
    end
  end

endmodule
