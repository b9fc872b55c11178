// The lane's credit check against a copy of the lane whose check may differ
// only at a credit count of zero

module credit_return
  import hiz_pkg::*;
(
  input  logic         clk,
  input  logic         reset,

  input  logic         ras_valid,
  input  logic [1:0]   ras_kind,
  input  logic [11:0]  ras_tag,
  input  logic [4:0]   ras_x,
  input  logic [4:0]   ras_y,
  input  logic [255:0] ras_cover,
  input  logic [31:0]  ras_z0,
  input  logic [31:0]  ras_dzdx,
  input  logic [31:0]  ras_dzdy,

  input  logic [2:0]   other_lane_credit_ok,
  input  logic         output_credit_ok,

  input  logic [15:0]  s_tmin,
  input  logic [15:0]  s_tmax,

  input  logic [63:0]  lane_cover
);

  // input stage and reference lane
  // The write-buffer bound's harness drives ras_ready from the reference
  // lane, and its invariants are proved here again as the induction needs
  // them.
  hiz_lane_bound u_bound (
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
    .other_lane_credit_ok (other_lane_credit_ok),
    .output_credit_ok     (output_credit_ok),
    .s_tmin               (s_tmin),
    .s_tmax               (s_tmax),
    .lane_cover           (lane_cover)
  );

  // changed lane, on the same inputs
  logic        changed_credit_ok;
  logic [63:0] changed_survivors;

  hiz_lane_changed u_changed (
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

  // lockstep
  // Every register that the credit check depends on starts equal in the two
  // lanes, and stays equal because both take the same inputs. The records
  // follow the bank read data, which the proof leaves free in each copy, so
  // they and the survivors are not compared.
  logic started = 1'b0;
  logic same_state;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    same_state = u_changed.credit_count == u_bound.u_lane.credit_count
              && u_changed.r_footprint == u_bound.u_lane.r_footprint
              && u_changed.r_active == u_bound.u_lane.r_active
              && u_changed.r_bin_start == u_bound.u_lane.r_bin_start
              && u_changed.r_bank == u_bound.u_lane.r_bank
              && u_changed.r_entry == u_bound.u_lane.r_entry
              && u_changed.r_write_off == u_bound.u_lane.r_write_off
              && u_changed.s_footprint == u_bound.u_lane.s_footprint
              && u_changed.s_active == u_bound.u_lane.s_active
              && u_changed.s_bin_start == u_bound.u_lane.s_bin_start
              && u_changed.s_bank == u_bound.u_lane.s_bank
              && u_changed.s_entry == u_bound.u_lane.s_entry
              && u_changed.s_write_off == u_bound.u_lane.s_write_off
              && u_changed.m_footprint == u_bound.u_lane.m_footprint
              && u_changed.m_active == u_bound.u_lane.m_active
              && u_changed.m_write_off == u_bound.u_lane.m_write_off
              && u_changed.m_bank == u_bound.u_lane.m_bank
              && u_changed.m_entry == u_bound.u_lane.m_entry
              && u_changed.w_footprint == u_bound.u_lane.w_footprint
              && u_changed.w_write == u_bound.u_lane.w_write
              && u_changed.w_bank == u_bound.u_lane.w_bank
              && u_changed.w_entry == u_bound.u_lane.w_entry
              && u_changed.w_stale == u_bound.u_lane.w_stale
              && u_changed.u_write_buffer.dirty == u_bound.u_lane.u_write_buffer.dirty
              && u_changed.u_write_buffer.written == u_bound.u_lane.u_write_buffer.written
              && u_changed.u_write_buffer.stale == u_bound.u_lane.u_write_buffer.stale
              && u_changed.u_write_buffer.age == u_bound.u_lane.u_write_buffer.age
              && u_changed.u_write_buffer.oldest == u_bound.u_lane.u_write_buffer.oldest
              && u_changed.u_write_buffer.entry_freed == u_bound.u_lane.u_write_buffer.entry_freed
              && u_changed.u_write_buffer.free_slot == u_bound.u_lane.u_write_buffer.free_slot
              && u_changed.u_write_buffer.write_match == u_bound.u_lane.u_write_buffer.write_match;
    for (int e = 0; e < WBUF_ENTRIES; e++) begin
      same_state = same_state
                && u_changed.u_write_buffer.bank_q[e] == u_bound.u_lane.u_write_buffer.bank_q[e]
                && u_changed.u_write_buffer.address_q[e] == u_bound.u_lane.u_write_buffer.address_q[e];
    end
  end

  always_comb begin
    if (!started) begin
      assume (same_state);
    end
    lockstep: assert (same_state);
    if (u_bound.reset_done) begin
      same_credit_ok: assert (changed_credit_ok == u_bound.lane_credit_ok[0]);
    end
  end

endmodule
