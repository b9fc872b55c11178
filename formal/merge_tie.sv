// The merge against a copy of itself whose endpoint compares may differ at a tie

module merge_tie
  import hiz_pkg::*;
#(
  // bits of s_tmax that the changed copy keeps in its layer 1 high compare
  parameter logic [15:0] CHANGED_MASK = 16'hfffe,
  // Proof step: 0 checks the pair with nothing proven assumed (bounded and
  // bad runs), 1 to 4 prove the lemmas below in turn, 5 is the induction.
  parameter int          STAGE = 0,
  // 0 for the lane at two lanes, which has no M bypass
  parameter bit          BYPASS = 1'b1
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

  // Reference and changed copy, on the same free inputs. The lane feeds
  // w_record back into s_record, and sharing it is sound because the checks
  // below have the outputs agree in every cycle.
  logic         reference_active;
  logic [127:0] reference_record;
  logic [63:0]  reference_survivors;
  logic         changed_active;
  logic [127:0] changed_record;
  logic [63:0]  changed_survivors;

  // The reference sits in its own harness, which holds the ghost registers,
  // the bypass restriction and the invariants of the reference alone.
  merge_tie_reference #(
    .ASSUME_FACTS (STAGE != 0),
    .BYPASS       (BYPASS)
  ) u_facts (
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

  hiz_merge_changed #(
    .BYPASS (BYPASS)
  ) u_changed (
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
  logic started;

  assign started = u_facts.started;

  always_comb begin
    if (!started) begin
      assume (u_changed.m_active == u_facts.u_reference.m_active);
      assume (u_changed.m_bypass == u_facts.u_reference.m_bypass);
      assume (u_changed.m_bypass_record == u_facts.u_reference.m_bypass_record);
      assume (u_changed.m_record == u_facts.u_reference.m_record);
      assume (u_changed.m_tmin == u_facts.u_reference.m_tmin);
      assume (u_changed.m_tmax == u_facts.u_reference.m_tmax);
      assume (u_changed.m_cover == u_facts.u_reference.m_cover);
      assume (u_changed.m_low_pairs == u_facts.u_reference.m_low_pairs);
      assume (u_changed.m_high_pairs == u_facts.u_reference.m_high_pairs);
      assume (u_changed.m_cull_low == u_facts.u_reference.m_cull_low);
      assume (u_changed.m_cull_high == u_facts.u_reference.m_cull_high);
      assume (u_changed.m_take_tmin == u_facts.u_reference.m_take_tmin);
      assume (u_changed.m_take_tmax == u_facts.u_reference.m_take_tmax);
      assume (u_changed.m_record_cover0 == u_facts.u_reference.m_record_cover0);
      assume (u_changed.m_record_cover1 == u_facts.u_reference.m_record_cover1);
      assume (u_changed.m_record_rest0_covered == u_facts.u_reference.m_record_rest0_covered);
      assume (u_changed.m_record_rest1_covered == u_facts.u_reference.m_record_rest1_covered);
      assume (u_changed.m_record_all_layer1 == u_facts.u_reference.m_record_all_layer1);
      assume (u_changed.m_record_all_layer0 == u_facts.u_reference.m_record_all_layer0);
      assume (changed_active == reference_active);
      assume (changed_record == reference_record);
      assume (changed_survivors == reference_survivors);
      assume (u_changed.w_from_low0 == u_facts.u_reference.w_from_low0);
      assume (u_changed.w_from_high0 == u_facts.u_reference.w_from_high0);
      assume (u_changed.w_from_low1 == u_facts.u_reference.w_from_low1);
      assume (u_changed.w_from_high1 == u_facts.u_reference.w_from_high1);
    end
  end

  // registered compares of the S stage, as the changed copy makes them
  logic [5:0] changed_high_pairs;
  logic [2:0] changed_take_tmax;

  always_comb begin
    logic [15:0] high1;
    logic [15:0] tmax;
    logic [2:0]  func;
    high1 = u_facts.ghost_high[1];
    tmax  = u_facts.ghost_tmax;
    func  = u_facts.ghost_func;
    changed_high_pairs    = u_facts.high_pairs;
    changed_high_pairs[4] = high1 <= (tmax & CHANGED_MASK);
    changed_take_tmax     = u_facts.take_tmax;
    changed_take_tmax[1]  = func == FUNC_ALWAYS
                          | ((func == FUNC_LESS || func == FUNC_LEQUAL) && !changed_high_pairs[4])
                          | ((func == FUNC_GREATER || func == FUNC_GEQUAL || func == FUNC_NOTEQUAL)
                             && changed_high_pairs[4]);
  end

  // pair invariants
  logic same_outputs_hold;
  logic same_m_state_hold;
  logic changed_compares_hold;
  logic changed_provenance_hold;
  logic changed_symbols_hold;
  logic pair_hold;

  assign same_outputs_hold       = changed_active == reference_active && changed_record == reference_record
                                   && changed_survivors == reference_survivors;
  assign same_m_state_hold       = u_changed.m_active == u_facts.u_reference.m_active
                                   && u_changed.m_bypass == u_facts.u_reference.m_bypass
                                   && u_changed.m_bypass_record == u_facts.u_reference.m_bypass_record
                                   && u_changed.m_record == u_facts.u_reference.m_record
                                   && u_changed.m_tmin == u_facts.u_reference.m_tmin
                                   && u_changed.m_tmax == u_facts.u_reference.m_tmax
                                   && u_changed.m_cover == u_facts.u_reference.m_cover
                                   && u_changed.m_low_pairs == u_facts.u_reference.m_low_pairs
                                   && u_changed.m_cull_low == u_facts.u_reference.m_cull_low
                                   && u_changed.m_cull_high == u_facts.u_reference.m_cull_high
                                   && u_changed.m_take_tmin == u_facts.u_reference.m_take_tmin
                                   && u_changed.m_record_cover0 == u_facts.u_reference.m_record_cover0
                                   && u_changed.m_record_cover1 == u_facts.u_reference.m_record_cover1
                                   && u_changed.m_record_rest0_covered == u_facts.u_reference.m_record_rest0_covered
                                   && u_changed.m_record_rest1_covered == u_facts.u_reference.m_record_rest1_covered
                                   && u_changed.m_record_all_layer1 == u_facts.u_reference.m_record_all_layer1
                                   && u_changed.m_record_all_layer0 == u_facts.u_reference.m_record_all_layer0;
  assign changed_compares_hold   = u_changed.m_high_pairs == changed_high_pairs
                                   && u_changed.m_take_tmax == changed_take_tmax;
  assign changed_provenance_hold = u_facts.held_value(u_changed.w_from_low0, u_facts.held_low)
                                     == changed_record[127:112]
                                   && u_facts.held_value(u_changed.w_from_high0, u_facts.held_high)
                                     == changed_record[111:96]
                                   && u_facts.held_value(u_changed.w_from_low1, u_facts.held_low)
                                     == changed_record[95:80]
                                   && u_facts.held_value(u_changed.w_from_high1, u_facts.held_high)
                                     == changed_record[79:64];
  assign changed_symbols_hold    = u_facts.one_hot(u_changed.w_from_low0) && u_facts.one_hot(u_changed.w_from_high0)
                                   && u_facts.one_hot(u_changed.w_from_low1)
                                   && u_facts.one_hot(u_changed.w_from_high1);
  assign pair_hold               = started && same_outputs_hold && same_m_state_hold && changed_compares_hold
                                   && changed_provenance_hold && changed_symbols_hold;

  // The lemmas at M below speak only of a footprint that was active at S.
  // After a reset an idle footprint may carry a bypass flag, and then its
  // compares saw other values than its record, so the copies may choose
  // different endpoints for it. It has no coverage, though, and both pass
  // its record on unchanged.
  logic pair_active;

  assign pair_active = pair_hold && u_facts.ghost_active;

  function automatic logic [15:0] value_of(input logic [2:0] symbol, input logic [15:0] layer0,
                                           input logic [15:0] layer1, input logic [15:0] tile);
    return (layer0 & {16{symbol[0]}}) | (layer1 & {16{symbol[1]}}) | (tile & {16{symbol[2]}});
  endfunction

  function automatic logic [16:0] width_of(input logic [15:0] high, input logic [15:0] low);
    return {1'b0, high} - {1'b0, low};
  endfunction

  // Fold widths of each copy at M: the joint pair, then fold 0 and fold 1 of
  // each way, as the merge selects them from its span table and as the
  // difference of the endpoint values.
  logic [6:0][2:0]  reference_width_high;
  logic [6:0][2:0]  reference_width_low;
  logic [6:0][2:0]  changed_width_high;
  logic [6:0][2:0]  changed_width_low;
  logic [6:0][16:0] reference_span_width;
  logic [6:0][16:0] reference_value_width;
  logic [6:0][16:0] changed_span_width;
  logic [6:0][16:0] changed_value_width;
  logic [6:0]       reference_width_matches;
  logic [6:0]       changed_width_matches;
  logic [6:0]       same_width;
  logic             symbols_one_hot;

  always_comb begin
    reference_width_high[0] = u_facts.u_reference.joint_high;
    reference_width_low[0]  = u_facts.u_reference.joint_low;
    changed_width_high[0]   = u_changed.joint_high;
    changed_width_low[0]    = u_changed.joint_low;
    for (int w = 0; w < 3; w++) begin
      reference_width_high[1 + w] = u_facts.u_reference.fold0_high[w];
      reference_width_low[1 + w]  = u_facts.u_reference.fold0_low[w];
      reference_width_high[4 + w] = u_facts.u_reference.fold1_high[w];
      reference_width_low[4 + w]  = u_facts.u_reference.fold1_low[w];
      changed_width_high[1 + w]   = u_changed.fold0_high[w];
      changed_width_low[1 + w]    = u_changed.fold0_low[w];
      changed_width_high[4 + w]   = u_changed.fold1_high[w];
      changed_width_low[4 + w]    = u_changed.fold1_low[w];
    end
    symbols_one_hot = 1'b1;
    for (int k = 0; k < 7; k++) begin
      reference_span_width[k]    = u_facts.u_reference.symbol_width(reference_width_high[k], reference_width_low[k],
                                                                    u_facts.u_reference.span);
      reference_value_width[k]   = width_of(value_of(reference_width_high[k], u_facts.u_reference.high0,
                                                     u_facts.u_reference.high1, u_facts.u_reference.m_tmax),
                                            value_of(reference_width_low[k], u_facts.u_reference.low0,
                                                     u_facts.u_reference.low1, u_facts.u_reference.m_tmin));
      changed_span_width[k]      = u_changed.symbol_width(changed_width_high[k], changed_width_low[k], u_changed.span);
      changed_value_width[k]     = width_of(value_of(changed_width_high[k], u_changed.high0, u_changed.high1,
                                                     u_changed.m_tmax),
                                            value_of(changed_width_low[k], u_changed.low0, u_changed.low1,
                                                     u_changed.m_tmin));
      reference_width_matches[k] = !(u_facts.one_hot(reference_width_high[k])
                                     && u_facts.one_hot(reference_width_low[k]))
                                   || reference_span_width[k] == reference_value_width[k];
      changed_width_matches[k]   = !(u_facts.one_hot(changed_width_high[k]) && u_facts.one_hot(changed_width_low[k]))
                                   || changed_span_width[k] == changed_value_width[k];
      same_width[k]              = changed_span_width[k] == reference_span_width[k];
      symbols_one_hot            = symbols_one_hot
                                   && u_facts.one_hot(reference_width_high[k])
                                   && u_facts.one_hot(reference_width_low[k])
                                   && u_facts.one_hot(changed_width_high[k])
                                   && u_facts.one_hot(changed_width_low[k]);
    end
  end

  // Endpoint values that the changed copy's symbols name, against those of
  // the reference's symbols. Both are read on the reference's datapath.
  logic [2:0] same_new_low;
  logic [2:0] same_new_high;
  logic [2:0] same_fold0_low;
  logic [2:0] same_fold0_high;
  logic [2:0] same_fold1_low;
  logic [2:0] same_fold1_high;
  logic       same_joint;
  logic       same_culls;
  logic       same_values;
  logic       same_choice;

  always_comb begin
    logic [15:0] low0;
    logic [15:0] low1;
    logic [15:0] tmin;
    logic [15:0] high0;
    logic [15:0] high1;
    logic [15:0] tmax;
    low0  = u_facts.u_reference.low0;
    low1  = u_facts.u_reference.low1;
    tmin  = u_facts.u_reference.m_tmin;
    high0 = u_facts.u_reference.high0;
    high1 = u_facts.u_reference.high1;
    tmax  = u_facts.u_reference.m_tmax;
    for (int w = 0; w < 3; w++) begin
      same_new_low[w]    = value_of(u_changed.new_low[w], low0, low1, tmin)
                           == value_of(u_facts.u_reference.new_low[w], low0, low1, tmin);
      same_new_high[w]   = value_of(u_changed.new_high[w], high0, high1, tmax)
                           == value_of(u_facts.u_reference.new_high[w], high0, high1, tmax);
      same_fold0_low[w]  = value_of(u_changed.fold0_low[w], low0, low1, tmin)
                           == value_of(u_facts.u_reference.fold0_low[w], low0, low1, tmin);
      same_fold0_high[w] = value_of(u_changed.fold0_high[w], high0, high1, tmax)
                           == value_of(u_facts.u_reference.fold0_high[w], high0, high1, tmax);
      same_fold1_low[w]  = value_of(u_changed.fold1_low[w], low0, low1, tmin)
                           == value_of(u_facts.u_reference.fold1_low[w], low0, low1, tmin);
      same_fold1_high[w] = value_of(u_changed.fold1_high[w], high0, high1, tmax)
                           == value_of(u_facts.u_reference.fold1_high[w], high0, high1, tmax);
    end
    same_joint = value_of(u_changed.joint_low, low0, low1, tmin)
                   == value_of(u_facts.u_reference.joint_low, low0, low1, tmin)
                 && value_of(u_changed.joint_high, high0, high1, tmax)
                   == value_of(u_facts.u_reference.joint_high, high0, high1, tmax);
    same_culls = u_changed.cull0 == u_facts.u_reference.cull0 && u_changed.cull1 == u_facts.u_reference.cull1;
  end

  assign same_values = same_culls && same_joint && &same_new_low && &same_new_high && &same_fold0_low
                       && &same_fold0_high && &same_fold1_low && &same_fold1_high;
  assign same_choice = u_changed.choose_fold01 == u_facts.u_reference.choose_fold01
                       && u_changed.choose_fold0n == u_facts.u_reference.choose_fold0n
                       && u_changed.choose_fold1n == u_facts.u_reference.choose_fold1n;

  // Lemmas at M, one per stage. The induction alone stalls on the fold
  // choice, because the copies may pick endpoints of equal value from
  // different places in the span table, so each step below is proven in a
  // task of its own and assumed by the later ones. Stage 1 holds in every
  // state. Stages 2 to 4 hold wherever the pair invariants hold, and each is
  // stated as an implication from them (pair_active), so it is true in every
  // reachable state whether or not the invariants are, and assuming it in a
  // later stage cannot hide a failing invariant.
  always_comb begin
    if (STAGE == 1) begin
      fold_symbols: assert (symbols_one_hot);
      reference_widths: assert (&reference_width_matches);
      changed_widths: assert (&changed_width_matches);
    end

    if (STAGE >= 2) begin
      fold_symbols_fact: assume (symbols_one_hot);
      reference_widths_fact: assume (&reference_width_matches);
      changed_widths_fact: assume (&changed_width_matches);
    end

    if (STAGE == 2) begin
      value_culls: assert (!pair_active || same_culls);
      value_joint: assert (!pair_active || same_joint);
      value_new_low: assert (!pair_active || &same_new_low);
      value_new_high: assert (!pair_active || &same_new_high);
      value_fold0_low: assert (!pair_active || &same_fold0_low);
      value_fold0_high: assert (!pair_active || &same_fold0_high);
      value_fold1_low: assert (!pair_active || &same_fold1_low);
      value_fold1_high: assert (!pair_active || &same_fold1_high);
    end

    if (STAGE >= 3) begin
      values_fact: assume (!pair_active || same_values);
    end

    if (STAGE == 3) begin
      fold_widths: assert (!pair_active || &same_width);
    end

    if (STAGE >= 4) begin
      fold_widths_fact: assume (!pair_active || &same_width);
    end

    if (STAGE == 4) begin
      fold_choice: assert (!pair_active || same_choice);
    end

    if (STAGE >= 5) begin
      fold_choice_fact: assume (!pair_active || same_choice);
    end

    // outputs and invariants
    if (STAGE == 0 || STAGE == 5) begin
      same_active: assert (changed_active == reference_active);
      same_record: assert (changed_record == reference_record);
      same_survivors: assert (changed_survivors == reference_survivors);
      if (started) begin
        same_m_state: assert (same_m_state_hold);
        changed_compares: assert (changed_compares_hold);
        changed_provenance: assert (changed_provenance_hold);
        changed_symbols: assert (changed_symbols_hold);
      end
    end
  end

  // The change is reached in an active footprint: the copies order a tie
  // differently, and a bypassed follower then reads endpoints of different
  // provenance. The third cover is a footprint that was idle at S with a
  // bypass flag, for which the copies choose endpoints of different value.
  // Without the bypass neither can happen, and the copies' provenance
  // differs at W with nothing reading it.
  logic provenance_differs;

  assign provenance_differs = {u_changed.w_from_high0, u_changed.w_from_high1}
                              != {u_facts.u_reference.w_from_high0, u_facts.u_reference.w_from_high1};

  always_comb begin
    if (started) begin
      cover (u_changed.m_active && u_changed.m_high_pairs != u_facts.u_reference.m_high_pairs);
      if (BYPASS) begin
        cover (u_changed.m_active && u_changed.m_bypass && provenance_differs);
        cover (!u_facts.ghost_active && !(&same_new_high));
      end else begin
        cover (changed_active && provenance_differs);
      end
    end
  end

endmodule
