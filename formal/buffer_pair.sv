// A lane's write buffer against a changed copy on the same inputs, at two lanes

module buffer_pair
  import hiz_pkg::*;
#(
  // 1: both buffers see the traffic of a lane behind the input stage.
  // 0: both see free inputs, which no lane produces.
  parameter bit LANE_TRAFFIC = 1'b1,
  localparam int LANES       = 2,
  localparam int TILES       = 4 / LANES,
  localparam int ENTRIES     = wbuf_entries(LANES),
  localparam int BANKS       = lane_banks(LANES),
  localparam int BANK_BITS   = bank_bits(LANES)
) (
  input  logic                       clk,
  input  logic                       reset,

  input  logic                       ras_valid,
  input  logic [1:0]                 ras_kind,
  input  logic [11:0]                ras_tag,
  input  logic [4:0]                 ras_x,
  input  logic [4:0]                 ras_y,
  input  logic [255:0]               ras_cover,
  input  logic [31:0]                ras_z0,
  input  logic [31:0]                ras_dzdx,
  input  logic [31:0]                ras_dzdy,
  input  logic                       output_credit_ok,
  input  logic [TILES-1:0][15:0]     s_tmin,
  input  logic [TILES-1:0][15:0]     s_tmax,
  input  logic [TILES-1:0][63:0]     lane_cover,

  input  logic                       free_write,
  input  logic                       free_write_stale,
  input  logic [BANK_BITS-1:0]       free_write_bank,
  input  logic [7:0]                 free_write_entry,
  input  logic [127:0]               free_write_record,
  input  logic                       free_bin_start,
  input  logic [BANK_BITS-1:0]       free_next_write_bank,
  input  logic [7:0]                 free_next_write_entry,
  input  logic [BANK_BITS-1:0]       free_lookup_bank,
  input  logic [7:0]                 free_lookup_entry,
  input  logic [BANKS-1:0]           free_bank_read
);

  // Every lane is the same module, so one lane's traffic stands for both.
  // The bound harness holds the power-up reset and its invariants, one dirty
  // entry a bank among them, which are proved here again.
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

  // buffer inputs
  logic                     write;
  logic                     write_stale;
  logic [BANK_BITS-1:0]     write_bank;
  logic [7:0]               write_entry;
  logic [127:0]             write_record;
  logic                     bin_start;
  logic [BANK_BITS-1:0]     next_write_bank;
  logic [7:0]               next_write_entry;
  logic [BANK_BITS-1:0]     lookup_bank;
  logic [7:0]               lookup_entry;
  logic [BANKS-1:0]         bank_read;

  if (LANE_TRAFFIC) begin : g_lane_inputs
    assign write            = u_bound.u_lane.u_write_buffer.write;
    assign write_stale      = u_bound.u_lane.u_write_buffer.write_stale;
    assign write_bank       = u_bound.u_lane.u_write_buffer.write_bank;
    assign write_entry      = u_bound.u_lane.u_write_buffer.write_entry;
    assign write_record     = u_bound.u_lane.u_write_buffer.write_record;
    assign bin_start        = u_bound.u_lane.u_write_buffer.bin_start;
    assign next_write_bank  = u_bound.u_lane.u_write_buffer.next_write_bank;
    assign next_write_entry = u_bound.u_lane.u_write_buffer.next_write_entry;
    assign lookup_bank      = u_bound.u_lane.u_write_buffer.lookup_bank;
    assign lookup_entry     = u_bound.u_lane.u_write_buffer.lookup_entry;
    assign bank_read        = u_bound.u_lane.u_write_buffer.bank_read;
  end else begin : g_free_inputs
    assign write            = free_write;
    assign write_stale      = free_write_stale;
    assign write_bank       = free_write_bank;
    assign write_entry      = free_write_entry;
    assign write_record     = free_write_record;
    assign bin_start        = free_bin_start;
    assign next_write_bank  = free_next_write_bank;
    assign next_write_entry = free_next_write_entry;
    assign lookup_bank      = free_lookup_bank;
    assign lookup_entry     = free_lookup_entry;
    assign bank_read        = free_bank_read;
  end

  // changed buffer
  logic                            changed_allocates;
  logic [ENTRIES-1:0]              changed_lookup_hit;
  logic [ENTRIES-1:0][127:0]       changed_record;
  logic [BANKS-1:0]                changed_bank_write;
  logic [BANKS-1:0][7:0]           changed_bank_address;
  logic [BANKS-1:0][127:0]         changed_bank_data;
  logic [ENTRIES-1:0]              changed_freed;

  hiz_write_buffer_changed #(
    .ENTRIES (ENTRIES),
    .BANKS   (BANKS)
  ) u_changed (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (1'b0),
    .write              (write),
    .write_stale        (write_stale),
    .write_bank         (write_bank),
    .write_entry        (write_entry),
    .write_record       (write_record),
    .write_allocates    (changed_allocates),
    .bin_start          (bin_start),
    .next_write_bank    (next_write_bank),
    .next_write_entry   (next_write_entry),
    .lookup_bank        (lookup_bank),
    .lookup_entry       (lookup_entry),
    .lookup_hit         (changed_lookup_hit),
    .entry_record       (changed_record),
    .bank_read          (bank_read),
    .bank_write         (changed_bank_write),
    .bank_write_address (changed_bank_address),
    .bank_write_data    (changed_bank_data),
    .entry_freed        (changed_freed)
  );

  // reference buffer
  // On free inputs the reference is a buffer of its own, whose assertion
  // (an allocation finds a free entry) only the lane's traffic keeps.
  logic                            reference_allocates;
  logic [ENTRIES-1:0]              reference_lookup_hit;
  logic [ENTRIES-1:0][127:0]       reference_record;
  logic [BANKS-1:0]                reference_bank_write;
  logic [BANKS-1:0][7:0]           reference_bank_address;
  logic [BANKS-1:0][127:0]         reference_bank_data;
  logic [ENTRIES-1:0]              reference_freed;
  logic [ENTRIES-1:0]              reference_dirty;
  logic [ENTRIES-1:0]              reference_written;
  logic [ENTRIES-1:0]              reference_stale;
  logic [ENTRIES*(ENTRIES-1)/2-1:0] reference_age;
  logic [BANKS-1:0][ENTRIES-1:0]   reference_oldest;
  logic [BANKS-1:0][ENTRIES-1:0]   reference_oldest_select;
  logic [ENTRIES-1:0]              reference_free_slot;
  logic [ENTRIES-1:0]              reference_write_match;
  logic [BANK_BITS-1:0]            reference_bank_q [ENTRIES];
  logic [7:0]                      reference_address_q [ENTRIES];

  if (LANE_TRAFFIC) begin : g_lane_reference
    assign reference_allocates     = u_bound.u_lane.u_write_buffer.write_allocates;
    assign reference_lookup_hit    = u_bound.u_lane.u_write_buffer.lookup_hit;
    assign reference_record        = u_bound.u_lane.u_write_buffer.entry_record;
    assign reference_bank_write    = u_bound.u_lane.u_write_buffer.bank_write;
    assign reference_bank_address  = u_bound.u_lane.u_write_buffer.bank_write_address;
    assign reference_bank_data     = u_bound.u_lane.u_write_buffer.bank_write_data;
    assign reference_freed         = u_bound.u_lane.u_write_buffer.entry_freed;
    assign reference_dirty         = u_bound.u_lane.u_write_buffer.dirty;
    assign reference_written       = u_bound.u_lane.u_write_buffer.written;
    assign reference_stale         = u_bound.u_lane.u_write_buffer.stale;
    assign reference_age           = u_bound.u_lane.u_write_buffer.age;
    assign reference_oldest        = u_bound.u_lane.u_write_buffer.oldest;
    assign reference_oldest_select = u_bound.u_lane.u_write_buffer.oldest_select;
    assign reference_free_slot     = u_bound.u_lane.u_write_buffer.free_slot;
    assign reference_write_match   = u_bound.u_lane.u_write_buffer.write_match;
    assign reference_bank_q        = u_bound.u_lane.u_write_buffer.bank_q;
    assign reference_address_q     = u_bound.u_lane.u_write_buffer.address_q;
  end else begin : g_own_reference
    hiz_write_buffer #(
      .ENTRIES (ENTRIES),
      .BANKS   (BANKS)
    ) u_reference (
      .clk                (clk),
      .reset              (reset),
      .scan_en            (1'b0),
      .write              (write),
      .write_stale        (write_stale),
      .write_bank         (write_bank),
      .write_entry        (write_entry),
      .write_record       (write_record),
      .write_allocates    (reference_allocates),
      .bin_start          (bin_start),
      .next_write_bank    (next_write_bank),
      .next_write_entry   (next_write_entry),
      .lookup_bank        (lookup_bank),
      .lookup_entry       (lookup_entry),
      .lookup_hit         (reference_lookup_hit),
      .entry_record       (reference_record),
      .bank_read          (bank_read),
      .bank_write         (reference_bank_write),
      .bank_write_address (reference_bank_address),
      .bank_write_data    (reference_bank_data),
      .entry_freed        (reference_freed)
    );

    assign reference_dirty         = u_reference.dirty;
    assign reference_written       = u_reference.written;
    assign reference_stale         = u_reference.stale;
    assign reference_age           = u_reference.age;
    assign reference_oldest        = u_reference.oldest;
    assign reference_oldest_select = u_reference.oldest_select;
    assign reference_free_slot     = u_reference.free_slot;
    assign reference_write_match   = u_reference.write_match;
    assign reference_bank_q        = u_reference.bank_q;
    assign reference_address_q     = u_reference.address_q;
  end

  // lockstep
  // Both buffers start from the same state, which may be any state, and
  // every register is compared. The age triangle is compared whole, although
  // only the pairs of busy entries are ever read.
  logic started = 1'b0;
  logic same_state;
  logic same_outputs;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    same_state = u_changed.dirty == reference_dirty
              && u_changed.written == reference_written
              && u_changed.stale == reference_stale
              && u_changed.age == reference_age
              && u_changed.oldest == reference_oldest
              && u_changed.oldest_select == reference_oldest_select
              && u_changed.entry_freed == reference_freed
              && u_changed.free_slot == reference_free_slot
              && u_changed.write_match == reference_write_match
              && changed_record == reference_record;
    for (int e = 0; e < ENTRIES; e++) begin
      same_state = same_state
                && u_changed.bank_q[e] == reference_bank_q[e]
                && u_changed.address_q[e] == reference_address_q[e];
    end

    same_outputs = changed_allocates == reference_allocates
                && changed_lookup_hit == reference_lookup_hit
                && changed_record == reference_record
                && changed_bank_write == reference_bank_write
                && changed_bank_address == reference_bank_address
                && changed_bank_data == reference_bank_data
                && changed_freed == reference_freed;
  end

  always_comb begin
    if (!started) begin
      assume (same_state);
    end
    lockstep: assert (same_state);
    same_outputs_check: assert (same_outputs);
  end

  // The changed order is computed and differs from the reference's.
  logic [ENTRIES-1:0][ENTRIES-1:0] reference_older_next;

  assign reference_older_next = u_bound.u_lane.u_write_buffer.older_next;

  always_comb begin
    if (LANE_TRAFFIC && u_bound.reset_done) begin
      cover (u_changed.older_next != reference_older_next);
    end
  end

endmodule
