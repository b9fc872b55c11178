// Invariants of the reference merge alone, proven here and assumed by the pair harness

module merge_tie_reference
  import hiz_pkg::*;
#(
  // The pair harness sets this, once the task "reference" has proven the
  // invariants below on this module by itself.
  parameter bit ASSUME_FACTS = 1'b0,
  // 0 as at two lanes, where the lane ties s_bypass low
  parameter bit BYPASS       = 1'b1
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
  input  logic         m_write_off,
  output logic         w_active,
  output logic [127:0] w_record,
  output logic [63:0]  w_survivors
);

  hiz_merge #(
    .BYPASS (BYPASS)
  ) u_reference (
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
    .w_active    (w_active),
    .w_record    (w_record),
    .w_survivors (w_survivors)
  );

  // Registers start from any value. The invariants hold from the second cycle.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // The lane's bypass flag has no reset, while s_active and m_active do, and
  // the merge's m_active is the lane's own (s_active a cycle on, with the same
  // reset). Without a reset the flag comes from a same-tile pair at R and S,
  // which are then active at S and M. A reset clears both stage flags and
  // leaves the flag as it was. So a bypass finds the footprints at S and M
  // both active or both idle, and that is all we assume of the inputs. The
  // pair harness takes it from here.
  always_comb begin
    if (s_bypass) begin
      assume (BYPASS && s_active == u_reference.m_active);
    end
  end

  // Ghost copies of what the S stage saw and compared, and of the endpoint
  // values that the M stage held, one cycle on. ghost_active has no reset,
  // so it still marks a footprint that a reset made idle on its way to M.
  logic             ghost_active;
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
    ghost_active <= s_active;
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

  function automatic logic one_hot(input logic [2:0] symbol);
    return symbol == 3'b001 || symbol == 3'b010 || symbol == 3'b100;
  endfunction

  // registered compares of the S stage, from the ghost values
  logic [5:0] low_pairs;
  logic [5:0] high_pairs;
  logic [2:0] cull_low;
  logic [2:0] cull_high;
  logic [2:0] take_tmin;
  logic [2:0] take_tmax;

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
  end

  // invariants
  logic compares_hold;
  logic bypass_values_hold;
  logic record_values_hold;
  logic bypass_copies_hold;
  logic provenance_hold;
  logic symbols_hold;
  logic idle_hold;

  assign compares_hold      = u_reference.m_low_pairs == low_pairs && u_reference.m_high_pairs == high_pairs
                              && u_reference.m_cull_low == cull_low && u_reference.m_cull_high == cull_high
                              && u_reference.m_take_tmin == take_tmin && u_reference.m_take_tmax == take_tmax
                              && u_reference.m_tmin == ghost_tmin && u_reference.m_tmax == ghost_tmax;
  assign bypass_values_hold = !u_reference.m_bypass || (ghost_low == held_low && ghost_high == held_high);
  // An idle footprint may carry a bypass flag after a reset. Its compares
  // then saw the endpoints at M while its record came from S.
  assign record_values_hold = u_reference.m_bypass || !ghost_active
                              || (u_reference.m_record[127:112] == ghost_low[0]
                                  && u_reference.m_record[111:96] == ghost_high[0]
                                  && u_reference.m_record[95:80] == ghost_low[1]
                                  && u_reference.m_record[79:64] == ghost_high[1]);
  assign bypass_copies_hold = u_reference.m_bypass == u_reference.m_bypass_record;
  assign provenance_hold    = held_value(u_reference.w_from_low0, held_low) == w_record[127:112]
                              && held_value(u_reference.w_from_high0, held_high) == w_record[111:96]
                              && held_value(u_reference.w_from_low1, held_low) == w_record[95:80]
                              && held_value(u_reference.w_from_high1, held_high) == w_record[79:64];
  assign symbols_hold       = one_hot(u_reference.w_from_low0) && one_hot(u_reference.w_from_high0)
                              && one_hot(u_reference.w_from_low1) && one_hot(u_reference.w_from_high1);

  // A footprint that was idle at S takes no bypass and has no coverage, so
  // it passes its record on whatever its compares say.
  assign idle_hold          = ghost_active
                              || (!u_reference.m_bypass && u_reference.m_cover == '0
                                  && !u_reference.m_record_cover0 && !u_reference.m_record_cover1);

  // The reference reads nothing of the changed copy, so every state that it
  // reaches in the pair harness is reached here too, from an arbitrary start
  // and under the same bypass restriction. What is proven here therefore
  // holds in every reachable state of the pair.
  always_comb begin
    if (started) begin
      if (ASSUME_FACTS) begin
        reference_compares_fact: assume (compares_hold);
        bypass_values_fact: assume (bypass_values_hold);
        record_values_fact: assume (record_values_hold);
        same_bypass_fact: assume (bypass_copies_hold);
        reference_provenance_fact: assume (provenance_hold);
        reference_symbols_fact: assume (symbols_hold);
        idle_fact: assume (idle_hold);
      end else begin
        reference_compares: assert (compares_hold);
        bypass_values: assert (bypass_values_hold);
        record_values: assert (record_values_hold);
        same_bypass: assert (bypass_copies_hold);
        reference_provenance: assert (provenance_hold);
        reference_symbols: assert (symbols_hold);
        idle: assert (idle_hold);
      end
    end
  end

endmodule
