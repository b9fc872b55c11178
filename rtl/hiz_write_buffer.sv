// Write buffer of one lane. Each footprint with coverage leaves its merged
// record here at W, replacing the live entry of its tile or taking the lowest
// free entry. Every bank that is not read in a cycle writes its oldest dirty
// entry, and a written entry stays visible for one more cycle before it is
// free. A second cycle would serve no lookup: the footprint at S then read
// its bank in the write cycle, and a bank is never written while it is read.
// The two lookups (for the footprints at R and at M) and each bank's
// oldest dirty entry are computed against the next state and registered, so
// that S, W and the bank ports start from registers.
module hiz_write_buffer
  import hiz_pkg::*;
#(
  parameter int ENTRIES    = WBUF_ENTRIES,
  parameter int BANKS      = 3,
  localparam int BANK_BITS = $clog2(BANKS)
) (
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       scan_en,

  input  logic                       write,
  input  logic                       write_stale,
  input  logic [BANK_BITS-1:0]       write_bank,
  input  logic [7:0]                 write_entry,
  input  logic [127:0]               write_record,
  output logic                       write_allocates,

  input  logic                       bin_start,

  input  logic [BANK_BITS-1:0]       next_write_bank,
  input  logic [7:0]                 next_write_entry,

  input  logic [BANK_BITS-1:0]       lookup_bank,
  input  logic [7:0]                 lookup_entry,
  output logic [ENTRIES-1:0]         lookup_hit,
  output logic [ENTRIES-1:0][127:0]  entry_record,

  input  logic [BANKS-1:0]           bank_read,
  output logic [BANKS-1:0]           bank_write,
  output logic [BANKS-1:0][7:0]      bank_write_address,
  output logic [BANKS-1:0][127:0]    bank_write_data,

  output logic [ENTRIES-1:0]         entry_freed
);

  localparam int PAIRS = ENTRIES * (ENTRIES - 1) / 2;

  // Position of the pair (first, second), first < second, in the age triangle.
  function automatic int pair(input int first, input int second);
    return first * ENTRIES - first * (first + 1) / 2 + second - first - 1;
  endfunction

  // entry state
  logic [ENTRIES-1:0] dirty;
  logic [ENTRIES-1:0] written;
  logic [ENTRIES-1:0] stale;
  logic [BANK_BITS-1:0] bank_q [ENTRIES];
  logic [7:0]         address_q [ENTRIES];

  // age[pair(i, j)] set: entry i is older than entry j
  logic [PAIRS-1:0]   age;
  logic [ENTRIES-1:0][ENTRIES-1:0] older;

  always_comb begin
    older = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      for (int j = 0; j < ENTRIES; j++) begin
        if (i < j) begin
          older[i][j] = age[pair(i, j)];
        end else if (i > j) begin
          older[i][j] = !age[pair(j, i)];
        end
      end
    end
  end

  // W-stage match and allocation
  // write_match was looked up one cycle early and is empty for a stale
  // footprint, and free_slot is the lowest free entry, also from the cycle
  // before.
  logic [ENTRIES-1:0] write_match;
  logic [ENTRIES-1:0] free_slot;
  logic [ENTRIES-1:0] take;
  logic               overwrite;

  always_comb begin
    overwrite       = |write_match;
    write_allocates = write && !overwrite;
    take            = '0;
    if (write) begin
      take = overwrite ? write_match : free_slot;
    end
  end

  // oldest dirty entry of each bank, registered
  // Next cycle's oldest is the oldest of the dirty entries after this cycle's
  // take, either with or without the entry that the bank writes now, and the
  // bank's read decides between the two at the end of the cycle.
  logic [BANKS-1:0][ENTRIES-1:0]   oldest;
  logic [BANKS-1:0][ENTRIES-1:0]   oldest_select;
  logic [ENTRIES-1:0][ENTRIES-1:0] older_next;
  logic [BANKS-1:0][ENTRIES-1:0]   candidate_next;
  logic [BANKS-1:0][ENTRIES-1:0]   candidate_drained;
  logic [BANKS-1:0][ENTRIES-1:0]   oldest_next;
  logic [BANKS-1:0][ENTRIES-1:0]   oldest_drained;
  logic [ENTRIES-1:0]              drain;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      for (int j = 0; j < ENTRIES; j++) begin
        older_next[i][j] = take[j] || (!take[i] && older[i][j]);
      end
    end

    for (int b = 0; b < BANKS; b++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        candidate_next[b][e]    = take[e] ? write_bank == BANK_BITS'(b) : dirty[e] && bank_q[e] == BANK_BITS'(b);
        candidate_drained[b][e] = candidate_next[b][e] && !(oldest[b][e] && !take[e]);
      end
    end

    for (int b = 0; b < BANKS; b++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        oldest_next[b][e]    = candidate_next[b][e];
        oldest_drained[b][e] = candidate_drained[b][e];
        for (int j = 0; j < ENTRIES; j++) begin
          if (j != e && candidate_next[b][j] && !older_next[e][j]) begin
            oldest_next[b][e] = 1'b0;
          end
          if (j != e && candidate_drained[b][j] && !older_next[e][j]) begin
            oldest_drained[b][e] = 1'b0;
          end
        end
      end
    end
  end

  // oldest_select is a copy of oldest for the wide write-data mux.
  always_ff @(posedge clk) begin
    if (reset) begin
      oldest        <= '0;
      oldest_select <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        oldest[b]        <= bank_write[b] ? oldest_drained[b] : oldest_next[b];
        oldest_select[b] <= bank_write[b] ? oldest_drained[b] : oldest_next[b];
      end
    end
  end

  // bank write ports
  always_comb begin
    bank_write_address = '0;
    bank_write_data    = '0;
    drain              = '0;
    for (int b = 0; b < BANKS; b++) begin
      bank_write[b] = |oldest[b] && !bank_read[b] && !reset;
      for (int e = 0; e < ENTRIES; e++) begin
        bank_write_address[b] = bank_write_address[b] | ({8{oldest_select[b][e]}} & address_q[e]);
        bank_write_data[b]    = bank_write_data[b] | ({128{oldest_select[b][e]}} & entry_record[e]);
        drain[e]              = drain[e] | (oldest[b][e] && bank_write[b]);
      end
    end
  end

  // state update
  // An overwrite in the cycle of a bank write or of the visible cycle keeps
  // the entry dirty, and the bank write of the older record still lands.
  always_ff @(posedge clk) begin
    if (reset) begin
      dirty   <= '0;
      written <= '0;
    end else begin
      dirty   <= take | (dirty & ~drain);
      written <= ~take & drain;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      for (int j = i + 1; j < ENTRIES; j++) begin
        if (take[i]) begin
          age[pair(i, j)] <= 1'b0;
        end else if (take[j]) begin
          age[pair(i, j)] <= 1'b1;
        end
      end
    end
  end

  // The credit comes back in the first cycle the entry is free, and the lane's
  // credit count is sized from that slot life.
  always_ff @(posedge clk) begin
    if (reset) begin
      entry_freed <= '0;
    end else begin
      entry_freed <= written & ~take;
    end
  end

  // entry contents
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic         entry_clk;
    logic [BANK_BITS-1:0] bank;
    logic [7:0]           address;
    logic [127:0]         record;

    hiz_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (take[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      bank    <= write_bank;
      address <= write_entry;
      record  <= write_record;
    end

    assign bank_q[e]       = bank;
    assign address_q[e]    = address;
    assign entry_record[e] = record;
  end

  // lookups against the next state
  logic [ENTRIES-1:0] busy_next;
  logic [ENTRIES-1:0] stale_next;
  logic [ENTRIES-1:0] next_write_hit;
  logic [ENTRIES-1:0] free_slot_next;
  logic               lookup_is_write;
  logic               next_write_is_write;
  logic               free_below;

  always_comb begin
    busy_next           = take | dirty;
    lookup_is_write     = write_bank == lookup_bank && write_entry == lookup_entry;
    next_write_is_write = write_bank == next_write_bank && write_entry == next_write_entry;
    for (int e = 0; e < ENTRIES; e++) begin
      stale_next[e] = bin_start || (take[e] ? write_stale : stale[e]);
      if (take[e]) begin
        lookup_hit[e]     = busy_next[e] && !stale_next[e] && lookup_is_write;
        next_write_hit[e] = busy_next[e] && !stale_next[e] && next_write_is_write;
      end else begin
        lookup_hit[e]     = busy_next[e] && !stale_next[e]
                         && bank_q[e] == lookup_bank && address_q[e] == lookup_entry;
        next_write_hit[e] = busy_next[e] && !stale_next[e]
                         && bank_q[e] == next_write_bank && address_q[e] == next_write_entry;
      end
    end

    free_below = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      free_slot_next[e] = !busy_next[e] && !free_below;
      free_below        = free_below || !busy_next[e];
    end
  end

  always_ff @(posedge clk) begin
    stale       <= stale_next;
    write_match <= next_write_hit;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      free_slot <= ENTRIES'(1);
    end else begin
      free_slot <= free_slot_next;
    end
  end

  // An allocating write must find a free entry, or its record and its credit
  // are lost without a trace at the ports.
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!write_allocates || free_slot != '0);
    end
  end

endmodule
