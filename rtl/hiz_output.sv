// Result stage of the cull unit. Tag and position of each footprint travel from
// D to W here, where they join the four lane survivor masks. The result goes to
// the output register that drives res_* when it is free and nothing waits, and
// to a queue behind it otherwise. The credit count covers the register and the
// queue, so a result always finds a place. At two lanes the survivors of the
// upper tiles are held for a cycle and joined with those of the lower ones.
module hiz_output
  import hiz_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,

  input  logic                accept_footprint,
  output logic                credit_ok,

  input  logic                d_footprint,
  input  logic [11:0]         d_tag,
  input  logic [4:0]          d_x,
  input  logic [4:0]          d_y,
  input  logic [64*LANES-1:0] w_survivors,

  output logic                res_valid,
  input  logic                res_ready,
  output logic [11:0]         res_tag,
  output logic [4:0]          res_x,
  output logic [4:0]          res_y,
  output logic [255:0]        res_cover
);

  localparam int SLOTS         = output_slots(LANES);
  localparam int RESULT_BITS   = 12 + 5 + 5 + 256;
  localparam int QUEUE_ENTRIES = SLOTS - 1;
  localparam int POINTER_BITS  = QUEUE_ENTRIES > 1 ? $clog2(QUEUE_ENTRIES) : 1;
  localparam int COUNT_BITS    = $clog2(SLOTS + 1);
  localparam int VALID_STAGES  = LANES == 2 ? 5 : 4;

  // footprint pipeline D to W
  // Stage 0 is R, 1 is S, 2 is M and 3 is W. At two lanes the valid flag
  // takes one more stage for the second half's W cycle, while the W info
  // holds, since the next footprint reaches W two cycles later.
  logic [VALID_STAGES-1:0] stage_valid;
  logic [3:0][21:0]        stage_info;
  logic [3:0]              stage_enable;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[VALID_STAGES-2:0], d_footprint};
    end
  end

  assign stage_enable = {stage_valid[2:0], d_footprint};

  for (genvar s = 0; s < 4; s++) begin : g_stage
    logic stage_clk;

    hiz_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_enable[s]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    logic [21:0] info;

    if (s == 0) begin : g_first
      always_ff @(posedge stage_clk) begin
        info <= {d_tag, d_x, d_y};
      end
    end else begin : g_next
      always_ff @(posedge stage_clk) begin
        info <= stage_info[s-1];
      end
    end

    assign stage_info[s] = info;
  end

  // W-stage result
  logic                   w_valid;
  logic [RESULT_BITS-1:0] w_result;

  assign w_valid = stage_valid[VALID_STAGES-1];

  if (LANES == 2) begin : g_join_halves
    logic         upper_clk;
    logic [127:0] upper_survivors;

    hiz_clock_gate u_upper_gate (
      .clk         (clk),
      .enable      (stage_valid[3]),
      .test_enable (scan_en),
      .gated_clk   (upper_clk)
    );

    always_ff @(posedge upper_clk) begin
      upper_survivors <= w_survivors;
    end

    assign w_result = {stage_info[3], w_survivors, upper_survivors};
  end else begin : g_survivors
    assign w_result = {stage_info[3], w_survivors};
  end

  // handshake and queue state
  logic                    transfer;
  logic                    output_free;
  logic                    queue_empty;
  logic                    queue_pop;
  logic                    queue_push;
  logic                    output_load;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [COUNT_BITS-1:0]   queue_count;

  logic output_valid;

  assign transfer    = output_valid && res_ready;
  assign output_free = !output_valid || res_ready;
  assign queue_empty = (queue_count == '0);
  assign queue_pop   = output_free && !queue_empty;
  assign queue_push  = w_valid && !(output_free && queue_empty);
  assign output_load = queue_pop || (w_valid && output_free);

  function automatic logic [POINTER_BITS-1:0] next_pointer(input logic [POINTER_BITS-1:0] pointer);
    return (pointer == POINTER_BITS'(QUEUE_ENTRIES - 1)) ? '0 : pointer + 1'b1;
  endfunction

  always_ff @(posedge clk) begin
    if (reset) begin
      output_valid  <= 1'b0;
      read_pointer  <= '0;
      write_pointer <= '0;
      queue_count   <= '0;
    end else begin
      if (output_free) begin
        output_valid <= !queue_empty || w_valid;
      end
      if (queue_pop) begin
        read_pointer <= next_pointer(read_pointer);
      end
      if (queue_push) begin
        write_pointer <= next_pointer(write_pointer);
      end
      queue_count <= queue_count + COUNT_BITS'(queue_push) - COUNT_BITS'(queue_pop);
    end
  end

  // The register lags the reset by one edge, so the port is also gated by the
  // reset itself: no result leaves while the logic behind it is cleared.
  assign res_valid = output_valid && !reset;

  // queue entries
  logic [QUEUE_ENTRIES-1:0][RESULT_BITS-1:0] queue_data;

  for (genvar e = 0; e < QUEUE_ENTRIES; e++) begin : g_entry
    logic entry_clk;

    hiz_clock_gate u_gate (
      .clk         (clk),
      .enable      (queue_push && (write_pointer == POINTER_BITS'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [RESULT_BITS-1:0] data;

    always_ff @(posedge entry_clk) begin
      data <= w_result;
    end

    assign queue_data[e] = data;
  end

  // output register
  logic                   output_clk;
  logic [RESULT_BITS-1:0] output_next;

  logic [RESULT_BITS-1:0] queue_head;

  // The pointer never passes the last entry, and the AND-OR form keeps the
  // unused pointer codes from reading outside the queue.
  always_comb begin
    queue_head = '0;
    for (int e = 0; e < QUEUE_ENTRIES; e++) begin
      queue_head = queue_head | ({RESULT_BITS{read_pointer == POINTER_BITS'(e)}} & queue_data[e]);
    end
  end

  assign output_next = queue_empty ? w_result : queue_head;

  hiz_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    {res_tag, res_x, res_y, res_cover} <= output_next;
  end

  // output credits
  logic [COUNT_BITS-1:0] credits;
  logic [COUNT_BITS-1:0] credits_next;

  assign credits_next = credits + COUNT_BITS'(transfer) - COUNT_BITS'(accept_footprint);
  assign credit_ok    = (credits_next != '0);

  always_ff @(posedge clk) begin
    if (reset) begin
      credits <= COUNT_BITS'(SLOTS);
    end else begin
      credits <= credits_next;
    end
  end

endmodule
