// Cull, merge and fold of one lane's tile, one footprint a cycle, with the record of a
// same-tile footprint taken straight from our own output register. In S we compare the
// tile range against every value that an endpoint of the record can hold, including the
// endpoints that the footprint now at M may produce. In M each endpoint is known by its
// provenance (which candidate it took), so culls, new ranges and the fold choice select
// those compare bits while the spans are subtracted beside them, and the record mux comes last.
module hiz_merge
  import hiz_pkg::*;
#(
  parameter bit BYPASS = 1'b1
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

  // Endpoint symbols of the record at M, one-hot: layer 0, layer 1, own tile bound
  localparam logic [2:0] SYMBOL_LAYER0 = 3'b001;
  localparam logic [2:0] SYMBOL_LAYER1 = 3'b010;
  localparam logic [2:0] SYMBOL_TILE   = 3'b100;

  // Whether symbol x is at most symbol y, given the three pair orders of the endpoints
  function automatic logic symbol_at_most(
    input logic [2:0] x,
    input logic [2:0] y,
    input logic       layer0_le_layer1,
    input logic       layer0_le_tile,
    input logic       layer1_le_tile
  );
    logic result;
    result = |(x & y);
    result = result | (x[0] & y[1] & layer0_le_layer1);
    result = result | (x[1] & y[0] & ~layer0_le_layer1);
    result = result | (x[0] & y[2] & layer0_le_tile);
    result = result | (x[2] & y[0] & ~layer0_le_tile);
    result = result | (x[1] & y[2] & layer1_le_tile);
    result = result | (x[2] & y[1] & ~layer1_le_tile);
    return result;
  endfunction

  // Span from a low symbol to a high symbol
  function automatic logic [16:0] symbol_width(
    input logic [2:0]           high,
    input logic [2:0]           low,
    input logic [2:0][2:0][16:0] span
  );
    logic [16:0] result;
    result = '0;
    for (int h = 0; h < 3; h++) begin
      for (int l = 0; l < 3; l++) begin
        result = result | (span[h][l] & {17{high[h] & low[l]}});
      end
    end
    return result;
  endfunction

  // 16-bit value of an endpoint symbol
  function automatic logic [15:0] symbol_value(
    input logic [2:0]  symbol,
    input logic [15:0] layer0,
    input logic [15:0] layer1,
    input logic [15:0] tile
  );
    return (layer0 & {16{symbol[0]}}) | (layer1 & {16{symbol[1]}}) | (tile & {16{symbol[2]}});
  endfunction

  // S stage

  logic [15:0] m_tmin;
  logic [15:0] m_tmax;
  logic [15:0] low0;
  logic [15:0] high0;
  logic [15:0] low1;
  logic [15:0] high1;

  // Candidates: record lows or highs, then the bounds of the footprint at M
  // (reachable only through a bypass), then this tile's bound.
  logic [3:0][15:0] candidate_low;
  logic [3:0][15:0] candidate_high;

  assign candidate_low[0]  = s_bypass ? low0 : s_record[127:112];
  assign candidate_low[1]  = s_bypass ? low1 : s_record[95:80];
  assign candidate_low[2]  = m_tmin;
  assign candidate_low[3]  = s_tmin;
  assign candidate_high[0] = s_bypass ? high0 : s_record[111:96];
  assign candidate_high[1] = s_bypass ? high1 : s_record[79:64];
  assign candidate_high[2] = m_tmax;
  assign candidate_high[3] = s_tmax;

  // function groups
  logic function_never;
  logic cull_at_or_above;
  logic cull_above;
  logic cull_at_or_below;
  logic cull_below;
  logic low_takes_min;
  logic low_takes_max;
  logic high_takes_min;
  logic high_takes_max;
  logic function_always;

  assign function_never   = s_func == FUNC_NEVER;
  assign cull_at_or_above = s_func == FUNC_LESS;
  assign cull_above       = s_func == FUNC_LEQUAL || s_func == FUNC_EQUAL;
  assign cull_at_or_below = s_func == FUNC_GREATER;
  assign cull_below       = s_func == FUNC_GEQUAL || s_func == FUNC_EQUAL;
  assign low_takes_min    = s_func == FUNC_LESS || s_func == FUNC_LEQUAL || s_func == FUNC_NOTEQUAL;
  assign low_takes_max    = s_func == FUNC_GREATER || s_func == FUNC_GEQUAL;
  assign high_takes_min   = s_func == FUNC_LESS || s_func == FUNC_LEQUAL;
  assign high_takes_max   = s_func == FUNC_GREATER || s_func == FUNC_GEQUAL || s_func == FUNC_NOTEQUAL;
  assign function_always  = s_func == FUNC_ALWAYS;

  // candidate orders, cull and new-range choices
  logic [3:0][3:0]  low_order;
  logic [3:0][3:0]  high_order;
  logic [2:0]       cull_low;
  logic [2:0]       cull_high;
  logic [2:0]       take_tmin;
  logic [2:0]       take_tmax;

  always_comb begin
    low_order  = '0;
    high_order = '0;
    for (int i = 0; i < 4; i++) begin
      for (int j = i + 1; j < 4; j++) begin
        low_order[i][j]  = candidate_low[i] <= candidate_low[j];
        high_order[i][j] = candidate_high[i] <= candidate_high[j];
      end
    end

    for (int k = 0; k < 3; k++) begin
      cull_low[k]  = function_never
                   | (cull_at_or_below & (s_tmax <= candidate_low[k]))
                   | (cull_below & (s_tmax < candidate_low[k]));
      cull_high[k] = function_never
                   | (cull_at_or_above & (s_tmin >= candidate_high[k]))
                   | (cull_above & (s_tmin > candidate_high[k]));
      take_tmin[k] = function_always
                   | (low_takes_min & ~low_order[k][3])
                   | (low_takes_max & low_order[k][3]);
      take_tmax[k] = function_always
                   | (high_takes_min & ~high_order[k][3])
                   | (high_takes_max & high_order[k][3]);
    end
  end

  // Group reductions of a record from the lane, for M without a bypass
  logic [63:0] s_select;
  logic [63:0] s_active_cover;

  assign s_select       = s_record[63:0];
  assign s_active_cover = s_cover & {64{s_active}};

  // M stage registers
  logic                   m_active;
  logic                   m_bypass;
  logic                   m_bypass_record;
  logic [127:0]           m_record;
  logic [63:0]            m_cover;
  logic [5:0]             m_low_pairs;
  logic [5:0]             m_high_pairs;
  logic [2:0]             m_cull_low;
  logic [2:0]             m_cull_high;
  logic [2:0]             m_take_tmin;
  logic [2:0]             m_take_tmax;
  logic                   m_record_cover0;
  logic                   m_record_cover1;
  logic                   m_record_rest0_covered;
  logic                   m_record_rest1_covered;
  logic                   m_record_all_layer1;
  logic                   m_record_all_layer0;

  always_ff @(posedge clk) begin
    if (reset) begin
      m_active <= 1'b0;
    end else begin
      m_active <= s_active;
    end
  end

  // Without the bypass the flags are constants, and the provenance choice and
  // the candidates of the footprint at M fall away in synthesis.
  if (BYPASS) begin : g_bypass
    always_ff @(posedge clk) begin
      m_bypass        <= s_bypass & s_active;
      m_bypass_record <= s_bypass & s_active;
    end
  end else begin : g_no_bypass
    assign m_bypass        = 1'b0;
    assign m_bypass_record = 1'b0;
  end

  always_ff @(posedge clk) begin
    m_record               <= s_record;
    m_tmin                 <= s_tmin;
    m_tmax                 <= s_tmax;
    m_cover                <= s_active_cover;
    m_low_pairs            <= {low_order[2][3], low_order[1][3], low_order[1][2], low_order[0][3], low_order[0][2], low_order[0][1]};
    m_high_pairs           <= {high_order[2][3], high_order[1][3], high_order[1][2], high_order[0][3], high_order[0][2], high_order[0][1]};
    m_cull_low             <= cull_low;
    m_cull_high            <= cull_high;
    m_take_tmin            <= take_tmin;
    m_take_tmax            <= take_tmax;
    m_record_cover0        <= |(s_active_cover & ~s_select);
    m_record_cover1        <= |(s_active_cover & s_select);
    m_record_rest0_covered <= ~|(~s_select & ~s_cover);
    m_record_rest1_covered <= ~|(s_select & ~s_cover);
    m_record_all_layer1    <= &s_select;
    m_record_all_layer0    <= ~|s_select;
  end

  // M stage

  logic [2:0] w_from_low0;
  logic [2:0] w_from_low1;
  logic [2:0] w_from_high0;
  logic [2:0] w_from_high1;

  // Record at M. The bypass flag is kept twice so that the 128 loads of the
  // record mux stay off the provenance path.
  logic [63:0] select;

  assign low0   = m_bypass_record ? w_record[127:112] : m_record[127:112];
  assign high0  = m_bypass_record ? w_record[111:96]  : m_record[111:96];
  assign low1   = m_bypass_record ? w_record[95:80]   : m_record[95:80];
  assign high1  = m_bypass_record ? w_record[79:64]   : m_record[79:64];
  assign select = m_bypass_record ? w_record[63:0]    : m_record[63:0];

  // Provenance of each endpoint among the candidates. Without a bypass the
  // candidates are the record's own endpoints.
  logic [2:0] from_low0;
  logic [2:0] from_low1;
  logic [2:0] from_high0;
  logic [2:0] from_high1;

  assign from_low0  = m_bypass ? w_from_low0  : 3'b001;
  assign from_low1  = m_bypass ? w_from_low1  : 3'b010;
  assign from_high0 = m_bypass ? w_from_high0 : 3'b001;
  assign from_high1 = m_bypass ? w_from_high1 : 3'b010;

  // candidate orders, upper triangle
  logic [3:0][3:0] m_low_order;
  logic [3:0][3:0] m_high_order;

  always_comb begin
    m_low_order        = '0;
    m_high_order       = '0;
    m_low_order[0][1]  = m_low_pairs[0];
    m_low_order[0][2]  = m_low_pairs[1];
    m_low_order[0][3]  = m_low_pairs[2];
    m_low_order[1][2]  = m_low_pairs[3];
    m_low_order[1][3]  = m_low_pairs[4];
    m_low_order[2][3]  = m_low_pairs[5];
    m_high_order[0][1] = m_high_pairs[0];
    m_high_order[0][2] = m_high_pairs[1];
    m_high_order[0][3] = m_high_pairs[2];
    m_high_order[1][2] = m_high_pairs[3];
    m_high_order[1][3] = m_high_pairs[4];
    m_high_order[2][3] = m_high_pairs[5];
  end

  // endpoint orders and layer culls
  logic low0_le_low1;
  logic low0_le_tmin;
  logic low1_le_tmin;
  logic high0_le_high1;
  logic high0_le_tmax;
  logic high1_le_tmax;
  logic cull0;
  logic cull1;
  logic new_low0_is_tmin;
  logic new_low1_is_tmin;
  logic new_high0_is_tmax;
  logic new_high1_is_tmax;

  always_comb begin
    low0_le_low1      = 1'b0;
    high0_le_high1    = 1'b0;
    low0_le_tmin      = 1'b0;
    low1_le_tmin      = 1'b0;
    high0_le_tmax     = 1'b0;
    high1_le_tmax     = 1'b0;
    cull0             = 1'b0;
    cull1             = 1'b0;
    new_low0_is_tmin  = 1'b0;
    new_low1_is_tmin  = 1'b0;
    new_high0_is_tmax = 1'b0;
    new_high1_is_tmax = 1'b0;
    for (int i = 0; i < 3; i++) begin
      for (int j = 0; j < 3; j++) begin
        if (i == j) begin
          low0_le_low1   = low0_le_low1 | (from_low0[i] & from_low1[j]);
          high0_le_high1 = high0_le_high1 | (from_high0[i] & from_high1[j]);
        end else if (i < j) begin
          low0_le_low1   = low0_le_low1 | (from_low0[i] & from_low1[j] & m_low_order[i][j]);
          high0_le_high1 = high0_le_high1 | (from_high0[i] & from_high1[j] & m_high_order[i][j]);
        end else begin
          low0_le_low1   = low0_le_low1 | (from_low0[i] & from_low1[j] & ~m_low_order[j][i]);
          high0_le_high1 = high0_le_high1 | (from_high0[i] & from_high1[j] & ~m_high_order[j][i]);
        end
      end
      low0_le_tmin      = low0_le_tmin | (from_low0[i] & m_low_order[i][3]);
      low1_le_tmin      = low1_le_tmin | (from_low1[i] & m_low_order[i][3]);
      high0_le_tmax     = high0_le_tmax | (from_high0[i] & m_high_order[i][3]);
      high1_le_tmax     = high1_le_tmax | (from_high1[i] & m_high_order[i][3]);
      cull0             = cull0 | (from_high0[i] & m_cull_high[i]) | (from_low0[i] & m_cull_low[i]);
      cull1             = cull1 | (from_high1[i] & m_cull_high[i]) | (from_low1[i] & m_cull_low[i]);
      new_low0_is_tmin  = new_low0_is_tmin | (from_low0[i] & m_take_tmin[i]);
      new_low1_is_tmin  = new_low1_is_tmin | (from_low1[i] & m_take_tmin[i]);
      new_high0_is_tmax = new_high0_is_tmax | (from_high0[i] & m_take_tmax[i]);
      new_high1_is_tmax = new_high1_is_tmax | (from_high1[i] & m_take_tmax[i]);
    end
  end

  // Spans between endpoint values. The subtractions run beside the order and
  // cull selection, so they are ready before the fold needs them.
  logic [2:0][15:0] low_value;
  logic [2:0][15:0] high_value;
  logic [2:0][2:0][16:0] span;

  assign low_value[0]  = low0;
  assign low_value[1]  = low1;
  assign low_value[2]  = m_tmin;
  assign high_value[0] = high0;
  assign high_value[1] = high1;
  assign high_value[2] = m_tmax;

  always_comb begin
    for (int x = 0; x < 3; x++) begin
      for (int y = 0; y < 3; y++) begin
        span[x][y] = {1'b0, high_value[x]} - {1'b0, low_value[y]};
      end
    end
  end

  // New group range and fold choice for each way the survivors can fall:
  // layer 0 only, layer 1 only, both. The group bits choose among them late.
  logic [2:0][2:0] new_low;
  logic [2:0][2:0] new_high;
  logic [2:0][2:0] fold0_low;
  logic [2:0][2:0] fold0_high;
  logic [2:0][2:0] fold1_low;
  logic [2:0][2:0] fold1_high;
  logic [2:0]      choose_fold01;
  logic [2:0]      choose_fold0n;
  logic [2:0]      choose_fold1n;
  logic [2:0]      joint_low;
  logic [2:0]      joint_high;
  logic [16:0]     width01;

  always_comb begin
    logic [2:0]  range0_low;
    logic [2:0]  range1_low;
    logic [2:0]  range0_high;
    logic [2:0]  range1_high;
    logic [16:0] width0n;
    logic [16:0] width1n;

    range0_low  = new_low0_is_tmin ? SYMBOL_TILE : SYMBOL_LAYER0;
    range1_low  = new_low1_is_tmin ? SYMBOL_TILE : SYMBOL_LAYER1;
    range0_high = new_high0_is_tmax ? SYMBOL_TILE : SYMBOL_LAYER0;
    range1_high = new_high1_is_tmax ? SYMBOL_TILE : SYMBOL_LAYER1;

    new_low[0]  = range0_low;
    new_high[0] = range0_high;
    new_low[1]  = range1_low;
    new_high[1] = range1_high;
    new_low[2]  = symbol_at_most(range0_low, range1_low, low0_le_low1, low0_le_tmin, low1_le_tmin)
                ? range0_low : range1_low;
    new_high[2] = symbol_at_most(range0_high, range1_high, high0_le_high1, high0_le_tmax, high1_le_tmax)
                ? range1_high : range0_high;

    joint_low  = low0_le_low1 ? SYMBOL_LAYER0 : SYMBOL_LAYER1;
    joint_high = high0_le_high1 ? SYMBOL_LAYER1 : SYMBOL_LAYER0;
    width01    = symbol_width(joint_high, joint_low, span);

    for (int way = 0; way < 3; way++) begin
      fold0_low[way]  = symbol_at_most(SYMBOL_LAYER0, new_low[way], low0_le_low1, low0_le_tmin, low1_le_tmin)
                      ? SYMBOL_LAYER0 : new_low[way];
      fold0_high[way] = symbol_at_most(SYMBOL_LAYER0, new_high[way], high0_le_high1, high0_le_tmax, high1_le_tmax)
                      ? new_high[way] : SYMBOL_LAYER0;
      fold1_low[way]  = symbol_at_most(SYMBOL_LAYER1, new_low[way], low0_le_low1, low0_le_tmin, low1_le_tmin)
                      ? SYMBOL_LAYER1 : new_low[way];
      fold1_high[way] = symbol_at_most(SYMBOL_LAYER1, new_high[way], high0_le_high1, high0_le_tmax, high1_le_tmax)
                      ? new_high[way] : SYMBOL_LAYER1;
      width0n = symbol_width(fold0_high[way], fold0_low[way], span);
      width1n = symbol_width(fold1_high[way], fold1_low[way], span);
      choose_fold01[way] = width01 <= width0n && width01 <= width1n;
      choose_fold0n[way] = !choose_fold01[way] && width0n <= width1n;
      choose_fold1n[way] = !choose_fold01[way] && !choose_fold0n[way];
    end
  end

  // Group emptiness. The reductions of a bypassed record are made here from
  // the M output register, the others came with the record from S.
  logic cover0;
  logic cover1;
  logic rest0_covered;
  logic rest1_covered;
  logic all_layer1;
  logic all_layer0;

  assign cover0        = m_bypass ? |(m_cover & ~w_record[63:0]) : m_record_cover0;
  assign cover1        = m_bypass ? |(m_cover & w_record[63:0]) : m_record_cover1;
  assign rest0_covered = m_bypass ? ~|(~w_record[63:0] & ~m_cover) : m_record_rest0_covered;
  assign rest1_covered = m_bypass ? ~|(w_record[63:0] & ~m_cover) : m_record_rest1_covered;
  assign all_layer1    = m_bypass ? &w_record[63:0] : m_record_all_layer1;
  assign all_layer0    = m_bypass ? ~|w_record[63:0] : m_record_all_layer0;

  logic survive0;
  logic survive1;
  logic rest0_empty;
  logic rest1_empty;

  assign survive0    = cover0 & ~cull0;
  assign survive1    = cover1 & ~cull1;
  assign rest0_empty = cull0 ? all_layer1 : rest0_covered;
  assign rest1_empty = cull1 ? all_layer0 : rest1_covered;

  // case of the record update
  logic [2:0] way;
  logic       unchanged;
  logic       new_in_layer0;
  logic       new_in_layer1;
  logic       three_groups;
  logic       fold01;
  logic       fold0n;
  logic       fold1n;

  assign way[0]        = survive0 & ~survive1;
  assign way[1]        = ~survive0 & survive1;
  assign way[2]        = survive0 & survive1;
  assign unchanged     = ~survive0 & ~survive1;
  assign new_in_layer0 = ~unchanged & rest0_empty;
  assign new_in_layer1 = ~unchanged & ~rest0_empty & rest1_empty;
  assign three_groups  = ~unchanged & ~rest0_empty & ~rest1_empty;
  assign fold01        = three_groups & |(way & choose_fold01);
  assign fold0n        = three_groups & |(way & choose_fold0n);
  assign fold1n        = three_groups & |(way & choose_fold1n);

  // endpoint symbols of the new record
  logic [2:0] group_low;
  logic [2:0] group_high;
  logic [2:0] merged0_low;
  logic [2:0] merged0_high;
  logic [2:0] merged1_low;
  logic [2:0] merged1_high;
  logic [2:0] result_low0;
  logic [2:0] result_high0;
  logic [2:0] result_low1;
  logic [2:0] result_high1;
  logic       keep_layer0;
  logic       keep_layer1;

  always_comb begin
    group_low    = '0;
    group_high   = '0;
    merged0_low  = '0;
    merged0_high = '0;
    merged1_low  = '0;
    merged1_high = '0;
    for (int w = 0; w < 3; w++) begin
      group_low    = group_low | (new_low[w] & {3{way[w]}});
      group_high   = group_high | (new_high[w] & {3{way[w]}});
      merged0_low  = merged0_low | (fold0_low[w] & {3{way[w]}});
      merged0_high = merged0_high | (fold0_high[w] & {3{way[w]}});
      merged1_low  = merged1_low | (fold1_low[w] & {3{way[w]}});
      merged1_high = merged1_high | (fold1_high[w] & {3{way[w]}});
    end
  end

  assign keep_layer0  = unchanged | new_in_layer1 | fold1n;
  assign keep_layer1  = unchanged | new_in_layer0 | fold0n;

  assign result_low0  = (SYMBOL_LAYER0 & {3{keep_layer0}})
                      | (group_low & {3{new_in_layer0}})
                      | (joint_low & {3{fold01}})
                      | (merged0_low & {3{fold0n}});
  assign result_high0 = (SYMBOL_LAYER0 & {3{keep_layer0}})
                      | (group_high & {3{new_in_layer0}})
                      | (joint_high & {3{fold01}})
                      | (merged0_high & {3{fold0n}});
  assign result_low1  = (SYMBOL_LAYER1 & {3{keep_layer1}})
                      | (group_low & {3{new_in_layer1 | fold01}})
                      | (merged1_low & {3{fold1n}});
  assign result_high1 = (SYMBOL_LAYER1 & {3{keep_layer1}})
                      | (group_high & {3{new_in_layer1 | fold01}})
                      | (merged1_high & {3{fold1n}});

  // New select mask. Each bit depends on its old select and cover bits and on
  // three lane-wide terms: the mask is the rest of layer 1, the survivors, or
  // everything but the rest of layer 0.
  logic take_rest1;
  logic take_survivors;
  logic layer0_covered_bit;
  logic layer1_uncovered_bit;
  logic layer1_covered_bit;
  logic [63:0] new_select;
  logic [63:0] survivors;

  assign take_rest1           = unchanged | new_in_layer0 | fold0n;
  assign take_survivors       = new_in_layer1 | fold01;
  assign layer0_covered_bit   = ~take_rest1 & ~cull0;
  assign layer1_uncovered_bit = ~take_survivors;
  assign layer1_covered_bit   = (take_rest1 & cull1) | (take_survivors & ~cull1) | fold1n;

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      new_select[i] = (~select[i] & m_cover[i] & layer0_covered_bit)
                    | (select[i] & ~m_cover[i] & layer1_uncovered_bit)
                    | (select[i] & m_cover[i] & layer1_covered_bit);
      survivors[i]  = m_cover[i] & (select[i] ? ~cull1 : ~cull0);
    end
  end

  // W stage registers
  // With depth writes off the footprint passes on the record that it saw, so
  // that a same-tile follower culls against the depth stage's real contents.
  // The choice comes last, after the merge, because m_write_off is a register
  // and the merged record is the loop's late signal.
  always_ff @(posedge clk) begin
    if (reset) begin
      w_active <= 1'b0;
    end else begin
      w_active <= m_active;
    end
  end

  always_ff @(posedge clk) begin
    w_record[127:112] <= m_write_off ? low0 : symbol_value(result_low0, low0, low1, m_tmin);
    w_record[111:96]  <= m_write_off ? high0 : symbol_value(result_high0, high0, high1, m_tmax);
    w_record[95:80]   <= m_write_off ? low1 : symbol_value(result_low1, low0, low1, m_tmin);
    w_record[79:64]   <= m_write_off ? high1 : symbol_value(result_high1, high0, high1, m_tmax);
    w_record[63:0]    <= m_write_off ? select : new_select;
    w_survivors       <= survivors;
    w_from_low0       <= m_write_off ? SYMBOL_LAYER0 : result_low0;
    w_from_high0      <= m_write_off ? SYMBOL_LAYER0 : result_high0;
    w_from_low1       <= m_write_off ? SYMBOL_LAYER1 : result_low1;
    w_from_high1      <= m_write_off ? SYMBOL_LAYER1 : result_high1;
  end

endmodule
