// A two-lane lane against a changed copy whose difference can only show while
// the raster reset is held

module lane_reset_pair
  import hiz_pkg::*;
#(
  // fewest rising edges of a reset run, 4 by the interface
  parameter int  RESET_EDGES = 4,
  localparam int LANES       = 2,
  localparam int TILES       = 4 / LANES,
  localparam int BANKS       = lane_banks(LANES)
) (
  input  logic                   clk,
  input  logic                   reset,

  input  logic                   ras_valid,
  input  logic [1:0]             ras_kind,
  input  logic [11:0]            ras_tag,
  input  logic [4:0]             ras_x,
  input  logic [4:0]             ras_y,
  input  logic [255:0]           ras_cover,
  input  logic [31:0]            ras_z0,
  input  logic [31:0]            ras_dzdx,
  input  logic [31:0]            ras_dzdy,
  input  logic                   output_credit_ok,
  input  logic [TILES-1:0][15:0] s_tmin,
  input  logic [TILES-1:0][15:0] s_tmax,
  input  logic [TILES-1:0][63:0] lane_cover
);

  // input stage and reference lane, with the bound's invariants proved again
  hiz_lane_bound #(
    .LANES      (LANES),
    .BUSY_LIMIT (3)
  ) u_bound (
    .clk                  (clk),
    .reset                (reset),
    .ras_valid            (ras_valid),
    .ras_kind             (ras_kind),
    .ras_tag              (ras_tag),
    .ras_x                (ras_x),
    .ras_y                (ras_y),
    .ras_cover            (ras_cover),
    .ras_z0               (ras_z0),
    .ras_dzdx             (ras_dzdx),
    .ras_dzdy             (ras_dzdy),
    .other_lane_credit_ok (1'b1),
    .output_credit_ok     (output_credit_ok),
    .s_tmin               (s_tmin),
    .s_tmax               (s_tmax),
    .lane_cover           (lane_cover)
  );

  // changed lane, on the same inputs
  logic        changed_credit_ok;
  logic [63:0] changed_survivors;

  hiz_lane_changed #(
    .LANES (LANES)
  ) u_changed (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (1'b0),
    .accept_footprint (u_bound.accept_footprint),
    .credit_ok        (changed_credit_ok),
    .d_footprint      (u_bound.d_footprint),
    .d_bin_start      (u_bound.d_bin_start),
    .d_bank           (u_bound.d_bank),
    .d_entry          (u_bound.d_entry),
    .d_cover          (lane_cover),
    .d_func           (u_bound.d_func),
    .d_write_off      (u_bound.d_write_off),
    .d_clear          (u_bound.d_clear),
    .s_tmin           (s_tmin),
    .s_tmax           (s_tmax),
    .w_survivors      (changed_survivors)
  );

  // reset runs
  // reset_run counts the reset edges of the current run. The synchronizer's
  // output is a register, so the lane sees a clean level at every edge, and
  // an input held low across 4 edges keeps it high across 4 edges or more.
  logic [2:0] reset_run = 3'd0;

  always_ff @(posedge clk) begin
    if (!reset) begin
      reset_run <= 3'd0;
    end else if (reset_run < 3'd4) begin
      reset_run <= reset_run + 3'd1;
    end
  end

  always_comb begin
    if (reset_run != 3'd0 && reset_run < 3'(RESET_EDGES)) begin
      assume (reset);
    end
  end

  // banks
  // The two lanes write their banks alike (checked below) from the same
  // power-up contents, so a bank read at the same edge in both, at the
  // shared d_entry, returns the same data. The data are otherwise free. The
  // read register loads the data in the next edge, and the condition is
  // put on it there, because the kit model leaves its read port undriven.
  logic [BANKS-1:0] both_read = '0;

  always_ff @(posedge clk) begin
    both_read <= u_bound.u_lane.read_last & u_changed.read_last;
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      if (both_read[b]) begin
        assume (u_changed.read_data_q[b] == u_bound.u_lane.read_data_q[b]);
      end
    end
  end

  // lockstep
  // Both lanes start from the same state, which may be any state. The
  // changed d_half differs only after the first edge of a reset run, and
  // what it loads in the next two edges (R-stage registers, read flags and
  // read data) is used only once a footprint loads it again.
  logic started = 1'b0;
  logic same_state;
  logic same_r_stage;
  logic same_read_data;
  logic same_merge_m;
  logic same_merge_w;
  logic same_outputs;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    same_state = u_changed.r_footprint == u_bound.u_lane.r_footprint
              && u_changed.r_active == u_bound.u_lane.r_active
              && u_changed.r_bin_start == u_bound.u_lane.r_bin_start
              && u_changed.s_footprint == u_bound.u_lane.s_footprint
              && u_changed.s_active == u_bound.u_lane.s_active
              && u_changed.s_bin_start == u_bound.u_lane.s_bin_start
              && u_changed.m_footprint == u_bound.u_lane.m_footprint
              && u_changed.m_active == u_bound.u_lane.m_active
              && u_changed.w_footprint == u_bound.u_lane.w_footprint
              && u_changed.w_active == u_bound.u_lane.w_active
              && u_changed.w_write == u_bound.u_lane.w_write
              && u_changed.w_survivor_enable == u_bound.u_lane.w_survivor_enable
              && u_changed.s_old == u_bound.u_lane.s_old
              && u_changed.m_old == u_bound.u_lane.m_old
              && u_changed.w_old == u_bound.u_lane.w_old
              && u_changed.w_stale == u_bound.u_lane.w_stale
              && u_changed.s_bank == u_bound.u_lane.s_bank
              && u_changed.s_entry == u_bound.u_lane.s_entry
              && u_changed.s_cover == u_bound.u_lane.s_cover
              && u_changed.s_func == u_bound.u_lane.s_func
              && u_changed.s_write_off == u_bound.u_lane.s_write_off
              && u_changed.s_pick_w == u_bound.u_lane.s_pick_w
              && u_changed.s_pick_entry == u_bound.u_lane.s_pick_entry
              && u_changed.s_pick_bank == u_bound.u_lane.s_pick_bank
              && u_changed.s_clear_code == u_bound.u_lane.s_clear_code
              && u_changed.m_write_off == u_bound.u_lane.m_write_off
              && u_changed.m_bank == u_bound.u_lane.m_bank
              && u_changed.m_entry == u_bound.u_lane.m_entry
              && u_changed.w_bank == u_bound.u_lane.w_bank
              && u_changed.w_entry == u_bound.u_lane.w_entry
              && u_changed.valid_bits == u_bound.u_lane.valid_bits
              && u_changed.u_merge.m_active == u_bound.u_lane.u_merge.m_active
              && u_changed.u_merge.w_active == u_bound.u_lane.u_merge.w_active
              && u_changed.u_write_buffer.dirty == u_bound.u_lane.u_write_buffer.dirty
              && u_changed.u_write_buffer.written == u_bound.u_lane.u_write_buffer.written
              && u_changed.u_write_buffer.stale == u_bound.u_lane.u_write_buffer.stale
              && u_changed.u_write_buffer.age == u_bound.u_lane.u_write_buffer.age
              && u_changed.u_write_buffer.oldest == u_bound.u_lane.u_write_buffer.oldest
              && u_changed.u_write_buffer.oldest_select == u_bound.u_lane.u_write_buffer.oldest_select
              && u_changed.u_write_buffer.entry_freed == u_bound.u_lane.u_write_buffer.entry_freed
              && u_changed.u_write_buffer.free_slot == u_bound.u_lane.u_write_buffer.free_slot
              && u_changed.u_write_buffer.write_match == u_bound.u_lane.u_write_buffer.write_match
              && u_changed.u_write_buffer.entry_record == u_bound.u_lane.u_write_buffer.entry_record
              && (u_changed.g_halves.d_half == u_bound.u_lane.g_halves.d_half
                  || (reset && reset_run == 3'd1))
              && (u_changed.read_last == u_bound.u_lane.read_last
                  || (reset && reset_run == 3'd2))
              && reset_run <= 3'd4;
    for (int e = 0; e < wbuf_entries(LANES); e++) begin
      same_state = same_state
                && u_changed.u_write_buffer.bank_q[e] == u_bound.u_lane.u_write_buffer.bank_q[e]
                && u_changed.u_write_buffer.address_q[e] == u_bound.u_lane.u_write_buffer.address_q[e];
    end

    same_r_stage = u_changed.r_bank == u_bound.u_lane.r_bank
                && u_changed.r_entry == u_bound.u_lane.r_entry
                && u_changed.r_cover == u_bound.u_lane.r_cover
                && u_changed.r_func == u_bound.u_lane.r_func
                && u_changed.r_write_off == u_bound.u_lane.r_write_off
                && u_changed.r_clear == u_bound.u_lane.r_clear
                && u_changed.r_valid_bit == u_bound.u_lane.r_valid_bit;

    same_merge_m = u_changed.u_merge.m_record == u_bound.u_lane.u_merge.m_record
                && u_changed.u_merge.m_tmin == u_bound.u_lane.u_merge.m_tmin
                && u_changed.u_merge.m_tmax == u_bound.u_lane.u_merge.m_tmax
                && u_changed.u_merge.m_cover == u_bound.u_lane.u_merge.m_cover
                && u_changed.u_merge.m_low_pairs == u_bound.u_lane.u_merge.m_low_pairs
                && u_changed.u_merge.m_high_pairs == u_bound.u_lane.u_merge.m_high_pairs
                && u_changed.u_merge.m_cull_low == u_bound.u_lane.u_merge.m_cull_low
                && u_changed.u_merge.m_cull_high == u_bound.u_lane.u_merge.m_cull_high
                && u_changed.u_merge.m_take_tmin == u_bound.u_lane.u_merge.m_take_tmin
                && u_changed.u_merge.m_take_tmax == u_bound.u_lane.u_merge.m_take_tmax
                && u_changed.u_merge.m_record_cover0 == u_bound.u_lane.u_merge.m_record_cover0
                && u_changed.u_merge.m_record_cover1 == u_bound.u_lane.u_merge.m_record_cover1
                && u_changed.u_merge.m_record_rest0_covered == u_bound.u_lane.u_merge.m_record_rest0_covered
                && u_changed.u_merge.m_record_rest1_covered == u_bound.u_lane.u_merge.m_record_rest1_covered
                && u_changed.u_merge.m_record_all_layer0 == u_bound.u_lane.u_merge.m_record_all_layer0
                && u_changed.u_merge.m_record_all_layer1 == u_bound.u_lane.u_merge.m_record_all_layer1;

    same_merge_w = u_changed.u_merge.w_record == u_bound.u_lane.u_merge.w_record
                && u_changed.u_merge.w_survivors == u_bound.u_lane.u_merge.w_survivors
                && u_changed.u_merge.w_from_low0 == u_bound.u_lane.u_merge.w_from_low0
                && u_changed.u_merge.w_from_high0 == u_bound.u_lane.u_merge.w_from_high0
                && u_changed.u_merge.w_from_low1 == u_bound.u_lane.u_merge.w_from_low1
                && u_changed.u_merge.w_from_high1 == u_bound.u_lane.u_merge.w_from_high1;

    same_read_data = 1'b1;
    for (int b = 0; b < BANKS; b++) begin
      if (u_bound.u_lane.s_active && u_bound.u_lane.s_pick_bank[b]
          && u_changed.read_data_q[b] != u_bound.u_lane.read_data_q[b]) begin
        same_read_data = 1'b0;
      end
    end

    same_outputs = changed_credit_ok == u_bound.lane_credit_ok[0]
                && changed_survivors == u_bound.w_survivors
                && u_changed.bank_write == u_bound.u_lane.bank_write;
    for (int b = 0; b < BANKS; b++) begin
      if (u_bound.u_lane.bank_write[b]
          && (u_changed.bank_write_address[b] != u_bound.u_lane.bank_write_address[b]
              || u_changed.bank_write_data[b] != u_bound.u_lane.bank_write_data[b])) begin
        same_outputs = 1'b0;
      end
    end
  end

  always_comb begin
    if (!started) begin
      assume (same_state && same_r_stage && same_merge_m && same_merge_w
              && u_changed.read_data_q == u_bound.u_lane.read_data_q);
    end
    lockstep: assert (same_state);
    r_stage: assert (!u_bound.u_lane.r_active || same_r_stage);
    read_data: assert (same_read_data);
    merge_m: assert (!u_bound.u_lane.u_merge.m_active || same_merge_m);
    merge_w: assert (!u_bound.u_lane.u_merge.w_active || same_merge_w);
    same_outputs_check: assert (same_outputs);
  end

  // invariants of the reference lane
  // A footprint at D or R has one of the six banks, and at R it read that
  // bank in the edge before. A W record is used only while the merge holds
  // an active footprint at W, and a reset edge clears d_footprint. These
  // hold from the power-up reset on.
  always_comb begin
    if (u_bound.reset_done) begin
      bank_range: assert ((!u_bound.d_footprint && !u_bound.u_lane.g_halves.d_half) || u_bound.d_bank != 2'd3);
      read_at_r: assert (!u_bound.u_lane.r_active
                         || (u_bound.u_lane.r_bank < BANKS && u_bound.u_lane.read_last[u_bound.u_lane.r_bank]));
      merge_flags: assert (u_bound.u_lane.u_merge.m_active == u_bound.u_lane.m_active
                           && u_bound.u_lane.u_merge.w_active == u_bound.u_lane.w_survivor_enable);
      w_record_used: assert ((!u_bound.u_lane.w_write || u_bound.u_lane.u_merge.w_active)
                             && (!u_bound.u_lane.s_active || !u_bound.u_lane.s_pick_w
                                 || u_bound.u_lane.u_merge.w_active));
      footprint_cleared: assert (reset_run == 3'd0 || !u_bound.d_footprint);
    end
  end

  // The changed d_half differs from the reference's.
  always_comb begin
    if (u_bound.reset_done) begin
      cover (u_changed.g_halves.d_half != u_bound.u_lane.g_halves.d_half);
    end
  end

endmodule
