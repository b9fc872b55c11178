`timescale 1ns/1ps

// The design file passes the lane count to the RTL and to this bench alike.
`ifndef HIZ_LANES
`define HIZ_LANES 4
`endif

// Self-checking testbench of apatite_hiz
module apatite_hiz_tb;

  localparam int FOOTPRINTS = 768;
  localparam int BIN_ROWS = 24;
  localparam int TILE_LANES = 4;
  localparam int CASE_LINES = 16384;
  localparam int LATENCY_LIMIT = 10;
  localparam int PROGRESS_LIMIT = 4000;

  // sizes of the four-lane block and of the two-lane derivative
  localparam int LANES = `HIZ_LANES;
  localparam int LATENCY_CYCLES = (LANES == 2) ? 7 : 6;
  localparam int OUTPUT_SLOTS = (LANES == 2) ? 4 : 7;
  localparam int FOOTPRINT_CYCLES = (LANES == 2) ? 2 : 1;
  localparam int BANKS = (LANES == 2) ? 6 : 3;

  localparam logic [1:0] KIND_FOOTPRINT = 2'd0;
  localparam logic [1:0] KIND_DEPTH_FUNC = 2'd1;
  localparam logic [1:0] KIND_CLEAR_DEPTH = 2'd2;
  localparam logic [1:0] KIND_BIN_START = 2'd3;

  localparam int FUNC_NEVER = 0;
  localparam int FUNC_LESS = 1;
  localparam int FUNC_EQUAL = 2;
  localparam int FUNC_LEQUAL = 3;
  localparam int FUNC_GREATER = 4;
  localparam int FUNC_NOTEQUAL = 5;
  localparam int FUNC_GEQUAL = 6;
  localparam int FUNC_ALWAYS = 7;

  localparam int OP_PACKET = 0;
  localparam int OP_IDLE = 1;
  localparam int OP_RASTER_RESET = 2;
  localparam int OP_FABRIC_RESET = 3;
  localparam int OP_DRAIN = 4;
  localparam int OP_SINK = 5;
  localparam int OP_TIMED = 6;
  localparam int OP_SETTINGS = 7;

  localparam int SINK_ALWAYS = 0;
  localparam int SINK_RANDOM = 1;
  localparam int SINK_BURSTS = 2;
  localparam int SINK_PERIODIC = 3;
  localparam int SINK_HELD = 4;
  localparam int SINK_HOLD_CYCLES = 40;

  localparam longint ONE = 64'sd16777216;

  typedef struct packed {
    logic [1:0] kind;
    logic [11:0] tag;
    logic [4:0] x;
    logic [4:0] y;
    logic [255:0] coverage;
    logic [31:0] z0;
    logic [31:0] dzdx;
    logic [31:0] dzdy;
  } packet_t;

  typedef struct {
    int op;
    int count;
    packet_t packet;
    bit has_expect;
    bit stated;
    logic [287:0] expect_word;
    longint accept_offset;
  } item_t;

  typedef struct {
    logic [11:0] tag;
    logic [4:0] x;
    logic [4:0] y;
    logic [255:0] coverage;
    longint accept_cycle;
  } result_t;

  // clocks and ports
  real clk_period;
  real fab_period;

  logic clk;
  logic fab_clk;
  logic rst_n;
  logic fab_rst_n;

  logic ras_valid;
  logic ras_ready;
  logic [1:0] ras_kind;
  logic [11:0] ras_tag;
  logic [4:0] ras_x;
  logic [4:0] ras_y;
  logic [255:0] ras_cover;
  logic [31:0] ras_z0;
  logic [31:0] ras_dzdx;
  logic [31:0] ras_dzdy;

  logic res_valid;
  logic res_ready;
  logic [11:0] res_tag;
  logic [4:0] res_x;
  logic [4:0] res_y;
  logic [255:0] res_cover;

  logic l2_in_valid;
  logic [551:0] l2_in_data;
  logic l2_out_valid;
  logic [551:0] l2_out_data;

  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  apatite_hiz dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .fab_clk     (fab_clk),
    .fab_rst_n   (fab_rst_n),
    .ras_valid   (ras_valid),
    .ras_ready   (ras_ready),
    .ras_kind    (ras_kind),
    .ras_tag     (ras_tag),
    .ras_x       (ras_x),
    .ras_y       (ras_y),
    .ras_cover   (ras_cover),
    .ras_z0      (ras_z0),
    .ras_dzdx    (ras_dzdx),
    .ras_dzdy    (ras_dzdy),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_tag     (res_tag),
    .res_x       (res_x),
    .res_y       (res_y),
    .res_cover   (res_cover),
    .l2_in_valid (l2_in_valid),
    .l2_in_data  (l2_in_data),
    .l2_out_valid(l2_out_valid),
    .l2_out_data (l2_out_data),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // run settings
  string test_name;
  string case_list;
  string accepts_folder;
  int seed;
  bit running;
  bit sink_always_ready;
  bit ready_must_hold;
  bit measure_bins;
  bit latency_exact;
  int sink_mode;
  int gap_percent;
  int gap_max;
  longint cycle_limit;

  // A run may list several tests, separated by commas. Each one after the first starts behind a drain
  // and a raster reset, with the generator reseeded and its own settings, so it sends the same packets
  // as in a run of its own.
  string test_names[$];

  function int settings_word();
    return (gap_max << 16) | (gap_percent << 8) | (int'(latency_exact) << 3) | (int'(measure_bins) << 2) |
           (int'(ready_must_hold) << 1) | int'(sink_always_ready);
  endfunction

  function void apply_settings(int word);
    sink_always_ready = word[0];
    ready_must_hold = word[1];
    measure_bins = word[2];
    latency_exact = word[3];
    gap_percent = (word >> 8) & 255;
    gap_max = (word >> 16) & 255;
    sink_mode = SINK_ALWAYS;
  endfunction

  // random streams
  longint unsigned generate_state;
  longint unsigned flow_state;
  longint unsigned fabric_state;

  function automatic longint unsigned xorshift(longint unsigned state);
    /* verilator no_inline_task */
    longint unsigned s;
    s = state;
    s = s ^ (s << 13);
    s = s ^ (s >> 7);
    s = s ^ (s << 17);
    return s;
  endfunction

  function longint unsigned generate_random();
    generate_state = xorshift(generate_state);
    return generate_state;
  endfunction

  function void seed_generate();
    generate_state = 64'h9e3779b97f4a7c15 ^ longint'(seed);
    for (int k = 0; k < 3; k++)
      void'(generate_random());
  endfunction

  function int generate_below(int limit);
    return int'(generate_random() % longint'(limit));
  endfunction

  function longint unsigned flow_random();
    flow_state = xorshift(flow_state);
    return flow_state;
  endfunction

  function int flow_below(int limit);
    return int'(flow_random() % longint'(limit));
  endfunction

  function longint unsigned fabric_random();
    fabric_state = xorshift(fabric_state);
    return fabric_state;
  endfunction

  function automatic int minimum(int a, int b);
    /* verilator no_inline_task */
    return (a < b) ? a : b;
  endfunction

  function automatic int maximum(int a, int b);
    /* verilator no_inline_task */
    return (a > b) ? a : b;
  endfunction

  function void fail(string reason);
    /* verilator no_inline_task */
    $display("BENCH FAIL %s", reason);
    $fatal(1, "%s", reason);
  endfunction

  // reference model
  // The pure helpers below are kept out of line (no_inline_task) because inlining them into every stimulus
  // builder makes the bench's C++ too large to compile in reasonable time.
  logic [127:0] model_record [0:TILE_LANES-1][0:FOOTPRINTS-1];
  bit model_valid [0:TILE_LANES-1][0:FOOTPRINTS-1];
  int model_function;
  bit model_writes_off;
  logic [15:0] model_clear;
  logic [15:0] model_pending_clear;

  function void model_reset();
    model_function = FUNC_LESS;
    model_writes_off = 0;
    model_clear = 16'hffff;
    model_pending_clear = 16'hffff;
    for (int lane = 0; lane < TILE_LANES; lane++)
      for (int index = 0; index < FOOTPRINTS; index++)
        model_valid[lane][index] = 0;
  endfunction

  function automatic longint plane_value(logic [31:0] z0, logic [31:0] dzdx, logic [31:0] dzdy, int sx, int sy);
    /* verilator no_inline_task */
    return longint'($signed(z0)) + longint'($signed(dzdx)) * longint'(sx) + longint'($signed(dzdy)) * longint'(sy);
  endfunction

  function automatic longint clamp_depth(longint z);
    /* verilator no_inline_task */
    if (z < 0)
      return 0;
    if (z > ONE)
      return ONE;
    return z;
  endfunction

  function automatic int code_floor(longint z);
    /* verilator no_inline_task */
    return int'((clamp_depth(z) * 65535) >>> 24);
  endfunction

  function automatic int code_ceil(longint z);
    /* verilator no_inline_task */
    return int'((clamp_depth(z) * 65535 + ONE - 1) >>> 24);
  endfunction

  function automatic void tile_bound(packet_t packet, int lane, output int tmin, output int tmax);
    /* verilator no_inline_task */
    int near_x;
    int near_y;
    int origin_x;
    int origin_y;
    near_x = packet.dzdx[31] ? 7 : 0;
    near_y = packet.dzdy[31] ? 7 : 0;
    origin_x = 16 * int'(packet.x) + 8 * (lane % 2);
    origin_y = 16 * int'(packet.y) + 8 * (lane / 2);
    tmin = code_floor(plane_value(packet.z0, packet.dzdx, packet.dzdy, origin_x + near_x, origin_y + near_y));
    tmax = code_ceil(plane_value(packet.z0, packet.dzdx, packet.dzdy, origin_x + 7 - near_x, origin_y + 7 - near_y));
  endfunction

  function automatic bit layer_culls(int func, int t, int u, int low, int high);
    /* verilator no_inline_task */
    case (func)
      FUNC_NEVER: return 1;
      FUNC_LESS: return t >= high;
      FUNC_LEQUAL: return t > high;
      FUNC_GREATER: return u <= low;
      FUNC_GEQUAL: return u < low;
      FUNC_EQUAL: return (u < low) || (t > high);
      default: return 0;
    endcase
  endfunction

  function automatic void survivor_range(int func, int t, int u, int low, int high, output int new_low, output int new_high);
    /* verilator no_inline_task */
    case (func)
      FUNC_LESS, FUNC_LEQUAL: begin
        new_low = minimum(t, low);
        new_high = minimum(u, high);
      end
      FUNC_GREATER, FUNC_GEQUAL: begin
        new_low = maximum(t, low);
        new_high = maximum(u, high);
      end
      FUNC_NOTEQUAL: begin
        new_low = minimum(t, low);
        new_high = maximum(u, high);
      end
      FUNC_ALWAYS: begin
        new_low = t;
        new_high = u;
      end
      default: begin
        new_low = low;
        new_high = high;
      end
    endcase
  endfunction

  function automatic void merge_tile(logic [127:0] record, int t, int u, logic [63:0] coverage, int func,
                                     output logic [127:0] merged, output logic [63:0] survivors);
    /* verilator no_inline_task */
    int a0, b0, a1, b1;
    int n0_low, n0_high, n1_low, n1_high, n_low, n_high;
    int w01, w0n, w1n;
    logic [63:0] select, s, s0, s1, r0, r1;
    bit cull0, cull1;
    a0 = int'(record[127:112]);
    b0 = int'(record[111:96]);
    a1 = int'(record[95:80]);
    b1 = int'(record[79:64]);
    select = record[63:0];

    cull0 = layer_culls(func, t, u, a0, b0);
    cull1 = layer_culls(func, t, u, a1, b1);
    s = coverage & ((~select & {64{~cull0}}) | (select & {64{~cull1}}));
    s0 = s & ~select;
    s1 = s & select;
    survivors = s;

    survivor_range(func, t, u, a0, b0, n0_low, n0_high);
    survivor_range(func, t, u, a1, b1, n1_low, n1_high);
    if (s1 == 0) begin
      n_low = n0_low;
      n_high = n0_high;
    end
    else if (s0 == 0) begin
      n_low = n1_low;
      n_high = n1_high;
    end
    else begin
      n_low = minimum(n0_low, n1_low);
      n_high = maximum(n0_high, n1_high);
    end

    r0 = ~select & ~s;
    r1 = select & ~s;
    if (s == 0)
      merged = record;
    else if (r0 == 0)
      merged = {n_low[15:0], n_high[15:0], a1[15:0], b1[15:0], r1};
    else if (r1 == 0)
      merged = {a0[15:0], b0[15:0], n_low[15:0], n_high[15:0], s};
    else begin
      w01 = maximum(b0, b1) - minimum(a0, a1);
      w0n = maximum(b0, n_high) - minimum(a0, n_low);
      w1n = maximum(b1, n_high) - minimum(a1, n_low);
      if (w01 <= w0n && w01 <= w1n) begin
        a0 = minimum(a0, a1);
        b0 = maximum(b0, b1);
        merged = {a0[15:0], b0[15:0], n_low[15:0], n_high[15:0], s};
      end
      else if (w0n <= w1n) begin
        a0 = minimum(a0, n_low);
        b0 = maximum(b0, n_high);
        merged = {a0[15:0], b0[15:0], a1[15:0], b1[15:0], r1};
      end
      else begin
        a1 = minimum(a1, n_low);
        b1 = maximum(b1, n_high);
        merged = {a0[15:0], b0[15:0], a1[15:0], b1[15:0], ~r0};
      end
    end
  endfunction

  function logic [255:0] model_footprint(packet_t packet);
    logic [255:0] result;
    logic [127:0] record;
    logic [127:0] merged;
    logic [63:0] survivors;
    int index;
    int tmin;
    int tmax;
    if (int'(packet.y) >= BIN_ROWS)
      return packet.coverage;
    result = '0;
    index = 32 * int'(packet.y) + int'(packet.x);
    for (int lane = 0; lane < TILE_LANES; lane++) begin
      if (packet.coverage[64*lane +: 64] != 64'd0) begin
        record = model_valid[lane][index] ? model_record[lane][index] : {model_clear, model_clear, model_clear, model_clear, 64'd0};
        tile_bound(packet, lane, tmin, tmax);
        merge_tile(record, tmin, tmax, packet.coverage[64*lane +: 64], model_function, merged, survivors);
        if (!model_writes_off) begin
          model_record[lane][index] = merged;
          model_valid[lane][index] = 1;
        end
        result[64*lane +: 64] = survivors;
      end
    end
    return result;
  endfunction

  // scoreboard
  result_t expected[$];
  longint footprints_accepted;
  longint footprints_writes_off;
  longint footprints_guard;
  longint footprints_lost;
  int mismatches;
  int mismatch_limit;
  longint results_checked;
  longint packets_accepted;
  int latency_max;
  longint ready_low_cycles;
  bit head_seen;
  longint last_progress;

  // throughput of one bin
  bit bin_open;
  bit bin_config_seen;
  bit bin_config_pending;
  longint bin_first;
  longint bin_last;
  longint bin_tiles;
  int bins_measured;
  real samples_per_cycle_min;

  function void close_bin();
    real value;
    if (measure_bins && bin_open && bin_first >= 0 && !bin_config_seen) begin
      value = 64.0 * real'(bin_tiles) / real'(bin_last - bin_first + FOOTPRINT_CYCLES);
      if (bins_measured == 0 || value < samples_per_cycle_min)
        samples_per_cycle_min = value;
      bins_measured++;
      $display("bin %0d: %0d tiles in %0d cycles", bins_measured, bin_tiles, bin_last - bin_first + FOOTPRINT_CYCLES);
    end
    bin_open = 0;
  endfunction

  // stimulus
  item_t stimulus[$];
  item_t current;
  bit presenting;
  int idle_left;
  bit gap_drawn;
  int next_tag;

  // depth writes state as the stimulus leaves it, for the test summaries
  bit stimulus_writes_off;
  int stimulus_function;
  int built_footprints;
  int built_writes_off;

  function automatic logic [255:0] random_bits256();
    logic [255:0] value;
    for (int k = 0; k < 4; k++)
      value[64*k +: 64] = generate_random();
    return value;
  endfunction

  function void add_item(int op, int count);
    item_t item;
    item.op = op;
    item.count = count;
    item.packet = '0;
    item.has_expect = 0;
    item.stated = 0;
    item.expect_word = '0;
    item.accept_offset = -1;
    stimulus.push_back(item);
  endfunction

  function void add_packet(packet_t packet);
    item_t item;
    item.op = OP_PACKET;
    item.count = 0;
    item.packet = packet;
    item.has_expect = 0;
    item.stated = 0;
    item.expect_word = '0;
    item.accept_offset = -1;
    stimulus.push_back(item);
  endfunction

  function void add_idle(int cycles);
    if (cycles > 0)
      add_item(OP_IDLE, cycles);
  endfunction

  function void add_footprint(int index, logic [255:0] coverage, logic [31:0] z0, logic [31:0] dzdx, logic [31:0] dzdy);
    packet_t packet;
    packet.kind = KIND_FOOTPRINT;
    packet.tag = next_tag[11:0];
    packet.x = index[4:0];
    packet.y = 5'(index / 32);
    packet.coverage = coverage;
    packet.z0 = z0;
    packet.dzdx = dzdx;
    packet.dzdy = dzdy;
    next_tag++;
    built_footprints++;
    if (stimulus_writes_off)
      built_writes_off++;
    add_packet(packet);
  endfunction

  // Configuration packets carry random values in every field they do not use. A DEPTH_FUNC takes
  // bits 3:0 from value, and add_function keeps bit 3 clear, so the tests that use it write depth.
  function void add_config(logic [1:0] kind, int value);
    packet_t packet;
    logic [255:0] fill;
    packet.coverage = random_bits256();
    fill = random_bits256();
    packet.tag = fill[11:0];
    packet.x = fill[16:12];
    packet.y = fill[21:17];
    packet.z0 = fill[63:32];
    packet.dzdx = fill[95:64];
    packet.dzdy = fill[127:96];
    packet.kind = kind;
    if (kind == KIND_DEPTH_FUNC)
      packet.z0[3:0] = value[3:0];
    else if (kind == KIND_CLEAR_DEPTH)
      packet.z0[15:0] = value[15:0];
    add_packet(packet);
  endfunction

  function void add_function(int func);
    add_config(KIND_DEPTH_FUNC, func & 7);
    stimulus_function = func & 7;
    stimulus_writes_off = 0;
  endfunction

  function void add_depth_state(int func, bit writes_off);
    add_config(KIND_DEPTH_FUNC, (func & 7) | (writes_off ? 8 : 0));
    stimulus_function = func & 7;
    stimulus_writes_off = writes_off;
  endfunction

  // A stated result for the last footprint, checked against the reference model at the transfer
  function void expect_result(logic [255:0] coverage);
    item_t item;
    item = stimulus[stimulus.size() - 1];
    item.has_expect = 1;
    item.stated = 1;
    item.expect_word = {10'd0, item.packet.tag, item.packet.x, item.packet.y, coverage};
    stimulus[stimulus.size() - 1] = item;
  endfunction

  function void add_clear(int code);
    add_config(KIND_CLEAR_DEPTH, code);
  endfunction

  function void add_bin_start();
    add_config(KIND_BIN_START, 0);
  endfunction

  function automatic logic [31:0] depth(real value);
    /* verilator no_inline_task */
    return 32'($rtoi(value * 16777216.0));
  endfunction

  function automatic logic [31:0] slope(real per_sample);
    /* verilator no_inline_task */
    return 32'($rtoi(per_sample * 16777216.0));
  endfunction

  // Flat depth at a footprint for a plane given at the bin origin
  function automatic logic [31:0] level_z0(int level);
    /* verilator no_inline_task */
    case (level)
      0: return depth(0.0);
      1: return depth(0.1);
      2: return depth(0.25);
      3: return depth(0.5);
      4: return depth(0.5) + 32'd256;
      5: return depth(0.75);
      6: return 32'(ONE - 1);
      7: return 32'(ONE);
      8: return depth(1.25);
      9: return depth(-0.2);
      10: return depth(0.5) - 32'd256;
      default: return depth(0.9);
    endcase
  endfunction

  function automatic logic [255:0] half_plane_cover(int index, longint a, longint b, longint c);
    /* verilator no_inline_task */
    logic [255:0] coverage;
    int sx;
    int sy;
    coverage = '0;
    for (int lane = 0; lane < TILE_LANES; lane++)
      for (int bit_y = 0; bit_y < 8; bit_y++)
        for (int bit_x = 0; bit_x < 8; bit_x++) begin
          sx = 16 * (index % 32) + 8 * (lane % 2) + bit_x;
          sy = 16 * (index / 32) + 8 * (lane / 2) + bit_y;
          coverage[64*lane + 8*bit_y + bit_x] = (a * sx + b * sy + c >= 0);
        end
    return coverage;
  endfunction

  function logic [255:0] random_cover();
    logic [255:0] coverage;
    int pick;
    pick = generate_below(16);
    if (pick < 7)
      return '1;
    if (pick == 7)
      return '0;
    if (pick < 10)
      return random_bits256();
    if (pick < 12) begin
      coverage = '0;
      coverage[64*generate_below(4) +: 64] = '1;
      return coverage;
    end
    if (pick < 14) begin
      coverage = '1;
      for (int lane = 0; lane < TILE_LANES; lane++)
        if (generate_below(2) == 1)
          coverage[64*lane +: 64] = '0;
      return coverage;
    end
    return half_plane_cover(generate_below(FOOTPRINTS), longint'(generate_below(9)) - 4, longint'(generate_below(9)) - 4,
                            longint'(generate_below(4000)) - 2000);
  endfunction

  // A footprint at one of the tie-prone levels, flat or gently sloped
  function void add_level_footprint(int index, int level, logic [255:0] coverage);
    logic [31:0] dzdx;
    logic [31:0] dzdy;
    logic [31:0] z0;
    int sx;
    int sy;
    dzdx = 0;
    dzdy = 0;
    if (generate_below(3) == 0) begin
      dzdx = 32'(generate_below(401) - 200);
      dzdy = 32'(generate_below(401) - 200);
    end
    sx = 16 * (index % 32);
    sy = 16 * (index / 32);
    z0 = level_z0(level) - 32'(longint'($signed(dzdx)) * sx + longint'($signed(dzdy)) * sy);
    add_footprint(index, coverage, z0, dzdx, dzdy);
  endfunction

  function int random_level();
    return generate_below(12);
  endfunction

  function void add_random_packet(int pool[$]);
    int pick;
    int index;
    pick = generate_below(100);
    if (pool.size() > 0)
      index = pool[generate_below(pool.size())];
    else
      index = generate_below(FOOTPRINTS);
    if (pick < 78)
      add_level_footprint(index, random_level(), random_cover());
    else if (pick < 86)
      add_function(generate_below(8));
    else if (pick < 94)
      add_clear(generate_below(3) == 0 ? generate_below(65536) : (generate_below(2) == 0 ? 16'hffff : 16'h0000));
    else if (pick < 97)
      add_bin_start();
    else
      add_footprint(index, random_bits256(), 32'(generate_random()), 32'(generate_below(65536) - 32768),
                    32'(generate_below(65536) - 32768));
  endfunction

  // Raster order over the whole bin with one plane and an optional triangle mask
  function void add_bin_pass(real near, real dx, real dy, bit triangle, int corner);
    logic [255:0] coverage;
    longint ax, ay, ac;
    for (int index = 0; index < FOOTPRINTS; index++) begin
      coverage = '1;
      if (triangle)
        case (corner)
          0: coverage = half_plane_cover(index, -3, -4, 1400) & half_plane_cover(index, 1, 0, -20) & half_plane_cover(index, 0, 1, -10);
          1: coverage = half_plane_cover(index, 3, -2, -300) & half_plane_cover(index, -1, 0, 500) & half_plane_cover(index, 0, 1, -40);
          default: coverage = half_plane_cover(index, 1, 1, -200) & half_plane_cover(index, -2, 5, 300) & half_plane_cover(index, 1, -1, 300);
        endcase
      add_footprint(index, coverage, depth(near), slope(dx), slope(dy));
    end
  endfunction

  // tests
  function void build_workload();
    sink_always_ready = 1;
    ready_must_hold = 1;
    measure_bins = 1;

    add_function(FUNC_LESS);
    add_clear(16'hffff);
    add_bin_start();
    add_bin_pass(0.70, 0.25 / 512.0, 0.10 / 384.0, 0, 0);
    add_bin_pass(0.40, -0.10 / 512.0, 0.30 / 384.0, 1, 0);
    add_bin_pass(0.20, 0.60 / 512.0, 0.20 / 384.0, 0, 0);

    add_function(FUNC_GREATER);
    add_clear(16'h0000);
    add_bin_start();
    add_bin_pass(0.30, 0.20 / 512.0, -0.05 / 384.0, 0, 0);
    add_bin_pass(0.60, 0.05 / 512.0, -0.30 / 384.0, 1, 1);
    add_bin_pass(0.90, -0.70 / 512.0, 0.10 / 384.0, 1, 2);

    add_function(FUNC_LEQUAL);
    add_clear(16'hffff);
    add_bin_start();
    add_bin_pass(0.55, 0.0, 0.0, 0, 0);
    add_bin_pass(0.55, 0.0, 0.0, 1, 2);
    add_bin_pass(0.35, 0.40 / 512.0, 0.40 / 384.0, 1, 1);
  endfunction

  function void add_filler(int index, int kind, int cycles);
    for (int k = 0; k < cycles; k++)
      case (kind)
        0: add_idle(1);
        1: add_level_footprint((index + 3 * (k + 1)) % FOOTPRINTS, random_level(), random_cover());
        default: add_level_footprint((index + 1 + 3 * k) % FOOTPRINTS, random_level(), random_cover());
      endcase
  endfunction

  function void build_same_tile();
    int tile;
    int pool[$];
    sink_always_ready = 1;

    // back to back on one tile
    for (int repeat_count = 0; repeat_count < 6; repeat_count++) begin
      tile = generate_below(FOOTPRINTS);
      for (int k = 0; k < 14; k++) begin
        if (k == 7 && repeat_count >= 3)
          add_function(generate_below(8));
        add_level_footprint(tile, random_level(), random_cover());
      end
    end
    add_function(FUNC_LESS);

    // same tile 1 to 8 apart
    for (int distance = 1; distance <= 8; distance++)
      for (int kind = 0; kind < 3; kind++) begin
        tile = generate_below(FOOTPRINTS);
        for (int k = 0; k < 5; k++) begin
          add_level_footprint(tile, random_level(), k == 0 ? '1 : random_cover());
          add_filler(tile, kind, distance - 1);
        end
        add_level_footprint(tile, random_level(), '1);
      end

    // fully culled footprint, then the same tile 1 to 5 behind
    for (int distance = 1; distance <= 5; distance++)
      for (int variant = 0; variant < 4; variant++) begin
        tile = generate_below(FOOTPRINTS);
        add_function(FUNC_LESS);
        add_clear(16'hffff);
        case (variant)
          0: begin
            add_level_footprint(tile, 2, '1);
            add_level_footprint(tile, 5, '1);
            add_filler(tile, 2, distance - 1);
          end
          1: begin
            add_level_footprint(tile, 2, '1);
            add_idle(12);
            add_level_footprint(tile, 5, '1);
            add_filler(tile, 1, distance - 1);
          end
          2: begin
            add_function(FUNC_NEVER);
            add_level_footprint(tile, 1, '1);
            add_function(FUNC_LESS);
            add_filler(tile, 0, distance - 1);
          end
          default: begin
            // culled on a clear tile, which still writes the clear record
            add_level_footprint(tile, 7, '1);
            add_clear(16'h4000);
            add_filler(tile, 0, distance - 1);
          end
        endcase
        add_level_footprint(tile, 1, distance % 2 == 0 ? '1 : random_cover());
        add_level_footprint(tile, 0, '1);
        add_level_footprint(tile, 3, '1);
      end

    // hazards on a small pool
    add_function(FUNC_LESS);
    add_clear(16'hffff);
    for (int k = 0; k < 3; k++)
      pool.push_back(generate_below(FOOTPRINTS));
    for (int k = 0; k < 300; k++) begin
      add_random_packet(pool);
      if (generate_below(3) == 0)
        add_idle(generate_below(9));
    end
  endfunction

  function void build_bin_start();
    int tile;
    int base;
    int pool[$];
    sink_always_ready = 1;

    // bin start between footprints of one tile
    for (int distance = 2; distance <= 9; distance++)
      for (int position = 1; position < distance; position++) begin
        tile = generate_below(FOOTPRINTS);
        add_level_footprint(tile, 1, '1);
        add_filler(tile, position % 3, position - 1);
        add_bin_start();
        add_filler(tile, (position + 1) % 3, distance - position - 1);
        add_level_footprint(tile, 5, random_cover());
        add_level_footprint(tile, 3, '1);
      end

    // buffered writes of one bank in flight across the bin start
    for (int repeat_count = 0; repeat_count < 4; repeat_count++) begin
      base = generate_below(FOOTPRINTS - 40);
      for (int pass = 0; pass < 2; pass++)
        for (int k = 0; k < 12; k++)
          add_level_footprint(base + 3 * k, 1 + pass, '1);
      if (repeat_count % 2 == 1)
        add_clear(16'h9000);
      add_bin_start();
      for (int k = 0; k < 12; k++)
        add_level_footprint(base + 3 * k, 5, k % 4 == 0 ? random_cover() : '1);
      add_idle(repeat_count * 7);
      for (int k = 0; k < 12; k++)
        add_level_footprint(base + 3 * k, 11, '1);
      add_clear(16'hffff);
    end

    // two and three bin starts in consecutive packets
    for (int count = 2; count <= 3; count++)
      for (int repeat_count = 0; repeat_count < 4; repeat_count++) begin
        tile = generate_below(FOOTPRINTS);
        add_level_footprint(tile, 2, '1);
        add_level_footprint((tile + 3) % FOOTPRINTS, 2, '1);
        for (int k = 0; k < count; k++) begin
          add_bin_start();
          if (repeat_count == 3 && k == 0)
            add_clear(16'hc000);
        end
        add_level_footprint(tile, 5, '1);
        add_level_footprint((tile + 3) % FOOTPRINTS, 5, '1);
        add_level_footprint(tile, 11, '1);
      end

    // whole bins back to back
    add_clear(16'hffff);
    add_bin_start();
    add_bin_pass(0.5, 0.1 / 512.0, 0.1 / 384.0, 0, 0);
    add_bin_start();
    add_bin_pass(0.8, 0.0, 0.0, 1, 0);
    add_bin_start();
    add_bin_start();
    for (int k = 0; k < 4; k++)
      pool.push_back(generate_below(FOOTPRINTS));
    for (int k = 0; k < 200; k++)
      add_random_packet(pool);
  endfunction

  function void build_depth_func();
    int pool[$];
    int tile;
    sink_always_ready = 1;

    // every function over a small pool
    for (int func = 0; func < 8; func++) begin
      pool.delete();
      for (int k = 0; k < 4; k++)
        pool.push_back(generate_below(FOOTPRINTS));
      add_clear(func % 3 == 0 ? 16'hffff : (func % 3 == 1 ? 16'h0000 : 16'h8000));
      add_bin_start();
      add_function(func);
      for (int k = 0; k < 90; k++) begin
        add_level_footprint(pool[generate_below(pool.size())], random_level(), random_cover());
        if (generate_below(10) == 0)
          add_clear(generate_below(2) == 0 ? generate_below(65536) : 16'hffff);
        if (generate_below(12) == 0)
          add_function(generate_below(2) == 0 ? generate_below(8) : func);
        if (generate_below(4) == 0)
          add_idle(generate_below(4));
      end
    end

    // clear depth 1.0 with triangles just in front
    add_clear(16'hffff);
    add_bin_start();
    for (int func = 0; func < 8; func++) begin
      add_function(func);
      for (int k = 0; k < 6; k++) begin
        tile = generate_below(FOOTPRINTS);
        add_footprint(tile, '1, 32'(ONE - 1 - k * 37), 0, 0);
        add_footprint(tile, '1, 32'(ONE - 1 - k * 37), 0, 0);
        add_footprint((tile + 1) % FOOTPRINTS, '1, 32'(ONE), 0, 0);
        add_footprint((tile + 2) % FOOTPRINTS, random_cover(), depth(0.999), slope(0.00001), slope(0.00001));
        add_footprint((tile + 1) % FOOTPRINTS, '1, 32'(ONE - 257), 0, 0);
      end
    end

    // configuration changes between footprints of one tile
    add_bin_start();
    for (int k = 0; k < 120; k++) begin
      tile = (k % 5 == 0) ? generate_below(FOOTPRINTS) : tile;
      add_level_footprint(tile, random_level(), random_cover());
      case (generate_below(4))
        0: add_function(generate_below(8));
        1: add_clear(generate_below(2) == 0 ? generate_below(65536) : 16'hffff);
        2: begin
          add_function(generate_below(8));
          add_clear(generate_below(65536));
        end
        default: ;
      endcase
    end
  endfunction

  function void build_stride3();
    int start;
    ready_must_hold = 0;
    add_item(OP_SINK, SINK_BURSTS);
    for (int pass = 0; pass < 6; pass++) begin
      start = pass % 3;
      if (pass == 3)
        add_bin_start();
      if (pass == 4)
        add_function(FUNC_GREATER);
      for (int k = 0; k < 256; k++)
        add_level_footprint(start + 3 * k, (pass * 5 + k) % 12, (k % 16 == 5) ? random_cover() : '1);
    end
    add_item(OP_SINK, SINK_ALWAYS);
    add_function(FUNC_LESS);
    for (int k = 0; k < 256; k++)
      add_level_footprint(2 + 3 * k, k % 12, '1);
  endfunction

  function void build_rectangles();
    int x0;
    int y0;
    int height;
    sink_always_ready = 1;
    ready_must_hold = 1;
    height = 12;
    for (int width = 1; width <= 32; width++) begin
      x0 = generate_below(33 - width);
      y0 = generate_below(25 - height);
      add_bin_start();
      for (int row = 0; row < height; row++)
        for (int column = 0; column < width; column++)
          add_footprint(32 * (y0 + row) + x0 + column, '1, depth(0.3 + 0.02 * (width % 7)), slope(0.1 / 512.0),
                        slope(-0.1 / 384.0));
      add_idle(12);
    end
  endfunction

  function void build_random();
    int pool[$];
    gap_percent = 30;
    gap_max = 4;
    add_item(OP_SINK, SINK_RANDOM);
    for (int phase = 0; phase < 8; phase++) begin
      pool.delete();
      if (phase % 2 == 0)
        for (int k = 0; k < 2 + phase; k++)
          pool.push_back(generate_below(FOOTPRINTS));
      if (phase == 4)
        add_item(OP_SINK, SINK_BURSTS);
      if (phase == 6)
        add_item(OP_SINK, SINK_RANDOM);
      for (int k = 0; k < 350; k++)
        add_random_packet(pool);
    end
  endfunction

  function void add_traffic(int count, int pool_size);
    int pool[$];
    for (int k = 0; k < pool_size; k++)
      pool.push_back(generate_below(FOOTPRINTS));
    for (int k = 0; k < count; k++)
      add_random_packet(pool);
  endfunction

  // Footprints right after a reset: the first is held until ras_ready rises, on tiles written before
  function void add_after_reset(int tile);
    add_level_footprint(tile, 6, '1);
    add_level_footprint(tile, 6, '1);
    add_level_footprint((tile + 1) % FOOTPRINTS, 6, '1);
    add_level_footprint((tile + 2) % FOOTPRINTS, 3, '1);
    add_level_footprint(tile, 3, '1);
    add_level_footprint(tile, 3, random_cover());
  endfunction

  function void add_near_tiles(int tile);
    for (int k = 0; k < 3; k++)
      add_level_footprint((tile + k) % FOOTPRINTS, 1, '1);
  endfunction

  function void build_raster_reset();
    int tile;
    add_item(OP_SINK, SINK_RANDOM);

    // mid-traffic, ras_valid high across the reset
    tile = generate_below(FOOTPRINTS);
    add_traffic(200, 6);
    add_near_tiles(tile);
    add_item(OP_RASTER_RESET, 0);
    add_after_reset(tile);

    // configuration packets still in the pipeline
    tile = generate_below(FOOTPRINTS);
    add_traffic(150, 0);
    add_near_tiles(tile);
    add_function(FUNC_GREATER);
    add_clear(16'h0000);
    add_bin_start();
    add_item(OP_RASTER_RESET, 0);
    add_after_reset(tile);

    // output queue full behind a stopped sink
    tile = generate_below(FOOTPRINTS);
    add_item(OP_SINK, SINK_BURSTS);
    add_traffic(150, 4);
    add_near_tiles(tile);
    add_item(OP_RASTER_RESET, 0);
    add_after_reset(tile);
    add_item(OP_SINK, SINK_RANDOM);

    // from an idle unit
    tile = generate_below(FOOTPRINTS);
    add_traffic(100, 3);
    add_near_tiles(tile);
    add_item(OP_DRAIN, 0);
    add_idle(5);
    add_item(OP_RASTER_RESET, 0);
    add_after_reset(tile);
    add_traffic(150, 5);
  endfunction

  function void build_fabric_reset();
    sink_always_ready = 1;
    for (int k = 0; k < 5; k++) begin
      add_traffic(250, k % 2 == 0 ? 0 : 5);
      add_item(OP_FABRIC_RESET, 0);
    end
    add_traffic(250, 3);
  endfunction

  function void build_both_resets();
    int tile;
    sink_always_ready = 1;

    // footprint first after power-up
    add_level_footprint(generate_below(FOOTPRINTS), 6, '1);
    add_level_footprint(generate_below(FOOTPRINTS), 7, '1);

    for (int k = 0; k < 3; k++) begin
      tile = generate_below(FOOTPRINTS);
      add_function(FUNC_GREATER);
      add_clear(16'h0000);
      add_bin_start();
      add_traffic(120, 4);
      add_function(FUNC_GREATER);
      add_clear(16'h0000);
      add_bin_start();
      add_near_tiles(tile);
      case (k)
        0: begin
          add_item(OP_FABRIC_RESET, 0);
          add_item(OP_RASTER_RESET, 0);
        end
        1: begin
          add_item(OP_FABRIC_RESET, 0);
          add_level_footprint((tile + 9) % FOOTPRINTS, 2, '1);
          add_item(OP_RASTER_RESET, 0);
        end
        default: begin
          add_item(OP_RASTER_RESET, 0);
          add_level_footprint((tile + 9) % FOOTPRINTS, 2, '1);
          add_item(OP_FABRIC_RESET, 0);
        end
      endcase
      add_after_reset(tile);
    end
    add_traffic(200, 0);
  endfunction

  // depth writes off
  int fresh_tile;
  int stated_results;

  // Walks all 768 tiles before it repeats one
  function int next_tile();
    fresh_tile = (fresh_tile + 97) % FOOTPRINTS;
    return fresh_tile;
  endfunction

  function void expect_all(bit survives);
    expect_result(survives ? '1 : '0);
    stated_results++;
  endfunction

  // Flat footprint over all four tiles
  function void add_flat(int tile, real value, bit survives);
    add_footprint(tile, '1, depth(value), 0, 0);
    expect_all(survives);
  endfunction

  function void add_flat_cover(int tile, real value, logic [255:0] coverage);
    add_footprint(tile, coverage, depth(value), 0, 0);
    expect_result(coverage);
    stated_results++;
  endfunction

  function void start_bin(logic [15:0] clear_code);
    add_clear(clear_code);
    add_bin_start();
  endfunction

  function void build_writes_off();
    int tile;
    int start;
    int tiles[$];
    int gaps[$];
    logic [255:0] coverage;
    sink_always_ready = 1;
    ready_must_hold = 1;
    latency_exact = 1;
    fresh_tile = generate_below(FOOTPRINTS);
    stated_results = 0;

    // opaque 0.5, transparent 0.3 with writes off, opaque 0.4 passes against the 0.5 in the depth buffer
    tile = next_tile();
    add_depth_state(FUNC_LESS, 0);
    add_flat(tile, 0.5, 1);
    add_depth_state(FUNC_LESS, 1);
    add_flat(tile, 0.3, 1);
    add_depth_state(FUNC_LESS, 0);
    add_flat(tile, 0.4, 1);
    add_flat(tile, 0.45, 0);

    // one tile in each order, 0 to 6 idle cycles apart, with the opaque 0.5 just ahead or in its bank
    start_bin(16'hffff);
    for (int far = 0; far < 2; far++)
      for (int gap = 0; gap <= 6; gap++)
        for (int order = 0; order < 4; order++) begin
          tile = next_tile();
          add_depth_state(FUNC_LESS, 0);
          add_flat(tile, 0.5, 1);
          add_idle(far ? 12 : 0);
          case (order)
            0: begin
              add_depth_state(FUNC_LESS, 1);
              add_flat(tile, 0.3, 1);
              add_idle(gap);
              add_depth_state(FUNC_LESS, 0);
              add_flat(tile, 0.4, 1);
              add_flat(tile, 0.45, 0);
            end
            1: begin
              add_flat(tile, 0.4, 1);
              add_idle(gap);
              add_depth_state(FUNC_LESS, 1);
              add_flat(tile, 0.45, 0);
              add_flat(tile, 0.3, 1);
              add_depth_state(FUNC_LESS, 0);
              add_flat(tile, 0.35, 1);
              add_flat(tile, 0.38, 0);
            end
            2: begin
              add_depth_state(FUNC_LESS, 1);
              add_flat(tile, 0.3, 1);
              add_idle(gap);
              add_flat(tile, 0.4, 1);
              add_flat(tile, 0.2, 1);
              add_depth_state(FUNC_LESS, 0);
              add_flat(tile, 0.45, 1);
              add_flat(tile, 0.47, 0);
            end
            default: begin
              // a DEPTH_FUNC that keeps writes off between the two
              add_depth_state(FUNC_LESS, 1);
              add_flat(tile, 0.3, 1);
              add_idle(gap);
              add_depth_state(FUNC_LEQUAL, 1);
              add_flat(tile, 0.4, 1);
              add_depth_state(FUNC_LESS, 0);
              add_flat(tile, 0.45, 1);
              add_flat(tile, 0.47, 0);
            end
          endcase
        end

    // DEPTH_FUNC packets back to back with footprints, writes going off and on
    start_bin(16'hffff);
    tile = next_tile();
    add_depth_state(FUNC_LESS, 0);
    add_flat(tile, 0.5, 1);
    add_depth_state(FUNC_LESS, 1);
    add_flat(tile, 0.2, 1);
    add_depth_state(FUNC_LESS, 0);
    add_flat(tile, 0.3, 1);
    add_depth_state(FUNC_LESS, 1);
    add_flat(tile, 0.25, 1);
    add_depth_state(FUNC_LESS, 0);
    add_flat(tile, 0.28, 1);
    add_flat(tile, 0.29, 0);

    // the function and the write bit change together
    tile = next_tile();
    add_depth_state(FUNC_LESS, 0);
    add_flat(tile, 0.5, 1);
    add_depth_state(FUNC_ALWAYS, 1);
    add_flat(tile, 0.9, 1);
    add_depth_state(FUNC_LESS, 0);
    add_flat(tile, 0.6, 0);
    add_depth_state(FUNC_GREATER, 1);
    add_flat(tile, 0.55, 1);
    add_flat(tile, 0.45, 0);
    add_depth_state(FUNC_LESS, 0);
    add_flat(tile, 0.52, 0);
    add_flat(tile, 0.45, 1);

    // writes off in some lanes of the footprint only
    tile = next_tile();
    add_flat(tile, 0.5, 1);
    add_depth_state(FUNC_LESS, 1);
    coverage = '0;
    coverage[63:0] = '1;
    add_flat_cover(tile, 0.3, coverage);
    coverage = '0;
    coverage[255:192] = '1;
    coverage[127:64] = 64'h00ff00ff00ff00ff;
    add_flat_cover(tile, 0.3, coverage);
    add_depth_state(FUNC_LESS, 0);
    add_flat(tile, 0.4, 1);
    add_flat(tile, 0.45, 0);

    // CLEAR_DEPTH and a fabric reset leave writes off
    tile = next_tile();
    add_flat(tile, 0.5, 1);
    add_depth_state(FUNC_LESS, 1);
    add_clear(16'h1234);
    add_flat(tile, 0.3, 1);
    add_clear(16'hffff);
    add_flat(tile, 0.4, 1);
    add_item(OP_FABRIC_RESET, 0);
    add_flat(tile, 0.35, 1);
    add_idle(10);
    add_flat(tile, 0.45, 1);
    add_depth_state(FUNC_LESS, 0);
    add_flat(tile, 0.46, 1);
    add_flat(tile, 0.47, 0);

    // random planes and coverage on one tile, toggled in flight
    for (int round = 0; round < 16; round++) begin
      tile = next_tile();
      add_depth_state(generate_below(8), generate_below(2) == 1);
      for (int k = 0; k < 16; k++) begin
        if (generate_below(3) == 0)
          add_depth_state(round < 8 ? FUNC_LESS : generate_below(8), generate_below(2) == 1);
        add_level_footprint(k % 5 == 4 ? (tile + 1) % FOOTPRINTS : tile, random_level(), random_cover());
        if (round % 4 == 3 && generate_below(4) == 0)
          add_idle(generate_below(4));
      end
    end

    // a BIN_START 0 to 5 idle cycles ahead of a writes-off footprint, with an older write of the tile
    // in flight or already in its bank
    for (int far = 0; far < 2; far++)
      for (int distance = 0; distance <= 5; distance++) begin
        tile = next_tile();
        add_depth_state(FUNC_LESS, 0);
        add_flat(tile, 0.2, 1);
        add_idle(far ? 12 : 0);
        add_depth_state(FUNC_LESS, 1);
        add_bin_start();
        add_idle(distance);
        add_flat(tile, 0.6, 1);
        add_idle(far ? 8 : 0);
        add_depth_state(FUNC_LESS, 0);
        add_flat(tile, 0.7, 1);
        add_flat(tile, 0.8, 0);
      end

    // a BIN_START 0 to 5 idle cycles behind a writes-off footprint, which leaves writes off
    for (int then_on = 0; then_on < 2; then_on++)
      for (int distance = 0; distance <= 5; distance++) begin
        tile = next_tile();
        add_depth_state(FUNC_LESS, 0);
        add_flat(tile, 0.5, 1);
        add_depth_state(FUNC_LESS, 1);
        add_flat(tile, 0.6, 0);
        add_flat(tile, 0.3, 1);
        add_idle(distance);
        add_bin_start();
        if (then_on) begin
          add_depth_state(FUNC_LESS, 0);
          add_flat(tile, 0.7, 1);
          add_flat(tile, 0.8, 0);
        end
        else begin
          add_flat(tile, 0.7, 1);
          add_flat(tile, 0.8, 1);
          add_depth_state(FUNC_LESS, 0);
          add_flat(tile, 0.9, 1);
          add_flat(tile, 0.95, 0);
        end
      end

    // Writes off over clear tiles whose banks still hold a record of the bin before, so a valid bit
    // set without a write shows as that old record.
    gaps = '{0, 1, 2, 3, 4, 5, 6, 8, 10};
    for (int pass = 0; pass < 2; pass++) begin
      start_bin(16'hffff);
      add_depth_state(FUNC_LESS, 0);
      tiles.delete();
      foreach (gaps[k]) begin
        tiles.push_back(next_tile());
        add_flat(tiles[k], pass == 0 ? 0.1 : 0.9, 1);
      end
      add_idle(20);
      start_bin(pass == 0 ? 16'h8000 : 16'h0000);
      foreach (gaps[k]) begin
        if (pass == 0) begin
          add_depth_state(FUNC_LESS, 1);
          add_flat(tiles[k], 0.6, 0);
          add_flat(tiles[k], 0.3, 1);
          add_idle(gaps[k]);
          add_depth_state(FUNC_LESS, 0);
          add_flat(tiles[k], 0.4, 1);
          add_flat(tiles[k], 0.45, 0);
        end
        else begin
          add_depth_state(FUNC_GREATER, 1);
          add_flat(tiles[k], 0.0, 0);
          add_flat(tiles[k], 0.7, 1);
          add_idle(gaps[k]);
          add_depth_state(FUNC_GREATER, 0);
          add_flat(tiles[k], 0.6, 1);
          add_flat(tiles[k], 0.55, 0);
        end
      end
    end

    // stride 3 with writes off takes no buffer entry, so ras_ready stays high
    start_bin(16'hffff);
    add_idle(20);
    start = generate_below(3);
    add_depth_state(FUNC_LESS, 1);
    for (int k = 0; k < 60; k++)
      add_level_footprint(start + 3 * k, k % 12, '1);
    add_depth_state(FUNC_LESS, 0);
    for (int k = 0; k < 60; k += 4) begin
      add_flat(start + 3 * k, 0.95, 1);
      add_idle(3);
    end

    // raster reset: LESS with writes on again, also with the DEPTH_FUNC or footprints still in flight
    tile = next_tile();
    add_depth_state(FUNC_GREATER, 1);
    add_flat(tile, 0.5, 0);
    add_item(OP_DRAIN, 0);
    add_item(OP_RASTER_RESET, 0);
    add_item(OP_DRAIN, 0);
    stimulus_writes_off = 0;
    add_flat(tile, 0.5, 1);
    add_flat(tile, 0.6, 0);
    tile = next_tile();
    add_flat(tile, 0.5, 1);
    add_idle(10);
    add_flat(tile, 0.6, 0);

    add_item(OP_DRAIN, 0);
    add_depth_state(FUNC_LESS, 1);
    add_item(OP_RASTER_RESET, 0);
    add_item(OP_DRAIN, 0);
    stimulus_writes_off = 0;
    tile = next_tile();
    add_flat(tile, 0.5, 1);
    add_flat(tile, 0.6, 0);

    add_depth_state(FUNC_LESS, 1);
    for (int k = 0; k < 6; k++)
      add_level_footprint(tile, random_level(), '1);
    add_item(OP_RASTER_RESET, 0);
    add_item(OP_DRAIN, 0);
    stimulus_writes_off = 0;
    add_flat(tile, 0.5, 1);
    add_flat(tile, 0.6, 0);
    add_flat(tile, 0.3, 1);

    $display("writes_off: %0d footprints, %0d with depth writes off, %0d stated results", built_footprints,
             built_writes_off, stated_results);
  endfunction

  // Random traffic as in the random test, with DEPTH_FUNC packets that set writes off often enough to
  // hold about a quarter of the footprints under it
  function void add_mixed_packet(int pool[$]);
    int pick;
    int index;
    int share;
    pick = generate_below(100);
    if (pool.size() > 0)
      index = pool[generate_below(pool.size())];
    else
      index = generate_below(FOOTPRINTS);
    if (pick < 80)
      add_level_footprint(index, random_level(), random_cover());
    else if (pick < 89) begin
      share = 100 * built_writes_off / maximum(built_footprints, 1);
      add_depth_state(generate_below(8), generate_below(8) < (share < 22 ? 4 : (share > 28 ? 1 : 2)));
    end
    else if (pick < 95)
      add_clear(generate_below(3) == 0 ? generate_below(65536) : (generate_below(2) == 0 ? 16'hffff : 16'h0000));
    else if (pick < 97)
      add_bin_start();
    else
      add_footprint(index, random_bits256(), 32'(generate_random()), 32'(generate_below(65536) - 32768),
                    32'(generate_below(65536) - 32768));
  endfunction

  function void build_random_writes_off();
    int pool[$];
    gap_percent = 30;
    gap_max = 4;
    add_item(OP_SINK, SINK_RANDOM);
    for (int phase = 0; phase < 8; phase++) begin
      pool.delete();
      if (phase != 7)
        for (int k = 0; k <= phase % 4; k++)
          pool.push_back(generate_below(FOOTPRINTS));
      if (phase == 3)
        add_item(OP_SINK, SINK_BURSTS);
      if (phase == 5)
        add_item(OP_SINK, SINK_ALWAYS);
      if (phase == 6)
        add_item(OP_SINK, SINK_RANDOM);
      for (int k = 0; k < 320; k++)
        add_mixed_packet(pool);
    end
    $display("random_writes_off: %0d footprints, %0d with depth writes off (%0.1f%%)", built_footprints,
             built_writes_off, 100.0 * real'(built_writes_off) / real'(built_footprints));
  endfunction

  // fold choice and compare edges
  localparam logic [63:0] LEFT_HALF = 64'h0f0f0f0f0f0f0f0f;
  localparam logic [63:0] UPPER_HALF = 64'h00000000ffffffff;

  // A footprint that covers mask in one lane only, where its tile has the code range [low, high]. The
  // plane rises along x in whole steps, so low must be below high and neither may be 0 or 0xFFFF.
  function void add_lane_range(int index, int lane, logic [63:0] mask, int low, int high);
    longint z_low;
    longint z_high;
    longint step;
    longint origin_x;
    logic [255:0] coverage;
    z_low = (longint'(low) * ONE + 65534) / 65535;
    z_high = (longint'(high) * ONE) / 65535;
    step = (z_high - z_low) / 7;
    origin_x = longint'(16 * (index % 32) + 8 * (lane % 2));
    coverage = '0;
    coverage[64*lane +: 64] = mask;
    add_footprint(index, coverage, 32'(z_low - step * origin_x), 32'(step), 0);
  endfunction

  function void expect_lane(int lane, logic [63:0] mask);
    logic [255:0] coverage;
    coverage = '0;
    coverage[64*lane +: 64] = mask;
    expect_result(coverage);
    stated_results++;
  endfunction

  // Layer 0 over the whole tile, then layer 1 on its left half, both under ALWAYS
  function void add_two_layers(int index, int lane, int low0, int high0, int low1, int high1, int gap);
    add_function(FUNC_ALWAYS);
    add_lane_range(index, lane, '1, low0, high0);
    expect_lane(lane, '1);
    add_idle(gap);
    add_lane_range(index, lane, LEFT_HALF, low1, high1);
    expect_lane(lane, LEFT_HALF);
    add_idle(gap);
  endfunction

  function void build_fold_edges();
    int tile;
    logic [63:0] group;
    logic [63:0] groups [3];
    int fold_low [4];
    int fold_high [4];
    bit joins_layer1 [4];
    int edge_function [12];
    int edge_low [12];
    bit edge_survives [12];
    sink_always_ready = 1;
    fresh_tile = generate_below(FOOTPRINTS);
    stated_results = 0;
    start_bin(16'hffff);

    // new samples in layer 0 only, in layer 1 only, in both
    groups = '{UPPER_HALF & ~LEFT_HALF, UPPER_HALF & LEFT_HALF, UPPER_HALF};

    // Layers [1000, 1100] and [8000, 8100] and a new group between them. w0n - w1n is 0 (the tie goes
    // to w0n), 1 with w1n even, -1, and 1 with w1n odd. A LESS footprint at 6000 then passes exactly
    // the samples of layer 1.
    fold_low = '{16'h4800, 16'h4800, 16'h4800, 16'h4801};
    fold_high = '{16'h4900, 16'h4901, 16'h48ff, 16'h4900};
    joins_layer1 = '{0, 1, 0, 1};
    for (int lane = 0; lane < TILE_LANES; lane++)
      for (int gap = 0; gap <= 9; gap += 9)
        for (int k = 0; k < 4; k++)
          for (int way = 0; way < 3; way++) begin
            tile = next_tile();
            group = groups[way];
            add_two_layers(tile, lane, 16'h1000, 16'h1100, 16'h8000, 16'h8100, gap);
            add_lane_range(tile, lane, group, fold_low[k], fold_high[k]);
            expect_lane(lane, group);
            add_idle(gap);
            add_function(FUNC_LESS);
            add_lane_range(tile, lane, '1, 16'h6000, 16'h6001);
            expect_lane(lane, joins_layer1[k] ? (LEFT_HALF | group) : (LEFT_HALF & ~group));
          end

    // Layers [1000, 1100] and [1200, 1300] and a group below both: w01 ties with w0n and wins
    for (int lane = 0; lane < TILE_LANES; lane++)
      for (int gap = 0; gap <= 9; gap += 9)
        for (int way = 0; way < 3; way++) begin
          tile = next_tile();
          group = groups[way];
          add_two_layers(tile, lane, 16'h1000, 16'h1100, 16'h1200, 16'h1300, gap);
          add_lane_range(tile, lane, group, 16'h0e00, 16'h0f00);
          expect_lane(lane, group);
          add_idle(gap);
          add_function(FUNC_LESS);
          add_lane_range(tile, lane, '1, 16'h1180, 16'h1181);
          expect_lane(lane, ~group);
        end

    // GREATER above layer 1 and inside layer 0: where layer 1 and the group fold, their high is
    // layer 0's 8000, and a LESS footprint at 9000 is culled everywhere
    for (int lane = 0; lane < TILE_LANES; lane++)
      for (int gap = 0; gap <= 9; gap += 9)
        for (int way = 0; way < 3; way++) begin
          tile = next_tile();
          group = groups[way];
          add_two_layers(tile, lane, 16'h1000, 16'h8000, 16'h3000, 16'h3800, gap);
          add_function(FUNC_GREATER);
          add_lane_range(tile, lane, group, 16'h3f00, 16'h4000);
          expect_lane(lane, group);
          add_idle(gap);
          add_function(FUNC_LESS);
          add_lane_range(tile, lane, '1, 16'h9000, 16'h9001);
          expect_lane(lane, '0);
        end

    // Equal endpoints against layer 0 [5000, 6000], each footprint repeated right behind
    edge_function = '{FUNC_LESS, FUNC_LESS, FUNC_LEQUAL, FUNC_LEQUAL, FUNC_GREATER, FUNC_GREATER, FUNC_GEQUAL,
                      FUNC_GEQUAL, FUNC_EQUAL, FUNC_EQUAL, FUNC_EQUAL, FUNC_EQUAL};
    edge_low = '{16'h6000, 16'h5fff, 16'h6000, 16'h6001, 16'h4fff, 16'h5000, 16'h4fff, 16'h4ffe, 16'h6001, 16'h6000,
                 16'h4fff, 16'h4ffe};
    edge_survives = '{0, 1, 1, 0, 0, 1, 1, 0, 0, 1, 1, 0};
    for (int lane = 0; lane < TILE_LANES; lane++)
      for (int gap = 0; gap <= 9; gap += 9)
        for (int k = 0; k < 12; k++) begin
          tile = next_tile();
          add_function(FUNC_ALWAYS);
          add_lane_range(tile, lane, '1, 16'h5000, 16'h6000);
          expect_lane(lane, '1);
          add_idle(gap);
          add_function(edge_function[k]);
          for (int repeat_count = 0; repeat_count < 2; repeat_count++) begin
            add_lane_range(tile, lane, '1, edge_low[k], edge_low[k] + 1);
            expect_lane(lane, {64{edge_survives[k]}});
          end
        end

    $display("fold_edges: %0d footprints, %0d stated results", built_footprints, stated_results);
  endfunction

  // Three groups on ranges drawn from a grid of a few codes, so that the fold widths often tie or differ by
  // one or two, under every function that merges. Probes with writes off then show where each sample
  // went, and the reference model judges every result.
  function int near_code(int base);
    return base + 8 * generate_below(6) + generate_below(4);
  endfunction

  function void build_fold_random();
    int tile;
    int lane;
    int base;
    int low [3];
    int high [3];
    int functions [6];
    logic [63:0] groups [3];
    sink_always_ready = 1;
    fresh_tile = generate_below(FOOTPRINTS);
    stated_results = 0;
    start_bin(16'hffff);
    groups = '{UPPER_HALF & ~LEFT_HALF, UPPER_HALF & LEFT_HALF, UPPER_HALF};
    functions = '{FUNC_LESS, FUNC_LEQUAL, FUNC_GREATER, FUNC_GEQUAL, FUNC_NOTEQUAL, FUNC_ALWAYS};
    for (int round = 0; round < 360; round++) begin
      tile = next_tile();
      lane = round % TILE_LANES;
      base = 16'h1000 + 16'h1000 * generate_below(13);
      for (int k = 0; k < 3; k++) begin
        low[k] = near_code(base);
        high[k] = low[k] + 1 + 8 * generate_below(5) + generate_below(4);
      end
      add_two_layers(tile, lane, low[0], high[0], low[1], high[1], 0);
      add_function(functions[round % 6]);
      add_lane_range(tile, lane, groups[generate_below(3)], low[2], high[2]);
      for (int k = 0; k < 3; k++) begin
        add_depth_state(FUNC_LESS, 1);
        add_lane_range(tile, lane, '1, low[k], low[k] + 1);
        add_depth_state(FUNC_GREATER, 1);
        add_lane_range(tile, lane, '1, high[k] - 1, high[k]);
      end
      add_depth_state(FUNC_LESS, 0);
    end
    $display("fold_random: %0d footprints, %0d stated results", built_footprints, stated_results);
  endfunction

  // guard band
  localparam int GUARD_FIRST = 32 * BIN_ROWS;
  localparam int ALIASED_TILES = 256;

  int fresh_low_tile;

  // Walks the 256 tiles of rows 0 to 7, which the guard band aliases, before it repeats one
  function int next_low_tile();
    fresh_low_tile = (fresh_low_tile + 97) % ALIASED_TILES;
    return fresh_low_tile;
  endfunction

  // The guard footprint of row 24 + y at the column of tile (x, y), y below 8. Its index wraps onto
  // the same bank and entry as the tile.
  function int guard_of(int tile);
    return GUARD_FIRST + tile % ALIASED_TILES;
  endfunction

  // A tile of rows 8 to 23, on the bank of tile or on one of the other two in turn
  function int filler_tile(int tile, int k, bit same_bank);
    int index;
    int bank;
    bank = same_bank ? tile % 3 : (tile + 1 + k % 2) % 3;
    index = ALIASED_TILES + (61 * k + 7 * tile) % (FOOTPRINTS - ALIASED_TILES);
    while (index % 3 != bank)
      index = (index == FOOTPRINTS - 1) ? ALIASED_TILES : index + 1;
    return index;
  endfunction

  // Argument order is left to the simulator, so these draw into locals first and send the same packets
  // under every simulator.
  function void add_drawn_level_footprint(int index);
    int level;
    logic [255:0] coverage;
    level = random_level();
    coverage = random_cover();
    add_level_footprint(index, level, coverage);
  endfunction

  function void add_drawn_plane_footprint(int index);
    logic [255:0] coverage;
    logic [31:0] z0;
    logic [31:0] dzdx;
    coverage = random_bits256();
    z0 = 32'(generate_random());
    dzdx = 32'(generate_below(65536) - 32768);
    add_footprint(index, coverage, z0, dzdx, 32'(generate_below(65536) - 32768));
  endfunction

  function void add_drawn_depth_state(int off_one_in);
    int func;
    func = generate_below(8);
    add_depth_state(func, generate_below(off_one_in) == 0);
  endfunction

  // Packets between two footprints of one column: idle cycles, DEPTH_FUNC packets that repeat the state,
  // footprints on the other banks or footprints on the same bank
  function void add_guard_gap(int tile, int kind, int count);
    for (int k = 0; k < count; k++)
      case (kind)
        0: add_idle(1);
        1: add_depth_state(stimulus_function, stimulus_writes_off);
        2: add_drawn_level_footprint(filler_tile(tile, k, 0));
        default: add_drawn_level_footprint(filler_tile(tile, k, 1));
      endcase
  endfunction

  function void add_guard_flat(int tile, real value);
    add_footprint(guard_of(tile), '1, depth(value), 0, 0);
    expect_all(1);
  endfunction

  // A guard footprint and footprints of the tile it aliases, gap packets apart, in four orders. Where the
  // guard footprint took part in the cull, it would be culled or it would move the tile's record.
  function void add_alias_orders(int first_kind, int last_kind);
    int tile;
    for (int distance = 1; distance <= 8; distance++)
      for (int kind = first_kind; kind <= last_kind; kind++)
        for (int order = 0; order < 4; order++) begin
          tile = next_low_tile();
          add_depth_state(FUNC_LESS, 0);
          case (order)
            0: begin
              add_flat(tile, 0.3, 1);
              add_guard_gap(tile, kind, distance - 1);
              add_guard_flat(tile, 0.9);
              add_guard_gap(tile, kind, distance - 1);
              add_flat(tile, 0.25, 1);
              add_flat(tile, 0.27, 0);
            end
            1: begin
              add_guard_flat(tile, 0.3);
              add_guard_gap(tile, kind, distance - 1);
              add_flat(tile, 0.5, 1);
              add_guard_gap(tile, kind, distance - 1);
              add_flat(tile, 0.55, 0);
              add_flat(tile, 0.45, 1);
            end
            2: begin
              add_flat(tile, 0.5, 1);
              add_guard_gap(tile, kind, distance - 1);
              add_guard_flat(tile, 0.3);
              add_guard_gap(tile, kind, distance - 1);
              add_flat(tile, 0.4, 1);
              add_flat(tile, 0.45, 0);
            end
            default: begin
              add_guard_flat(tile, 0.3);
              add_guard_gap(tile, kind, distance - 1);
              add_guard_flat(tile, 0.9);
              add_guard_gap(tile, kind, distance - 1);
              add_flat(tile, 0.95, 1);
              add_flat(tile, 0.97, 0);
            end
          endcase
        end
  endfunction

  // Flat probes with depth writes off around a record or clear depth at value: LESS passes below it and
  // GREATER above it
  function void add_probes(int tile, real value);
    add_depth_state(FUNC_LESS, 1);
    add_flat(tile, value - 0.05, 1);
    add_flat(tile, value + 0.05, 0);
    add_depth_state(FUNC_GREATER, 1);
    add_flat(tile, value - 0.05, 0);
    add_flat(tile, value + 0.05, 1);
  endfunction

  function void build_guard();
    int tiles[$];
    int columns [8];
    real guard_depth [8];
    int tile;
    sink_always_ready = 1;
    ready_must_hold = 1;
    latency_exact = 1;
    fresh_low_tile = generate_below(ALIASED_TILES);
    stated_results = 0;

    // Every function with writes on and off. Even rows alias a tile with a record at 0.3, odd rows a clear
    // tile whose bank still holds a record of the bin before. An in-bin footprint follows each guard
    // footprint and must see the configured state.
    columns = '{0, 1, 2, 31, 5, 16, 30, 17};
    guard_depth = '{0.6, 0.9, 0.9, 0.9, 0.1, 0.2, 0.1, 0.2};
    for (int func = 0; func < 8; func++)
      for (int writes_off = 0; writes_off < 2; writes_off++) begin
        tiles.delete();
        for (int row = 0; row < 8; row++)
          tiles.push_back(32 * row + columns[(row + func + 3 * writes_off) % 8]);
        start_bin(16'hffff);
        add_depth_state(FUNC_LESS, 0);
        foreach (tiles[k])
          if (k % 2 == 1)
            add_flat(tiles[k], 0.1, 1);
        add_idle(20);
        start_bin(16'h8000);
        foreach (tiles[k])
          if (k % 2 == 0)
            add_flat(tiles[k], 0.3, 1);
        add_depth_state(func, writes_off);
        foreach (tiles[k]) begin
          add_guard_flat(tiles[k], guard_depth[func]);
          add_flat(tiles[k] + ALIASED_TILES, guard_depth[func], func == FUNC_NOTEQUAL || func == FUNC_ALWAYS);
        end
        foreach (tiles[k])
          add_probes(tiles[k], k % 2 == 0 ? 0.3 : 0.5);
        add_depth_state(FUNC_LESS, 1);
        foreach (tiles[k])
          add_footprint(tiles[k] + ALIASED_TILES, '1, depth(0.45), 0, 0);
      end

    // first packet after a BIN_START, with the aliased tile written 0 to 3 idle cycles before it
    for (int gap = 0; gap < 4; gap++)
      for (int repeat_count = 0; repeat_count < 2; repeat_count++) begin
        tile = next_low_tile();
        start_bin(16'hffff);
        add_depth_state(FUNC_LESS, 0);
        add_flat(tile, 0.3, 1);
        add_idle(gap);
        start_bin(16'h8000);
        add_guard_flat(tile, 0.9);
        if (repeat_count == 0) begin
          add_flat(tile, 0.4, 1);
          add_flat(tile, 0.45, 0);
        end
        else
          add_probes(tile, 0.5);
      end

    // first packet after a raster reset, with writes off set before it and with results still in flight
    for (int variant = 0; variant < 3; variant++) begin
      tile = next_low_tile();
      start_bin(16'hffff);
      add_depth_state(FUNC_LESS, 0);
      add_flat(tile, 0.3, 1);
      add_depth_state(FUNC_GREATER, variant == 1);
      if (variant != 2)
        add_item(OP_DRAIN, 0);
      else
        add_near_tiles(tile);
      // ras_valid stays low across F1 and F2, so the guard footprint waits for the first transfer after
      // the reset
      add_item(OP_RASTER_RESET, 0);
      add_idle(3);
      stimulus_function = FUNC_LESS;
      stimulus_writes_off = 0;
      add_footprint(guard_of(tile), '1, 32'(ONE), 0, 0);
      expect_all(1);
      add_flat(tile, 0.5, 1);
      add_flat(tile, 0.55, 0);
      add_item(OP_DRAIN, 0);
    end

    // one column in turn, 1 to 8 cycles apart, with idle cycles or DEPTH_FUNC packets between
    start_bin(16'hffff);
    add_alias_orders(0, 1);

    // raster order over the bin and its guard band, twice
    start_bin(16'hffff);
    add_depth_state(FUNC_LESS, 0);
    for (int pass = 0; pass < 2; pass++)
      for (int index = 0; index < GUARD_FIRST + ALIASED_TILES; index++)
        add_footprint(index, '1, depth(pass == 0 ? 0.3 : 0.6), slope(0.1 / 512.0), slope(0.1 / 384.0));

    // rows y and 24 + y of columns 0 and 31 back to back, in both orders
    start_bin(16'hffff);
    for (int column = 0; column < 32; column += 31)
      for (int k = 0; k < 16; k++) begin
        tile = 32 * (k % 8) + column;
        add_footprint(k < 8 ? tile : guard_of(tile), '1, depth(0.2 + 0.05 * (k % 3)), 0, 0);
        add_footprint(k < 8 ? guard_of(tile) : tile, '1, depth(0.25), 0, 0);
      end

    $display("guard: %0d footprints, %0d stated results", built_footprints, stated_results);
  endfunction

  // The write-buffer path: footprints on the aliased bank keep the tile's record in the buffer, also across
  // a BIN_START, and a small pool with its guard rows takes random planes and coverage
  function void build_guard_banks();
    int tile;
    int pool[$];
    sink_always_ready = 1;
    fresh_low_tile = generate_below(ALIASED_TILES);
    stated_results = 0;

    start_bin(16'hffff);
    add_alias_orders(2, 3);

    for (int ahead = 0; ahead < 6; ahead++)
      for (int behind = 0; behind < 3; behind++) begin
        tile = next_low_tile();
        start_bin(16'hffff);
        add_depth_state(FUNC_LESS, 0);
        add_idle(16);
        add_guard_gap(tile, 3, ahead);
        add_flat(tile, 0.2, 1);
        add_guard_gap(tile, 3, behind);
        start_bin(16'h8000);
        add_guard_flat(tile, 0.9);
        add_guard_gap(tile, 3, 4);
        add_idle(20);
        add_probes(tile, 0.5);
      end

    for (int round = 0; round < 6; round++) begin
      pool.delete();
      for (int k = 0; k < 3; k++)
        pool.push_back(generate_below(ALIASED_TILES));
      if (round % 2 == 0)
        start_bin(generate_below(2) == 0 ? 16'hffff : 16'h8000);
      if (round == 3)
        add_item(OP_SINK, SINK_BURSTS);
      for (int k = 0; k < 60; k++) begin
        tile = pool[generate_below(pool.size())];
        if (generate_below(6) == 0)
          add_drawn_depth_state(3);
        add_drawn_level_footprint(generate_below(2) == 0 ? guard_of(tile) : tile);
        if (generate_below(4) == 0)
          add_idle(generate_below(5));
      end
    end
    $display("guard_banks: %0d footprints, %0d stated results", built_footprints, stated_results);
  endfunction

  // One packet of the random test, or about one time in nine a guard footprint, mostly on a pool tile's
  // column and row
  function void add_guard_mixed_packet(int pool[$], bit writes_off_mix);
    int tile;
    if (generate_below(9) == 0) begin
      tile = (pool.size() > 0 && generate_below(4) != 0) ? pool[generate_below(pool.size())] : generate_below(FOOTPRINTS);
      if (generate_below(10) == 0)
        add_drawn_plane_footprint(guard_of(tile));
      else
        add_drawn_level_footprint(guard_of(tile));
    end
    else if (writes_off_mix)
      add_mixed_packet(pool);
    else
      add_random_packet(pool);
  endfunction

  function void build_random_guard();
    int pool[$];
    int tile;
    gap_percent = 30;
    gap_max = 4;
    add_item(OP_SINK, SINK_RANDOM);
    for (int phase = 0; phase < 8; phase++) begin
      pool.delete();
      if (phase % 2 == 0)
        for (int k = 0; k < 2 + phase; k++)
          pool.push_back(generate_below(ALIASED_TILES));
      if (phase == 3)
        add_item(OP_SINK, SINK_BURSTS);
      if (phase == 5) begin
        add_item(OP_SINK, SINK_RANDOM);
        tile = generate_below(ALIASED_TILES);
        add_near_tiles(tile);
        add_item(OP_RASTER_RESET, 0);
        add_idle(3);
        stimulus_function = FUNC_LESS;
        stimulus_writes_off = 0;
        add_level_footprint(guard_of(tile), random_level(), '1);
        add_level_footprint(tile, random_level(), '1);
      end
      for (int k = 0; k < 300; k++)
        add_guard_mixed_packet(pool, phase >= 4);
    end
  endfunction

  // rate and packet spacing
  // Coverage of the upper tile row (half 0), the lower one (half 1), one tile column (one lane at two
  // lanes), or all four tiles
  function logic [255:0] half_cover(int pattern);
    logic [255:0] coverage;
    logic [255:0] drawn;
    drawn = random_cover();
    coverage = '0;
    for (int tile = 0; tile < TILE_LANES; tile++)
      if ((pattern == 0 && tile < 2) || (pattern == 1 && tile >= 2) || (pattern == 2 && tile % 2 == 1) || pattern == 3)
        coverage[64*tile +: 64] = drawn[64*tile +: 64] == 64'd0 ? '1 : drawn[64*tile +: 64];
    return coverage;
  endfunction

  function void add_between(int kind);
    case (kind)
      1: add_function(generate_below(8));
      2: add_clear(generate_below(65536));
      3: add_bin_start();
      4: begin
        add_function(generate_below(8));
        add_bin_start();
      end
      5: begin
        add_bin_start();
        add_bin_start();
        add_clear(16'hffff);
      end
      6: add_depth_state(generate_below(8), generate_below(2) == 1);
      default: ;
    endcase
  endfunction

  function void build_rate();
    int tile;
    logic [255:0] coverage;
    sink_always_ready = 1;
    ready_must_hold = 1;
    latency_exact = 1;
    start_bin(16'hffff);
    add_function(FUNC_LESS);

    // one tile, with nothing, each packet kind or two of them between its footprints
    for (int kind = 0; kind < 7; kind++)
      for (int repeat_count = 0; repeat_count < 4; repeat_count++) begin
        tile = generate_below(FOOTPRINTS);
        add_level_footprint(tile, random_level(), '1);
        add_between(kind);
        add_level_footprint(tile, random_level(), random_cover());
        add_between(kind);
        add_level_footprint(tile, random_level(), '1);
        add_depth_state(FUNC_LESS, 0);
      end

    // one tile back to back in the upper half, the lower half, one column and all four tiles
    for (int pattern = 0; pattern < 4; pattern++)
      for (int repeat_count = 0; repeat_count < 3; repeat_count++) begin
        tile = generate_below(FOOTPRINTS);
        for (int k = 0; k < 8; k++) begin
          coverage = half_cover(pattern);
          add_level_footprint(tile, random_level(), coverage);
        end
      end

    // raster-order rows with a packet between every few footprints, and guard rows between
    for (int row = 0; row < 6; row++) begin
      start_bin(row % 2 == 0 ? 16'hffff : 16'h8000);
      add_depth_state(FUNC_LESS, row == 3);
      for (int column = 0; column < 32; column++) begin
        add_level_footprint(32 * (3 * row + 1) + column, random_level(), '1);
        if (column % 5 == 4)
          add_between(1 + generate_below(6));
        if (column % 7 == 6)
          add_drawn_level_footprint(guard_of(32 * (row % 8) + column));
      end
    end
    add_depth_state(FUNC_LESS, 0);
    $display("rate: %0d footprints", built_footprints);
  endfunction

  // Footprints on distinct tiles behind a stopped sink: exactly OUTPUT_SLOTS are taken
  function void build_output_slots();
    int base;
    sink_always_ready = 1;
    for (int round = 0; round < 4; round++) begin
      base = generate_below(FOOTPRINTS - 3 * (OUTPUT_SLOTS + 4));
      add_item(OP_DRAIN, 0);
      add_item(OP_SINK, SINK_HELD);
      if (round == 2)
        add_function(FUNC_GREATER);
      for (int k = 0; k < OUTPUT_SLOTS + 4; k++)
        add_level_footprint(round == 1 ? base + 3 * k : (round == 3 ? base : base + k), random_level(), random_cover());
      add_function(FUNC_LESS);
    end
    add_item(OP_DRAIN, 0);
  endfunction

  // Records on one bank of one lane: tile 2h + l of footprints i = k mod 3 at two lanes (bank 2k + h),
  // tile l of i = k mod 3 at four. A DEPTH_FUNC after every second footprint moves a two-lane stream off
  // its two-cycle grid, so that writes meet reads of their bank.
  function void build_one_bank();
    int tile;
    int residue;
    int indices[$];
    logic [255:0] coverage;
    sink_always_ready = 1;
    for (int lane = 0; lane < LANES; lane++)
      for (int bank = 0; bank < BANKS; bank++) begin
        tile = (LANES == 2) ? 2 * (bank % 2) + lane : lane;
        residue = (LANES == 2) ? bank / 2 : bank;
        indices.delete();
        for (int k = 0; k < 6; k++)
          indices.push_back(residue + 3 * generate_below(FOOTPRINTS / 3));
        start_bin(generate_below(2) == 0 ? 16'hffff : 16'h8000);
        add_function(generate_below(2) == 0 ? FUNC_LESS : FUNC_GREATER);
        for (int k = 0; k < 24; k++) begin
          coverage = '0;
          coverage[64*tile +: 64] = (k % 3 == 2) ? 64'h55aa55aa55aa55aa : '1;
          add_level_footprint(indices[k < 12 ? k % 6 : 5 - k % 6], random_level(), coverage);
          if (k % 2 == 1 && k < 16)
            add_function(stimulus_function);
        end
        for (int k = 0; k < 30; k++) begin
          coverage = '0;
          coverage[64*tile +: 64] = '1;
          add_level_footprint((residue + 3 * (k + 10 * lane)) % FOOTPRINTS, random_level(), coverage);
        end
      end

    // One tile twice, two cycles apart at two lanes, and a footprint on its banks five cycles after the
    // first. The first write waits a cycle for its bank, and the second overwrites the entry in the cycle
    // of that bank write, so only a buffer that keeps the overwrite culls the probe at 0.4.
    start_bin(16'hffff);
    add_function(FUNC_LESS);
    for (int round = 0; round < 12; round++) begin
      tile = generate_below(FOOTPRINTS);
      coverage = half_cover(round % 4);
      add_footprint(tile, '1, depth(0.5), 0, 0);
      add_footprint(tile, coverage, depth(0.3), 0, 0);
      add_function(FUNC_LESS);
      add_footprint((tile + 3 * (1 + generate_below(100))) % FOOTPRINTS, '1, depth(0.9), 0, 0);
      add_idle(12);
      add_footprint(tile, '1, depth(0.4), 0, 0);
      add_footprint(tile, '1, depth(0.2), 0, 0);
    end
  endfunction

  // A raster reset whose synchronized reset acts in each cycle of one footprint's life, from its two
  // D cycles to the join of its halves and its result, then both resets together from random points
  function void build_reset_points();
    int tile;
    sink_always_ready = 1;
    for (int offset = -2; offset <= 7; offset++) begin
      tile = generate_below(FOOTPRINTS);
      add_function(FUNC_GREATER);
      add_clear(16'h0000);
      add_bin_start();
      add_depth_state(FUNC_GREATER, offset % 2 == 0);
      add_traffic(12, 3);
      add_near_tiles(tile);
      if (offset < 0) begin
        // the footprint transfers at F1 or F2, so the reset acts at the end of its first or second D cycle
        add_idle(3);
        add_item(OP_RASTER_RESET, 0);
        if (offset == -2)
          add_clear(16'h1234);
        add_level_footprint(tile, 2, '1);
      end
      else begin
        add_level_footprint(tile, 2, '1);
        add_idle(offset);
        add_item(OP_RASTER_RESET, 0);
      end
      stimulus_function = FUNC_LESS;
      stimulus_writes_off = 0;
      add_after_reset(tile);
      add_traffic(20, 2);
    end

    for (int round = 0; round < 6; round++) begin
      tile = generate_below(FOOTPRINTS);
      add_traffic(30 + generate_below(40), 4);
      add_near_tiles(tile);
      if (round % 2 == 0) begin
        add_item(OP_FABRIC_RESET, 0);
        add_idle(generate_below(6));
        add_item(OP_RASTER_RESET, 0);
      end
      else begin
        add_item(OP_RASTER_RESET, 0);
        add_idle(generate_below(6));
        add_item(OP_FABRIC_RESET, 0);
      end
      stimulus_function = FUNC_LESS;
      stimulus_writes_off = 0;
      add_after_reset(tile);
    end
    add_traffic(100, 3);
  endfunction

  // Case files: packets and expected results from the model's generator
  logic [383:0] case_packets [0:CASE_LINES-1];
  logic [287:0] case_results [0:CASE_LINES-1];
  logic [63:0] case_accepts [0:CASE_LINES-1];

  task automatic load_case(string name);
    string packet_file;
    string result_file;
    string accept_file;
    int base;
    int accept_count;
    int packet_count;
    int footprint_count;
    int result_count;
    item_t item;
    packet_file = {name, "_packets.hex"};
    result_file = {name, "_results.hex"};
    accept_file = {name, "_accepts.hex"};

    // The cycles depend on the lane count, so the two-lane bench reads them from a folder of their own.
    if (accepts_folder.len() > 0) begin
      base = 0;
      for (int k = 0; k < name.len(); k++)
        if (name[k] == "/")
          base = k + 1;
      accept_file = {accepts_folder, "/", name.substr(base, name.len() - 1), "_accepts.hex"};
    end
    else if (LANES != 4)
      fail($sformatf("case %s: the %0d-lane bench needs +accepts=FOLDER", name, LANES));
    for (int k = 0; k < CASE_LINES; k++) begin
      case_packets[k] = '0;
      case_results[k] = '0;
      case_accepts[k] = '0;
    end
    $readmemh(packet_file, case_packets);
    $readmemh(result_file, case_results);
    $readmemh(accept_file, case_accepts);

    packet_count = -1;
    for (int k = 0; k < CASE_LINES; k++)
      if (packet_count < 0 && case_packets[k][383] === 1'b1)
        packet_count = k;
    result_count = -1;
    for (int k = 0; k < CASE_LINES; k++)
      if (result_count < 0 && case_results[k][287] === 1'b1)
        result_count = k;
    if (packet_count < 0)
      fail($sformatf("case %s: %s missing or without its end marker", name, packet_file));
    if (result_count < 0)
      fail($sformatf("case %s: %s missing or without its end marker", name, result_file));
    accept_count = -1;
    for (int k = 0; k < CASE_LINES; k++)
      if (accept_count < 0 && case_accepts[k][63] === 1'b1)
        accept_count = k;
    if (accept_count < 0)
      fail($sformatf("case %s: %s missing or without its end marker", name, accept_file));
    if (accept_count != packet_count)
      fail($sformatf("case %s: %0d packets but %0d acceptance cycles", name, packet_count, accept_count));
    if (case_accepts[accept_count][31:16] == 16'd0)
      fail($sformatf("case %s: sink pattern without a ready cycle", name));

    // The source offers every packet at once and the sink follows the file's pattern
    add_item(OP_TIMED, int'(case_accepts[accept_count][31:0]));

    footprint_count = 0;
    for (int k = 0; k < packet_count; k++) begin
      if ($isunknown(case_packets[k]) || $isunknown(case_accepts[k]))
        fail($sformatf("case %s: unreadable packet or acceptance line %0d", name, k));
      item.op = OP_PACKET;
      item.count = 0;
      item.packet = case_packets[k][375:0];
      item.has_expect = 0;
      item.stated = 0;
      item.expect_word = '0;
      item.accept_offset = longint'(case_accepts[k][31:0]);
      if (item.packet.kind == KIND_FOOTPRINT) begin
        if (footprint_count >= result_count)
          fail($sformatf("case %s: fewer expected results than footprints", name));
        item.has_expect = 1;
        item.expect_word = case_results[footprint_count];
        footprint_count++;
      end
      stimulus.push_back(item);
    end
    if (footprint_count != result_count)
      fail($sformatf("case %s: %0d footprints but %0d expected results", name, footprint_count, result_count));
    $display("case %s: %0d packets, %0d footprints", name, packet_count, footprint_count);
  endtask

  task automatic build_cases();
    string name;
    int start;
    sink_always_ready = 1;
    if (case_list.len() == 0)
      fail("cases run without +case=NAME");
    start = 0;
    for (int k = 0; k <= case_list.len(); k++)
      if (k == case_list.len() || case_list[k] == ",") begin
        name = case_list.substr(start, k - 1);
        start = k + 1;
        if (name.len() > 0) begin
          add_item(OP_DRAIN, 0);
          add_item(OP_RASTER_RESET, 0);
          add_item(OP_DRAIN, 0);
          load_case(name);
        end
      end
  endtask

  task automatic build_test(string name);
    case (name)
      "workload": build_workload();
      "same_tile": build_same_tile();
      "bin_start": build_bin_start();
      "depth_func": build_depth_func();
      "stride3": build_stride3();
      "rectangles": build_rectangles();
      "random": build_random();
      "raster_reset": build_raster_reset();
      "fabric_reset": build_fabric_reset();
      "both_resets": build_both_resets();
      "writes_off": build_writes_off();
      "random_writes_off": build_random_writes_off();
      "fold_edges": build_fold_edges();
      "fold_random": build_fold_random();
      "guard": build_guard();
      "guard_banks": build_guard_banks();
      "random_guard": build_random_guard();
      "rate": build_rate();
      "output_slots": build_output_slots();
      "one_bank": build_one_bank();
      "reset_points": build_reset_points();
      "cases": build_cases();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // cycle counts
  longint cycle;

  // raster reset sequence
  longint raster_fall;
  int raster_length;
  longint raster_rise;
  bit raster_resetting;

  function void start_raster_reset();
    rst_n = 0;
    raster_fall = cycle;
    raster_length = 4;
    raster_resetting = 1;
  endfunction

  // The bench moves rst_n half a cycle away from the edges, so the synchronizer takes exactly two
  // edges: ras_ready and res_valid are low after F2 and ras_ready is high after R3.
  function bit raster_reset_quiet();
    return cycle >= raster_fall + 2 && (raster_resetting || cycle <= raster_rise + 2);
  endfunction

  function bit raster_reset_span();
    return raster_resetting || cycle <= raster_rise + 4;
  endfunction

  // fabric reset sequence
  bit fabric_request;
  int fabric_phase;
  longint fabric_fall;
  int fabric_length;
  longint fabric_rise;
  longint fabric_cycle;
  bit fabric_check;
  bit history_valid [0:1];
  logic [551:0] history_data [0:1];
  longint beats_delivered;
  longint beats_dropped;
  longint fabric_resets_done;

  always @(posedge clk)
    cycle = cycle + 1;

  always @(posedge fab_clk)
    fabric_cycle = fabric_cycle + 1;

  // raster side: outputs are sampled and inputs driven at the falling edge
  logic prev_hold;
  logic [11:0] prev_tag;
  logic [4:0] prev_x;
  logic [4:0] prev_y;
  logic [255:0] prev_cover;
  int burst_left;
  bit burst_ready;

  // ras_ready rules
  bit ready_rule_armed;
  bit ready_before;
  bit footprint_before;
  int held_left;
  int slots_filled;

  // acceptance cycles of case files
  int timed_ready;
  int timed_stall;
  longint timed_origin;

  function void check_accept_cycle();
    if (current.accept_offset < 0)
      return;
    if (timed_origin < 0)
      timed_origin = cycle - current.accept_offset;
    if (cycle - timed_origin != current.accept_offset)
      fail($sformatf("cycle %0d: packet %0d (kind %0d, tag %0h) transferred in case cycle %0d, expected %0d", cycle,
                     packets_accepted - 1, current.packet.kind, current.packet.tag, cycle - timed_origin,
                     current.accept_offset));
  endfunction

  task automatic raster_step();
    result_t result;
    logic [255:0] coverage;
    logic [255:0] expect_cover;
    bit ras_fire;
    bit res_fire;
    int latency;

    // reset release
    if (raster_resetting && cycle >= raster_fall + raster_length) begin
      rst_n = 1;
      raster_rise = cycle;
      raster_resetting = 0;
      footprints_lost += expected.size();
      expected.delete();
      head_seen = 0;
      model_reset();
      bin_open = 0;
      prev_hold = 0;
    end

    // reset checks
    if (cycle >= 3 && (ras_ready === 1'bx || ras_ready === 1'bz || res_valid === 1'bx || res_valid === 1'bz))
      fail($sformatf("cycle %0d: ras_ready or res_valid unknown", cycle));
    if (raster_reset_quiet() && (ras_ready !== 1'b0 || res_valid !== 1'b0))
      fail($sformatf("cycle %0d: ras_ready %b res_valid %b during the raster reset (reset fell at %0d)",
                     cycle, ras_ready, res_valid, raster_fall));
    if (!raster_resetting && cycle == raster_rise + 3 && ras_ready !== 1'b1)
      fail($sformatf("cycle %0d: ras_ready not high for a transfer at R4 after the raster reset", cycle));

    // ras_ready falls only after a FOOTPRINT transfer, and at two lanes always after one
    if (ready_rule_armed && !raster_reset_span()) begin
      if (ready_before && !footprint_before && ras_ready !== 1'b1)
        fail($sformatf("cycle %0d: ras_ready fell after a cycle without a FOOTPRINT transfer", cycle));
      if (LANES == 2 && footprint_before && ras_ready !== 1'b0)
        fail($sformatf("cycle %0d: ras_ready high in the cycle after a FOOTPRINT transfer", cycle));
    end
    if (expected.size() > OUTPUT_SLOTS)
      fail($sformatf("cycle %0d: %0d footprints accepted without their results, above %0d", cycle, expected.size(),
                     OUTPUT_SLOTS));

    // output stability
    if (prev_hold && !raster_reset_span()) begin
      if (res_valid !== 1'b1)
        fail($sformatf("cycle %0d: res_valid fell before the transfer", cycle));
      if (res_tag !== prev_tag || res_x !== prev_x || res_y !== prev_y || res_cover !== prev_cover)
        fail($sformatf("cycle %0d: res_* changed while res_valid and not res_ready", cycle));
    end

    // latency
    if (res_valid === 1'b1 && expected.size() > 0 && !head_seen && !raster_reset_span()) begin
      head_seen = 1;
      latency = int'(cycle - expected[0].accept_cycle);
      // A run of several tests reports only what its always-ready tests measured.
      if (sink_always_ready && latency > latency_max)
        latency_max = latency;
      if (sink_always_ready && latency > LATENCY_LIMIT)
        fail($sformatf("cycle %0d: tag %0h latency %0d cycles", cycle, expected[0].tag, latency));
      if (latency_exact && sink_always_ready && latency != LATENCY_CYCLES)
        fail($sformatf("cycle %0d: tag %0h latency %0d cycles, expected exactly %0d", cycle, expected[0].tag, latency,
                       LATENCY_CYCLES));
    end

    // ras_ready in raster-order runs
    if (!raster_reset_span() && ras_ready === 1'b0)
      ready_low_cycles++;
    if (ready_must_hold && cycle > 12 && !raster_reset_span() && ras_ready !== 1'b1 && !(LANES == 2 && footprint_before))
      fail($sformatf("cycle %0d: ras_ready low in raster-order traffic with an always-ready sink", cycle));

    // progress
    if (!raster_reset_span() && (expected.size() > 0 || stimulus.size() > 0 || presenting) &&
        cycle - last_progress > PROGRESS_LIMIT)
      fail($sformatf("cycle %0d: no transfer for %0d cycles", cycle, PROGRESS_LIMIT));

    // sink
    case (sink_mode)
      SINK_ALWAYS: res_ready = 1;
      SINK_RANDOM: res_ready = flow_below(100) < 60;
      SINK_PERIODIC: res_ready = timed_origin < 0 || (cycle - timed_origin) % (timed_ready + timed_stall) < timed_ready;
      SINK_HELD: begin
        // held low until the output slots are all taken, then always ready
        res_ready = 0;
        if (held_left > 0)
          held_left--;
        else begin
          if (expected.size() != OUTPUT_SLOTS || ras_ready !== 1'b0)
            fail($sformatf("cycle %0d: %0d footprints without results and ras_ready %b behind a stopped sink, expected %0d and low",
                           cycle, expected.size(), ras_ready, OUTPUT_SLOTS));
          slots_filled++;
          sink_mode = SINK_ALWAYS;
          res_ready = 1;
        end
      end
      default: begin
        if (burst_left == 0) begin
          burst_ready = !burst_ready;
          burst_left = burst_ready ? 3 + flow_below(25) : 10 + flow_below(70);
        end
        burst_left--;
        res_ready = burst_ready;
      end
    endcase

    // source
    if (!presenting) begin
      if (idle_left > 0)
        idle_left--;
      else
        fetch_next();
    end
    if (presenting) begin
      ras_valid = 1;
      {ras_kind, ras_tag, ras_x, ras_y, ras_cover, ras_z0, ras_dzdx, ras_dzdy} = current.packet;
    end
    else begin
      ras_valid = 0;
      ras_kind = 2'(flow_random());
      ras_tag = 12'(flow_random());
      ras_x = 5'(flow_random());
      ras_y = 5'(flow_random());
      for (int k = 0; k < 4; k++)
        ras_cover[64*k +: 64] = flow_random();
      ras_z0 = 32'(flow_random());
      ras_dzdx = 32'(flow_random());
      ras_dzdy = 32'(flow_random());
    end

    // transfers at the next rising edge
    // Until the power-up reset has passed the synchronizer (two edges), the
    // outputs come from the start state and are not judged.
    ras_fire = ras_valid === 1'b1 && ras_ready === 1'b1;
    res_fire = res_valid === 1'b1 && res_ready === 1'b1 && cycle >= 3;

    if (res_fire) begin
      if (expected.size() == 0)
        fail($sformatf("cycle %0d: result tag %0h x %0d y %0d without a footprint", cycle, res_tag, res_x, res_y));
      result = expected.pop_front();
      // With +mismatches=N the run goes on to show the first N mismatching results.
      if (res_tag !== result.tag || res_x !== result.x || res_y !== result.y || res_cover !== result.coverage) begin
        $display("expected tag %h x %0d y %0d coverage %h", result.tag, result.x, result.y, result.coverage);
        $display("received tag %h x %0d y %0d coverage %h", res_tag, res_x, res_y, res_cover);
        mismatches++;
        if (mismatches >= mismatch_limit)
          fail($sformatf("cycle %0d: result %0d mismatch (tag %0h accepted in cycle %0d)", cycle, results_checked,
                         result.tag, result.accept_cycle));
        $display("cycle %0d: result %0d mismatch (tag %0h accepted in cycle %0d)", cycle, results_checked, result.tag,
                 result.accept_cycle);
      end
      results_checked++;
      head_seen = 0;
      last_progress = cycle;
    end

    if (ras_fire) begin
      packets_accepted++;
      last_progress = cycle;
      presenting = 0;
      check_accept_cycle();
      case (current.packet.kind)
        KIND_FOOTPRINT: begin
          coverage = model_footprint(current.packet);
          if (current.has_expect && current.stated) begin
            if (current.expect_word[255:0] !== coverage) begin
              $display("stated    coverage %h", current.expect_word[255:0]);
              $display("own model coverage %h", coverage);
              fail($sformatf("cycle %0d: footprint %0d (tag %0h x %0d y %0d, writes %s): stated result and reference model disagree",
                             cycle, footprints_accepted, current.packet.tag, current.packet.x, current.packet.y,
                             model_writes_off ? "off" : "on"));
            end
          end
          else if (current.has_expect) begin
            expect_cover = current.expect_word[255:0];
            if (current.expect_word[277:266] !== current.packet.tag || current.expect_word[265:261] !== current.packet.x ||
                current.expect_word[260:256] !== current.packet.y || expect_cover !== coverage) begin
              $display("case file tag %h x %0d y %0d coverage %h", current.expect_word[277:266], current.expect_word[265:261],
                       current.expect_word[260:256], expect_cover);
              $display("own model tag %h x %0d y %0d coverage %h", current.packet.tag, current.packet.x, current.packet.y, coverage);
              fail($sformatf("footprint %0d: case file and reference model disagree", footprints_accepted));
            end
          end
          result.tag = current.packet.tag;
          result.x = current.packet.x;
          result.y = current.packet.y;
          result.coverage = coverage;
          result.accept_cycle = cycle;
          expected.push_back(result);
          footprints_accepted++;
          if (model_writes_off)
            footprints_writes_off++;
          if (int'(current.packet.y) >= BIN_ROWS)
            footprints_guard++;
          if (bin_open) begin
            if (bin_config_pending)
              bin_config_seen = 1;
            if (bin_first < 0)
              bin_first = cycle;
            bin_last = cycle;
            bin_tiles += TILE_LANES;
          end
        end
        KIND_DEPTH_FUNC: begin
          model_function = int'(current.packet.z0[2:0]);
          model_writes_off = current.packet.z0[3];
          bin_config_pending = bin_first >= 0;
        end
        KIND_CLEAR_DEPTH: begin
          model_pending_clear = current.packet.z0[15:0];
          bin_config_pending = bin_first >= 0;
        end
        default: begin
          model_clear = model_pending_clear;
          for (int lane = 0; lane < TILE_LANES; lane++)
            for (int index = 0; index < FOOTPRINTS; index++)
              model_valid[lane][index] = 0;
          close_bin();
          bin_open = 1;
          bin_first = -1;
          bin_tiles = 0;
          bin_config_seen = 0;
          bin_config_pending = 0;
        end
      endcase
    end

    ready_rule_armed = !raster_reset_span();
    ready_before = ras_ready === 1'b1;
    footprint_before = ras_fire && current.packet.kind == KIND_FOOTPRINT;

    prev_hold = res_valid === 1'b1 && res_ready === 1'b0;
    prev_tag = res_tag;
    prev_x = res_x;
    prev_y = res_y;
    prev_cover = res_cover;
  endtask

  task automatic fetch_next();
    item_t item;
    while (!presenting && idle_left == 0 && stimulus.size() > 0) begin
      item = stimulus[0];
      case (item.op)
        OP_PACKET: begin
          if (gap_percent > 0 && !gap_drawn) begin
            gap_drawn = 1;
            if (flow_below(100) < gap_percent) begin
              idle_left = flow_below(gap_max);
              return;
            end
          end
          gap_drawn = 0;
          current = item;
          presenting = 1;
          void'(stimulus.pop_front());
        end
        OP_IDLE: begin
          void'(stimulus.pop_front());
          idle_left = item.count - 1;
          return;
        end
        OP_RASTER_RESET: begin
          if (raster_resetting || raster_reset_span())
            return;
          void'(stimulus.pop_front());
          start_raster_reset();
        end
        OP_FABRIC_RESET: begin
          void'(stimulus.pop_front());
          fabric_request = 1;
        end
        OP_DRAIN: begin
          if (expected.size() > 0 || raster_resetting || raster_reset_span() || fabric_request || fabric_phase != 0)
            return;
          void'(stimulus.pop_front());
        end
        OP_SETTINGS: begin
          void'(stimulus.pop_front());
          apply_settings(item.count);
        end
        OP_TIMED: begin
          void'(stimulus.pop_front());
          timed_ready = item.count >>> 16;
          timed_stall = item.count & 16'hffff;
          timed_origin = -1;
          sink_mode = SINK_PERIODIC;
          if (timed_stall != 0)
            sink_always_ready = 0;
        end
        default: begin
          void'(stimulus.pop_front());
          sink_mode = item.count;
          held_left = SINK_HOLD_CYCLES;
          if (item.count != SINK_ALWAYS)
            sink_always_ready = 0;
        end
      endcase
    end
  endtask

  // fabric side
  task automatic fabric_step();
    bit expect_valid;
    logic [551:0] expect_data;
    bit may_drop;

    expect_valid = history_valid[1];
    expect_data = history_data[1];

    // l2_out against l2_in two cycles before
    if (fabric_check) begin
      may_drop = fabric_fall >= 0 && fabric_cycle >= fabric_fall + 1 && fabric_cycle <= fabric_fall + 2;
      if (l2_out_valid !== 1'b0 && l2_out_valid !== 1'b1)
        fail($sformatf("fabric cycle %0d: l2_out_valid unknown", fabric_cycle));
      if (l2_out_valid === 1'b1) begin
        if (!expect_valid)
          fail($sformatf("fabric cycle %0d: l2_out_valid high without a beat two cycles before", fabric_cycle));
        if (l2_out_data !== expect_data)
          fail($sformatf("fabric cycle %0d: l2_out_data differs from the beat two cycles before", fabric_cycle));
        beats_delivered++;
      end
      else if (expect_valid) begin
        if (!may_drop)
          fail($sformatf("fabric cycle %0d: beat lost on the L2 return", fabric_cycle));
        beats_dropped++;
      end
    end
    else if (fabric_cycle >= 3) begin
      fabric_check = 1;
    end

    // reset sequence
    history_valid[1] = history_valid[0];
    history_data[1] = history_data[0];
    for (int k = 0; k < 8; k++)
      history_data[0][64*k +: 64] = fabric_random();
    history_data[0][551:512] = 40'(fabric_random());
    history_valid[0] = (fabric_random() % 4) != 0;

    case (fabric_phase)
      0: begin
        if (fabric_request) begin
          // a beat at the last edge before the window
          fabric_phase = 1;
          history_valid[0] = 1;
        end
      end
      1: begin
        fab_rst_n = 0;
        fabric_fall = fabric_cycle;
        fabric_length = 4;
        fabric_phase = 2;
        history_valid[0] = 0;
      end
      2: begin
        history_valid[0] = 0;
        if (fabric_cycle >= fabric_fall + fabric_length) begin
          fab_rst_n = 1;
          fabric_rise = fabric_cycle;
          fabric_phase = 3;
        end
      end
      default: begin
        history_valid[0] = 0;
        if (fabric_cycle == fabric_rise + 3) begin
          // a beat at the first edge after the window
          history_valid[0] = 1;
          fabric_phase = 0;
          fabric_request = 0;
          fabric_resets_done++;
        end
      end
    endcase
    l2_in_valid = history_valid[0];
    l2_in_data = history_data[0];
  endtask

  always @(negedge clk)
    if (running)
      raster_step();

  always @(negedge fab_clk)
    if (running)
      fabric_step();

  // clocks
  initial begin
    clk = 0;
    wait (clk_period > 0.0);
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    fab_clk = 0;
    wait (fab_period > 0.0);
    #0.31;
    forever begin
      #(fab_period / 2.0);
      fab_clk = ~fab_clk;
    end
  end

  // watchdog
  initial begin
    wait (cycle_limit > 0);
    #(clk_period * real'(cycle_limit));
    fail($sformatf("watchdog: %s not finished after %0d cycles", test_name, cycle_limit));
  end

  // main
  initial begin
    int start;
    int position;
    int first_settings;
    item_t item;
    clk_period = 0.0;
    fab_period = 0.0;
    cycle_limit = 0;
    running = 0;
    cycle = 0;
    fabric_cycle = 0;
    rst_n = 0;
    fab_rst_n = 0;
    scan_en = 0;
    scan_in = '0;
    ras_valid = 0;
    ras_kind = '0;
    ras_tag = '0;
    ras_x = '0;
    ras_y = '0;
    ras_cover = '0;
    ras_z0 = '0;
    ras_dzdx = '0;
    ras_dzdy = '0;
    res_ready = 0;
    l2_in_valid = 0;
    l2_in_data = '0;

    sink_always_ready = 0;
    ready_must_hold = 0;
    measure_bins = 0;
    latency_exact = 0;
    sink_mode = SINK_ALWAYS;
    gap_percent = 0;
    gap_max = 1;
    footprints_accepted = 0;
    footprints_writes_off = 0;
    footprints_guard = 0;
    footprints_lost = 0;
    mismatches = 0;
    results_checked = 0;
    packets_accepted = 0;
    latency_max = 0;
    ready_low_cycles = 0;
    head_seen = 0;
    last_progress = 0;
    bin_open = 0;
    bin_config_seen = 0;
    bin_config_pending = 0;
    bin_first = -1;
    bin_last = -1;
    bin_tiles = 0;
    bins_measured = 0;
    samples_per_cycle_min = 0.0;
    presenting = 0;
    idle_left = 0;
    gap_drawn = 0;
    next_tag = 0;
    stimulus_writes_off = 0;
    stimulus_function = FUNC_LESS;
    built_footprints = 0;
    built_writes_off = 0;
    fresh_tile = 0;
    fresh_low_tile = 0;
    stated_results = 0;
    start = 0;
    position = 0;
    first_settings = 0;
    prev_hold = 0;
    prev_tag = '0;
    prev_x = '0;
    prev_y = '0;
    prev_cover = '0;
    burst_left = 0;
    burst_ready = 1;
    ready_rule_armed = 0;
    ready_before = 0;
    footprint_before = 0;
    held_left = 0;
    slots_filled = 0;
    timed_ready = 1;
    timed_stall = 0;
    timed_origin = -1;
    raster_fall = 0;
    raster_length = 8;
    raster_rise = -100;
    raster_resetting = 1;
    fabric_request = 0;
    fabric_phase = 2;
    fabric_fall = 0;
    fabric_length = 8;
    fabric_rise = -100;
    fabric_check = 0;
    history_valid[0] = 0;
    history_valid[1] = 0;
    history_data[0] = '0;
    history_data[1] = '0;
    beats_delivered = 0;
    beats_dropped = 0;
    fabric_resets_done = 0;
    model_reset();

    // plusargs
    test_name = "";
    case_list = "";
    seed = 1;
    if (!$value$plusargs("test=%s", test_name))
      fail("no +test=NAME");
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("case=%s", case_list));
    accepts_folder = "";
    void'($value$plusargs("accepts=%s", accepts_folder));
    if (LANES != 2 && LANES != 4)
      fail($sformatf("HIZ_LANES is %0d; the block has 2 or 4 lanes", LANES));
    mismatch_limit = 1;
    void'($value$plusargs("mismatches=%d", mismatch_limit));
    if (mismatch_limit < 1)
      fail("bad +mismatches");
    clk_period = 1.1428;
    void'($value$plusargs("period_ns=%f", clk_period));
    if (clk_period <= 0.0)
      fail("bad +period_ns");
    fab_period = 0.9523;
    seed_generate();
    flow_state = 64'hd1b54a32d192ed03 ^ (longint'(seed) << 8);
    fabric_state = 64'h8cb92ba72f3d8dd7 ^ (longint'(seed) << 16);
    for (int k = 0; k < 3; k++) begin
      void'(flow_random());
      void'(fabric_random());
    end

    for (int k = 0; k <= test_name.len(); k++)
      if (k == test_name.len() || test_name[k] == ",") begin
        if (k > start)
          test_names.push_back(test_name.substr(start, k - 1));
        start = k + 1;
      end
    if (test_names.size() == 0)
      fail("no +test=NAME");
    foreach (test_names[k]) begin
      if (k > 0) begin
        apply_settings(32'h10000);
        seed_generate();
        add_item(OP_DRAIN, 0);
        add_item(OP_RASTER_RESET, 0);
        add_item(OP_DRAIN, 0);
        position = stimulus.size();
        add_item(OP_SETTINGS, 0);
      end
      stimulus_writes_off = 0;
      stimulus_function = FUNC_LESS;
      built_footprints = 0;
      built_writes_off = 0;
      build_test(test_names[k]);
      if (k == 0)
        first_settings = settings_word();
      else begin
        item = stimulus[position];
        item.count = settings_word();
        stimulus[position] = item;
      end
    end
    apply_settings(first_settings);
    cycle_limit = 60000 * test_names.size();
    $display("test %s seed %0d: %0d stimulus items, clk %0.4f ns, fab_clk %0.4f ns", test_name, seed, stimulus.size(),
             clk_period, fab_period);

    // power-up reset of both domains for eight edges each
    running = 1;

    // run until every packet is in, every result out and no reset in progress
    while (stimulus.size() > 0 || presenting || expected.size() > 0 || raster_resetting || raster_reset_span() ||
           fabric_request || fabric_phase != 0)
      @(negedge clk);
    repeat (40)
      @(negedge clk);
    close_bin();

    if (mismatches > 0)
      fail($sformatf("%0d results mismatched", mismatches));
    if (results_checked + footprints_lost != footprints_accepted)
      fail($sformatf("%0d footprints, %0d results, %0d lost in resets", footprints_accepted, results_checked, footprints_lost));
    $display("%0d packets, %0d footprints, %0d results checked, %0d lost in resets", packets_accepted, footprints_accepted,
             results_checked, footprints_lost);
    if (footprints_writes_off > 0)
      $display("%0d of %0d footprints with depth writes off", footprints_writes_off, footprints_accepted);
    if (footprints_guard > 0)
      $display("%0d of %0d footprints in the guard band", footprints_guard, footprints_accepted);
    $display("ras_ready low in %0d cycles outside resets", ready_low_cycles);
    $display("L2: %0d beats delivered, %0d dropped in fabric resets, %0d fabric resets", beats_delivered, beats_dropped,
             fabric_resets_done);
    if (beats_delivered == 0)
      fail("no L2 beat delivered");

    if (measure_bins) begin
      if (bins_measured == 0)
        fail("no bin measured");
      if (samples_per_cycle_min != real'(64 * LANES))
        fail($sformatf("samples_per_cycle %0.3f, below %0d", samples_per_cycle_min, 64 * LANES));
      $display("FIGURE samples_per_cycle %0d", int'(samples_per_cycle_min));
    end
    if (sink_always_ready) begin
      if (results_checked == 0)
        fail("no result to measure latency");
      $display("FIGURE latency_cycles %0d", latency_max);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
