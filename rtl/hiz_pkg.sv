// Shared sizes and codes of the cull unit
package hiz_pkg;

  // credit-counted stores
  // A lane credit also covers a footprint on its way from the accept to W,
  // which holds no entry yet, so the write buffer has two entries fewer than
  // the lane has credits.
  localparam int WBUF_ENTRIES = 8;
  localparam int LANE_CREDITS = 10;
  localparam int OUTPUT_SLOTS = 7;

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
