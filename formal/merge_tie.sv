// The merge against a copy of itself whose endpoint compares may differ at a tie

module merge_tie
  import hiz_pkg::*;
#(
  // bits of s_tmax that the changed copy keeps in its layer 1 high compare
  parameter logic [15:0] CHANGED_MASK = 16'hfffe
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         s_active,
  input  logic         s_bypass,
  input  logic [127:0] s_record,
  input  logic [15:0]  s_tmin,
  input  logic [15:0]  s_tmax,
  input  logic [63:0]  s_cover,
  input  logic [2:0]   s_func,
  input  logic         m_write_off
);

  // reference and changed copy, on the same free inputs
  logic         reference_active;
  logic [127:0] reference_record;
  logic [63:0]  reference_survivors;
  logic         changed_active;
  logic [127:0] changed_record;
  logic [63:0]  changed_survivors;

  hiz_merge u_reference (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .s_active    (s_active),
    .s_bypass    (s_bypass),
    .s_record    (s_record),
    .s_tmin      (s_tmin),
    .s_tmax      (s_tmax),
    .s_cover     (s_cover),
    .s_func      (s_func),
    .m_write_off (m_write_off),
    .w_active    (reference_active),
    .w_record    (reference_record),
    .w_survivors (reference_survivors)
  );

  hiz_merge_changed u_changed (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .s_active    (s_active),
    .s_bypass    (s_bypass),
    .s_record    (s_record),
    .s_tmin      (s_tmin),
    .s_tmax      (s_tmax),
    .s_cover     (s_cover),
    .s_func      (s_func),
    .m_write_off (m_write_off),
    .w_active    (changed_active),
    .w_record    (changed_record),
    .w_survivors (changed_survivors)
  );

  // common start
  // Every register of the two copies starts from the same value, which may
  // be any value. A start of zeros is one such state.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (u_changed.m_active == u_reference.m_active);
      assume (u_changed.m_bypass == u_reference.m_bypass);
      assume (u_changed.m_bypass_record == u_reference.m_bypass_record);
      assume (u_changed.m_record == u_reference.m_record);
      assume (u_changed.m_tmin == u_reference.m_tmin);
      assume (u_changed.m_tmax == u_reference.m_tmax);
      assume (u_changed.m_cover == u_reference.m_cover);
      assume (u_changed.m_low_pairs == u_reference.m_low_pairs);
      assume (u_changed.m_high_pairs == u_reference.m_high_pairs);
      assume (u_changed.m_cull_low == u_reference.m_cull_low);
      assume (u_changed.m_cull_high == u_reference.m_cull_high);
      assume (u_changed.m_take_tmin == u_reference.m_take_tmin);
      assume (u_changed.m_take_tmax == u_reference.m_take_tmax);
      assume (u_changed.m_record_cover0 == u_reference.m_record_cover0);
      assume (u_changed.m_record_cover1 == u_reference.m_record_cover1);
      assume (u_changed.m_record_rest0_covered == u_reference.m_record_rest0_covered);
      assume (u_changed.m_record_rest1_covered == u_reference.m_record_rest1_covered);
      assume (u_changed.m_record_all_layer1 == u_reference.m_record_all_layer1);
      assume (u_changed.m_record_all_layer0 == u_reference.m_record_all_layer0);
      assume (changed_active == reference_active);
      assume (changed_record == reference_record);
      assume (changed_survivors == reference_survivors);
      assume (u_changed.w_from_low0 == u_reference.w_from_low0);
      assume (u_changed.w_from_high0 == u_reference.w_from_high0);
      assume (u_changed.w_from_low1 == u_reference.w_from_low1);
      assume (u_changed.w_from_high1 == u_reference.w_from_high1);
    end
  end

  // The lane bypasses only from an active footprint at M to an active one at
  // S, so the proof does too.
  always_comb begin
    if (s_bypass) begin
      assume (s_active && u_reference.m_active);
    end
  end

  // outputs
  always_comb begin
    same_active: assert (changed_active == reference_active);
    same_record: assert (changed_record == reference_record);
    same_survivors: assert (changed_survivors == reference_survivors);
  end

  // Ghost copies of what the S stage compared, and of the endpoint values
  // that the M stage held, one cycle on. The invariants below tie the
  // registered compare bits and the provenance symbols to these values, so
  // that the induction needs one step.
  logic [2:0][15:0] ghost_low;
  logic [2:0][15:0] ghost_high;
  logic [2:0]       ghost_func;
  logic [15:0]      ghost_tmin;
  logic [15:0]      ghost_tmax;
  logic [2:0][15:0] held_low;
  logic [2:0][15:0] held_high;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      ghost_low[k]  <= u_reference.candidate_low[k];
      ghost_high[k] <= u_reference.candidate_high[k];
    end
    ghost_func   <= s_func;
    ghost_tmin   <= s_tmin;
    ghost_tmax   <= s_tmax;
    held_low[0]  <= u_reference.low0;
    held_low[1]  <= u_reference.low1;
    held_low[2]  <= u_reference.m_tmin;
    held_high[0] <= u_reference.high0;
    held_high[1] <= u_reference.high1;
    held_high[2] <= u_reference.m_tmax;
  end

  function automatic logic [15:0] held_value(input logic [2:0] symbol, input logic [2:0][15:0] value);
    return (value[0] & {16{symbol[0]}}) | (value[1] & {16{symbol[1]}}) | (value[2] & {16{symbol[2]}});
  endfunction

  // registered compares of the S stage, as the reference and the changed
  // copy make them
  logic [5:0] low_pairs;
  logic [5:0] high_pairs;
  logic [5:0] changed_high_pairs;
  logic [2:0] cull_low;
  logic [2:0] cull_high;
  logic [2:0] take_tmin;
  logic [2:0] take_tmax;
  logic [2:0] changed_take_tmax;

  always_comb begin
    logic [3:0][15:0] low;
    logic [3:0][15:0] high;
    logic             never;
    low  = {ghost_tmin, ghost_low};
    high = {ghost_tmax, ghost_high};
    low_pairs  = {low[2] <= low[3], low[1] <= low[3], low[1] <= low[2], low[0] <= low[3], low[0] <= low[2],
                  low[0] <= low[1]};
    high_pairs = {high[2] <= high[3], high[1] <= high[3], high[1] <= high[2], high[0] <= high[3],
                  high[0] <= high[2], high[0] <= high[1]};
    changed_high_pairs    = high_pairs;
    changed_high_pairs[4] = high[1] <= (high[3] & CHANGED_MASK);
    never = ghost_func == FUNC_NEVER;
    for (int k = 0; k < 3; k++) begin
      cull_low[k]  = never | (ghost_func == FUNC_GREATER && ghost_tmax <= low[k])
                   | ((ghost_func == FUNC_GEQUAL || ghost_func == FUNC_EQUAL) && ghost_tmax < low[k]);
      cull_high[k] = never | (ghost_func == FUNC_LESS && ghost_tmin >= high[k])
                   | ((ghost_func == FUNC_LEQUAL || ghost_func == FUNC_EQUAL) && ghost_tmin > high[k]);
      take_tmin[k] = ghost_func == FUNC_ALWAYS
                   | ((ghost_func == FUNC_LESS || ghost_func == FUNC_LEQUAL || ghost_func == FUNC_NOTEQUAL)
                      && !(low[k] <= low[3]))
                   | ((ghost_func == FUNC_GREATER || ghost_func == FUNC_GEQUAL) && low[k] <= low[3]);
      take_tmax[k] = ghost_func == FUNC_ALWAYS
                   | ((ghost_func == FUNC_LESS || ghost_func == FUNC_LEQUAL) && !(high[k] <= high[3]))
                   | ((ghost_func == FUNC_GREATER || ghost_func == FUNC_GEQUAL || ghost_func == FUNC_NOTEQUAL)
                      && high[k] <= high[3]);
    end
    changed_take_tmax    = take_tmax;
    changed_take_tmax[1] = ghost_func == FUNC_ALWAYS
                         | ((ghost_func == FUNC_LESS || ghost_func == FUNC_LEQUAL) && !changed_high_pairs[4])
                         | ((ghost_func == FUNC_GREATER || ghost_func == FUNC_GEQUAL || ghost_func == FUNC_NOTEQUAL)
                            && changed_high_pairs[4]);
  end

  // invariants
  always_comb begin
    if (started) begin
      same_m_state: assert (u_changed.m_active == u_reference.m_active
                            && u_changed.m_bypass == u_reference.m_bypass
                            && u_changed.m_bypass_record == u_reference.m_bypass_record
                            && u_changed.m_record == u_reference.m_record
                            && u_changed.m_tmin == u_reference.m_tmin
                            && u_changed.m_tmax == u_reference.m_tmax
                            && u_changed.m_cover == u_reference.m_cover
                            && u_changed.m_low_pairs == u_reference.m_low_pairs
                            && u_changed.m_cull_low == u_reference.m_cull_low
                            && u_changed.m_cull_high == u_reference.m_cull_high
                            && u_changed.m_take_tmin == u_reference.m_take_tmin
                            && u_changed.m_record_cover0 == u_reference.m_record_cover0
                            && u_changed.m_record_cover1 == u_reference.m_record_cover1
                            && u_changed.m_record_rest0_covered == u_reference.m_record_rest0_covered
                            && u_changed.m_record_rest1_covered == u_reference.m_record_rest1_covered
                            && u_changed.m_record_all_layer1 == u_reference.m_record_all_layer1
                            && u_changed.m_record_all_layer0 == u_reference.m_record_all_layer0);
      reference_compares: assert (u_reference.m_low_pairs == low_pairs && u_reference.m_high_pairs == high_pairs
                                  && u_reference.m_cull_low == cull_low && u_reference.m_cull_high == cull_high
                                  && u_reference.m_take_tmin == take_tmin && u_reference.m_take_tmax == take_tmax
                                  && u_reference.m_tmin == ghost_tmin && u_reference.m_tmax == ghost_tmax);
      changed_compares: assert (u_changed.m_high_pairs == changed_high_pairs
                                && u_changed.m_take_tmax == changed_take_tmax);
      bypass_values: assert (!u_reference.m_bypass || (ghost_low == held_low && ghost_high == held_high));
      record_values: assert (u_reference.m_bypass != u_reference.m_bypass_record
                             || u_reference.m_bypass
                             || (u_reference.m_record[127:112] == ghost_low[0]
                                 && u_reference.m_record[111:96] == ghost_high[0]
                                 && u_reference.m_record[95:80] == ghost_low[1]
                                 && u_reference.m_record[79:64] == ghost_high[1]));
      same_bypass: assert (u_reference.m_bypass == u_reference.m_bypass_record);
      reference_provenance: assert (held_value(u_reference.w_from_low0, held_low) == reference_record[127:112]
                                    && held_value(u_reference.w_from_high0, held_high) == reference_record[111:96]
                                    && held_value(u_reference.w_from_low1, held_low) == reference_record[95:80]
                                    && held_value(u_reference.w_from_high1, held_high) == reference_record[79:64]);
      changed_provenance: assert (held_value(u_changed.w_from_low0, held_low) == changed_record[127:112]
                                  && held_value(u_changed.w_from_high0, held_high) == changed_record[111:96]
                                  && held_value(u_changed.w_from_low1, held_low) == changed_record[95:80]
                                  && held_value(u_changed.w_from_high1, held_high) == changed_record[79:64]);
    end
  end

  // The change is reached: the copies order a tie differently, and a
  // bypassed follower then reads endpoints of different provenance.
  always_comb begin
    if (started) begin
      cover (u_changed.m_high_pairs != u_reference.m_high_pairs);
      cover (u_changed.m_bypass
             && {u_changed.w_from_high0, u_changed.w_from_high1}
                != {u_reference.w_from_high0, u_reference.w_from_high1});
    end
  end

endmodule
