// ============================================================================
// mxu_strip_tb.v     Operand alignment and drain testbench of one strip
// ============================================================================

module mxu_strip_tb;

  localparam ROWS   = 4;
  localparam TILES  = 16;
  localparam DEPTH  = 512;
  localparam CYCLES = 8192;

  // ==========================================================================
  // Clock and DUT
  // ==========================================================================

  reg clk = 1'b0;

  always #5 clk = ~clk;

  reg                 rst_n;
  reg                 scan_en;
  reg                 test_mode;
  reg  [2:0]          scan_in;
  wire [2:0]          scan_out;
  reg  [8*ROWS-1:0]   act_in_data;
  reg  [8*ROWS-1:0]   act_in_scale;
  reg  [ROWS-1:0]     act_in_valid;
  reg  [ROWS-1:0]     act_in_block_end;
  reg  [ROWS-1:0]     act_in_tile_end;
  wire [8*ROWS-1:0]   act_out_data;
  wire [8*ROWS-1:0]   act_out_scale;
  wire [ROWS-1:0]     act_out_valid;
  wire [ROWS-1:0]     act_out_block_end;
  wire [ROWS-1:0]     act_out_tile_end;
  reg                 wgt_load_valid;
  reg                 wgt_load_first;
  reg                 wgt_load_scale;
  reg                 wgt_load_bank;
  reg  [31:0]         wgt_load_data;
  reg                 seq_start;
  reg                 seq_bank;
  reg  [4:0]          seq_blocks;
  reg                 seq_drain;
  wire [63:0]         drain_data;

  mxu_strip #(
    .ROWS (ROWS)
  ) u_strip (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .act_in_data       (act_in_data),
    .act_in_scale      (act_in_scale),
    .act_in_valid      (act_in_valid),
    .act_in_block_end  (act_in_block_end),
    .act_in_tile_end   (act_in_tile_end),
    .act_out_data      (act_out_data),
    .act_out_scale     (act_out_scale),
    .act_out_valid     (act_out_valid),
    .act_out_block_end (act_out_block_end),
    .act_out_tile_end  (act_out_tile_end),
    .wgt_load_valid    (wgt_load_valid),
    .wgt_load_first    (wgt_load_first),
    .wgt_load_scale    (wgt_load_scale),
    .wgt_load_bank     (wgt_load_bank),
    .wgt_load_data     (wgt_load_data),
    .seq_start         (seq_start),
    .seq_bank          (seq_bank),
    .seq_blocks        (seq_blocks),
    .seq_drain         (seq_drain),
    .drain_data        (drain_data)
  );

  // ==========================================================================
  // Tile contents
  // ==========================================================================

  // Weights lie in [-31, 31] and each block's scales sum to 266 to 268, so
  // every partial sum is an integer below 2^24 and the FP32 result is exact.
  integer    tile_blocks   [0:TILES-1];
  reg [7:0]  weight_memory [0:TILES*DEPTH*2-1];
  reg [7:0]  act_memory    [0:TILES*ROWS*DEPTH-1];
  reg [7:0]  wscale_memory [0:TILES*16*2-1];
  reg [7:0]  ascale_memory [0:TILES*16*ROWS-1];
  reg [31:0] result_memory [0:TILES*ROWS*2-1];

  integer seed;
  integer fault;

  function integer signed8;
    input [7:0] value;
    begin
      signed8 = {{24{value[7]}}, value};
    end
  endfunction

  function [31:0] to_fp32;
    input integer value;
    reg   [31:0]  magnitude;
    reg   [31:0]  aligned;
    integer       top;
    integer       i;
    begin
      magnitude = value < 0 ? -value : value;
      top = -1;
      for (i = 0; i < 32; i = i + 1)
        if (magnitude[i])
          top = i;
      if (top < 0)
        to_fp32 = 32'd0;
      else begin
        aligned = magnitude << (23 - top);
        to_fp32 = {value < 0, 8'd127 + top[7:0], aligned[22:0]};
      end
    end
  endfunction

  task make_tiles;
    integer n;
    integer k;
    integer r;
    integer c;
    integer b;
    integer base;
    integer sum;
    integer total;
    integer shift;
    integer value;
    begin
      for (n = 0; n < TILES; n = n + 1) begin
        for (k = 0; k < DEPTH; k = k + 1) begin
          for (c = 0; c < 2; c = c + 1) begin
            value = $random(seed) % 32;
            weight_memory[(n*DEPTH + k)*2 + c] = value[7:0];
          end
          for (r = 0; r < ROWS; r = r + 1) begin
            value = $random(seed);
            act_memory[(n*ROWS + r)*DEPTH + k] = value[7:0];
          end
        end
        for (b = 0; b < 16; b = b + 1) begin
          base = 100 + ($random(seed) & 63);
          for (c = 0; c < 2; c = c + 1) begin
            value = base + ($random(seed) & 1);
            wscale_memory[(n*16 + b)*2 + c] = value[7:0];
          end
          for (r = 0; r < ROWS; r = r + 1) begin
            value = 266 - base + ($random(seed) & 1);
            ascale_memory[(n*16 + b)*ROWS + r] = value[7:0];
          end
        end
        for (r = 0; r < ROWS; r = r + 1)
          for (c = 0; c < 2; c = c + 1) begin
            total = 0;
            for (b = 0; b < tile_blocks[n]; b = b + 1) begin
              sum = 0;
              for (k = 32*b; k < 32*b + 32; k = k + 1)
                sum = sum + signed8(act_memory[(n*ROWS + r)*DEPTH + k])
                          * signed8(weight_memory[(n*DEPTH + k)*2 + c]);
              shift = {24'd0, ascale_memory[(n*16 + b)*ROWS + r]}
                    + {24'd0, wscale_memory[(n*16 + b)*2 + c]} - 266;
              total = total + sum * (1 << shift);
            end
            result_memory[(n*ROWS + r)*2 + c] = to_fp32(total);
          end
      end
    end
  endtask

  // ==========================================================================
  // Schedules
  // ==========================================================================

  integer step_tile   [0:ROWS*CYCLES-1];
  integer step_index  [0:ROWS*CYCLES-1];
  integer drain_tile  [0:CYCLES-1];
  integer expect_tile [0:CYCLES-1];
  integer expect_row  [0:CYCLES-1];
  integer loaded_at   [0:TILES-1];
  integer start_at    [0:TILES-1];

  integer now;
  reg     checking;
  integer errors;
  integer pair_checks;
  integer drain_checks;
  integer expected_pairs;

  integer load_tile;
  integer load_beat;
  integer last_scale_beat;
  integer start_tile;

  integer i;

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("fault=%d", fault))
      fault = 0;

    tile_blocks[0]  = 1;
    tile_blocks[1]  = 2;
    tile_blocks[2]  = 16;
    tile_blocks[3]  = 1;
    tile_blocks[4]  = 1;
    tile_blocks[5]  = 2;
    tile_blocks[6]  = 3;
    tile_blocks[7]  = 16;
    tile_blocks[8]  = 2;
    tile_blocks[9]  = 1;
    tile_blocks[10] = 1;
    tile_blocks[11] = 4;
    tile_blocks[12] = 2;
    tile_blocks[13] = 16;
    tile_blocks[14] = 1;
    tile_blocks[15] = 5;
    make_tiles;

    expected_pairs = 0;
    for (i = 0; i < TILES; i = i + 1) begin
      loaded_at[i] = -1;
      start_at[i] = -1;
      expected_pairs = expected_pairs + 32*tile_blocks[i]*ROWS*2;
    end
    for (i = 0; i < ROWS*CYCLES; i = i + 1) begin
      step_tile[i] = -1;
      step_index[i] = 0;
    end
    for (i = 0; i < CYCLES; i = i + 1) begin
      drain_tile[i] = -1;
      expect_tile[i] = -1;
      expect_row[i] = 0;
    end

    now = 0;
    checking = 1'b0;
    errors = 0;
    pair_checks = 0;
    drain_checks = 0;
    load_tile = 0;
    load_beat = 0;
    last_scale_beat = -10;
    start_tile = 0;

    rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 3'b000;
    act_in_data = 0;
    act_in_scale = 0;
    act_in_valid = 0;
    act_in_block_end = 0;
    act_in_tile_end = 0;
    wgt_load_valid = 1'b0;
    wgt_load_first = 1'b0;
    wgt_load_scale = 1'b0;
    wgt_load_bank = 1'b0;
    wgt_load_data = 0;
    seq_start = 1'b0;
    seq_bank = 1'b0;
    seq_blocks = 0;
    seq_drain = 1'b0;
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  task drive_load;
    integer blocks;
    integer scale_beats;
    integer n;
    integer s;
    integer d;
    integer noise;
    reg     bank_free;
    reg     is_scale;
    begin
      noise = $random(seed);
      wgt_load_valid <= 1'b0;
      wgt_load_first <= noise[0];
      wgt_load_scale <= noise[1];
      wgt_load_bank <= noise[2];
      wgt_load_data <= $random(seed);
      n = load_tile;
      if (n < TILES) begin
        blocks = tile_blocks[n];
        scale_beats = (blocks + 1) / 2;
        bank_free = n < 2;
        if (n >= 2 && start_at[n-2] >= 0)
          bank_free = now >= start_at[n-2] + 32*tile_blocks[n-2] - 3;
        is_scale = load_beat < scale_beats;
        if (bank_free && (!is_scale || now - last_scale_beat >= 2)
            && ($random(seed) & 7) != 0) begin
          wgt_load_valid <= 1'b1;
          wgt_load_first <= load_beat == 0;
          wgt_load_scale <= is_scale;
          wgt_load_bank <= n[0];
          if (is_scale) begin
            s = load_beat;
            wgt_load_data <= {wscale_memory[(n*16 + 2*s + 1)*2 + 1],
                              wscale_memory[(n*16 + 2*s + 1)*2],
                              wscale_memory[(n*16 + 2*s)*2 + 1],
                              wscale_memory[(n*16 + 2*s)*2]};
            last_scale_beat = now;
          end else begin
            d = load_beat - scale_beats;
            wgt_load_data <= {weight_memory[(n*DEPTH + 2*d + 1)*2 + 1],
                              weight_memory[(n*DEPTH + 2*d + 1)*2],
                              weight_memory[(n*DEPTH + 2*d)*2 + 1],
                              weight_memory[(n*DEPTH + 2*d)*2]};
          end
          load_beat = load_beat + 1;
          if (load_beat == scale_beats + 16*blocks) begin
            loaded_at[n] = now;
            load_tile = load_tile + 1;
            load_beat = 0;
          end
        end
      end
    end
  endtask

  task drive_start;
    integer n;
    integer depth;
    integer r;
    integer k;
    integer m;
    integer blocks;
    begin
      seq_start <= 1'b0;
      n = start_tile;
      if (n < TILES && loaded_at[n] >= 0 && now > loaded_at[n]
          && (n == 0 || now >= start_at[n-1] + 32*tile_blocks[n-1])) begin
        blocks = tile_blocks[n];
        depth = 32*blocks;
        seq_start <= 1'b1;
        seq_bank <= n[0];
        seq_blocks <= blocks[4:0];
        start_at[n] = now;
        for (r = 0; r < ROWS; r = r + 1)
          for (k = 0; k < depth; k = k + 1) begin
            step_tile[r*CYCLES + now + 4 + r + k] = n;
            step_index[r*CYCLES + now + 4 + r + k] = k;
          end
        for (m = 0; m < ROWS; m = m + 1) begin
          drain_tile[now + depth + 20 + m] = n;
          expect_tile[now + depth + 21 + m] = n;
          expect_row[now + depth + 21 + m] = ROWS - 1 - m;
        end
        start_tile = start_tile + 1;
      end
    end
  endtask

  task drive_activations;
    integer r;
    integer slot;
    integer n;
    integer k;
    integer noise;
    begin
      for (r = 0; r < ROWS; r = r + 1) begin
        slot = r*CYCLES + now - (fault == 1 ? 1 : 0);
        n = step_tile[slot];
        k = step_index[slot];
        if (n >= 0) begin
          act_in_data[8*r +: 8] <= act_memory[(n*ROWS + r)*DEPTH + k];
          act_in_scale[8*r +: 8] <= ascale_memory[(n*16 + k/32)*ROWS + r];
          act_in_valid[r] <= 1'b1;
          act_in_block_end[r] <= k % 32 == 31;
          act_in_tile_end[r] <= k == 32*tile_blocks[n] - 1;
        end else begin
          noise = $random(seed);
          act_in_data[8*r +: 8] <= noise[7:0];
          act_in_scale[8*r +: 8] <= noise[15:8];
          act_in_valid[r] <= 1'b0;
          act_in_block_end[r] <= 1'b0;
          act_in_tile_end[r] <= 1'b0;
        end
      end
    end
  endtask

  // Inputs change just after the edge that starts cycle now
  always @(posedge clk) begin
    now = now + 1;
    if (now == 6)
      rst_n <= 1'b1;
    if (now >= 12) begin
      drive_load;
      drive_start;
      drive_activations;
      seq_drain <= drain_tile[now] >= 0;
    end
    if (now == 12)
      checking = 1'b1;
    if (now >= CYCLES - 8) begin
      $display("FAIL: timeout with %0d of %0d tiles drained", drain_checks / ROWS, TILES);
      $fatal(1);
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  task report;
    input [8*64-1:0] text;
    begin
      errors = errors + 1;
      if (errors <= 10)
        $error("cycle %0d: %0s", now, text);
    end
  endtask

  // PE(row, column) holds in cycle now what row's act_in carried in cycle
  // now - 1 - column, with the weight and scale of the same K step.
  task check_pe;
    input integer    row;
    input integer    column;
    input            valid;
    input [7:0]      data;
    input [7:0]      weight;
    input [7:0]      wscale;
    integer n;
    integer k;
    begin
      n = step_tile[row*CYCLES + now - 1 - column];
      k = step_index[row*CYCLES + now - 1 - column];
      if (n >= 0) begin
        pair_checks = pair_checks + 1;
        if (valid !== 1'b1 || data !== act_memory[(n*ROWS + row)*DEPTH + k])
          report("activation operand wrong");
        if (weight !== weight_memory[(n*DEPTH + k)*2 + column]) begin
          report("weight operand wrong");
          if (errors <= 10)
            $display("  PE(%0d,%0d) tile %0d step %0d: weight %0d, expected %0d", row, column, n, k,
                     $signed(weight), $signed(weight_memory[(n*DEPTH + k)*2 + column]));
        end
        if (wscale !== wscale_memory[(n*16 + k/32)*2 + column]) begin
          report("weight scale operand wrong");
          if (errors <= 10)
            $display("  PE(%0d,%0d) tile %0d step %0d: scale %0d, expected %0d", row, column, n, k,
                     wscale, wscale_memory[(n*16 + k/32)*2 + column]);
        end
      end else if (valid !== 1'b0)
        report("operand valid outside a tile");
    end
  endtask

  genvar row;

  generate
    for (row = 0; row < ROWS; row = row + 1) begin : g_probe
      always @(negedge clk) begin
        if (checking) begin
          check_pe(row, 0, u_strip.g_row[row].u_pe_west.act_out_valid,
                   u_strip.g_row[row].u_pe_west.act_out_data,
                   u_strip.g_row[row].u_pe_west.wgt_out_data,
                   u_strip.g_row[row].u_pe_west.wgt_out_scale);
          check_pe(row, 1, act_out_valid[row],
                   act_out_data[8*row +: 8],
                   u_strip.g_row[row].u_pe_east.wgt_out_data,
                   u_strip.g_row[row].u_pe_east.wgt_out_scale);
        end
      end
    end
  endgenerate

  always @(negedge clk) begin
    if (checking && expect_tile[now] >= 0) begin
      drain_checks = drain_checks + 1;
      if (drain_data[31:0] !== result_memory[(expect_tile[now]*ROWS + expect_row[now])*2]
          || drain_data[63:32] !== result_memory[(expect_tile[now]*ROWS + expect_row[now])*2 + 1]) begin
        report("drain data wrong");
        if (errors <= 10)
          $display("  tile %0d row %0d: %h, expected %h_%h", expect_tile[now], expect_row[now], drain_data,
                   result_memory[(expect_tile[now]*ROWS + expect_row[now])*2 + 1],
                   result_memory[(expect_tile[now]*ROWS + expect_row[now])*2]);
      end
      if (drain_checks == TILES*ROWS) begin
        if (pair_checks != expected_pairs)
          report("operand checks missing");
        if (errors != 0) begin
          $display("FAIL: %0d errors, %0d operand and %0d drain checks", errors, pair_checks, drain_checks);
          $fatal(1);
        end
        $display("PASS: %0d tiles, %0d operand and %0d drain checks, last start at cycle %0d",
                 TILES, pair_checks, drain_checks, start_at[TILES-1]);
        $finish;
      end
    end
  end

endmodule
