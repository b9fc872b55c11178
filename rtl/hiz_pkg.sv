// Shared sizes and codes of the cull unit
package hiz_pkg;

  // credit-counted stores
  // A lane credit also covers a footprint on its way from the accept to W,
  // which holds no entry yet, so the write buffer has two entries fewer than
  // the lane has credits.
  localparam int WBUF_ENTRIES = 8;
  localparam int LANE_CREDITS = 10;
  localparam int OUTPUT_SLOTS = 7;

  // Two lanes take a footprint every second cycle and two credits a lane for
  // it. The write buffer keeps eight entries until a proof at two lanes
  // bounds it.
  localparam int TWO_LANE_WBUF_ENTRIES = 8;
  localparam int TWO_LANE_CREDITS      = 10;
  localparam int TWO_LANE_OUTPUT_SLOTS = 4;

  // sizes by lane count
  function automatic int wbuf_entries(input int lanes);
    return lanes == 2 ? TWO_LANE_WBUF_ENTRIES : WBUF_ENTRIES;
  endfunction

  function automatic int lane_credits(input int lanes);
    return lanes == 2 ? TWO_LANE_CREDITS : LANE_CREDITS;
  endfunction

  function automatic int output_slots(input int lanes);
    return lanes == 2 ? TWO_LANE_OUTPUT_SLOTS : OUTPUT_SLOTS;
  endfunction

  // banks of a lane and the width of a bank number
  function automatic int lane_banks(input int lanes);
    return 12 / lanes;
  endfunction

  function automatic int bank_bits(input int lanes);
    return lanes == 2 ? 3 : 2;
  endfunction

  // packet kinds
  localparam logic [1:0] KIND_FOOTPRINT   = 2'd0;
  localparam logic [1:0] KIND_DEPTH_FUNC  = 2'd1;
  localparam logic [1:0] KIND_CLEAR_DEPTH = 2'd2;
  localparam logic [1:0] KIND_BIN_START   = 2'd3;

  // depth functions
  localparam logic [2:0] FUNC_NEVER    = 3'd0;
  localparam logic [2:0] FUNC_LESS     = 3'd1;
  localparam logic [2:0] FUNC_EQUAL    = 3'd2;
  localparam logic [2:0] FUNC_LEQUAL   = 3'd3;
  localparam logic [2:0] FUNC_GREATER  = 3'd4;
  localparam logic [2:0] FUNC_NOTEQUAL = 3'd5;
  localparam logic [2:0] FUNC_GEQUAL   = 3'd6;
  localparam logic [2:0] FUNC_ALWAYS   = 3'd7;

endpackage
