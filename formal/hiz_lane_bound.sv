// Busy-entry bound of one lane's write buffer, with the input stage in front
module hiz_lane_bound
  import hiz_pkg::*;
#(
  parameter int LANES         = 4,
  parameter int BUSY_LIMIT    = wbuf_entries(LANES),
  parameter int USED_ENTRIES  = wbuf_entries(LANES),
  parameter int EXTRA_CREDITS = 0,
  localparam int TILES        = 4 / LANES
) (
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

  input  logic [LANES-2:0]       other_lane_credit_ok,
  input  logic                   output_credit_ok,

  input  logic [TILES-1:0][15:0] s_tmin,
  input  logic [TILES-1:0][15:0] s_tmax,

  input  logic [TILES-1:0][63:0] lane_cover
);

  localparam int ENTRIES   = wbuf_entries(LANES);
  localparam int BANKS     = lane_banks(LANES);
  localparam int BANK_BITS = bank_bits(LANES);
  localparam int CREDITS   = LANE_CREDITS + EXTRA_CREDITS;

  // block under test
  // The lane takes its coverage from a free input instead of the input
  // register. Only its OR reaches the entry state, and the register holds the
  // port value in the cycle that d_footprint is high, so this adds behaviour
  // and removes none.
  // The other lanes and the output stage only ever lower ras_ready through
  // the AND in the input stage, so their credit checks are left free. At two
  // lanes the input stage takes only the output's. scan_en is tied low
  // because the bound is a property of functional mode.
  logic             ras_ready;
  logic [LANES-1:0] lane_credit_ok;
  logic         accept_footprint;
  logic         d_footprint;
  logic         d_bin_start;
  logic [11:0]  d_tag;
  logic [4:0]   d_x;
  logic [4:0]   d_y;
  logic [1:0]   d_bank;
  logic [7:0]   d_entry;
  logic [255:0] d_cover;
  logic [31:0]  d_z0;
  logic [31:0]  d_dzdx;
  logic [31:0]  d_dzdy;
  logic [2:0]   d_func;
  logic         d_write_off;
  logic [15:0]  d_clear;
  logic [63:0]  w_survivors;

  assign lane_credit_ok[LANES-1:1] = other_lane_credit_ok;

  hiz_input #(
    .LANES (LANES)
  ) u_input (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (1'b0),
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
    .d_lane_func      (d_func),
    .d_lane_write_off (d_write_off),
    .d_clear          (d_clear)
  );

  hiz_lane #(
    .LANES   (LANES),
    .CREDITS (CREDITS)
  ) u_lane (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (1'b0),
    .accept_footprint (accept_footprint),
    .credit_ok        (lane_credit_ok[0]),
    .d_footprint      (d_footprint),
    .d_bin_start      (d_bin_start),
    .d_bank           (d_bank),
    .d_entry          (d_entry),
    .d_cover          (lane_cover),
    .d_func           (d_func),
    .d_write_off      (d_write_off),
    .d_clear          (d_clear),
    .s_tmin           (s_tmin),
    .s_tmax           (s_tmax),
    .w_survivors      (w_survivors)
  );

  // power-up reset
  // Registers start from any value, and the raster reset is held in the first
  // clock cycle, as the synchronizer does at power-up. After that the reset
  // is free in every cycle.
  logic reset_done = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_done <= 1'b1;
    end
  end

  always_comb begin
    if (!reset_done) begin
      assume (reset);
    end
  end

  // busy entries
  // An entry is busy while it is dirty or in its visible cycle after the bank
  // write. The buffer's own busy_next (take or dirty) is the busy set of the
  // next cycle, and free_slot is the lowest entry outside it.
  logic [ENTRIES-1:0] dirty;
  logic [ENTRIES-1:0] written;
  logic [ENTRIES-1:0] busy;
  logic [ENTRIES-1:0] free_slot;
  logic [ENTRIES-1:0] lowest_free;
  logic               write_allocates;
  int                 busy_count;

  assign dirty           = u_lane.u_write_buffer.dirty;
  assign written         = u_lane.u_write_buffer.written;
  assign free_slot       = u_lane.u_write_buffer.free_slot;
  assign write_allocates = u_lane.u_write_buffer.write_allocates;
  assign busy            = dirty | written;
  assign lowest_free     = ~busy & (busy + ENTRIES'(1));
  assign busy_count      = $countones(busy);

  // helper state
  logic [ENTRIES-1:0]              entry_freed;
  logic [ENTRIES-1:0]              stale;
  logic [ENTRIES-1:0]              write_match;
  logic [BANKS-1:0][ENTRIES-1:0]   oldest;
  logic [ENTRIES-1:0][ENTRIES-1:0] older;
  logic [BANK_BITS-1:0]            entry_bank [ENTRIES];
  logic [7:0]                      entry_address [ENTRIES];
  logic [BANKS-1:0][ENTRIES-1:0]   oldest_expected;
  logic [ENTRIES-1:0]              match_expected;

  assign entry_freed   = u_lane.u_write_buffer.entry_freed;
  assign stale         = u_lane.u_write_buffer.stale;
  assign write_match   = u_lane.u_write_buffer.write_match;
  assign oldest        = u_lane.u_write_buffer.oldest;
  assign older         = u_lane.u_write_buffer.older;
  assign entry_bank    = u_lane.u_write_buffer.bank_q;
  assign entry_address = u_lane.u_write_buffer.address_q;

  // credits, or the halves at two lanes
  // At four lanes every lane credit is in exactly one place: the counter, a
  // footprint between D and W, a busy entry, or an entry in its first free
  // cycle, whose return the counter adds at the end of that cycle. Two lanes
  // have no credits, and there a footprint transfer is never followed by
  // another in the next cycle, so its two halves pass the lane back to back
  // and never overlap the next footprint's.
  logic lane_helpers_ok;

  if (LANES == 2) begin : g_halves
    logic             d_half;
    logic             one_dirty;
    logic             halves_alternate;
    logic [BANKS-1:0] bank_dirty;

    assign d_half = u_lane.g_halves.d_half;

    // Two records of one bank reach W at least two cycles apart, and a bank is
    // never read in two cycles in a row, so a bank holds at most one dirty
    // entry. Records in neighbouring stages are the two halves of a
    // footprint or the second half and the next first half.
    always_comb begin
      one_dirty = 1'b1;
      for (int b = 0; b < BANKS; b++) begin
        bank_dirty[b] = 1'b0;
        for (int e = 0; e < ENTRIES; e++) begin
          if (dirty[e] && entry_bank[e] == BANK_BITS'(b)) begin
            if (bank_dirty[b]) begin
              one_dirty = 1'b0;
            end
            bank_dirty[b] = 1'b1;
          end
        end
      end
    end

    assign halves_alternate = (!u_lane.d_active || !u_lane.r_active || d_half != u_lane.r_bank[0])
                           && (!u_lane.r_active || !u_lane.s_active || u_lane.r_bank[0] != u_lane.s_bank[0])
                           && (!u_lane.s_active || !u_lane.m_active || u_lane.s_bank[0] != u_lane.m_bank[0])
                           && (!u_lane.m_active || !u_lane.w_write || u_lane.m_bank[0] != u_lane.w_bank[0]);

    assign lane_helpers_ok = !(d_footprint && (d_half || u_input.ready_register)) && one_dirty && halves_alternate;
  end else begin : g_credits
    int in_flight;
    int credits_held;

    assign in_flight    = int'(d_footprint) + int'(u_lane.r_footprint) + int'(u_lane.s_footprint)
                        + int'(u_lane.m_footprint) + int'(u_lane.w_footprint);
    assign credits_held = int'(u_lane.credit_count) + in_flight + busy_count + $countones(entry_freed);
    assign lane_helpers_ok = credits_held == CREDITS
                          && (!u_input.ready_register || u_lane.credit_count != '0);
  end

  // The oldest pointer of each bank is the dirty entry of that bank that is
  // older than every other one.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        oldest_expected[b][e] = dirty[e] && entry_bank[e] == BANK_BITS'(b);
        for (int j = 0; j < ENTRIES; j++) begin
          if (j != e && dirty[j] && entry_bank[j] == 2'(b) && !older[e][j]) begin
            oldest_expected[b][e] = 1'b0;
          end
        end
      end
    end
  end

  // The W match was looked up against this cycle's entries.
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      match_expected[e] = busy[e] && !stale[e] && entry_bank[e] == u_lane.w_bank
                       && entry_address[e] == u_lane.w_entry;
    end
  end

  // bound and room
  // An allocation must see at most USED_ENTRIES - 1 busy entries, and no
  // entry from USED_ENTRIES up is ever busy. With lowest-free allocation, a
  // buffer of USED_ENTRIES entries then takes the same entries as a larger
  // one. ahead_ok is the room check one cycle early: the footprint at M
  // allocates next cycle when it writes and its lookup found nothing, and
  // next cycle's busy set is take | dirty. A footprint with depth writes off
  // leaves W without a write and takes no room, so it is left out here as
  // write_allocates leaves it out of room_ok.
  logic bound_ok;
  logic allocation_ok;
  logic room_ok;
  logic ahead_ok;
  logic helpers_ok;

  always_comb begin
    bound_ok      = busy_count <= BUSY_LIMIT;
    allocation_ok = !write_allocates || (free_slot != '0 && (free_slot & busy) == '0);
    room_ok       = (!write_allocates || busy_count <= USED_ENTRIES - 1)
                 && (busy >> USED_ENTRIES) == '0;
    ahead_ok      = reset || !u_lane.m_active || u_lane.m_write_off
                 || u_lane.u_write_buffer.next_write_hit != '0
                 || $countones(u_lane.u_write_buffer.take | dirty) <= USED_ENTRIES - 1;
  end

  // helper invariants
  always_comb begin
    helpers_ok = lane_helpers_ok
              && free_slot == lowest_free
              && (dirty & written) == '0
              && (entry_freed & busy) == '0
              && oldest == oldest_expected
              && (!u_lane.w_write || write_match == match_expected)
              && (!d_footprint || d_bank != 2'd3)
              && (!u_lane.r_active || (u_lane.r_footprint && u_lane.r_bank < BANKS))
              && (!u_lane.s_active || (u_lane.s_footprint && u_lane.s_bank < BANKS))
              && (!u_lane.m_active || (u_lane.m_footprint && u_lane.m_bank < BANKS))
              && (!u_lane.w_write || (u_lane.w_footprint && u_lane.w_bank < BANKS));

    for (int i = 0; i < ENTRIES; i++) begin
      if (busy[i] && entry_bank[i] >= BANKS) begin
        helpers_ok = 1'b0;
      end
      for (int j = i + 1; j < ENTRIES; j++) begin
        if (busy[i] && busy[j] && !stale[i] && !stale[j]
            && entry_bank[i] == entry_bank[j] && entry_address[i] == entry_address[j]) begin
          helpers_ok = 1'b0;
        end
      end
      for (int j = 0; j < ENTRIES; j++) begin
        for (int k = 0; k < ENTRIES; k++) begin
          if (busy[i] && busy[j] && busy[k] && older[i][j] && older[j][k] && !older[i][k]) begin
            helpers_ok = 1'b0;
          end
        end
      end
    end
  end

  // properties
  // Everything is asserted together, because with fewer entries than credits
  // the credit count stays right only while allocations find room. The
  // induction needs three steps: a state with too many busy entries can look
  // consistent on its own, and only the accept and the idle D cycle before it
  // rule it out (an accept needs a credit already in the counter, and a cycle
  // without a bank read lets every bank drain). The second cover is a
  // footprint with depth writes off leaving W.
  always_comb begin
    if (reset_done) begin
      assert (helpers_ok && bound_ok && allocation_ok && room_ok && ahead_ok);
      cover (busy_count == BUSY_LIMIT);
      cover (u_lane.w_survivor_enable && !u_lane.w_write);
    end
  end

endmodule
