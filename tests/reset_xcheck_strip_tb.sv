// ============================================================================
// reset_xcheck_strip_tb.sv   Known outputs of mxu_strip from reset
// ============================================================================

`timescale 1ns / 1ps

module reset_xcheck_strip_tb;

  localparam int  ROWS          = 4;
  localparam real CLK_PERIOD_NS = 1.25;
  localparam int  RESET_CYCLES  = 6;
  localparam int  IDLE_CYCLES   = 200;
  localparam int  DEPTH         = 32;
  localparam int  REPORT_LIMIT  = 20;

  // Scales of 133 give a block value equal to the block sum
  localparam logic [7:0] UNIT_SCALE = 8'd133;

  // ==========================================================================
  // Clock and DUT
  // ==========================================================================

  logic              clk              = 1'b0;
  logic              rst_n            = 1'b0;
  logic              scan_en          = 1'b0;
  logic              test_mode        = 1'b0;
  logic [2:0]        scan_in          = '0;
  wire  [2:0]        scan_out;
  logic [8*ROWS-1:0] act_in_data      = '0;
  logic [8*ROWS-1:0] act_in_scale     = '0;
  logic [ROWS-1:0]   act_in_valid     = '0;
  logic [ROWS-1:0]   act_in_block_end = '0;
  logic [ROWS-1:0]   act_in_tile_end  = '0;
  wire  [8*ROWS-1:0] act_out_data;
  wire  [8*ROWS-1:0] act_out_scale;
  wire  [ROWS-1:0]   act_out_valid;
  wire  [ROWS-1:0]   act_out_block_end;
  wire  [ROWS-1:0]   act_out_tile_end;
  logic              wgt_load_valid   = 1'b0;
  logic              wgt_load_first   = 1'b0;
  logic              wgt_load_scale   = 1'b0;
  logic              wgt_load_bank    = 1'b0;
  logic [31:0]       wgt_load_data    = '0;
  logic              seq_start        = 1'b0;
  logic              seq_bank         = 1'b0;
  logic [4:0]        seq_blocks       = '0;
  logic              seq_drain        = 1'b0;
  wire  [63:0]       drain_data;

  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;

  mxu_strip dut (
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
  // Known-value checks
  // ==========================================================================

  int    errors      = 0;
  int    checks      = 0;
  int    drain_reads = 0;
  int    cycle       = 0;
  bit    watch       = 1'b0;
  string phase       = "reset";

  function automatic void fail(input string text);
    errors++;
    if (errors <= REPORT_LIMIT)
      $error("reset_xcheck_strip: %s", text);
  endfunction

  always @(posedge clk)
    cycle++;

  always @(negedge clk)
    if (watch) begin
      checks++;
      if ($isunknown({act_out_valid, act_out_block_end, act_out_tile_end}))
        fail($sformatf("act_out valid %b block_end %b tile_end %b in cycle %0d (%s)",
                       act_out_valid, act_out_block_end, act_out_tile_end, cycle, phase));
    end

  // Two pipeline edges and one edge of the flag registers
  initial begin
    repeat (3) @(posedge clk);
    watch = 1'b1;
  end

  // ==========================================================================
  // One tile of one block
  // ==========================================================================

  logic [7:0] weight [0:DEPTH-1][0:1];
  logic [7:0] act    [0:ROWS-1][0:DEPTH-1];

  // Block sums stay below 2^24, so the FP32 value is exact
  function automatic logic [63:0] expected_row(input int r);
    int sum [0:1];
    for (int c = 0; c < 2; c++) begin
      sum[c] = 0;
      for (int k = 0; k < DEPTH; k++)
        sum[c] += $signed(act[r][k]) * $signed(weight[k][c]);
    end
    return {$shortrealtobits(shortreal'(sum[1])), $shortrealtobits(shortreal'(sum[0]))};
  endfunction

  task automatic load_weights();
    wgt_load_valid <= 1'b1;
    wgt_load_first <= 1'b1;
    wgt_load_scale <= 1'b1;
    wgt_load_bank  <= 1'b0;
    wgt_load_data  <= {4{UNIT_SCALE}};
    @(posedge clk);
    wgt_load_valid <= 1'b0;
    wgt_load_first <= 1'b0;
    @(posedge clk);
    for (int d = 0; d < DEPTH / 2; d++) begin
      wgt_load_valid <= 1'b1;
      wgt_load_scale <= 1'b0;
      wgt_load_data  <= {weight[2*d+1][1], weight[2*d+1][0], weight[2*d][1], weight[2*d][0]};
      @(posedge clk);
    end
    wgt_load_valid <= 1'b0;
    wgt_load_data  <= '0;
    repeat (4) @(posedge clk);
  endtask

  // seq_start in cycle t, row r carries step k in cycle t + 4 + r + k, and
  // the drain runs in cycles u to u + 3 with u = t + K + 20
  task automatic run_tile();
    int t;

    seq_start  <= 1'b1;
    seq_bank   <= 1'b0;
    seq_blocks <= 5'd1;
    @(posedge clk);
    t = cycle;
    seq_start <= 1'b0;

    for (int offset = 1; offset < DEPTH + ROWS + 24; offset++) begin
      for (int r = 0; r < ROWS; r++) begin
        int k;
        k = offset - 4 - r;
        if (k >= 0 && k < DEPTH) begin
          act_in_data[8*r +: 8]  <= act[r][k];
          act_in_scale[8*r +: 8] <= UNIT_SCALE;
          act_in_valid[r]        <= 1'b1;
          act_in_block_end[r]    <= k == DEPTH - 1;
          act_in_tile_end[r]     <= k == DEPTH - 1;
        end else begin
          act_in_data[8*r +: 8]  <= '0;
          act_in_scale[8*r +: 8] <= '0;
          act_in_valid[r]        <= 1'b0;
          act_in_block_end[r]    <= 1'b0;
          act_in_tile_end[r]     <= 1'b0;
        end
      end
      seq_drain <= offset >= DEPTH + 20 && offset < DEPTH + 24;
      @(posedge clk);
      if (offset >= DEPTH + 20 && offset < DEPTH + 24) begin
        @(negedge clk);
        drain_reads++;
        if ($isunknown(drain_data))
          fail($sformatf("drain_data is %h in drain cycle %0d after start cycle %0d",
                         drain_data, offset - DEPTH - 19, t));
        else if (drain_data !== expected_row(ROWS - 1 - (offset - DEPTH - 20)))
          fail($sformatf("drain_data is %h for row %0d, expected %h", drain_data,
                         ROWS - 1 - (offset - DEPTH - 20),
                         expected_row(ROWS - 1 - (offset - DEPTH - 20))));
      end
    end
    seq_drain <= 1'b0;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    for (int k = 0; k < DEPTH; k++) begin
      for (int c = 0; c < 2; c++)
        weight[k][c] = $urandom_range(0, 62) - 31;
      for (int r = 0; r < ROWS; r++)
        act[r][k] = $urandom;
    end

    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    phase = "idle";
    repeat (IDLE_CYCLES) @(posedge clk);

    phase = "tile";
    load_weights();
    run_tile();

    phase = "drained";
    repeat (IDLE_CYCLES) @(posedge clk);

    $display("reset_xcheck_strip: %0d checks, %0d drain rows", checks, drain_reads);
    if (drain_reads != ROWS)
      fail($sformatf("%0d drain rows read", drain_reads));
    if (errors != 0)
      $error("reset_xcheck_strip: FAIL, %0d errors", errors);
    else
      $display("reset_xcheck_strip: PASS");
    $finish;
  end

endmodule
