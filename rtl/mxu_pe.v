// ============================================================================
// mxu_pe.v   One processing element of the systolic array
// ============================================================================

module mxu_pe (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  input  wire [7:0]  act_in_data,
  input  wire [7:0]  act_in_scale,
  input  wire        act_in_valid,
  input  wire        act_in_block_end,
  input  wire        act_in_tile_end,
  output wire [7:0]  act_out_data,
  output wire [7:0]  act_out_scale,
  output wire        act_out_valid,
  output wire        act_out_block_end,
  output wire        act_out_tile_end,

  input  wire [7:0]  wgt_in_data,
  input  wire [7:0]  wgt_in_scale,
  output wire [7:0]  wgt_out_data,
  output wire [7:0]  wgt_out_scale,

  input  wire        drain_shift,
  input  wire [31:0] drain_in,
  output wire [31:0] drain_out
);

  // --------------------------------------------------------------------------
  // Multiply and block sum
  // --------------------------------------------------------------------------

  wire        sum_valid;
  wire [20:0] block_sum;

  mxu_pe_mac u_mac (
    .clk               (clk),
    .rst_n             (rst_n),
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
    .wgt_in_data       (wgt_in_data),
    .wgt_in_scale      (wgt_in_scale),
    .wgt_out_data      (wgt_out_data),
    .wgt_out_scale     (wgt_out_scale),
    .sum_valid         (sum_valid),
    .block_sum         (block_sum)
  );

  // --------------------------------------------------------------------------
  // Block scales and tile end
  // --------------------------------------------------------------------------

  // Held from the block's last step until the next block ends, which covers
  // the whole FP pipeline, because blocks are at least 32 cycles apart.
  wire block_clk;

  mxu_clock_gate u_gate_block (
    .clk         (clk),
    .enable      (act_out_valid & act_out_block_end),
    .test_enable (scan_en),
    .gated_clk   (block_clk)
  );

  reg [7:0] block_act_scale;
  reg [7:0] block_wgt_scale;
  reg       block_tile_end;

  always @(posedge block_clk) begin
    block_act_scale <= act_out_scale;
    block_wgt_scale <= wgt_out_scale;
    block_tile_end  <= act_out_tile_end;
  end

  // --------------------------------------------------------------------------
  // Block value
  // --------------------------------------------------------------------------

  wire        value_valid;
  wire [31:0] value;

  mxu_fp_convert u_convert (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .in_valid     (sum_valid),
    .in_sum       (block_sum),
    .in_act_scale (block_act_scale),
    .in_wgt_scale (block_wgt_scale),
    .out_valid    (value_valid),
    .out_value    (value)
  );

  // --------------------------------------------------------------------------
  // Accumulate
  // --------------------------------------------------------------------------

  // The gated register groups hold data only. Valid bits and the tile start
  // mark are ungated, so that a reset clears them without a gate enable.
  reg  [31:0] accumulator;
  reg         tile_start;

  wire        total_valid;
  wire [31:0] total;

  // First block of a tile adds to +0
  wire [31:0] acc_operand = accumulator & {32{~tile_start}};

  mxu_fp_accumulate u_accumulate (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (value_valid),
    .in_value  (value),
    .in_acc    (acc_operand),
    .out_valid (total_valid),
    .out_sum   (total)
  );

  always @(posedge clk) begin
    if (!rst_n)
      tile_start <= 1'b1;
    else if (total_valid)
      tile_start <= block_tile_end;
  end

  wire accumulator_clk;

  mxu_clock_gate u_gate_accumulator (
    .clk         (clk),
    .enable      (total_valid),
    .test_enable (scan_en),
    .gated_clk   (accumulator_clk)
  );

  always @(posedge accumulator_clk)
    accumulator <= total;

  // --------------------------------------------------------------------------
  // Shadow and drain
  // --------------------------------------------------------------------------

  wire       shadow_copy = total_valid & block_tile_end;
  wire       shadow_clk;
  reg [31:0] shadow;

  mxu_clock_gate u_gate_shadow (
    .clk         (clk),
    .enable      (shadow_copy | drain_shift),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  always @(posedge shadow_clk) begin
    if (shadow_copy)
      shadow <= total;
    else
      shadow <= drain_in;
  end

  assign drain_out = shadow;

endmodule
