// One lane of the cull unit: the records of tile position l of every footprint,
// in three banks with 768 valid bits, a write buffer and the merge loop. A
// footprint with coverage reads its bank at D, picks the newest copy of its
// record at S (M bypass, W record, buffer entry, bank data or clear record) and
// leaves the merged record in the write buffer at W. The S pick is decided at
// R and registered as one-hot selects, so that S is a flat AND-OR mux.
// At two lanes the lane owns tile positions l and l + 2 in six banks, and a
// footprint passes it as two records in consecutive cycles, with no M bypass
// and no credits.
module hiz_lane
  import hiz_pkg::*;
#(
  parameter int LANES   = 4,
  parameter int CREDITS = LANE_CREDITS,
  localparam int TILES  = 4 / LANES
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,

  input  logic                   accept_footprint,
  output logic                   credit_ok,

  input  logic                   d_footprint,
  input  logic                   d_bin_start,
  input  logic [1:0]             d_bank,
  input  logic [7:0]             d_entry,
  input  logic [TILES-1:0][63:0] d_cover,
  input  logic [2:0]             d_func,
  input  logic                   d_write_off,
  input  logic [15:0]            d_clear,

  input  logic [TILES-1:0][15:0] s_tmin,
  input  logic [TILES-1:0][15:0] s_tmax,

  output logic [63:0]            w_survivors
);

  localparam int ENTRIES   = wbuf_entries(LANES);
  localparam int BANKS     = lane_banks(LANES);
  localparam int BANK_BITS = bank_bits(LANES);

  // record of the D stage
  logic                 d_lane_footprint;
  logic [BANK_BITS-1:0] d_lane_bank;
  logic [63:0]          d_lane_cover;

  if (LANES == 2) begin : g_halves
    // The input register holds the footprint for both halves. The half is
    // the low bit of the bank number, so the six banks take records 2i + h.
    logic d_half;

    always_ff @(posedge clk) begin
      if (reset) begin
        d_half <= 1'b0;
      end else begin
        d_half <= d_footprint;
      end
    end

    assign d_lane_footprint = d_footprint || d_half;
    assign d_lane_bank      = {d_bank, d_half};
    assign d_lane_cover     = d_half ? d_cover[1] : d_cover[0];
  end else begin : g_tile
    assign d_lane_footprint = d_footprint;
    assign d_lane_bank      = d_bank;
    assign d_lane_cover     = d_cover;
  end

  // D stage
  logic             d_active;
  logic [BANKS-1:0] bank_read;

  assign d_active = d_lane_footprint && |d_lane_cover;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_read[b] = d_active && d_lane_bank == BANK_BITS'(b);
    end
  end

  // valid bits, [bank][entry]
  // A bin start at D clears every bit at the end of the cycle and wins over
  // the set of a footprint at W in the same cycle.
  // The array is gated per bank and group of 32 entries, so that a set clocks
  // 32 flops instead of 768 and a lane needs only 24 gates (48 for the 1,536
  // bits of a lane at two lanes). Bits are set in about one cycle in a
  // thousand.
  logic [BANKS-1:0][255:0] valid_bits;
  logic                    d_valid_bit;
  logic                    valid_set;
  logic                    w_active;
  logic                    w_old;
  logic [BANK_BITS-1:0]    w_bank;
  logic [7:0]              w_entry;

  assign valid_set = w_active && !w_old;

  for (genvar b = 0; b < BANKS; b++) begin : g_valid_bank
    for (genvar g = 0; g < 8; g++) begin : g_valid_group
      logic        valid_clk;
      logic        group_set;
      logic [31:0] group_bits;

      assign group_set = valid_set && w_bank == BANK_BITS'(b) && w_entry[7:5] == 3'(g);

      hiz_clock_gate u_valid_gate (
        .clk         (clk),
        .enable      (reset || d_bin_start || group_set),
        .test_enable (scan_en),
        .gated_clk   (valid_clk)
      );

      always_ff @(posedge valid_clk) begin
        if (reset || d_bin_start) begin
          group_bits <= '0;
        end else if (group_set) begin
          group_bits[w_entry[4:0]] <= 1'b1;
        end
      end

      assign valid_bits[b][32 * g +: 32] = group_bits;
    end
  end

  always_comb begin
    d_valid_bit = 1'b0;
    for (int b = 0; b < BANKS; b++) begin
      d_valid_bit = d_valid_bit || (d_lane_bank == BANK_BITS'(b) && valid_bits[b][d_entry]);
    end
  end

  // stage flags
  // w_write and w_survivor_enable split the fan-out between the write buffer
  // and the survivor mask. A footprint with depth writes off leaves W with its
  // survivors but writes no entry and sets no valid bit, so w_active and
  // w_write are clear for it.
  logic r_footprint, r_active, r_bin_start;
  logic s_footprint, s_active, s_bin_start;
  logic m_footprint, m_active, m_write_off;
  logic w_footprint, w_write, w_survivor_enable;

  always_ff @(posedge clk) begin
    if (reset) begin
      r_footprint       <= 1'b0;
      r_active          <= 1'b0;
      r_bin_start       <= 1'b0;
      s_footprint       <= 1'b0;
      s_active          <= 1'b0;
      s_bin_start       <= 1'b0;
      m_footprint       <= 1'b0;
      m_active          <= 1'b0;
      w_footprint       <= 1'b0;
      w_active          <= 1'b0;
      w_write           <= 1'b0;
      w_survivor_enable <= 1'b0;
    end else begin
      r_footprint       <= d_lane_footprint;
      r_active          <= d_active;
      r_bin_start       <= d_bin_start;
      s_footprint       <= r_footprint;
      s_active          <= r_active;
      s_bin_start       <= r_bin_start;
      m_footprint       <= s_footprint;
      m_active          <= s_active;
      w_footprint       <= m_footprint;
      w_active          <= m_active && !m_write_off;
      w_write           <= m_active && !m_write_off;
      w_survivor_enable <= m_active;
    end
  end

  // old and stale marks
  // A bin start at D makes the footprints in R to W old (no valid-bit set). At
  // a bin start at S the footprint in W merges or allocates as usual, every
  // entry is stale from the next cycle, and the one in M reaches W stale.
  logic s_old;
  logic m_old;
  logic w_stale;

  always_ff @(posedge clk) begin
    s_old   <= d_bin_start;
    m_old   <= s_old || d_bin_start;
    w_old   <= m_old || d_bin_start;
    w_stale <= s_bin_start;
  end

  // R stage registers
  logic                 r_clk;
  logic [BANK_BITS-1:0] r_bank;
  logic [7:0]           r_entry;
  logic [63:0]          r_cover;
  logic [2:0]           r_func;
  logic                 r_write_off;
  logic [15:0]          r_clear;
  logic                 r_valid_bit;

  hiz_clock_gate u_r_gate (
    .clk         (clk),
    .enable      (d_active),
    .test_enable (scan_en),
    .gated_clk   (r_clk)
  );

  always_ff @(posedge r_clk) begin
    r_bank      <= d_lane_bank;
    r_entry     <= d_entry;
    r_cover     <= d_lane_cover;
    r_func      <= d_func;
    r_write_off <= d_write_off;
    r_clear     <= d_clear;
    r_valid_bit <= d_valid_bit;
  end

  // banks and read registers
  logic [BANKS-1:0]        read_last;
  logic [BANKS-1:0]        bank_write;
  logic [BANKS-1:0][7:0]   bank_write_address;
  logic [BANKS-1:0][127:0] bank_write_data;
  logic [BANKS-1:0][127:0] bank_read_data;
  logic [BANKS-1:0][127:0] read_data_q;

  always_ff @(posedge clk) begin
    read_last <= bank_read;
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic         read_clk;
    logic [127:0] read_data;

    hiz_bank u_bank (
      .clk        (clk),
      .enable     (bank_read[b] || bank_write[b]),
      .write      (bank_write[b]),
      .address    (bank_read[b] ? d_entry : bank_write_address[b]),
      .write_data (bank_write_data[b]),
      .read_data  (bank_read_data[b])
    );

    hiz_clock_gate u_read_gate (
      .clk         (clk),
      .enable      (read_last[b]),
      .test_enable (scan_en),
      .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
      read_data <= bank_read_data[b];
    end

    assign read_data_q[b] = read_data;
  end

  // write buffer
  logic [BANK_BITS-1:0]          s_bank;
  logic [7:0]                    s_entry;
  logic [BANK_BITS-1:0]          m_bank;
  logic [7:0]                    m_entry;
  logic                          write_allocates;
  logic [ENTRIES-1:0]            lookup_hit;
  logic [ENTRIES-1:0][127:0]     entry_record;
  logic [ENTRIES-1:0]            entry_freed;
  logic [127:0]                  w_record;

  hiz_write_buffer #(
    .ENTRIES (ENTRIES),
    .BANKS   (BANKS)
  ) u_write_buffer (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .write              (w_write),
    .write_stale        (w_stale),
    .write_bank         (w_bank),
    .write_entry        (w_entry),
    .write_record       (w_record),
    .write_allocates    (write_allocates),
    .bin_start          (s_bin_start),
    .next_write_bank    (m_bank),
    .next_write_entry   (m_entry),
    .lookup_bank        (r_bank),
    .lookup_entry       (r_entry),
    .lookup_hit         (lookup_hit),
    .entry_record       (entry_record),
    .bank_read          (bank_read),
    .bank_write         (bank_write),
    .bank_write_address (bank_write_address),
    .bank_write_data    (bank_write_data),
    .entry_freed        (entry_freed)
  );

  // R-stage source decision for S
  // The footprint now at S will be at M, and the one now at M at W. The one at
  // M cannot be stale yet, and it turns stale when a bin start is now at S.
  logic               same_as_m;
  logic               same_as_w;
  logic               in_buffer;
  logic               pick_w;
  logic [ENTRIES-1:0] pick_entry;
  logic [BANKS-1:0]   pick_bank;
  logic               pick_clear;

  if (LANES == 2) begin : g_no_same_as_m
    // The halves of a footprint differ in the bank's low bit, and the next
    // footprint comes two cycles later, so no tile is ever one stage ahead of
    // itself.
    assign same_as_m = 1'b0;
  end else begin : g_same_as_m
    assign same_as_m = r_active && s_active && r_bank == s_bank && r_entry == s_entry;
  end

  always_comb begin
    same_as_w  = r_active && m_active && !s_bin_start && r_bank == m_bank && r_entry == m_entry;
    in_buffer  = |lookup_hit;
    pick_w     = same_as_w && !same_as_m;
    pick_entry = lookup_hit & {ENTRIES{!same_as_m && !same_as_w}};
    for (int b = 0; b < BANKS; b++) begin
      pick_bank[b] = r_valid_bit && r_bank == BANK_BITS'(b) && !same_as_m && !same_as_w && !in_buffer;
    end
    pick_clear = !r_valid_bit && !same_as_m && !same_as_w && !in_buffer;
  end

  // S stage registers
  logic               s_clk;
  logic [63:0]        s_cover;
  logic [2:0]         s_func;
  logic               s_write_off;
  logic               s_bypass;
  logic               s_pick_w;
  logic [ENTRIES-1:0] s_pick_entry;
  logic [BANKS-1:0]   s_pick_bank;
  logic [15:0]        s_clear_code;

  hiz_clock_gate u_s_gate (
    .clk         (clk),
    .enable      (r_active),
    .test_enable (scan_en),
    .gated_clk   (s_clk)
  );

  always_ff @(posedge s_clk) begin
    s_bank       <= r_bank;
    s_entry      <= r_entry;
    s_cover      <= r_cover;
    s_func       <= r_func;
    s_write_off  <= r_write_off;
    s_pick_w     <= pick_w;
    s_pick_entry <= pick_entry;
    s_pick_bank  <= pick_bank;
    s_clear_code <= r_clear & {16{pick_clear}};
  end

  if (LANES == 2) begin : g_no_bypass
    assign s_bypass = 1'b0;
  end else begin : g_bypass
    always_ff @(posedge clk) begin
      s_bypass <= same_as_m;
    end
  end

  always_ff @(posedge clk) begin
    m_write_off <= s_write_off;
  end

  // S-stage record select
  logic [127:0] s_record;

  always_comb begin
    s_record = {s_clear_code, s_clear_code, s_clear_code, s_clear_code, 64'b0};
    s_record = s_record | ({128{s_pick_w}} & w_record);
    for (int b = 0; b < BANKS; b++) begin
      s_record = s_record | ({128{s_pick_bank[b]}} & read_data_q[b]);
    end
    for (int e = 0; e < ENTRIES; e++) begin
      s_record = s_record | ({128{s_pick_entry[e]}} & entry_record[e]);
    end
  end

  // tile range
  logic [15:0] s_tile_min;
  logic [15:0] s_tile_max;

  if (LANES == 2) begin : g_half_range
    // the half is the low bit of the bank number
    assign s_tile_min = s_bank[0] ? s_tmin[1] : s_tmin[0];
    assign s_tile_max = s_bank[0] ? s_tmax[1] : s_tmax[0];
  end else begin : g_range
    assign s_tile_min = s_tmin;
    assign s_tile_max = s_tmax;
  end

  // cull and merge
  logic [63:0] merge_survivors;

  hiz_merge #(
    .BYPASS (LANES != 2)
  ) u_merge (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .s_active    (s_active),
    .s_bypass    (s_bypass),
    .s_record    (s_record),
    .s_tmin      (s_tile_min),
    .s_tmax      (s_tile_max),
    .s_cover     (s_cover),
    .s_func      (s_func),
    .m_write_off (m_write_off),
    .w_active    (),
    .w_record    (w_record),
    .w_survivors (merge_survivors)
  );

  assign w_survivors = merge_survivors & {64{w_survivor_enable}};

  // M and W index registers
  logic m_clk;
  logic w_clk;

  hiz_clock_gate u_m_gate (
    .clk         (clk),
    .enable      (s_active),
    .test_enable (scan_en),
    .gated_clk   (m_clk)
  );

  always_ff @(posedge m_clk) begin
    m_bank  <= s_bank;
    m_entry <= s_entry;
  end

  hiz_clock_gate u_w_gate (
    .clk         (clk),
    .enable      (m_active),
    .test_enable (scan_en),
    .gated_clk   (w_clk)
  );

  always_ff @(posedge w_clk) begin
    w_bank  <= m_bank;
    w_entry <= m_entry;
  end

  // credits
  // A footprint holds its credit from the accept until it leaves W, and then
  // hands it to the entry it allocated, which returns it when it is free.
  // credit_ok compares the count and the returns without the adder, because
  // the accept from the port comes late. The counter exists at four lanes
  // only, and its signals are declared outside the branch so that the
  // four-lane netlist keeps its register names.
  localparam int CREDIT_BITS = $clog2(CREDITS + 1) + 1;

  logic [CREDIT_BITS-1:0] credit_count;
  logic [CREDIT_BITS-1:0] credit_sum;
  logic                   leave_return;
  logic                   return_one;
  logic                   return_two;
  logic                   freed_any;
  logic                   freed_two;

  if (LANES == 2) begin : g_no_credits
    // The port rests in the cycle after every footprint, and at that rate
    // the write buffer always has a free entry (make prove), so the lane
    // never holds the port.
    assign credit_ok = 1'b1;
  end else begin : g_one_credit
    always_comb begin
      leave_return = w_footprint && !write_allocates;
      credit_sum   = credit_count + CREDIT_BITS'(leave_return);
      for (int e = 0; e < ENTRIES; e++) begin
        credit_sum = credit_sum + CREDIT_BITS'(entry_freed[e]);
      end

      freed_any = 1'b0;
      freed_two = 1'b0;
      for (int e = 0; e < ENTRIES; e++) begin
        freed_two = freed_two || (freed_any && entry_freed[e]);
        freed_any = freed_any || entry_freed[e];
      end
      return_one = leave_return || freed_any;
      return_two = (leave_return && freed_any) || freed_two;
    end

    always_comb begin
      if (accept_footprint) begin
        credit_ok = credit_count > CREDIT_BITS'(1)
                 || (credit_count == CREDIT_BITS'(1) && return_one) || return_two;
      end else begin
        credit_ok = credit_count != '0 || return_one;
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        credit_count <= CREDIT_BITS'(CREDITS);
      end else begin
        credit_count <= credit_sum - CREDIT_BITS'(accept_footprint);
      end
    end
  end

endmodule
