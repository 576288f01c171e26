// ============================================================================
// mxu_tile_tb.sv  Self-checking top-level testbench of mxu_tile
// ============================================================================

`timescale 1ns / 1ps

module mxu_tile_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int  D_START         = 8;
  localparam int  LATENCY_LIMIT   = 44;
  localparam int  MACS_GOAL       = 32;
  localparam int  SKIPPED_TILES   = 2;
  localparam int  BEATS_PER_TILE  = 8;

  localparam int  MAX_TILES       = 64;
  localparam int  MAX_CMD         = 64;
  localparam int  MAX_ACT         = 4096;
  localparam int  MAX_WGT         = 8192;
  localparam int  MAX_RES         = MAX_TILES * BEATS_PER_TILE;
  localparam int  RING_SLOTS      = 32;
  localparam int  MAX_RESPONSES   = 256;

  localparam int  CMD             = 0;
  localparam int  ACT             = 1;
  localparam int  WGT             = 2;

  localparam int  KIND_EXACT      = 0;
  localparam int  KIND_READ_DATA  = 1;
  localparam int  KIND_STATUS     = 2;

  // Ring period within 1% of 5.0 ns and no multiple of the clk period
  localparam real RING_PERIOD_NS  = 5.03;
  localparam real RING_PHASE_NS   = 0.71;
  localparam real WATCHDOG_NS     = 120000.0;

  localparam logic [7:0] REG_ID           = 8'h00;
  localparam logic [7:0] REG_REVISION     = 8'h01;
  localparam logic [7:0] REG_SCRATCH      = 8'h02;
  localparam logic [7:0] REG_STATUS       = 8'h10;
  localparam logic [7:0] REG_ERROR        = 8'h11;
  localparam logic [7:0] REG_TILES_DONE   = 8'h12;
  localparam logic [7:0] REG_CORE_SCRATCH = 8'h13;
  localparam logic [7:0] REG_NONFINITE    = 8'h14;

  localparam logic [7:0] ST_DONE          = 8'h00;
  localparam logic [7:0] ST_CORE_RESET    = 8'h01;
  localparam logic [7:0] ST_UNMAPPED      = 8'h02;
  localparam logic [7:0] ST_READ_ONLY     = 8'h03;
  localparam logic [7:0] ST_TIMEOUT       = 8'h04;
  localparam logic [7:0] ST_NONE          = 8'hFF;

  localparam logic [127:0] FILL_128       = {4{32'hDEADBEEF}};
  localparam logic [63:0]  FILL_64        = {2{32'hDEADBEEF}};

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic         clk         = 1'b0;
  logic         rst_n       = 1'b1;
  logic         ring_clk    = 1'b0;
  logic         ring_rst_n  = 1'b1;
  logic         scan_en     = 1'b0;
  logic         test_mode   = 1'b0;
  logic [13:0]  scan_in     = '0;
  wire  [13:0]  scan_out;

  wire          act_valid;
  wire          act_ready;
  logic [127:0] act_data    = '0;
  wire          cmd_valid;
  wire          cmd_ready;
  logic [63:0]  cmd_data    = '0;
  wire          wgt_valid;
  wire          wgt_ready;
  logic [127:0] wgt_data    = '0;
  wire          res_valid;
  logic         res_ready   = 1'b0;
  wire  [127:0] res_data;

  logic         ring_in_valid  = 1'b0;
  logic [7:0]   ring_in_data   = '0;
  wire          ring_out_valid;
  wire  [7:0]   ring_out_data;

  mxu_tile dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .act_valid      (act_valid),
    .act_ready      (act_ready),
    .act_data       (act_data),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_data       (cmd_data),
    .wgt_valid      (wgt_valid),
    .wgt_ready      (wgt_ready),
    .wgt_data       (wgt_data),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_data       (res_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real period_ns = 1.25;

  // Resets fall at time 0 as events to trigger the asynchronous resets
  initial begin
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
  end

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.25;
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
    end
  end

  initial begin
    #(RING_PHASE_NS);
    forever begin
      #(RING_PERIOD_NS / 2.0) ring_clk = 1'b1;
      #(RING_PERIOD_NS / 2.0) ring_clk = 1'b0;
    end
  end

  // ==========================================================================
  // Error reporting
  // ==========================================================================

  int cycle       = 0;
  int ring_cycle  = 0;
  int error_count = 0;

  function automatic void report_error(input string message);
    error_count++;
    if (error_count <= 25)
      $display("ERROR  %0.3f ns  cycle %0d  ring cycle %0d  %s", $realtime, cycle, ring_cycle,
               message);
    else if (error_count == 26)
      $display("ERROR  further errors not shown");
  endfunction

  task automatic finish_bench();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL  %0d errors", error_count);
      $error("mxu_tile_tb: %0d errors", error_count);
    end
    $finish;
  endtask

  // ==========================================================================
  // Test case storage
  // ==========================================================================

  string        case_dir;
  logic [31:0]  case_len   [4];
  logic [63:0]  case_cmd   [MAX_CMD];
  logic [63:0]  cmd_mem    [MAX_CMD];
  logic [127:0] act_mem    [MAX_ACT];
  logic [127:0] wgt_mem    [MAX_WGT];
  logic [127:0] res_mem    [MAX_RES];

  int tile_count;
  int act_total;
  int wgt_total;
  int res_total;
  int tile_blocks [MAX_TILES];
  int act_first   [MAX_TILES + 1];
  int wgt_first   [MAX_TILES + 1];

  function automatic int act_beats(input int blocks);
    return (blocks + 3) / 4 + 8 * blocks;
  endfunction

  function automatic int wgt_beats(input int blocks);
    return (blocks + 1) / 2 + 16 * blocks;
  endfunction

  // A missing or short file leaves the fill pattern behind, which fails here
  task automatic load_case(input string name);
    string base;
    int    blocks;

    base = {case_dir, name};
    for (int i = 0; i < 4; i++)
      case_len[i] = 32'hFFFF_FFFF;
    for (int i = 0; i < MAX_CMD; i++)
      case_cmd[i] = FILL_64;
    for (int i = 0; i < MAX_ACT; i++)
      act_mem[i] = FILL_128;
    for (int i = 0; i < MAX_WGT; i++)
      wgt_mem[i] = FILL_128;
    for (int i = 0; i < MAX_RES; i++)
      res_mem[i] = FILL_128;

    $readmemh({base, ".len.hex"}, case_len);
    $readmemh({base, ".cmd.hex"}, case_cmd);
    $readmemh({base, ".act.hex"}, act_mem);
    $readmemh({base, ".wgt.hex"}, wgt_mem);
    $readmemh({base, ".res.hex"}, res_mem);

    tile_count = case_len[0];
    act_total  = case_len[1];
    wgt_total  = case_len[2];
    res_total  = case_len[3];
    if (tile_count < 1 || tile_count > MAX_TILES || act_total < 1 || act_total > MAX_ACT
        || wgt_total < 1 || wgt_total > MAX_WGT || res_total != tile_count * BEATS_PER_TILE) begin
      report_error($sformatf("case %s: bad or missing length file (%0d %0d %0d %0d)", name,
                             tile_count, act_total, wgt_total, res_total));
      tile_count = 0;
      return;
    end

    act_first[0] = 0;
    wgt_first[0] = 0;
    for (int n = 0; n < tile_count; n++) begin
      blocks = int'(case_cmd[n][12:8]);
      if (case_cmd[n][7:0] != 8'h01 || blocks < 1 || blocks > 16)
        report_error($sformatf("case %s: command %0d is not a good tile (%016h)", name, n,
                               case_cmd[n]));
      tile_blocks[n]   = blocks;
      act_first[n + 1] = act_first[n] + act_beats(blocks);
      wgt_first[n + 1] = wgt_first[n] + wgt_beats(blocks);
      cmd_mem[n]       = case_cmd[n];
    end

    if (act_first[tile_count] != act_total || wgt_first[tile_count] != wgt_total)
      report_error($sformatf("case %s: beat counts %0d %0d disagree with the commands (%0d %0d)",
                             name, act_total, wgt_total, act_first[tile_count],
                             wgt_first[tile_count]));
    if (case_cmd[tile_count - 1] === FILL_64
        || (tile_count < MAX_CMD && case_cmd[tile_count] !== FILL_64))
      report_error($sformatf("case %s: command file length differs from the tile count", name));
    if (act_mem[act_total - 1] === FILL_128
        || (act_total < MAX_ACT && act_mem[act_total] !== FILL_128))
      report_error($sformatf("case %s: activation file length differs from %0d", name, act_total));
    if (wgt_mem[wgt_total - 1] === FILL_128
        || (wgt_total < MAX_WGT && wgt_mem[wgt_total] !== FILL_128))
      report_error($sformatf("case %s: weight file length differs from %0d", name, wgt_total));
    if (res_mem[res_total - 1] === FILL_128
        || (res_total < MAX_RES && res_mem[res_total] !== FILL_128))
      report_error($sformatf("case %s: result file length differs from %0d", name, res_total));

    $display("CASE %s  tiles %0d  act beats %0d  wgt beats %0d  result beats %0d", name, tile_count,
             act_total, wgt_total, res_total);
  endtask

  // ==========================================================================
  // Stream controls
  // ==========================================================================

  int  stream_start  [3];
  int  stream_limit  [3];
  int  stream_gap    [3];
  int  stream_pause  [3];
  bit  stream_enable [3];
  int  res_start        = 0;
  int  res_limit        = 0;
  int  restart_tile     = 0;
  int  ready_percent    = 100;
  int  restart_request  = 0;

  // Result beats granted one at a time while not negative, and the time of
  // the last transfer
  int      beat_credit    = -1;
  realtime beat_time      = 0.0;

  // Expected-idle windows and the malformed command, set by the tests
  int  ready_quiet_until = -1;
  int  res_quiet_from    = -1;
  int  bad_cmd_index     = -1;
  int  x_check_from      = 1 << 30;
  bit  load_order_check  = 1'b0;

  // ==========================================================================
  // Load and command drivers
  // ==========================================================================

  logic        stream_valid [3];
  int          stream_next  [3];
  int          stream_hold  [3];
  int          stream_accepted [3];
  int          driver_restart_seen = 0;
  int unsigned driver_random = 32'h2545_F491;

  assign cmd_valid = stream_valid[CMD];
  assign act_valid = stream_valid[ACT];
  assign wgt_valid = stream_valid[WGT];

  initial begin
    for (int s = 0; s < 3; s++) begin
      stream_valid[s]    = 1'b0;
      stream_next[s]     = 0;
      stream_hold[s]     = 0;
      stream_accepted[s] = 0;
      stream_start[s]    = 0;
      stream_limit[s]    = 0;
      stream_gap[s]      = 0;
      stream_pause[s]    = 0;
      stream_enable[s]   = 1'b0;
    end
  end

  function automatic int unsigned next_driver_random();
    driver_random ^= driver_random << 13;
    driver_random ^= driver_random >> 17;
    driver_random ^= driver_random << 5;
    return driver_random;
  endfunction

  function automatic bit offer_beat(input int s);
    if (!stream_enable[s] || stream_next[s] >= stream_limit[s])
      return 1'b0;
    if (stream_hold[s] > 0) begin
      stream_hold[s]--;
      return 1'b0;
    end
    if (stream_pause[s] > 0 && next_driver_random() % 100 < stream_pause[s]) begin
      stream_hold[s] = 8 + next_driver_random() % 56;
      return 1'b0;
    end
    if (stream_gap[s] > 0 && next_driver_random() % 100 < stream_gap[s])
      return 1'b0;
    return 1'b1;
  endfunction

  // Inputs change at the falling edge, half a cycle from the sampling edge
  always @(negedge clk) begin
    if (restart_request != driver_restart_seen) begin
      driver_restart_seen = restart_request;
      for (int s = 0; s < 3; s++) begin
        stream_valid[s] = 1'b0;
        stream_next[s]  = stream_start[s];
        stream_hold[s]  = 0;
      end
    end

    for (int s = 0; s < 3; s++) begin
      if (stream_valid[s] && stream_accepted[s] >= stream_next[s])
        stream_valid[s] = 1'b0;
      if (!stream_valid[s] && offer_beat(s)) begin
        case (s)
          CMD:     cmd_data = cmd_mem[stream_next[s]];
          ACT:     act_data = act_mem[stream_next[s]];
          default: wgt_data = wgt_mem[stream_next[s]];
        endcase
        stream_valid[s] = 1'b1;
        stream_next[s]++;
      end
    end

    if (ready_percent >= 100)
      res_ready = 1'b1;
    else if (ready_percent <= 0)
      res_ready = 1'b0;
    else
      res_ready = (next_driver_random() % 100) < ready_percent;
    if (beat_credit >= 0)
      res_ready = beat_credit > 0;
  end

  // ==========================================================================
  // Core-side sampler and result checker
  // ==========================================================================

  int           sampler_restart_seen = 0;
  int           act_tile = 0;
  int           wgt_tile = 0;
  int           cmd_cycle       [MAX_CMD];
  int           act_last_cycle  [MAX_TILES];
  int           wgt_last_cycle  [MAX_TILES];
  int           res_first_valid [MAX_TILES];
  int           res_index       = 0;
  int           tiles_done      = 0;
  int           error_quiet_from = -1;
  logic         prev_res_valid  = 1'b0;
  logic         prev_res_ready  = 1'b0;
  logic         prev_rst_n      = 1'b0;
  logic [127:0] prev_res_data   = '0;

  function automatic bit any_ready_not_low();
    return cmd_ready !== 1'b0 || act_ready !== 1'b0 || wgt_ready !== 1'b0;
  endfunction

  always @(posedge clk) begin
    int index;
    int tile;

    cycle++;

    if (restart_request != sampler_restart_seen) begin
      sampler_restart_seen = restart_request;
      for (int s = 0; s < 3; s++)
        stream_accepted[s] = stream_start[s];
      act_tile  = restart_tile;
      wgt_tile  = restart_tile;
      res_index = res_start;
      for (int t = restart_tile; t < MAX_TILES; t++) begin
        act_last_cycle[t]  = -1;
        wgt_last_cycle[t]  = -1;
        res_first_valid[t] = -1;
      end
      for (int c = stream_start[CMD]; c < MAX_CMD; c++)
        cmd_cycle[c] = -1;
    end

    // Readies around resets and errors
    if (!rst_n) begin
      if (cycle > 2 && any_ready_not_low())
        report_error("a ready is high while rst_n is low");
      tiles_done       = 0;
      error_quiet_from = -1;
    end
    if (cycle <= ready_quiet_until && any_ready_not_low())
      report_error("a ready rose before the fifth clk edge after the core reset release");
    if (error_quiet_from >= 0 && cycle >= error_quiet_from && any_ready_not_low())
      report_error("a ready is high two or more cycles after a malformed command");
    if (rst_n && cycle >= x_check_from
        && $isunknown({cmd_ready, act_ready, wgt_ready, res_valid}))
      report_error("a ready or res_valid is unknown after reset");

    // Accepted beats
    if (stream_valid[CMD] && cmd_ready === 1'b1) begin
      index = stream_accepted[CMD];
      if (index < MAX_CMD)
        cmd_cycle[index] = cycle;
      if (index == bad_cmd_index)
        error_quiet_from = cycle + 2;
      stream_accepted[CMD]++;
    end
    if (stream_valid[ACT] && act_ready === 1'b1) begin
      index = stream_accepted[ACT];
      if (load_order_check && act_tile < MAX_CMD
          && (cmd_cycle[act_tile] < 0 || cmd_cycle[act_tile] >= cycle))
        report_error($sformatf("activation beat %0d of tile %0d taken before its command", index,
                               act_tile));
      if (act_tile < tile_count && index == act_first[act_tile + 1] - 1) begin
        act_last_cycle[act_tile] = cycle;
        act_tile++;
      end
      stream_accepted[ACT]++;
    end
    if (stream_valid[WGT] && wgt_ready === 1'b1) begin
      index = stream_accepted[WGT];
      if (load_order_check && wgt_tile < MAX_CMD
          && (cmd_cycle[wgt_tile] < 0 || cmd_cycle[wgt_tile] >= cycle))
        report_error($sformatf("weight beat %0d of tile %0d taken before its command", index,
                               wgt_tile));
      if (wgt_tile < tile_count && index == wgt_first[wgt_tile + 1] - 1) begin
        wgt_last_cycle[wgt_tile] = cycle;
        wgt_tile++;
      end
      stream_accepted[WGT]++;
    end

    // Result stream
    if (res_quiet_from >= 0 && cycle >= res_quiet_from && res_valid !== 1'b0)
      report_error("res_valid is high after a core reset and before the restarted tiles");
    if (prev_res_valid === 1'b1 && prev_res_ready !== 1'b1 && rst_n && prev_rst_n
        && (res_valid !== 1'b1 || res_data !== prev_res_data))
      report_error($sformatf("result beat %0d withdrawn or changed before its transfer",
                             res_index));
    if (rst_n && res_valid === 1'b1) begin
      tile = res_index / BEATS_PER_TILE;
      if (res_index % BEATS_PER_TILE == 0 && tile < MAX_TILES && res_first_valid[tile] < 0)
        res_first_valid[tile] = cycle;
      if (res_ready) begin
        if (beat_credit > 0)
          beat_credit--;
        beat_time = $realtime;
        if (res_index >= res_limit)
          report_error($sformatf("unexpected result beat %0d: %032h", res_index, res_data));
        else if (res_data !== res_mem[res_index])
          report_error($sformatf("tile %0d beat %0d: got %032h expected %032h", tile,
                                 res_index % BEATS_PER_TILE, res_data, res_mem[res_index]));
        res_index++;
        if (res_index % BEATS_PER_TILE == 0)
          tiles_done++;
      end
    end

    prev_res_valid = res_valid;
    prev_res_ready = res_ready;
    prev_res_data  = res_data;
    prev_rst_n     = rst_n;
  end

  // ==========================================================================
  // Ring checker
  // ==========================================================================
  // Every byte seen on ring_in is turned into the byte expected on ring_out
  // eight ring cycles later. Served requests leave their read data and
  // status in the response log for the test sequence to judge.

  logic       slot_valid    [RING_SLOTS];
  logic [7:0] slot_data     [RING_SLOTS];
  int         slot_kind     [RING_SLOTS];
  logic       slot_optional [RING_SLOTS];
  logic [7:0] slot_address  [RING_SLOTS];
  logic       slot_write    [RING_SLOTS];

  int         ring_release_cycle = -100;
  bit         ring_in_reset      = 1'b1;
  bit         ring_prev_valid    = 1'b0;
  bit         run_active         = 1'b0;
  bit         run_optional       = 1'b0;
  int         run_length         = 0;
  int         run_start          = 0;
  logic [7:0] run_bytes [6];
  int         optional_mode      = 0;
  bit         ring_checker_paused = 1'b0;
  int         optional_outcome   = 0;
  logic [7:0] captured_read_data = '0;

  // Runs on ring_out as the next node samples them
  int         out_run_length     = 0;
  int         out_run_count      = 0;
  int         out_last_run       = 0;

  logic [7:0] response_address [MAX_RESPONSES];
  logic       response_write   [MAX_RESPONSES];
  logic [7:0] response_data    [MAX_RESPONSES];
  logic [7:0] response_status  [MAX_RESPONSES];
  int         response_count = 0;
  realtime    ring_edge_time = 0.0;

  initial
    for (int i = 0; i < RING_SLOTS; i++)
      slot_valid[i] = 1'b0;

  function automatic void expect_ring_byte(input int at_cycle, input logic [7:0] data,
                                           input int kind, input logic [7:0] address,
                                           input logic write);
    int slot;
    slot = at_cycle % RING_SLOTS;
    if (slot_valid[slot])
      report_error("ring checker slot overrun");
    slot_valid[slot]    = 1'b1;
    slot_data[slot]     = data;
    slot_kind[slot]     = kind;
    slot_optional[slot] = run_optional;
    slot_address[slot]  = address;
    slot_write[slot]    = write;
  endfunction

  function automatic void expect_ring_packet();
    logic [7:0]  header;
    logic [15:0] hops;
    logic        request;
    logic        write;
    int          base;

    header  = run_bytes[0];
    hops    = {run_bytes[2], run_bytes[1]};
    request = header == 8'h80 || header == 8'h81;
    write   = header[0];
    base    = run_start + 8;

    if (request && hops != 16'd0) begin
      hops = hops - 16'd1;
      expect_ring_byte(base,     header,       KIND_EXACT, 8'h00, 1'b0);
      expect_ring_byte(base + 1, hops[7:0],    KIND_EXACT, 8'h00, 1'b0);
      expect_ring_byte(base + 2, hops[15:8],   KIND_EXACT, 8'h00, 1'b0);
      expect_ring_byte(base + 3, run_bytes[3], KIND_EXACT, 8'h00, 1'b0);
      expect_ring_byte(base + 4, run_bytes[4], KIND_EXACT, 8'h00, 1'b0);
      expect_ring_byte(base + 5, run_bytes[5], KIND_EXACT, 8'h00, 1'b0);
    end else if (request) begin
      expect_ring_byte(base,     header | 8'h40, KIND_EXACT, 8'h00, 1'b0);
      expect_ring_byte(base + 1, 8'h00,          KIND_EXACT, 8'h00, 1'b0);
      expect_ring_byte(base + 2, 8'h00,          KIND_EXACT, 8'h00, 1'b0);
      expect_ring_byte(base + 3, run_bytes[3],   KIND_EXACT, 8'h00, 1'b0);
      if (write)
        expect_ring_byte(base + 4, run_bytes[4], KIND_EXACT, 8'h00, 1'b0);
      else
        expect_ring_byte(base + 4, 8'h00, KIND_READ_DATA, 8'h00, 1'b0);
      expect_ring_byte(base + 5, run_bytes[4], KIND_STATUS, run_bytes[3], write);
    end else begin
      for (int i = 0; i < 6; i++)
        expect_ring_byte(base + i, run_bytes[i], KIND_EXACT, 8'h00, 1'b0);
    end
  endfunction

  function automatic void check_ring_output();
    int   slot;
    int   entry;
    logic present;

    if (ring_checker_paused)
      return;
    slot    = ring_cycle % RING_SLOTS;
    present = ring_out_valid === 1'b1;

    if (!slot_valid[slot]) begin
      if (ring_out_valid !== 1'b0)
        report_error($sformatf("unexpected ring_out byte %02h", ring_out_data));
      return;
    end
    slot_valid[slot] = 1'b0;

    // A packet that starts while the reset release is being synchronized
    // may be taken whole or dropped whole, never in part.
    if (slot_optional[slot]) begin
      if (optional_mode == 0) begin
        optional_mode    = present ? 1 : 2;
        optional_outcome = optional_mode;
      end
      if (optional_mode == 2) begin
        if (ring_out_valid !== 1'b0)
          report_error("part of a packet forwarded after a ring reset");
        return;
      end
    end

    if (!present) begin
      report_error($sformatf("ring_out byte missing, expected %02h", slot_data[slot]));
      return;
    end

    case (slot_kind[slot])
      KIND_READ_DATA:
        captured_read_data = ring_out_data;
      KIND_STATUS: begin
        entry = response_count % MAX_RESPONSES;
        response_address[entry] = slot_address[slot];
        response_write[entry]   = slot_write[slot];
        response_data[entry]    = slot_write[slot] ? slot_data[slot] : captured_read_data;
        response_status[entry]  = ring_out_data;
        response_count++;
        if (ring_out_data > ST_TIMEOUT)
          report_error($sformatf("ring status code %02h is not defined", ring_out_data));
        if (!slot_write[slot] && ring_out_data != ST_DONE && captured_read_data != 8'h00)
          report_error($sformatf("read data %02h with status %02h", captured_read_data,
                                 ring_out_data));
      end
      default:
        if (ring_out_data !== slot_data[slot])
          report_error($sformatf("ring_out byte %02h, expected %02h", ring_out_data,
                                 slot_data[slot]));
    endcase
  endfunction

  function automatic void take_ring_input();
    if (ring_checker_paused)
      return;
    if (ring_in_valid) begin
      if (!ring_prev_valid) begin
        run_active   = 1'b1;
        run_length   = 0;
        run_start    = ring_cycle;
        run_optional = ring_cycle - ring_release_cycle < 3;
        if (run_optional)
          optional_mode = 0;
      end
      if (run_active) begin
        if (run_length < 6)
          run_bytes[run_length] = ring_in_data;
        else
          expect_ring_byte(ring_cycle + 8, ring_in_data, KIND_EXACT, 8'h00, 1'b0);
        run_length++;
        if (run_length == 6)
          expect_ring_packet();
      end
    end else begin
      if (run_active && run_length < 6)
        for (int i = 0; i < run_length; i++)
          expect_ring_byte(run_start + 8 + i, run_bytes[i], KIND_EXACT, 8'h00, 1'b0);
      run_active = 1'b0;
    end
  endfunction

  always @(posedge ring_clk) begin
    ring_cycle++;
    ring_edge_time = $realtime;
    if (ring_out_valid === 1'b1) begin
      out_run_length++;
    end else if (out_run_length > 0) begin
      out_last_run   = out_run_length;
      out_run_length = 0;
      out_run_count++;
    end
    if (!ring_rst_n) begin
      if (ring_cycle > 2 && ring_out_valid !== 1'b0)
        report_error("ring_out_valid is high while ring_rst_n is low");
      for (int i = 0; i < RING_SLOTS; i++)
        slot_valid[i] = 1'b0;
      run_active    = 1'b0;
      ring_in_reset = 1'b1;
    end else begin
      if (ring_in_reset) begin
        ring_in_reset      = 1'b0;
        ring_release_cycle = ring_cycle;
      end
      check_ring_output();
      take_ring_input();
    end
    ring_prev_valid = ring_in_valid;
  end

  // ==========================================================================
  // Core sequencing helpers
  // ==========================================================================

  realtime core_fall_time = 0.0;
  realtime core_rise_time = 0.0;

  task automatic tick();
    @(posedge clk);
    #(period_ns / 4.0);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) tick();
  endtask

  task automatic core_reset_assert();
    rst_n          = 1'b0;
    core_fall_time = $realtime;
    res_quiet_from = cycle + 3;
    #(0.01);
    if (any_ready_not_low())
      report_error("a ready did not fall with rst_n");
  endtask

  task automatic core_reset_release();
    rst_n             = 1'b1;
    core_rise_time    = $realtime;
    ready_quiet_until = cycle + 5;
    x_check_from      = cycle + 8;
  endtask

  task automatic set_gaps(input int gap, input int pause);
    for (int s = 0; s < 3; s++) begin
      stream_gap[s]   = gap;
      stream_pause[s] = pause;
    end
  endtask

  // Stream tiles first .. last - 1 of the loaded case from the next cycle on
  task automatic start_tiles(input int first, input int last);
    stream_start[CMD]  = first;
    stream_limit[CMD]  = last;
    stream_start[ACT]  = act_first[first];
    stream_limit[ACT]  = act_first[last];
    stream_start[WGT]  = wgt_first[first];
    stream_limit[WGT]  = wgt_first[last];
    res_start          = first * BEATS_PER_TILE;
    res_limit          = last * BEATS_PER_TILE;
    restart_tile       = first;
    for (int s = 0; s < 3; s++)
      stream_enable[s] = 1'b1;
    restart_request++;
  endtask

  task automatic stop_streams();
    for (int s = 0; s < 3; s++) begin
      stream_enable[s] = 1'b0;
      stream_start[s]  = 0;
      stream_limit[s]  = 0;
    end
    restart_request++;
  endtask

  task automatic wait_results(input int target, input int timeout_cycles);
    int limit;
    limit = cycle + timeout_cycles;
    while (res_index < target && cycle < limit)
      tick();
    if (res_index < target)
      report_error($sformatf("timeout with %0d of %0d result beats (cmd %0d act %0d wgt %0d taken)",
                             res_index, target, stream_accepted[CMD], stream_accepted[ACT],
                             stream_accepted[WGT]));
  endtask

  task automatic wait_loads(input int tiles, input int timeout_cycles);
    int limit;
    limit = cycle + timeout_cycles;
    while ((act_tile < tiles || wgt_tile < tiles || stream_accepted[CMD] < tiles) && cycle < limit)
      tick();
    if (act_tile < tiles || wgt_tile < tiles || stream_accepted[CMD] < tiles)
      report_error($sformatf("timeout waiting for the loads of %0d tiles", tiles));
  endtask

  task automatic reset_both();
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    repeat (8) ring_tick();
    ring_rst_n = 1'b1;
    tick();
    core_reset_release();
    repeat (12) tick();
  endtask

  // Start of tile n from port events, and its result latency
  function automatic int tile_k(input int n);
    return 32 * tile_blocks[n];
  endfunction

  task automatic check_latency(input int first, input int last, output int worst);
    int start;
    int previous_start;
    int last_event;
    int latency;

    worst = 0;
    previous_start = 0;
    for (int n = first; n < last; n++) begin
      last_event = cmd_cycle[n];
      if (act_last_cycle[n] > last_event)
        last_event = act_last_cycle[n];
      if (wgt_last_cycle[n] > last_event)
        last_event = wgt_last_cycle[n];
      start = last_event + D_START;
      if (n > first && previous_start + tile_k(n - 1) > start)
        start = previous_start + tile_k(n - 1);
      latency = res_first_valid[n] - (start + tile_k(n) - 2);
      $display("TILE %2d  K %3d  loaded %6d  start %6d  first result %6d  latency %3d", n,
               tile_k(n), last_event, start, res_first_valid[n], latency);
      if (cmd_cycle[n] < 0 || act_last_cycle[n] < 0 || wgt_last_cycle[n] < 0
          || res_first_valid[n] < 0)
        report_error($sformatf("tile %0d: missing port events for the latency", n));
      else if (latency > LATENCY_LIMIT)
        report_error($sformatf("tile %0d: result latency %0d exceeds %0d", n, latency,
                               LATENCY_LIMIT));
      if (latency > worst)
        worst = latency;
      previous_start = start;
    end
  endtask

  // Whole case at full rate, results ready in every cycle
  task automatic run_full_rate(input string name, output int worst_latency);
    load_case(name);
    if (tile_count == 0) begin
      worst_latency = 0;
      return;
    end
    set_gaps(0, 0);
    ready_percent = 100;
    start_tiles(0, tile_count);
    wait_results(res_total, 2000 + 700 * tile_count);
    wait_cycles(80);
    check_latency(0, tile_count, worst_latency);
    if (res_index != res_total)
      report_error($sformatf("%0d result beats, expected %0d", res_index, res_total));
    stop_streams();
  endtask

  // ==========================================================================
  // Ring sequencing helpers
  // ==========================================================================

  task automatic ring_tick();
    @(posedge ring_clk);
    #(RING_PERIOD_NS / 4.0);
  endtask

  // Drive one byte, from a quarter period after a ring edge to the next
  task automatic ring_drive(input logic valid, input logic [7:0] data);
    ring_in_valid = valid;
    ring_in_data  = data;
    ring_tick();
  endtask

  task automatic ring_idle(input int count);
    repeat (count) ring_drive(1'b0, 8'h00);
  endtask

  task automatic ring_send(input logic [7:0] b0, input logic [7:0] b1, input logic [7:0] b2,
                           input logic [7:0] b3, input logic [7:0] b4, input logic [7:0] b5);
    ring_drive(1'b1, b0);
    ring_drive(1'b1, b1);
    ring_drive(1'b1, b2);
    ring_drive(1'b1, b3);
    ring_drive(1'b1, b4);
    ring_drive(1'b1, b5);
    ring_in_valid = 1'b0;
    ring_in_data  = 8'h00;
  endtask

  task automatic ring_access(input logic write, input logic [7:0] address, input logic [7:0] data,
                             input bit must_answer, output logic [7:0] read_data,
                             output logic [7:0] status);
    int mark;
    int waited;
    int entry;

    mark = response_count;
    waited = 0;
    ring_send(write ? 8'h81 : 8'h80, 8'h00, 8'h00, address, data, 8'h00);
    while (response_count == mark && waited < 14) begin
      ring_tick();
      waited++;
    end
    if (response_count == mark) begin
      read_data = 8'h00;
      status    = ST_NONE;
      if (must_answer)
        report_error($sformatf("no ring response to the %s of %02h", write ? "write" : "read",
                               address));
      return;
    end
    entry     = mark % MAX_RESPONSES;
    read_data = response_data[entry];
    status    = response_status[entry];
    if (response_count != mark + 1 || response_address[entry] !== address
        || response_write[entry] !== write)
      report_error($sformatf("ring response does not match the access to %02h", address));
  endtask

  task automatic ring_expect(input logic write, input logic [7:0] address, input logic [7:0] data,
                             input logic [7:0] expected_data, input logic [7:0] expected_status);
    logic [7:0] read_data;
    logic [7:0] status;
    ring_access(write, address, data, 1'b1, read_data, status);
    if (status !== expected_status || read_data !== expected_data)
      report_error($sformatf("%s %02h: data %02h status %02h, expected data %02h status %02h",
                             write ? "write" : "read", address, read_data, status, expected_data,
                             expected_status));
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [7:0] read_data);
    logic [7:0] status;
    ring_access(1'b0, address, 8'h00, 1'b1, read_data, status);
    if (status !== ST_DONE)
      report_error($sformatf("read %02h: status %02h", address, status));
  endtask

  task automatic ring_reset_assert();
    ring_rst_n = 1'b0;
    #(0.01);
    if (ring_out_valid !== 1'b0)
      report_error("ring_out_valid did not fall with ring_rst_n");
  endtask

  // ==========================================================================
  // Test: workload
  // ==========================================================================

  task automatic test_workload();
    int  worst;
    int  first;
    int  last;
    int  span;
    int  k_sum;
    int  begin_cycle;
    real macs;

    reset_both();
    begin_cycle = cycle;
    run_full_rate("workload", worst);
    if (tile_count <= SKIPPED_TILES + 1)
      return;

    first = SKIPPED_TILES;
    last  = tile_count - 1;
    span  = res_first_valid[last] - res_first_valid[first];
    k_sum = 0;
    for (int n = first; n < last; n++)
      k_sum += tile_k(n);
    macs = span > 0 ? 32.0 * k_sum / span : 0.0;

    $display("FIGURE macs_per_cycle %0.3f", macs);
    $display("FIGURE result_latency_cycles %0d", worst);
    $display("FIGURE cycles %0d", res_first_valid[last] + BEATS_PER_TILE - begin_cycle);
    if (span <= 0 || span > k_sum)
      report_error($sformatf("%0.3f MACs per cycle, below %0d (%0d cycles for %0d K steps)", macs,
                             MACS_GOAL, span, k_sum));
  endtask

  // ==========================================================================
  // Tests: back-to-back cases at full rate
  // ==========================================================================

  task automatic test_full_rate(input string name);
    int worst;
    reset_both();
    run_full_rate(name, worst);
    $display("INFO  %s worst result latency %0d cycles", name, worst);
  endtask

  // ==========================================================================
  // Test: arithmetic corners
  // ==========================================================================

  task automatic test_arith();
    int worst;
    reset_both();
    run_full_rate("arith", worst);
    $display("INFO  arith worst result latency %0d cycles", worst);
    run_full_rate("corners", worst);
    $display("INFO  corners worst result latency %0d cycles", worst);
  endtask

  // ==========================================================================
  // Test: flow control
  // ==========================================================================

  task automatic test_flow();
    int limit;

    reset_both();

    // Random gaps, pauses and result stalls
    load_case("random");
    if (tile_count > 0) begin
      stream_gap[CMD]   = 40;
      stream_gap[ACT]   = 25;
      stream_gap[WGT]   = 25;
      stream_pause[CMD] = 3;
      stream_pause[ACT] = 2;
      stream_pause[WGT] = 2;
      ready_percent     = 50;
      start_tiles(0, tile_count);
      wait_results(res_total, 4000 + 2000 * tile_count);
      wait_cycles(80);
      if (res_index != res_total)
        report_error($sformatf("%0d result beats, expected %0d", res_index, res_total));
      stop_streams();
    end

    // Result stream held off until the output buffer is full, then random
    load_case("workload");
    if (tile_count > 0) begin
      set_gaps(0, 0);
      ready_percent = 0;
      start_tiles(0, tile_count);
      limit = cycle + 64 * tile_count + 600;
      while (cycle < limit)
        tick();
      if (res_index != 0)
        report_error("result beats transferred while res_ready was low");

      // Sixteen tiles fill the output buffer, so tile 16 cannot start and
      // the loads of tile 18, which share its bank, cannot begin.
      if (tile_count > 18 && (act_tile != 18 || wgt_tile != 18
                              || stream_accepted[ACT] > act_first[18]
                              || stream_accepted[WGT] > wgt_first[18]))
        report_error($sformatf("with the output buffer full, %0d and %0d tiles loaded, expected 18",
                               act_tile, wgt_tile));
      ready_percent = 30;
      wait_cycles(400);
      ready_percent = 90;
      wait_results(res_total, 4000 + 200 * tile_count);
      wait_cycles(80);
      if (res_index != res_total)
        report_error($sformatf("%0d result beats, expected %0d", res_index, res_total));
      stop_streams();
    end
  endtask

  // ==========================================================================
  // Test: core reset in mid-traffic
  // ==========================================================================

  bit      plan_ready        = 1'b0;
  bit      core_in_reset     = 1'b0;
  bit      core_released     = 1'b0;
  bit      ring_during_done  = 1'b0;
  realtime planned_reset_time;

  task automatic test_core_reset();
    logic [7:0] read_data;
    logic [7:0] status;

    load_case("k512");
    if (tile_count < 3) begin
      report_error("core_reset needs a case of three tiles");
      return;
    end
    reset_both();
    set_gaps(0, 0);
    ready_percent = 100;
    start_tiles(0, tile_count);

    fork
      begin : core_side
        int start0;
        int start1;
        int reset_cycle;
        int limit;

        wait_loads(2, 3000);
        start0 = cmd_cycle[0];
        if (act_last_cycle[0] > start0) start0 = act_last_cycle[0];
        if (wgt_last_cycle[0] > start0) start0 = wgt_last_cycle[0];
        start0 = start0 + D_START;
        start1 = cmd_cycle[1];
        if (act_last_cycle[1] > start1) start1 = act_last_cycle[1];
        if (wgt_last_cycle[1] > start1) start1 = wgt_last_cycle[1];
        start1 = start1 + D_START;
        if (start0 + tile_k(0) > start1)
          start1 = start0 + tile_k(0);

        // K step 213 of tile 1 lies inside block 6
        reset_cycle = start1 + 213;
        planned_reset_time = $realtime + (reset_cycle - cycle) * period_ns;
        plan_ready = 1'b1;
        while (cycle < reset_cycle)
          tick();
        if (res_index != BEATS_PER_TILE)
          report_error($sformatf("%0d result beats before the core reset, expected %0d", res_index,
                                 BEATS_PER_TILE));
        $display("INFO  core reset at cycle %0d, tile 1 started at %0d", cycle, start1);
        core_reset_assert();
        core_in_reset = 1'b1;

        limit = cycle + 3000;
        while (!ring_during_done && cycle < limit)
          tick();
        wait_cycles(8);

        // Restart at tile 1, offered in the first cycle after the release
        stream_start[CMD] = 1;
        stream_start[ACT] = act_first[1];
        stream_start[WGT] = wgt_first[1];
        res_start         = BEATS_PER_TILE;
        restart_tile      = 1;
        restart_request++;
        core_reset_release();
        core_in_reset = 1'b0;
        core_released = 1'b1;

        wait_loads(2, 3000);
        wait_cycles(D_START);
        res_quiet_from = -1;
        wait_results(res_total, 4000);
        wait_cycles(80);
        if (res_index != res_total)
          report_error($sformatf("%0d result beats, expected %0d", res_index, res_total));
      end

      begin : ring_side
        ring_idle(20);
        while (!plan_ready) begin
          ring_access(1'b0, REG_STATUS, 8'h00, 1'b1, read_data, status);
          if (status !== ST_DONE || read_data !== 8'h02)
            report_error($sformatf("STATUS %02h status %02h while busy, expected 02 00", read_data,
                                   status));
          ring_expect(1'b1, REG_CORE_SCRATCH, 8'h11, 8'h11, ST_DONE);
          ring_expect(1'b0, REG_CORE_SCRATCH, 8'h00, 8'h11, ST_DONE);
        end

        // Write in flight across the reset edge, which may end any way but a replay
        while ($realtime < planned_reset_time - 6.5 * RING_PERIOD_NS)
          ring_tick();
        ring_access(1'b1, REG_CORE_SCRATCH, 8'h5A, 1'b1, read_data, status);
        $display("INFO  write across the core reset edge answered %02h", status);
        if (status !== ST_DONE && status !== ST_CORE_RESET && status !== ST_TIMEOUT)
          report_error($sformatf("write across the core reset edge answered %02h", status));

        // Accesses inside the reset
        while (!core_in_reset || $realtime < core_fall_time + 4.0 * RING_PERIOD_NS)
          ring_tick();
        ring_expect(1'b1, REG_CORE_SCRATCH, 8'hA5, 8'hA5, ST_CORE_RESET);
        ring_expect(1'b0, REG_STATUS,       8'h00, 8'h00, ST_CORE_RESET);
        ring_expect(1'b0, REG_TILES_DONE,   8'h00, 8'h00, ST_CORE_RESET);
        ring_expect(1'b0, REG_ID,           8'h00, 8'h4D, ST_DONE);
        ring_expect(1'b1, REG_SCRATCH,      8'h3E, 8'h3E, ST_DONE);
        ring_send(8'h81, 8'h03, 8'h00, REG_CORE_SCRATCH, 8'h77, 8'h00);
        ring_idle(14);
        if (!core_in_reset)
          report_error("core reset ended before the ring accesses inside it");
        ring_during_done = 1'b1;

        // Access in the first ring cycle after the release
        while (!core_released)
          ring_tick();
        ring_access(1'b0, REG_CORE_SCRATCH, 8'h00, 1'b1, read_data, status);
        $display("INFO  read right after the core reset release answered %02h %02h", read_data,
                 status);
        if (!(status === ST_CORE_RESET && read_data === 8'h00)
            && !(status === ST_DONE && read_data === 8'h00))
          report_error($sformatf("read right after the core reset: data %02h status %02h",
                                 read_data, status));

        // No replayed write, then the core registers work again
        ring_idle(2);
        ring_expect(1'b0, REG_CORE_SCRATCH, 8'h00, 8'h00, ST_DONE);
        ring_expect(1'b0, REG_ERROR,        8'h00, 8'h00, ST_DONE);
        ring_expect(1'b1, REG_CORE_SCRATCH, 8'h3C, 8'h3C, ST_DONE);
        ring_expect(1'b0, REG_CORE_SCRATCH, 8'h00, 8'h3C, ST_DONE);
        ring_expect(1'b0, REG_SCRATCH,      8'h00, 8'h3E, ST_DONE);
      end
    join

    ring_expect(1'b0, REG_TILES_DONE, 8'h00, 8'(tile_count - 1), ST_DONE);
    ring_expect(1'b0, REG_STATUS,     8'h00, 8'h00, ST_DONE);
    stop_streams();
  endtask

  // ==========================================================================
  // Test: ring reset in mid-packet
  // ==========================================================================

  task automatic test_ring_reset();
    logic [7:0] read_data;
    logic [7:0] status;
    logic [7:0] tiles_read;
    logic [7:0] header;
    string      outcome;
    int         done_before;
    int         runs_before;
    int         start;

    load_case("workload");
    reset_both();
    if (tile_count == 0)
      return;
    set_gaps(0, 0);
    ready_percent = 100;
    start_tiles(0, tile_count);

    ring_idle(4);
    ring_expect(1'b1, REG_SCRATCH,      8'h99, 8'h99, ST_DONE);
    ring_expect(1'b1, REG_CORE_SCRATCH, 8'h66, 8'h66, ST_DONE);

    // Reset after byte 4 of a read, the run going on across the release
    ring_drive(1'b1, 8'h80);
    ring_drive(1'b1, 8'h00);
    ring_drive(1'b1, 8'h00);
    ring_drive(1'b1, REG_CORE_SCRATCH);
    ring_in_valid = 1'b1;
    ring_in_data  = 8'h00;
    ring_reset_assert();
    ring_tick();
    for (int i = 0; i < 5; i++)
      ring_drive(1'b1, 8'(8'hE0 + i));
    ring_rst_n = 1'b1;
    for (int i = 0; i < 8; i++)
      ring_drive(1'b1, 8'(8'hF0 + i));
    ring_idle(12);

    ring_expect(1'b0, REG_SCRATCH,      8'h00, 8'h00, ST_DONE);
    ring_expect(1'b0, REG_CORE_SCRATCH, 8'h00, 8'h66, ST_DONE);
    ring_expect(1'b0, REG_ID,           8'h00, 8'h4D, ST_DONE);

    // Reset with a core write inside the node
    ring_send(8'h81, 8'h00, 8'h00, REG_CORE_SCRATCH, 8'h77, 8'h00);
    ring_idle(1);
    ring_reset_assert();
    ring_idle(5);
    ring_rst_n = 1'b1;
    ring_idle(12);
    ring_read(REG_CORE_SCRATCH, read_data);
    $display("INFO  core write dropped by a ring reset left CORE_SCRATCH %02h", read_data);
    if (read_data !== 8'h66 && read_data !== 8'h77)
      report_error($sformatf("CORE_SCRATCH %02h after a dropped write, expected 66 or 77",
                             read_data));

    // Access in the first ring cycle after the release, taken or dropped whole
    ring_reset_assert();
    ring_idle(5);
    ring_rst_n = 1'b1;
    optional_outcome = 0;
    ring_access(1'b0, REG_ID, 8'h00, 1'b0, read_data, status);
    if (optional_outcome == 1)
      $display("INFO  access in the first ring cycle after the release answered");
    else
      $display("INFO  access in the first ring cycle after the release dropped");
    if (status !== ST_NONE && (status !== ST_DONE || read_data !== 8'h4D))
      report_error($sformatf("first access after the ring reset: data %02h status %02h", read_data,
                             status));
    ring_expect(1'b0, REG_ID, 8'h00, 8'h4D, ST_DONE);

    // Access in the fourth ring cycle after the release must be served
    ring_reset_assert();
    ring_idle(5);
    ring_rst_n = 1'b1;
    ring_idle(3);
    ring_expect(1'b0, REG_REVISION, 8'h00, 8'h03, ST_DONE);
    ring_expect(1'b0, REG_SCRATCH,  8'h00, 8'h00, ST_DONE);

    // Core registers through the crossing while tiles run
    done_before = tiles_done;
    ring_read(REG_TILES_DONE, tiles_read);
    if (int'(tiles_read) < done_before || int'(tiles_read) > tiles_done)
      report_error($sformatf("TILES_DONE %0d outside %0d to %0d", tiles_read, done_before,
                             tiles_done));
    ring_expect(1'b1, REG_CORE_SCRATCH, 8'h5C, 8'h5C, ST_DONE);
    ring_expect(1'b0, REG_CORE_SCRATCH, 8'h00, 8'h5C, ST_DONE);
    if (res_index >= res_total)
      report_error("the ring sequence outlasted the traffic; the core was not running");

    wait_results(res_total, 6000);
    wait_cycles(80);
    if (res_index != res_total)
      report_error($sformatf("%0d result beats, expected %0d", res_index, res_total));
    ring_expect(1'b0, REG_TILES_DONE, 8'h00, 8'(tile_count), ST_DONE);
    ring_expect(1'b0, REG_STATUS,     8'h00, 8'h00, ST_DONE);
    stop_streams();

    // Reset once two response bytes have left, the input valid throughout
    ring_idle(2);
    runs_before = out_run_count;
    ring_drive(1'b1, 8'h80);
    start = ring_cycle;
    ring_drive(1'b1, 8'h00);
    ring_drive(1'b1, 8'h00);
    ring_drive(1'b1, REG_ID);
    ring_drive(1'b1, 8'h00);
    ring_drive(1'b1, 8'h00);
    while (ring_cycle < start + 9)
      ring_drive(1'b1, 8'(32'hD0 + ring_cycle - start));
    ring_reset_assert();
    for (int i = 0; i < 5; i++)
      ring_drive(1'b1, 8'(8'hE8 + i));
    ring_rst_n = 1'b1;
    ring_send(8'h81, 8'h00, 8'h00, REG_SCRATCH, 8'hEE, 8'h00);
    ring_idle(14);
    if (out_run_count != runs_before + 1 || out_last_run != 2)
      report_error($sformatf("%0d ring_out runs, the last of %0d bytes, expected one of 2",
                             out_run_count - runs_before, out_last_run));
    ring_expect(1'b0, REG_SCRATCH, 8'h00, 8'h00, ST_DONE);

    // Packet in the first cycles after the release that holds a write one byte on
    for (int offset = 0; offset < 3; offset++) begin
      header = offset == 1 ? 8'hC1 : 8'h80;
      ring_reset_assert();
      ring_idle(5);
      ring_rst_n = 1'b1;
      ring_idle(offset);
      optional_outcome = 0;
      ring_drive(1'b1, header);
      ring_drive(1'b1, 8'h81);
      ring_drive(1'b1, 8'h00);
      ring_drive(1'b1, 8'h00);
      ring_drive(1'b1, REG_SCRATCH);
      ring_drive(1'b1, 8'hB7);
      ring_drive(1'b1, 8'h00);
      ring_idle(14);
      outcome = optional_outcome == 1 ? "forwarded" : "dropped";
      $display("INFO  run %02h 81 00 00 02 b7 00 in ring cycle %0d after the release %s", header,
               offset + 1, outcome);
      ring_expect(1'b0, REG_SCRATCH, 8'h00, 8'h00, ST_DONE);
    end

    // Two-byte run, one idle cycle and a read, first after a release
    ring_reset_assert();
    ring_idle(5);
    ring_rst_n = 1'b1;
    ring_drive(1'b1, 8'h80);
    ring_drive(1'b1, 8'h00);
    ring_idle(1);
    ring_expect(1'b0, REG_REVISION, 8'h00, 8'h03, ST_DONE);
    ring_drive(1'b1, 8'h81);
    ring_drive(1'b1, 8'h00);
    ring_idle(1);
    ring_expect(1'b0, REG_ID, 8'h00, 8'h4D, ST_DONE);
  endtask

  // ==========================================================================
  // Test: short core resets
  // ==========================================================================

  // CORE_SCRATCH holds armed_value, written by the last of an odd number of
  // core accesses since the previous core reset. The crossing's request and
  // acknowledge then rest at 1, and a replay would restore armed_value.
  localparam int PULSE_SETTLE = 5;

  logic [7:0] armed_value  = 8'h00;
  int         pulse_count  = 0;
  int         replay_count = 0;

  task automatic ring_wait_responses(input int target);
    int waited;
    waited = 0;
    while (response_count < target && waited < 14) begin
      ring_tick();
      waited++;
    end
  endtask

  // Core reset of hold cycles, started phase ring periods after a ring edge
  task automatic short_core_reset(input real hold, input real phase, input bit streaming);
    logic [7:0] value;
    logic [7:0] scratch;
    logic [7:0] status;
    logic [7:0] status_read;
    logic [7:0] status_write;
    int         mark;
    int         first;
    int         accesses;
    int         tries;
    bit         last_write;
    bit         unchecked;
    string      outcome;

    value = 8'(8'h81 + 8'(pulse_count * 6));
    pulse_count++;

    @(posedge ring_clk);
    #(phase * RING_PERIOD_NS);
    core_reset_assert();
    #(hold * period_ns - 0.01);
    if (streaming) begin
      if (res_index >= res_limit)
        report_error("the tiles ended before a core reset meant to hit them");
      first             = res_index / BEATS_PER_TILE;
      stream_start[CMD] = first;
      stream_start[ACT] = act_first[first];
      stream_start[WGT] = wgt_first[first];
      res_start         = first * BEATS_PER_TILE;
      restart_tile      = first;
      restart_request++;
    end
    core_reset_release();
    ring_tick();
    ring_idle(PULSE_SETTLE);
    res_quiet_from = -1;

    // Check read, a core read and the write that arms the next pulse
    mark = response_count;
    ring_send(8'h80, 8'h00, 8'h00, REG_CORE_SCRATCH, 8'h00, 8'h00);
    ring_idle(1);
    ring_send(8'h80, 8'h00, 8'h00, REG_STATUS, 8'h00, 8'h00);
    ring_idle(1);
    ring_send(8'h81, 8'h00, 8'h00, REG_CORE_SCRATCH, value, 8'h00);
    ring_wait_responses(mark + 3);
    if (response_count != mark + 3) begin
      report_error($sformatf("%0d responses to the three accesses after a core reset",
                             response_count - mark));
      return;
    end
    scratch      = response_data[mark % MAX_RESPONSES];
    status       = response_status[mark % MAX_RESPONSES];
    status_read  = response_status[(mark + 1) % MAX_RESPONSES];
    status_write = response_status[(mark + 2) % MAX_RESPONSES];
    if (status_read === ST_DONE && (response_data[(mark + 1) % MAX_RESPONSES] & 8'hFD) !== 8'h00)
      report_error($sformatf("STATUS %02h after a core reset",
                             response_data[(mark + 1) % MAX_RESPONSES]));
    if (status_read !== ST_DONE && status_read !== ST_CORE_RESET)
      report_error($sformatf("STATUS read after a core reset answered %02h", status_read));
    if (status_write !== ST_DONE && status_write !== ST_CORE_RESET)
      report_error($sformatf("CORE_SCRATCH write after a core reset answered %02h", status_write));

    // A check read refused in reset is retried. A write served before the
    // retry would hide a replay, so that pulse fails as unchecked.
    accesses   = int'(status_read === ST_DONE) + int'(status_write === ST_DONE);
    last_write = status_write === ST_DONE;
    unchecked  = 1'b0;
    if (status === ST_CORE_RESET) begin
      last_write = 1'b0;
      tries      = 0;
      while (status === ST_CORE_RESET && tries < 8) begin
        ring_idle(2);
        ring_access(1'b0, REG_CORE_SCRATCH, 8'h00, 1'b1, scratch, status);
        tries++;
      end
      if (status === ST_DONE && status_write === ST_DONE) begin
        unchecked = 1'b1;
        report_error("core registers came up during the check, so the replay check did not run");
        if (scratch !== value)
          report_error($sformatf("CORE_SCRATCH %02h, expected the write of %02h", scratch, value));
      end
    end
    if (status !== ST_DONE) begin
      report_error($sformatf("CORE_SCRATCH read after a core reset answered %02h", status));
      return;
    end
    accesses++;

    if (unchecked)
      outcome = ", not checked";
    else if (scratch === armed_value)
      outcome = ", the last write replayed";
    else
      outcome = "";
    $display("INFO  core reset of %0.1f cycles at ring phase %0.3f, then CORE_SCRATCH %02h%s", hold,
             phase, scratch, outcome);
    if (!unchecked && scratch !== 8'h00) begin
      replay_count++;
      report_error($sformatf("CORE_SCRATCH %02h after a core reset of %0.1f cycles, expected 00",
                             scratch, hold));
    end

    // Odd count again, the last access a write
    if (!last_write || accesses % 2 == 0) begin
      ring_expect(1'b1, REG_CORE_SCRATCH, value, value, ST_DONE);
      accesses++;
      if (accesses % 2 == 0)
        ring_expect(1'b1, REG_CORE_SCRATCH, value, value, ST_DONE);
    end
    armed_value = value;
  endtask

  task automatic test_short_reset();
    real short_holds [3];

    load_case("k32");
    if (tile_count == 0)
      return;
    reset_both();
    ring_idle(2);
    armed_value = 8'h7E;
    ring_expect(1'b1, REG_CORE_SCRATCH, armed_value, armed_value, ST_DONE);

    // Minimum resets at eight ring phases while tiles stream. Ten tiles
    // end soon after the last reset and keep the run short.
    set_gaps(0, 0);
    ready_percent = 100;
    start_tiles(0, tile_count < 10 ? tile_count : 10);
    for (int p = 0; p < 8; p++)
      short_core_reset(4.0, (p + 0.25) / 8.0, 1'b1);
    wait_results(res_limit, 3000);
    wait_cycles(20);
    if (res_index != res_limit)
      report_error($sformatf("%0d result beats, expected %0d", res_index, res_limit));
    stop_streams();

    // Resets below the minimum
    short_holds = '{2.0, 1.0, 0.4};
    foreach (short_holds[h])
      short_core_reset(short_holds[h], (2 * h + 1) / 6.0, 1'b0);

    $display("INFO  %0d short core resets, %0d with CORE_SCRATCH not at its reset value",
             pulse_count, replay_count);
  endtask

  // ==========================================================================
  // Test: register map and forwarding
  // ==========================================================================

  task automatic test_ring_map();
    logic [7:0] read_data;
    logic [7:0] tiles_read;
    logic [7:0] value;
    int         mark;
    int         done_before;
    logic [7:0] unmapped [7];

    // Test mode entered and left with both resets asserted
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    wait_cycles(8);
    test_mode = 1'b1;
    wait_cycles(24);
    test_mode = 1'b0;
    wait_cycles(24);
    reset_both();

    // Reset values
    ring_expect(1'b0, REG_ID,           8'h00, 8'h4D, ST_DONE);
    ring_expect(1'b0, REG_REVISION,     8'h00, 8'h03, ST_DONE);
    ring_expect(1'b0, REG_SCRATCH,      8'h00, 8'h00, ST_DONE);
    ring_expect(1'b0, REG_STATUS,       8'h00, 8'h00, ST_DONE);
    ring_expect(1'b0, REG_ERROR,        8'h00, 8'h00, ST_DONE);
    ring_expect(1'b0, REG_TILES_DONE,   8'h00, 8'h00, ST_DONE);
    ring_expect(1'b0, REG_CORE_SCRATCH, 8'h00, 8'h00, ST_DONE);

    // Read-write registers
    ring_expect(1'b1, REG_SCRATCH,      8'hA5, 8'hA5, ST_DONE);
    ring_expect(1'b0, REG_SCRATCH,      8'h00, 8'hA5, ST_DONE);
    ring_expect(1'b1, REG_SCRATCH,      8'h5A, 8'h5A, ST_DONE);
    ring_expect(1'b0, REG_SCRATCH,      8'h00, 8'h5A, ST_DONE);
    ring_expect(1'b1, REG_CORE_SCRATCH, 8'hC3, 8'hC3, ST_DONE);
    ring_expect(1'b0, REG_CORE_SCRATCH, 8'h00, 8'hC3, ST_DONE);
    ring_expect(1'b1, REG_CORE_SCRATCH, 8'h3C, 8'h3C, ST_DONE);
    ring_expect(1'b0, REG_CORE_SCRATCH, 8'h00, 8'h3C, ST_DONE);

    // Read-only registers
    ring_expect(1'b1, REG_ID,           8'hFF, 8'hFF, ST_READ_ONLY);
    ring_expect(1'b1, REG_REVISION,     8'h00, 8'h00, ST_READ_ONLY);
    ring_expect(1'b1, REG_STATUS,       8'h03, 8'h03, ST_READ_ONLY);
    ring_expect(1'b1, REG_ERROR,        8'h03, 8'h03, ST_READ_ONLY);
    ring_expect(1'b1, REG_TILES_DONE,   8'h21, 8'h21, ST_READ_ONLY);
    ring_expect(1'b0, REG_ID,           8'h00, 8'h4D, ST_DONE);
    ring_expect(1'b0, REG_REVISION,     8'h00, 8'h03, ST_DONE);
    ring_expect(1'b0, REG_STATUS,       8'h00, 8'h00, ST_DONE);
    ring_expect(1'b0, REG_ERROR,        8'h00, 8'h00, ST_DONE);
    ring_expect(1'b0, REG_TILES_DONE,   8'h00, 8'h00, ST_DONE);

    // Unmapped addresses
    unmapped = '{8'h03, 8'h0F, 8'h15, 8'h20, 8'h7F, 8'h90, 8'hFF};
    foreach (unmapped[i]) begin
      ring_expect(1'b0, unmapped[i], 8'h00, 8'h00, ST_UNMAPPED);
      ring_expect(1'b1, unmapped[i], 8'h96, 8'h96, ST_UNMAPPED);
    end
    ring_expect(1'b0, REG_SCRATCH, 8'h00, 8'h5A, ST_DONE);

    // Forwarded requests, responses and other runs
    mark = response_count;
    ring_send(8'h80, 8'h01, 8'h00, REG_ID, 8'h00, 8'h00);
    ring_idle(1);
    ring_send(8'h81, 8'h00, 8'h01, REG_SCRATCH, 8'h11, 8'h00);
    ring_idle(1);
    ring_send(8'h81, 8'hFF, 8'hFF, REG_CORE_SCRATCH, 8'h22, 8'h00);
    ring_idle(1);
    ring_send(8'hC0, 8'h00, 8'h00, REG_STATUS, 8'h55, 8'h00);
    ring_idle(1);
    ring_send(8'hC1, 8'h00, 8'h00, REG_SCRATCH, 8'h44, 8'h03);
    ring_idle(1);
    ring_send(8'h3A, 8'h00, 8'h00, REG_SCRATCH, 8'h12, 8'h34);
    ring_idle(1);
    ring_drive(1'b1, 8'h80);
    ring_drive(1'b1, 8'h00);
    ring_drive(1'b1, 8'h00);
    ring_idle(1);
    ring_drive(1'b1, 8'h81);
    ring_drive(1'b1, 8'h00);
    ring_drive(1'b1, 8'h00);
    ring_drive(1'b1, REG_SCRATCH);
    ring_drive(1'b1, 8'h77);
    ring_idle(1);
    ring_drive(1'b1, 8'h80);
    ring_drive(1'b1, 8'h02);
    ring_drive(1'b1, 8'h00);
    ring_drive(1'b1, REG_ID);
    ring_drive(1'b1, 8'h00);
    ring_drive(1'b1, 8'h00);
    ring_drive(1'b1, 8'hAB);
    ring_drive(1'b1, 8'hCD);
    ring_idle(16);
    if (response_count != mark)
      report_error("a forwarded packet or a short run was served");
    ring_expect(1'b0, REG_SCRATCH,      8'h00, 8'h5A, ST_DONE);
    ring_expect(1'b0, REG_CORE_SCRATCH, 8'h00, 8'h3C, ST_DONE);

    // Two requests one idle cycle apart
    mark = response_count;
    ring_send(8'h80, 8'h00, 8'h00, REG_ID, 8'h00, 8'h00);
    ring_idle(1);
    ring_send(8'h80, 8'h00, 8'h00, REG_CORE_SCRATCH, 8'h00, 8'h00);
    ring_idle(16);
    if (response_count != mark + 2)
      report_error($sformatf("%0d responses to two requests", response_count - mark));
    else if (response_data[mark % MAX_RESPONSES] !== 8'h4D
             || response_status[mark % MAX_RESPONSES] !== ST_DONE
             || response_data[(mark + 1) % MAX_RESPONSES] !== 8'h3C
             || response_status[(mark + 1) % MAX_RESPONSES] !== ST_DONE)
      report_error("wrong responses to two requests one idle cycle apart");

    // Core read, a request for a node further on and a ring write, one idle
    // cycle apart, with the ring phase against clk moving on each time
    for (int i = 0; i < 8; i++) begin
      value = 8'(8'h21 + 8'(i * 23));
      ring_expect(1'b1, REG_CORE_SCRATCH, value, value, ST_DONE);
      mark = response_count;
      ring_send(8'h80, 8'h00, 8'h00, REG_CORE_SCRATCH, 8'h00, 8'h00);
      ring_idle(1);
      if (i % 2 == 0)
        ring_send(8'h80, 8'h01, 8'h00, REG_CORE_SCRATCH, 8'h00, 8'h00);
      else
        ring_send(8'h81, 8'h00, 8'h01, REG_CORE_SCRATCH, ~value, 8'h00);
      ring_idle(1);
      ring_send(8'h81, 8'h00, 8'h00, REG_SCRATCH, ~value, 8'h00);
      ring_idle(14 + i % 3);
      if (response_count != mark + 2)
        report_error($sformatf("%0d responses to a core read and a ring write, expected 2",
                               response_count - mark));
      else if (response_address[mark % MAX_RESPONSES] !== REG_CORE_SCRATCH
               || response_write[mark % MAX_RESPONSES] !== 1'b0
               || response_data[mark % MAX_RESPONSES] !== value
               || response_status[mark % MAX_RESPONSES] !== ST_DONE
               || response_address[(mark + 1) % MAX_RESPONSES] !== REG_SCRATCH
               || response_write[(mark + 1) % MAX_RESPONSES] !== 1'b1
               || response_data[(mark + 1) % MAX_RESPONSES] !== ~value
               || response_status[(mark + 1) % MAX_RESPONSES] !== ST_DONE)
        report_error($sformatf("core read %02h %02h, ring write %02h %02h, expected %02h 00 %02h 00",
                               response_data[mark % MAX_RESPONSES],
                               response_status[mark % MAX_RESPONSES],
                               response_data[(mark + 1) % MAX_RESPONSES],
                               response_status[(mark + 1) % MAX_RESPONSES], value, ~value));
    end
    ring_expect(1'b0, REG_SCRATCH,      8'h00, ~value, ST_DONE);
    ring_expect(1'b0, REG_CORE_SCRATCH, 8'h00, value,  ST_DONE);

    // STATUS busy and TILES_DONE while tiles run
    load_case("k32");
    if (tile_count == 0)
      return;
    set_gaps(0, 0);
    ready_percent = 100;
    start_tiles(0, tile_count);
    wait_cycles(20);
    ring_expect(1'b0, REG_STATUS, 8'h00, 8'h02, ST_DONE);
    done_before = tiles_done;
    ring_read(REG_TILES_DONE, tiles_read);
    if (int'(tiles_read) < done_before || int'(tiles_read) > tiles_done)
      report_error($sformatf("TILES_DONE %0d outside %0d to %0d", tiles_read, done_before,
                             tiles_done));
    if (res_index >= res_total)
      report_error("traffic ended before the busy read");
    wait_results(res_total, 8000);
    wait_cycles(40);
    ring_expect(1'b0, REG_STATUS,     8'h00, 8'h00,           ST_DONE);
    ring_expect(1'b0, REG_TILES_DONE, 8'h00, 8'(tile_count),  ST_DONE);
    ring_expect(1'b0, REG_ERROR,      8'h00, 8'h00,           ST_DONE);
    stop_streams();
  endtask

  // ==========================================================================
  // Test: malformed commands
  // ==========================================================================

  // Queue filled with the loads held back, then commands offered back to
  // back while tiles start at random points of the load streams
  task automatic command_burst(input string name);
    load_case(name);
    if (tile_count < 5) begin
      report_error($sformatf("%s: a burst needs five or more tiles", name));
      return;
    end
    start_tiles(0, tile_count);
    stream_enable[ACT] = 1'b0;
    stream_enable[WGT] = 1'b0;
    wait_cycles(40);
    if (stream_accepted[CMD] != 4 || cmd_ready !== 1'b0)
      report_error($sformatf("%s: %0d commands queued before the burst, expected 4", name,
                             stream_accepted[CMD]));
    stream_gap[ACT]    = 30;
    stream_gap[WGT]    = 30;
    stream_pause[ACT]  = 2;
    stream_pause[WGT]  = 2;
    ready_percent      = 60;
    stream_enable[ACT] = 1'b1;
    stream_enable[WGT] = 1'b1;
    wait_results(res_total, 4000 + 1500 * tile_count);
    wait_cycles(60);
    if (res_index != res_total || stream_accepted[CMD] != tile_count)
      report_error($sformatf("%s: %0d result beats and %0d commands, expected %0d and %0d", name,
                             res_index, stream_accepted[CMD], res_total, tile_count));
    ring_expect(1'b0, REG_TILES_DONE, 8'h00, 8'(tile_count), ST_DONE);
    ring_expect(1'b0, REG_STATUS,     8'h00, 8'h00,          ST_DONE);
    set_gaps(0, 0);
    ready_percent = 100;
    stop_streams();
    tick();
    core_reset_assert();
    wait_cycles(6);
    core_reset_release();
    res_quiet_from = -1;
    wait_cycles(12);
  endtask

  task automatic test_errors();
    logic [63:0] bad_commands [4];
    logic [7:0]  error_bits   [4];
    logic [7:0]  read_data;
    int          bad_cycle;
    int          limit;

    bad_commands = '{64'h0000_0000_0000_0102, 64'h0000_0000_0000_0001,
                     64'h0000_0000_0000_1101, 64'h0000_0000_0000_1F01};
    error_bits   = '{8'h01, 8'h02, 8'h02, 8'h02};

    load_case("k32");
    if (tile_count < 6)
      return;
    reset_both();
    set_gaps(0, 0);
    ready_percent = 100;

    // Command queue depth, with the loads held back
    start_tiles(0, 6);
    stream_enable[ACT] = 1'b0;
    stream_enable[WGT] = 1'b0;
    wait_cycles(60);
    if (stream_accepted[CMD] != 4 || cmd_ready !== 1'b0)
      report_error($sformatf("%0d commands taken without loads, expected a queue of 4",
                             stream_accepted[CMD]));
    stream_enable[ACT] = 1'b1;
    stream_enable[WGT] = 1'b1;
    wait_results(6 * BEATS_PER_TILE, 2000);
    wait_cycles(20);
    ring_expect(1'b0, REG_TILES_DONE, 8'h00, 8'h06, ST_DONE);
    stop_streams();
    tick();
    core_reset_assert();
    wait_cycles(6);
    core_reset_release();
    res_quiet_from = -1;
    wait_cycles(12);

    // Command bursts, the second with mixed K, so that a lost, repeated or
    // reordered command shows in the results
    command_burst("k32");
    command_burst("random");
    load_case("k32");

    for (int e = 0; e < 4; e++) begin
      $display("INFO  malformed command %016h", bad_commands[e]);

      // A good tile loaded in full, then the malformed command
      cmd_mem[0] = case_cmd[0];
      cmd_mem[1] = bad_commands[e];
      cmd_mem[2] = case_cmd[1];
      bad_cmd_index = 1;
      start_tiles(0, 1);
      wait_loads(1, 2000);
      stream_limit[CMD] = 3;
      stream_limit[ACT] = act_first[2];
      stream_limit[WGT] = wgt_first[2];

      limit = cycle + 200;
      while (error_quiet_from < 0 && cycle < limit)
        tick();
      if (error_quiet_from < 0)
        report_error("malformed command not accepted");
      bad_cycle = error_quiet_from - 2;
      wait_results(BEATS_PER_TILE, 2000);
      wait_cycles(150);
      if (res_index != BEATS_PER_TILE)
        report_error($sformatf("%0d result beats after a malformed command, expected %0d",
                               res_index, BEATS_PER_TILE));
      if (stream_accepted[CMD] > 2 && cmd_cycle[2] > bad_cycle + 1)
        report_error("command accepted two or more cycles after a malformed command");

      ring_read(REG_STATUS, read_data);
      if (read_data[0] !== 1'b1 || read_data[7:2] !== 6'd0)
        report_error($sformatf("STATUS %02h after a malformed command", read_data));
      ring_expect(1'b0, REG_ERROR,      8'h00, error_bits[e], ST_DONE);
      ring_expect(1'b0, REG_TILES_DONE, 8'h00, 8'h01,         ST_DONE);

      // Recovery after a core reset with the next good tile
      stop_streams();
      tick();
      core_reset_assert();
      wait_cycles(6);
      bad_cmd_index = -1;
      cmd_mem[0] = case_cmd[1];
      stream_start[CMD] = 0;
      stream_limit[CMD] = 1;
      stream_start[ACT] = act_first[1];
      stream_limit[ACT] = act_first[2];
      stream_start[WGT] = wgt_first[1];
      stream_limit[WGT] = wgt_first[2];
      res_start         = BEATS_PER_TILE;
      res_limit         = 2 * BEATS_PER_TILE;
      restart_tile      = 1;
      for (int s = 0; s < 3; s++)
        stream_enable[s] = 1'b1;
      restart_request++;
      core_reset_release();
      res_quiet_from = -1;
      wait_results(2 * BEATS_PER_TILE, 2000);
      wait_cycles(40);
      if (res_index != 2 * BEATS_PER_TILE)
        report_error($sformatf("%0d result beats after recovery", res_index));
      ring_expect(1'b0, REG_STATUS,     8'h00, 8'h00, ST_DONE);
      ring_expect(1'b0, REG_ERROR,      8'h00, 8'h00, ST_DONE);
      ring_expect(1'b0, REG_TILES_DONE, 8'h00, 8'h01, ST_DONE);

      stop_streams();
      tick();
      core_reset_assert();
      wait_cycles(6);
      core_reset_release();
      res_quiet_from = -1;
      wait_cycles(12);
    end
  endtask

  // ==========================================================================
  // Tests: non-finite result flags
  // ==========================================================================

  // Tiles of the nonfinite case, in case order
  localparam int NF_FINITE    = 0;
  localparam int NF_NAN_LANES = 1;
  localparam int NF_NAN_ROW   = 5;
  localparam int NF_INF_LANES = 6;
  localparam int NF_INF_ADD   = 10;
  localparam int NF_BOTH      = 11;
  localparam int NF_TILES     = 12;

  localparam logic [7:0] FLAGS_NONE    = 8'h00;
  localparam logic [7:0] FLAG_NAN      = 8'h01;
  localparam logic [7:0] FLAG_INFINITY = 8'h02;
  localparam logic [7:0] FLAGS_BOTH    = 8'h03;
  localparam logic [7:0] FLAG_LARGE    = 8'h04;

  function automatic logic [7:0] word_flags(input logic [31:0] word);
    if (word[30:23] != 8'hFF)
      return FLAGS_NONE;
    return word[22:0] != 23'd0 ? FLAG_NAN : FLAG_INFINITY;
  endfunction

  // A biased exponent of 0xF0 or more, infinities and NaNs included
  function automatic logic [7:0] word_large(input logic [31:0] word);
    return word[30:23] >= 8'hF0 ? FLAG_LARGE : FLAGS_NONE;
  endfunction

  // Flags that the expected result beats of tile n set
  function automatic logic [7:0] tile_flags(input int n);
    logic [7:0] flags;
    flags = FLAGS_NONE;
    for (int b = 0; b < BEATS_PER_TILE; b++)
      for (int c = 0; c < 4; c++)
        flags |= word_flags(res_mem[n * BEATS_PER_TILE + b][32 * c +: 32])
                 | word_large(res_mem[n * BEATS_PER_TILE + b][32 * c +: 32]);
    return flags;
  endfunction

  task automatic nonfinite_start();
    stop_streams();
    load_case("nonfinite");
    if (tile_count != NF_TILES) begin
      report_error($sformatf("nonfinite case of %0d tiles, expected %0d", tile_count, NF_TILES));
      tile_count = 0;
      return;
    end
    reset_both();
    set_gaps(0, 0);
    ready_percent  = 100;
    res_quiet_from = -1;
  endtask

  // The sampler takes the new result index at the next clk edge, and a
  // tile earlier in the case than the last one would otherwise look done
  task automatic start_tile(input int n);
    start_tiles(n, n + 1);
    tick();
  endtask

  // One tile at full rate, with the flags that its expected results set
  task automatic run_tile(input int n, input logic [7:0] flags);
    if (tile_flags(n) !== flags)
      report_error($sformatf("nonfinite tile %0d sets flags %02h in the case, expected %02h", n,
                             tile_flags(n), flags));
    set_gaps(0, 0);
    ready_percent = 100;
    start_tile(n);
    wait_results((n + 1) * BEATS_PER_TILE, 3000);
    wait_cycles(20);
    if (res_index != (n + 1) * BEATS_PER_TILE)
      report_error($sformatf("tile %0d: %0d result beats, expected %0d", n,
                             res_index - n * BEATS_PER_TILE, BEATS_PER_TILE));
    stop_streams();
  endtask

  // A read carries data that would clear both flags if it were taken as a write
  task automatic expect_flags(input logic [7:0] flags);
    ring_expect(1'b0, REG_NONFINITE, 8'hFF, flags, ST_DONE);
  endtask

  task automatic clear_flags(input logic [7:0] data);
    ring_expect(1'b1, REG_NONFINITE, data, data, ST_DONE);
  endtask

  task automatic test_nonfinite_nan();
    logic [7:0] clears [5];

    nonfinite_start();
    if (tile_count == 0)
      return;
    expect_flags(FLAGS_NONE);

    // Exponent fields one bit short of 0xFF in every lane
    run_tile(NF_FINITE, FLAG_LARGE);
    expect_flags(FLAG_LARGE);

    // NaN in lanes 0 to 3 in turn, then in a whole row
    clears = '{8'h01, 8'h03, 8'hFD, 8'hFF, 8'h05};
    for (int n = NF_NAN_LANES; n <= NF_NAN_ROW; n++) begin
      run_tile(n, FLAG_NAN | FLAG_LARGE);
      expect_flags(FLAG_NAN | FLAG_LARGE);
      clear_flags(clears[n - NF_NAN_LANES]);
      expect_flags((FLAG_NAN | FLAG_LARGE) & ~clears[n - NF_NAN_LANES]);
    end
  endtask

  task automatic test_nonfinite_infinity();
    logic [7:0] clears [5];

    nonfinite_start();
    if (tile_count == 0)
      return;
    run_tile(NF_FINITE, FLAG_LARGE);
    expect_flags(FLAG_LARGE);

    // Infinities in lanes 0 to 3 in turn, then from the add in a whole row
    clears = '{8'h02, 8'hFE, 8'h03, 8'h06, 8'hFF};
    for (int n = NF_INF_LANES; n <= NF_INF_ADD; n++) begin
      run_tile(n, FLAG_INFINITY | FLAG_LARGE);
      expect_flags(FLAG_INFINITY | FLAG_LARGE);
      clear_flags(clears[n - NF_INF_LANES]);
      expect_flags((FLAG_INFINITY | FLAG_LARGE) & ~clears[n - NF_INF_LANES]);
    end
  endtask

  task automatic test_nonfinite_both();
    nonfinite_start();
    if (tile_count == 0)
      return;

    // NaN in lane 1 and an infinity in lane 2 of the same beats
    run_tile(NF_BOTH, FLAGS_BOTH | FLAG_LARGE);
    expect_flags(FLAGS_BOTH | FLAG_LARGE);
    clear_flags(8'h03);
    expect_flags(FLAG_LARGE);

    // Flags of separate tiles add up and stay through a finite tile
    run_tile(NF_NAN_LANES + 3, FLAG_NAN | FLAG_LARGE);
    expect_flags(FLAG_NAN | FLAG_LARGE);
    run_tile(NF_INF_LANES + 1, FLAG_INFINITY | FLAG_LARGE);
    expect_flags(FLAGS_BOTH | FLAG_LARGE);
    run_tile(NF_FINITE, FLAG_LARGE);
    expect_flags(FLAGS_BOTH | FLAG_LARGE);
    clear_flags(8'hFF);
    expect_flags(FLAGS_NONE);
  endtask

  task automatic test_nonfinite_clear();
    logic [7:0] neighbours [8];
    logic [7:0] clear;
    logic [7:0] flags_read;
    logic [7:0] flags_after;
    logic [7:0] status_write;
    int         mark;
    int         first;
    int         limit;

    nonfinite_start();
    if (tile_count == 0)
      return;

    // Reads, and writes of zero, clear nothing
    run_tile(NF_BOTH, FLAGS_BOTH | FLAG_LARGE);
    expect_flags(FLAGS_BOTH | FLAG_LARGE);
    ring_expect(1'b0, REG_NONFINITE, 8'h03, FLAGS_BOTH | FLAG_LARGE, ST_DONE);
    clear_flags(8'h00);
    expect_flags(FLAGS_BOTH | FLAG_LARGE);
    clear_flags(8'hFC);
    expect_flags(FLAGS_BOTH);

    // One flag at a time
    clear_flags(8'h01);
    expect_flags(FLAG_INFINITY);
    clear_flags(8'h01);
    expect_flags(FLAG_INFINITY);
    clear_flags(8'h02);
    expect_flags(FLAGS_NONE);
    clear_flags(8'h03);
    expect_flags(FLAGS_NONE);
    run_tile(NF_BOTH, FLAGS_BOTH | FLAG_LARGE);
    clear_flags(8'hFE);
    expect_flags(FLAG_NAN);
    clear_flags(8'hFD);
    expect_flags(FLAGS_NONE);

    // Other registers and unmapped neighbours leave the flags alone
    run_tile(NF_BOTH, FLAGS_BOTH | FLAG_LARGE);
    ring_expect(1'b1, REG_CORE_SCRATCH, 8'h03, 8'h03, ST_DONE);
    ring_expect(1'b1, REG_STATUS,       8'h03, 8'h03, ST_READ_ONLY);
    ring_expect(1'b1, REG_SCRATCH,      8'h03, 8'h03, ST_DONE);
    neighbours = '{8'h15, 8'h16, 8'h17, 8'h1C, 8'h04, 8'h0C, 8'h34, 8'h94};
    foreach (neighbours[i]) begin
      ring_expect(1'b1, neighbours[i], 8'hFF, 8'hFF, ST_UNMAPPED);
      ring_expect(1'b0, neighbours[i], 8'hFF, 8'h00, ST_UNMAPPED);
    end
    expect_flags(FLAGS_BOTH | FLAG_LARGE);
    ring_expect(1'b1, REG_CORE_SCRATCH, 8'h5A, 8'h5A, ST_DONE);
    clear_flags(8'hFF);
    ring_expect(1'b0, REG_CORE_SCRATCH, 8'h00, 8'h5A, ST_DONE);
    ring_expect(1'b0, REG_STATUS,       8'hFF, 8'h00, ST_DONE);
    expect_flags(FLAGS_NONE);

    // A clear one idle cycle behind a read of the flags, and a read behind
    // it. The clear is either performed or refused with 0x04, never lost
    // behind a DONE or taken over by the read.
    for (int i = 0; i < 4; i++) begin
      clear = i % 2 == 0 ? FLAG_NAN : FLAG_INFINITY;
      run_tile(NF_BOTH, FLAGS_BOTH | FLAG_LARGE);
      ring_idle(i);
      mark = response_count;
      ring_send(8'h80, 8'h00, 8'h00, REG_NONFINITE, 8'hFF, 8'h00);
      ring_idle(1);
      ring_send(8'h81, 8'h00, 8'h00, REG_NONFINITE, clear, 8'h00);
      ring_idle(1);
      ring_send(8'h80, 8'h00, 8'h00, REG_NONFINITE, 8'hFF, 8'h00);
      ring_wait_responses(mark + 3);
      if (response_count != mark + 3) begin
        report_error($sformatf("%0d responses to a read, a clear and a read of the flags",
                               response_count - mark));
      end else begin
        flags_read   = response_data[mark % MAX_RESPONSES];
        status_write = response_status[(mark + 1) % MAX_RESPONSES];
        flags_after  = response_data[(mark + 2) % MAX_RESPONSES];
        $display("INFO  clear %02h behind a read of the flags answered %02h", clear, status_write);
        if (response_status[mark % MAX_RESPONSES] !== ST_DONE || flags_read !== (FLAGS_BOTH | FLAG_LARGE))
          report_error($sformatf("flags read %02h status %02h ahead of a clear, expected 07 00",
                                 flags_read, response_status[mark % MAX_RESPONSES]));
        if (status_write !== ST_DONE && status_write !== ST_TIMEOUT)
          report_error($sformatf("clear behind a read answered %02h", status_write));
        if (response_status[(mark + 2) % MAX_RESPONSES] !== ST_DONE
            || flags_after !== (status_write === ST_DONE ? (FLAGS_BOTH | FLAG_LARGE) & ~clear : FLAGS_BOTH | FLAG_LARGE))
          report_error($sformatf("flags %02h status %02h after a clear of %02h answered %02h",
                                 flags_after, response_status[(mark + 2) % MAX_RESPONSES],
                                 clear, status_write));
      end
      clear_flags(8'h03);
    end
    expect_flags(FLAG_LARGE);

    // A NaN beat held by res_ready low for the whole read sets nothing
    first = NF_NAN_LANES * BEATS_PER_TILE;
    if (word_flags(res_mem[first][31:0]) !== FLAG_NAN)
      report_error("the first beat of the held tile holds no NaN in the case");
    ready_percent = 0;
    start_tile(NF_NAN_LANES);
    limit = cycle + 2000;
    while (res_valid !== 1'b1 && cycle < limit)
      tick();
    wait_cycles(8);
    expect_flags(FLAG_LARGE);
    if (res_valid !== 1'b1 || res_index != first)
      report_error("the NaN beat was not held through the read of the flags");
    ready_percent = 100;
    wait_results(first + BEATS_PER_TILE, 2000);
    wait_cycles(20);
    stop_streams();
    expect_flags(FLAG_NAN | FLAG_LARGE);
    clear_flags(8'h01);

    // The last beat, a NaN, stays in the output register with res_valid low
    // and res_ready high, which sets nothing
    run_tile(NF_NAN_ROW, FLAG_NAN | FLAG_LARGE);
    if (word_flags(res_mem[(NF_NAN_ROW + 1) * BEATS_PER_TILE - 1][127:96]) !== FLAG_NAN)
      report_error("the last beat of the NaN row tile holds no NaN in the case");
    clear_flags(8'h01);
    wait_cycles(40);
    expect_flags(FLAG_LARGE);
  endtask

  // Core reset with accesses to the flags inside it and in the first ring
  // cycle after its release
  task automatic nonfinite_core_reset();
    logic [7:0] read_data;
    logic [7:0] status;

    // The streams stop inside the reset, because a restart rewinds the
    // result index of a tile still in delivery
    tick();
    core_reset_assert();
    stop_streams();
    ready_percent = 100;
    ring_idle(4);
    ring_expect(1'b0, REG_NONFINITE, 8'hFF, 8'h00, ST_CORE_RESET);
    ring_expect(1'b1, REG_NONFINITE, 8'h03, 8'h03, ST_CORE_RESET);
    core_reset_release();
    ring_access(1'b0, REG_NONFINITE, 8'hFF, 1'b1, read_data, status);
    $display("INFO  flags read right after the core reset release answered %02h %02h", read_data,
             status);
    if (!(status === ST_CORE_RESET && read_data === 8'h00)
        && !(status === ST_DONE && read_data === 8'h00))
      report_error($sformatf("flags read right after the core reset: data %02h status %02h",
                             read_data, status));
    wait_cycles(40);
    res_quiet_from = -1;
  endtask

  task automatic test_nonfinite_reset();
    logic [7:0] read_data;
    logic [7:0] status;
    string      outcome;
    int         first;
    int         limit;
    int         taken;

    nonfinite_start();
    if (tile_count == 0)
      return;
    ring_expect(1'b1, REG_SCRATCH, 8'h3E, 8'h3E, ST_DONE);

    // Core reset during a tile whose first beat carried a NaN
    first = NF_NAN_LANES * BEATS_PER_TILE;
    if (word_flags(res_mem[first][31:0]) !== FLAG_NAN)
      report_error("the first beat of the cut tile holds no NaN in the case");
    start_tile(NF_NAN_LANES);
    limit = cycle + 2000;
    while (res_index == first && cycle < limit)
      tick();
    ready_percent = 0;
    wait_cycles(2);
    expect_flags(FLAG_NAN | FLAG_LARGE);
    if (res_index >= first + BEATS_PER_TILE)
      report_error("the tile ended before the core reset meant to cut it");
    nonfinite_core_reset();
    expect_flags(FLAGS_NONE);
    ring_expect(1'b0, REG_SCRATCH, 8'h00, 8'h3E, ST_DONE);

    // Set again after the reset, then a core reset between tiles
    run_tile(NF_NAN_ROW, FLAG_NAN | FLAG_LARGE);
    expect_flags(FLAG_NAN | FLAG_LARGE);
    nonfinite_core_reset();
    expect_flags(FLAGS_NONE);

    // A ring reset leaves the flags, with an access in its first ring cycle
    run_tile(NF_BOTH, FLAGS_BOTH | FLAG_LARGE);
    ring_reset_assert();
    ring_idle(5);
    ring_rst_n = 1'b1;
    optional_outcome = 0;
    ring_access(1'b0, REG_NONFINITE, 8'hFF, 1'b0, read_data, status);
    outcome = optional_outcome == 1 ? "answered" : "dropped";
    $display("INFO  flags read in the first ring cycle after the release %s, %02h %02h", outcome,
             read_data, status);
    if (status !== ST_NONE && (status !== ST_DONE || read_data !== (FLAGS_BOTH | FLAG_LARGE)))
      report_error($sformatf("flags read after a ring reset: data %02h status %02h", read_data,
                             status));
    expect_flags(FLAGS_BOTH | FLAG_LARGE);
    ring_expect(1'b0, REG_SCRATCH, 8'h00, 8'h00, ST_DONE);
    clear_flags(8'h03);

    // Beats taken during a ring reset still set their flags. Beats 1, 3, 5
    // and 7 hold the infinities.
    first = NF_INF_LANES * BEATS_PER_TILE;
    start_tile(NF_INF_LANES);
    limit = cycle + 2000;
    while (res_valid !== 1'b1 && cycle < limit)
      tick();
    ring_reset_assert();
    taken = res_index - first;
    ring_idle(6);
    if (taken > 1 || res_index - first < 2)
      report_error($sformatf("result beats %0d to %0d taken in the ring reset, expected beat 1 among them",
                             taken, res_index - first - 1));
    ring_rst_n = 1'b1;
    ring_idle(4);
    wait_results(first + BEATS_PER_TILE, 2000);
    wait_cycles(20);
    stop_streams();
    expect_flags(FLAG_INFINITY | FLAG_LARGE);
    clear_flags(8'h02);
    expect_flags(FLAG_LARGE);
  endtask

  // ==========================================================================
  // Tests: near-overflow flag
  // ==========================================================================
  // Bit 2 of NONFINITE flags a transferred beat with a word whose biased
  // exponent is 0xF0 or more. The tests take result beats one at a time and
  // read the flags after each.

  localparam int LARGE_TILES = 2;

  // Directed case of two K = 32 tiles. Beat b holds the product 127 x 1 in
  // word b % 4 and zero in the other words, from K step b of output
  // (b / 2, 4 (b % 2) + b % 4). Column scales of 186 with row scales of 186
  // or 187 give V = 127 x 2^106 or 2^107, biased exponents 0xEF and 0xF0
  // (specification section 5). Tile 0 holds 0xEF, negative, in beats 0 to
  // 3 and 0xF0 in beats 4 to 7, tile 1 the reverse with the signs swapped.
  task automatic load_large_case();
    int  row;
    int  column;
    bit  high;
    bit  negative;

    for (int i = 0; i < MAX_CMD; i++)
      case_cmd[i] = FILL_64;
    tile_count   = LARGE_TILES;
    act_first[0] = 0;
    wgt_first[0] = 0;
    for (int n = 0; n < LARGE_TILES; n++) begin
      tile_blocks[n]   = 1;
      case_cmd[n]      = 64'h0000_0000_0000_0101;
      cmd_mem[n]       = case_cmd[n];
      act_first[n + 1] = act_first[n] + act_beats(1);
      wgt_first[n + 1] = wgt_first[n] + wgt_beats(1);
      for (int i = act_first[n]; i < act_first[n + 1]; i++)
        act_mem[i] = '0;
      for (int i = wgt_first[n]; i < wgt_first[n + 1]; i++)
        wgt_mem[i] = '0;

      for (int r = 0; r < 4; r++)
        act_mem[act_first[n]][8 * r +: 8] = 8'(186 + int'((r >= 2) == (n == 0)));
      for (int j = 0; j < 8; j++)
        wgt_mem[wgt_first[n]][8 * j +: 8] = 8'd186;

      for (int b = 0; b < BEATS_PER_TILE; b++) begin
        row      = b / 2;
        column   = 4 * (b % 2) + b % 4;
        high     = (b >= 4) == (n == 0);
        negative = high == (n == 1);
        act_mem[act_first[n] + 1 + b / 4][32 * (b % 4) + 8 * row +: 8] = negative ? -8'sd127 : 8'sd127;
        wgt_mem[wgt_first[n] + 1 + b / 2][64 * (b % 2) + 8 * column +: 8] = 8'd1;
        res_mem[n * BEATS_PER_TILE + b] = '0;
        res_mem[n * BEATS_PER_TILE + b][32 * (b % 4) +: 32] =
          {negative, high ? 8'hF0 : 8'hEF, 23'h7E_0000};
      end
    end
    act_total = act_first[LARGE_TILES];
    wgt_total = wgt_first[LARGE_TILES];
    res_total = LARGE_TILES * BEATS_PER_TILE;
    $display("CASE large (directed)  tiles %0d  act beats %0d  wgt beats %0d  result beats %0d",
             tile_count, act_total, wgt_total, res_total);
  endtask

  // Flags that one expected result beat sets
  function automatic logic [7:0] beat_flags(input int index);
    logic [7:0] flags;
    flags = FLAGS_NONE;
    for (int c = 0; c < 4; c++)
      flags |= word_flags(res_mem[index][32 * c +: 32]) | word_large(res_mem[index][32 * c +: 32]);
    return flags;
  endfunction

  // Words of one expected beat that set bit 2
  function automatic int large_words_in(input int index);
    int count;
    count = 0;
    for (int c = 0; c < 4; c++)
      if (word_large(res_mem[index][32 * c +: 32]) != FLAGS_NONE)
        count++;
    return count;
  endfunction

  task automatic large_start();
    stop_streams();
    load_large_case();
    reset_both();
    set_gaps(0, 0);
    ready_percent  = 0;
    beat_credit    = 0;
    res_quiet_from = -1;
  endtask

  task automatic large_finish();
    beat_credit   = -1;
    ready_percent = 100;
    wait_cycles(4);
    stop_streams();
  endtask

  // Transfer the presented beat alone
  task automatic take_beat();
    int mark;
    int limit;
    mark  = res_index;
    limit = cycle + 2000;
    while (res_valid !== 1'b1 && cycle < limit)
      tick();
    beat_credit = 1;
    while (res_index == mark && cycle < limit)
      tick();
    if (res_index != mark + 1)
      report_error($sformatf("result beat %0d was not taken alone", mark));
  endtask

  // The rest of the tile in delivery at full rate, then beats one at a time again
  task automatic take_rest();
    beat_credit   = -1;
    ready_percent = 100;
    wait_results(res_limit, 2000);
    wait_cycles(20);
    stop_streams();
    ready_percent = 0;
    beat_credit   = 0;
  endtask

  // The presented beat is transferred at the first clk edge at or after
  // target. Its credit is given in the cycle before, so that res_ready rises
  // at the falling edge ahead of it.
  task automatic take_beat_at(input realtime target);
    @(posedge clk);
    while ($realtime + period_ns < target)
      @(posedge clk);
    #(period_ns / 4.0);
    beat_credit = 1;
  endtask

  // Every word position has an exponent of exactly 0xEF and of exactly 0xF0
  // in a beat whose other words stay below 0xF0
  task automatic check_large_case();
    int at_ef [4];
    int at_f0 [4];
    logic [7:0] exponent;

    for (int c = 0; c < 4; c++) begin
      at_ef[c] = 0;
      at_f0[c] = 0;
    end
    for (int i = 0; i < res_total; i++)
      for (int c = 0; c < 4; c++) begin
        exponent = res_mem[i][32 * c + 23 +: 8];
        if (exponent == 8'hEF && large_words_in(i) == 0)
          at_ef[c]++;
        if (exponent == 8'hF0 && large_words_in(i) == 1)
          at_f0[c]++;
      end
    for (int c = 0; c < 4; c++)
      if (at_ef[c] == 0 || at_f0[c] == 0)
        report_error($sformatf("large case: word %0d has %0d beats at 0xEF and %0d at 0xF0 alone",
                               c, at_ef[c], at_f0[c]));
  endtask

  task automatic test_large_words();
    logic [7:0] flags;

    large_start();
    check_large_case();
    expect_flags(FLAGS_NONE);

    // Exponent 0xEF against 0xF0 in each word, one beat at a time
    for (int n = 0; n < LARGE_TILES; n++) begin
      start_tile(n);
      for (int b = 0; b < BEATS_PER_TILE; b++) begin
        flags = beat_flags(n * BEATS_PER_TILE + b);
        take_beat();
        expect_flags(flags);
        if (flags != FLAGS_NONE) begin
          clear_flags(FLAG_LARGE);
          expect_flags(FLAGS_NONE);
        end
      end
      wait_cycles(20);
      stop_streams();
    end
    large_finish();
  endtask

  task automatic test_large_hold();
    int first;
    int last;
    int limit;

    large_start();

    // Tile 1 starts with two large beats, each held through a read
    first = BEATS_PER_TILE;
    if (beat_flags(first) !== FLAG_LARGE || beat_flags(first + 1) !== FLAG_LARGE)
      report_error("the first two beats of large tile 1 do not set bit 2 alone");
    start_tile(1);
    limit = cycle + 2000;
    while (res_valid !== 1'b1 && cycle < limit)
      tick();
    wait_cycles(8);
    expect_flags(FLAGS_NONE);
    if (res_valid !== 1'b1 || res_index != first)
      report_error("the large beat was not held through the read of the flags");
    take_beat();
    expect_flags(FLAG_LARGE);
    clear_flags(FLAG_LARGE);
    wait_cycles(8);
    expect_flags(FLAGS_NONE);
    if (res_valid !== 1'b1 || res_index != first + 1)
      report_error("the second large beat was not held through the clear and the read");
    take_rest();
    expect_flags(FLAG_LARGE);
    clear_flags(FLAG_LARGE);

    // The last beat of tile 0, large, stays in the output register with
    // res_valid low and res_ready high
    last = BEATS_PER_TILE - 1;
    if (beat_flags(last) !== FLAG_LARGE)
      report_error("the last beat of large tile 0 does not set bit 2 alone");
    start_tile(0);
    take_rest();
    clear_flags(FLAG_LARGE);
    beat_credit   = -1;
    ready_percent = 100;
    wait_cycles(40);
    if (res_valid === 1'b0 && word_large(res_data[32 * (last % 4) +: 32]) != FLAGS_NONE)
      $display("INFO  large beat left in the output register with res_valid low");
    expect_flags(FLAGS_NONE);
    large_finish();
  endtask

  // Take beats until a large one is presented, the tiles alternating
  int large_next_tile = 1;

  task automatic hold_large_beat();
    int limit;
    limit = cycle + 4000;
    while (cycle < limit) begin
      if (res_index >= res_limit) begin
        stop_streams();
        start_tile(large_next_tile);
        large_next_tile = 1 - large_next_tile;
      end
      while (res_valid !== 1'b1 && cycle < limit)
        tick();
      if ((beat_flags(res_index) & FLAG_LARGE) != FLAGS_NONE)
        return;
      take_beat();
    end
    report_error("no large result beat presented");
  endtask

  // A clear of bit 2 sent from the next ring edge, against the held large
  // beat transferred at the clk edge that place names: -1 the last edge
  // before the window of the clear opens, 0 inside it, 1 the first edge
  // after it closes. The window opens at the ring edge that takes byte 5
  // and closes at the one at which the data byte of the response leaves,
  // six ring cycles later (specification section 8.3).
  task automatic clear_against_beat(input int place, output logic [7:0] flags);
    realtime    opens;
    realtime    closes;
    realtime    target;
    logic [7:0] status;
    int         mark;

    ring_idle(1);
    opens  = ring_edge_time + 6.0 * RING_PERIOD_NS;
    closes = opens + 6.0 * RING_PERIOD_NS;
    if (place < 0)
      target = opens - period_ns;
    else if (place == 0)
      target = opens + 3.0 * RING_PERIOD_NS;
    else
      target = closes + 0.001;

    mark = response_count;
    fork
      ring_send(8'h81, 8'h00, 8'h00, REG_NONFINITE, FLAG_LARGE, 8'h00);
      take_beat_at(target);
    join
    ring_wait_responses(mark + 1);
    wait_cycles(4);
    if (response_count != mark + 1
        || response_status[mark % MAX_RESPONSES] !== ST_DONE
        || response_data[mark % MAX_RESPONSES] !== FLAG_LARGE)
      report_error("the clear of bit 2 against a beat was not answered 04 00");
    if (beat_credit != 0
        || (place < 0 && (beat_time >= opens || beat_time < opens - period_ns))
        || (place > 0 && (beat_time <= closes || beat_time > closes + period_ns))
        || (place == 0 && (beat_time <= opens || beat_time >= closes)))
      report_error($sformatf("beat for place %0d taken at %0.3f ns, window %0.3f to %0.3f ns",
                             place, beat_time, opens, closes));
    ring_access(1'b0, REG_NONFINITE, 8'hFF, 1'b1, flags, status);
    if (status !== ST_DONE)
      report_error($sformatf("read 14 after a clear against a beat: status %02h", status));
  endtask

  task automatic test_large_clear();
    logic [7:0] flags;
    int         places [3];

    large_start();
    start_tile(1);
    large_next_tile = 0;
    places = '{-1, 1, 0};

    // At four ring phases against clk
    for (int phase = 0; phase < 4; phase++)
      foreach (places[p]) begin
        hold_large_beat();
        ring_idle(phase);
        clear_against_beat(places[p], flags);
        if (places[p] < 0 && flags !== FLAGS_NONE)
          report_error($sformatf("large beat on the last edge before a clear: flags %02h, expected 00",
                                 flags));
        else if (places[p] > 0 && flags !== FLAG_LARGE)
          report_error($sformatf("large beat on the first edge after a clear: flags %02h, expected 04",
                                 flags));
        else if (places[p] == 0 && flags !== FLAGS_NONE && flags !== FLAG_LARGE)
          report_error($sformatf("large beat inside the window of a clear: flags %02h", flags));
        if (places[p] == 0)
          $display("INFO  large beat inside the window of a clear left flags %02h", flags);
        if (flags != FLAGS_NONE)
          clear_flags(FLAG_LARGE);
      end
    expect_flags(FLAGS_NONE);
    large_finish();
  endtask

  task automatic test_large_write_bits();
    nonfinite_start();
    if (tile_count == 0)
      return;

    // Bit 2 alone clears only bit 2
    run_tile(NF_BOTH, FLAGS_BOTH | FLAG_LARGE);
    clear_flags(FLAG_LARGE);
    expect_flags(FLAGS_BOTH);

    // Bits 0 and 1, alone and together, and bits 7 to 3 leave bit 2
    run_tile(NF_FINITE, FLAG_LARGE);
    expect_flags(FLAGS_BOTH | FLAG_LARGE);
    clear_flags(FLAG_NAN);
    expect_flags(FLAG_INFINITY | FLAG_LARGE);
    clear_flags(FLAG_INFINITY);
    expect_flags(FLAG_LARGE);
    run_tile(NF_BOTH, FLAGS_BOTH | FLAG_LARGE);
    clear_flags(FLAGS_BOTH);
    expect_flags(FLAG_LARGE);
    clear_flags(8'hF8);
    expect_flags(FLAG_LARGE);
    clear_flags(8'hFB);
    expect_flags(FLAG_LARGE);
    clear_flags(FLAG_LARGE);
    expect_flags(FLAGS_NONE);

    // All other bits set, bit 2 alone in the data
    run_tile(NF_BOTH, FLAGS_BOTH | FLAG_LARGE);
    clear_flags(8'hFC);
    expect_flags(FLAGS_BOTH);
    clear_flags(FLAGS_BOTH);
    expect_flags(FLAGS_NONE);
  endtask

  task automatic test_large_nonfinite();
    logic [7:0] flags;
    int         tiles [8];
    int         first;
    int         found;

    nonfinite_start();
    if (tile_count == 0)
      return;
    ready_percent = 0;
    beat_credit   = 0;

    // A NaN, then an infinity, in each word in turn, beat by beat up to the
    // first beat that holds one
    tiles = '{NF_NAN_LANES, NF_NAN_LANES + 1, NF_NAN_LANES + 2, NF_NAN_LANES + 3,
              NF_INF_LANES, NF_INF_LANES + 1, NF_INF_LANES + 2, NF_INF_LANES + 3};
    foreach (tiles[t]) begin
      first = tiles[t] * BEATS_PER_TILE;
      found = 0;
      start_tile(tiles[t]);
      for (int b = 0; b < BEATS_PER_TILE && found == 0; b++) begin
        flags = beat_flags(first + b);
        take_beat();
        if ((flags & FLAGS_BOTH) == FLAGS_NONE) begin
          expect_flags(FLAGS_NONE);
          continue;
        end
        found = 1;
        if (flags !== ((t < 4 ? FLAG_NAN : FLAG_INFINITY) | FLAG_LARGE) || large_words_in(first + b) != 1)
          report_error($sformatf("nonfinite tile %0d beat %0d: flags %02h from %0d words in the case",
                                 tiles[t], b, flags, large_words_in(first + b)));
        expect_flags(flags);
        clear_flags(FLAGS_BOTH);
        expect_flags(FLAG_LARGE);
        clear_flags(FLAG_LARGE);
        expect_flags(FLAGS_NONE);
      end
      if (found == 0)
        report_error($sformatf("nonfinite tile %0d holds no NaN or infinity", tiles[t]));
      take_rest();
      clear_flags(FLAGS_BOTH | FLAG_LARGE);
    end
    expect_flags(FLAGS_NONE);
    large_finish();
  endtask

  task automatic test_large_core_reset();
    int first;
    int limit;

    nonfinite_start();
    if (tile_count == 0)
      return;

    // Core reset during a tile whose first beat set bit 2
    first = NF_FINITE * BEATS_PER_TILE;
    if (beat_flags(first) !== FLAG_LARGE)
      report_error("the first beat of the finite nonfinite tile does not set bit 2 alone");
    start_tile(NF_FINITE);
    limit = cycle + 2000;
    while (res_index == first && cycle < limit)
      tick();
    ready_percent = 0;
    wait_cycles(2);
    expect_flags(FLAG_LARGE);
    if (res_index >= first + BEATS_PER_TILE)
      report_error("the tile ended before the core reset meant to cut it");
    nonfinite_core_reset();
    expect_flags(FLAGS_NONE);

    // A large beat held by res_ready low across a core reset
    ready_percent = 0;
    start_tile(NF_FINITE);
    limit = cycle + 2000;
    while (res_valid !== 1'b1 && cycle < limit)
      tick();
    wait_cycles(4);
    nonfinite_core_reset();
    expect_flags(FLAGS_NONE);

    // Set again, then a core reset between tiles
    run_tile(NF_FINITE, FLAG_LARGE);
    expect_flags(FLAG_LARGE);
    nonfinite_core_reset();
    expect_flags(FLAGS_NONE);
    run_tile(NF_FINITE, FLAG_LARGE);
    expect_flags(FLAG_LARGE);
    clear_flags(FLAG_LARGE);
    expect_flags(FLAGS_NONE);
  endtask

  task automatic test_large_ring_reset();
    logic [7:0] read_data;
    logic [7:0] status;
    string      outcome;
    int         first;
    int         limit;

    nonfinite_start();
    if (tile_count == 0)
      return;
    ring_expect(1'b1, REG_SCRATCH, 8'h3E, 8'h3E, ST_DONE);

    // A ring reset leaves bit 2, with an access in its first ring cycle
    run_tile(NF_FINITE, FLAG_LARGE);
    ring_reset_assert();
    ring_idle(5);
    ring_rst_n = 1'b1;
    optional_outcome = 0;
    ring_access(1'b0, REG_NONFINITE, 8'hFF, 1'b0, read_data, status);
    outcome = optional_outcome == 1 ? "answered" : "dropped";
    $display("INFO  flags read in the first ring cycle after the release %s, %02h %02h", outcome,
             read_data, status);
    if (status !== ST_NONE && (status !== ST_DONE || read_data !== FLAG_LARGE))
      report_error($sformatf("flags read after a ring reset: data %02h status %02h", read_data,
                             status));
    expect_flags(FLAG_LARGE);
    ring_expect(1'b0, REG_SCRATCH, 8'h00, 8'h00, ST_DONE);
    clear_flags(FLAG_LARGE);
    expect_flags(FLAGS_NONE);

    // A whole tile of large beats taken inside a ring reset
    first = NF_FINITE * BEATS_PER_TILE;
    ready_percent = 0;
    start_tile(NF_FINITE);
    limit = cycle + 2000;
    while (res_valid !== 1'b1 && cycle < limit)
      tick();
    ring_reset_assert();
    ready_percent = 100;
    ring_idle(6);
    if (res_index != first + BEATS_PER_TILE)
      report_error($sformatf("%0d result beats taken in the ring reset, expected %0d",
                             res_index - first, BEATS_PER_TILE));
    ring_rst_n = 1'b1;
    ring_idle(4);
    stop_streams();
    expect_flags(FLAG_LARGE);
    clear_flags(FLAG_LARGE);
    expect_flags(FLAGS_NONE);
  endtask

  // ==========================================================================
  // Main sequence and watchdog
  // ==========================================================================

  string test_name;
  string then_names;

  task automatic run_test(input string name);
    if (name == "workload")
      test_workload();
    else if (name == "k512" || name == "mixed" || name == "k32" || name == "pairing")
      test_full_rate(name);
    else if (name == "arith")
      test_arith();
    else if (name == "flow")
      test_flow();
    else if (name == "core_reset")
      test_core_reset();
    else if (name == "ring_reset")
      test_ring_reset();
    else if (name == "short_reset")
      test_short_reset();
    else if (name == "ring_map")
      test_ring_map();
    else if (name == "errors")
      test_errors();
    else if (name == "nonfinite_nan")
      test_nonfinite_nan();
    else if (name == "nonfinite_infinity")
      test_nonfinite_infinity();
    else if (name == "nonfinite_both")
      test_nonfinite_both();
    else if (name == "nonfinite_clear")
      test_nonfinite_clear();
    else if (name == "nonfinite_reset")
      test_nonfinite_reset();
    else if (name == "edges")
      test_full_rate(name);
    else if (name == "test_mode")
      test_test_mode();
    else if (name == "load_order")
      test_load_order();
    else if (name == "busy")
      test_busy();
    else if (name == "ring_replay")
      test_ring_replay();
    else if (name == "large_words")
      test_large_words();
    else if (name == "large_hold")
      test_large_hold();
    else if (name == "large_clear")
      test_large_clear();
    else if (name == "large_write_bits")
      test_large_write_bits();
    else if (name == "large_nonfinite")
      test_large_nonfinite();
    else if (name == "large_core_reset")
      test_large_core_reset();
    else if (name == "large_ring_reset")
      test_large_ring_reset();
    else
      report_error({"unknown test ", name});
  endtask

  // ==========================================================================
  // Test: ring accesses in test mode
  // ==========================================================================
  // In test mode the ring logic runs on clk and both resets bypass their
  // synchronizers. The ring checker works on ring_clk, so it is paused and
  // each packet is driven and read back on clk here.

  task automatic test_mode_access(input logic write, input logic [7:0] address,
                                  input logic [7:0] data, output logic [7:0] read_data,
                                  output logic [7:0] status);
    logic [7:0] packet [6];
    logic [7:0] seen   [6];
    int         first_out;
    int         count;
    int         edges;

    packet[0] = write ? 8'h81 : 8'h80;
    packet[1] = 8'h00;
    packet[2] = 8'h00;
    packet[3] = address;
    packet[4] = data;
    packet[5] = 8'h00;
    count     = 0;
    first_out = -1;
    edges     = 0;

    fork
      begin
        for (int i = 0; i < 6; i++) begin
          ring_in_valid = 1'b1;
          ring_in_data  = packet[i];
          tick();
        end
        ring_in_valid = 1'b0;
        ring_in_data  = 8'h00;
      end
      repeat (24) begin
        @(posedge clk);
        edges++;
        if (ring_out_valid === 1'b1) begin
          if (first_out < 0)
            first_out = edges;
          if (count < 6)
            seen[count] = ring_out_data;
          count++;
        end else if (ring_out_valid !== 1'b0) begin
          report_error("ring_out_valid unknown in test mode");
        end
      end
    join

    read_data = 8'h00;
    status    = ST_NONE;
    if (count != 6) begin
      report_error($sformatf("test mode %s %02h: %0d bytes on ring_out, expected 6",
                             write ? "write" : "read", address, count));
      return;
    end
    // The first byte is taken at edge 1 and its response byte sampled at edge 9
    if (first_out != 9)
      report_error($sformatf("test mode %s %02h: response %0d clk cycles after the request, expected 8",
                             write ? "write" : "read", address, first_out - 1));
    if (seen[0] !== (packet[0] | 8'h40) || seen[1] !== 8'h00 || seen[2] !== 8'h00
        || seen[3] !== address || (write && seen[4] !== data))
      report_error($sformatf("test mode %s %02h: response %02h %02h %02h %02h %02h %02h",
                             write ? "write" : "read", address, seen[0], seen[1], seen[2],
                             seen[3], seen[4], seen[5]));
    read_data = seen[4];
    status    = seen[5];
    wait_cycles(4);
  endtask

  // A core access may time out with the two sides on one clock, but a core
  // held in reset is an error
  task automatic test_mode_expect(input logic write, input logic [7:0] address,
                                  input logic [7:0] data, input logic [7:0] expected);
    logic [7:0] read_data;
    logic [7:0] status;
    test_mode_access(write, address, data, read_data, status);
    if (address < REG_STATUS) begin
      if (status !== ST_DONE || read_data !== expected)
        report_error($sformatf("test mode %s %02h: data %02h status %02h, expected %02h",
                               write ? "write" : "read", address, read_data, status, expected));
    end else if (status === ST_DONE) begin
      if (read_data !== expected)
        report_error($sformatf("test mode %s %02h: data %02h, expected %02h",
                               write ? "write" : "read", address, read_data, expected));
    end else if (status !== ST_TIMEOUT) begin
      report_error($sformatf("test mode %s %02h: status %02h", write ? "write" : "read", address,
                             status));
    end
    $display("INFO  test mode %s %02h: data %02h status %02h", write ? "write" : "read", address,
             read_data, status);
  endtask

  task automatic test_test_mode();
    stop_streams();
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    wait_cycles(8);
    test_mode = 1'b1;
    wait_cycles(8);

    ring_checker_paused = 1'b1;
    ring_rst_n = 1'b1;
    rst_n      = 1'b1;
    wait_cycles(12);

    test_mode_expect(1'b0, REG_ID,           8'hFF, 8'h4D);
    test_mode_expect(1'b1, REG_SCRATCH,      8'h69, 8'h69);
    test_mode_expect(1'b0, REG_SCRATCH,      8'h00, 8'h69);
    test_mode_expect(1'b1, REG_CORE_SCRATCH, 8'h96, 8'h96);
    wait_cycles(16);
    test_mode_expect(1'b0, REG_CORE_SCRATCH, 8'h00, 8'h96);
    wait_cycles(16);
    test_mode_expect(1'b0, REG_TILES_DONE,   8'hFF, 8'h00);

    // Leave test mode with both resets asserted
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    wait_cycles(8);
    test_mode = 1'b0;
    wait_cycles(8);
    ring_checker_paused = 1'b0;
    reset_both();
    ring_expect(1'b0, REG_ID, 8'h00, 8'h4D, ST_DONE);
  endtask

  // ==========================================================================
  // Test: loads offered ahead of their command
  // ==========================================================================
  // Each command is held back until eight cycles after the loads of the tile
  // before it, while both load streams already offer the next tile's beats.

  task automatic test_load_order();
    int limit;

    reset_both();
    load_case("mixed");
    if (tile_count == 0)
      return;
    set_gaps(0, 0);
    ready_percent    = 100;
    load_order_check = 1'b1;
    start_tiles(0, tile_count);
    stream_limit[CMD] = 1;

    for (int n = 0; n < tile_count - 1; n++) begin
      limit = cycle + 2000;
      while ((act_tile <= n || wgt_tile <= n) && cycle < limit)
        tick();
      if (act_tile <= n || wgt_tile <= n)
        report_error($sformatf("timeout waiting for the loads of tile %0d", n));
      wait_cycles(8);
      stream_limit[CMD] = n + 2;
    end

    wait_results(res_total, 2000 + 700 * tile_count);
    wait_cycles(40);
    if (res_index != res_total)
      report_error($sformatf("%0d result beats, expected %0d", res_index, res_total));
    load_order_check = 1'b0;
    stop_streams();
  endtask

  // ==========================================================================
  // Test: busy clears after a start in the cycle of a tile's last beat
  // ==========================================================================
  // The last beat of tile 0 is held and then taken at a cycle around the
  // start of tile 1, as section 7.1 gives it from tile 1's loads, one offset
  // a pair. STATUS must show no busy bit once all results are taken.

  task automatic test_busy();
    int start;
    int limit;
    int pairs;

    reset_both();
    load_case("k32");
    if (tile_count < 2)
      return;
    set_gaps(0, 0);
    pairs = 0;

    for (int offset = -6; offset <= 6; offset++) begin
      ready_percent = 100;
      start_tiles(0, 2);
      stream_limit[CMD] = 1;
      tick();

      limit = cycle + 1000;
      while (res_index < BEATS_PER_TILE - 1 && cycle < limit)
        tick();
      ready_percent = 0;
      stream_limit[CMD] = 2;

      limit = cycle + 1000;
      while ((act_tile < 2 || wgt_tile < 2 || stream_accepted[CMD] < 2) && cycle < limit)
        tick();
      start = cmd_cycle[1];
      if (act_last_cycle[1] > start)
        start = act_last_cycle[1];
      if (wgt_last_cycle[1] > start)
        start = wgt_last_cycle[1];
      start += D_START;
      while (cycle < start + offset - 1)
        tick();
      if (res_index != BEATS_PER_TILE - 1)
        report_error($sformatf("offset %0d: %0d beats of tile 0 taken before the hold ended",
                               offset, res_index));
      ready_percent = 100;

      wait_results(2 * BEATS_PER_TILE, 2000);
      wait_cycles(20);
      stop_streams();
      pairs++;
    end

    wait_cycles(20);
    ring_expect(1'b0, REG_STATUS,     8'hFF, 8'h00,             ST_DONE);
    ring_expect(1'b0, REG_TILES_DONE, 8'hFF, 8'(2 * pairs),     ST_DONE);
  endtask

  // ==========================================================================
  // Test: no core access replayed by a ring reset
  // ==========================================================================
  // A clear of NONFINITE is the only core access since the handshake reset,
  // so the request toggle stands at one when the ring reset clears it. Both
  // flags set after the clear must stay set through the ring reset.

  task automatic test_ring_replay();
    nonfinite_start();
    if (tile_count == 0)
      return;
    clear_flags(8'h03);
    run_tile(NF_BOTH, FLAGS_BOTH | FLAG_LARGE);
    ring_reset_assert();
    ring_idle(5);
    ring_rst_n = 1'b1;
    ring_idle(4);
    expect_flags(FLAGS_BOTH | FLAG_LARGE);
    clear_flags(8'h03);
    expect_flags(FLAG_LARGE);
    stop_streams();
  endtask

  // +then=NAME,NAME runs further tests after the first, in the same run
  initial begin
    int    start;
    string name;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("then=%s", then_names))
      then_names = "";
    if (!$value$plusargs("case_dir=%s", case_dir))
      case_dir = "tests/cases/";
    $display("TEST %s  clk %0.3f ns  ring_clk %0.3f ns", test_name, period_ns, RING_PERIOD_NS);
    run_test(test_name);

    start = 0;
    for (int i = 0; then_names.len() > 0 && i <= then_names.len(); i++) begin
      if (i < then_names.len() && then_names.getc(i) != ",")
        continue;
      name  = then_names.substr(start, i - 1);
      start = i + 1;
      if (name.len() == 0) begin
        report_error({"empty test name in +then=", then_names});
        continue;
      end
      $display("TEST %s  after %s", name, test_name);
      run_test(name);
    end

    finish_bench();
  end

  initial begin
    #(WATCHDOG_NS);
    report_error("watchdog expired");
    finish_bench();
  end

endmodule
