// ============================================================================
// mxu_strip.v        Two array columns with their weight bank
// ============================================================================

module mxu_strip #(
  parameter ROWS = 4
) (
  input  wire                 clk,
  input  wire                 rst_n,
  input  wire                 scan_en,
  input  wire                 test_mode,
  input  wire [2:0]           scan_in,
  output wire [2:0]           scan_out,

  input  wire [8*ROWS-1:0]    act_in_data,
  input  wire [8*ROWS-1:0]    act_in_scale,
  input  wire [ROWS-1:0]      act_in_valid,
  input  wire [ROWS-1:0]      act_in_block_end,
  input  wire [ROWS-1:0]      act_in_tile_end,
  output wire [8*ROWS-1:0]    act_out_data,
  output wire [8*ROWS-1:0]    act_out_scale,
  output wire [ROWS-1:0]      act_out_valid,
  output wire [ROWS-1:0]      act_out_block_end,
  output wire [ROWS-1:0]      act_out_tile_end,

  input  wire                 wgt_load_valid,
  input  wire                 wgt_load_first,
  input  wire                 wgt_load_scale,
  input  wire                 wgt_load_bank,
  input  wire [31:0]          wgt_load_data,

  input  wire                 seq_start,
  input  wire                 seq_bank,
  input  wire [4:0]           seq_blocks,
  input  wire                 seq_drain,

  output reg  [63:0]          drain_data
);

  // Scan chains are stitched in the layout
  assign scan_out = 3'b000;

  // ==========================================================================
  // Reset pipeline
  // ==========================================================================

  reg  [1:0] reset_pipe;
  wire       strip_rst_n = reset_pipe[1];

  always @(posedge clk)
    reset_pipe <= {reset_pipe[0], rst_n};

  // ==========================================================================
  // Weight bank
  // ==========================================================================

  wire [8*ROWS+7:0]   west_weight;
  wire [8*ROWS+7:0]   west_scale;
  wire [8*ROWS+7:0]   east_weight;
  wire [8*ROWS+7:0]   east_scale;

  mxu_wgt_bank u_wgt_bank (
    .clk            (clk),
    .rst_n          (strip_rst_n),
    .scan_en        (scan_en),
    .wgt_load_valid (wgt_load_valid),
    .wgt_load_first (wgt_load_first),
    .wgt_load_scale (wgt_load_scale),
    .wgt_load_bank  (wgt_load_bank),
    .wgt_load_data  (wgt_load_data),
    .seq_start      (seq_start),
    .seq_bank       (seq_bank),
    .seq_blocks     (seq_blocks),
    .column0_weight (west_weight[7:0]),
    .column0_scale  (west_scale[7:0]),
    .column1_weight (east_weight[7:0]),
    .column1_scale  (east_scale[7:0])
  );

  // ==========================================================================
  // Processing elements
  // ==========================================================================

  wire [32*ROWS+31:0] west_drain;
  wire [32*ROWS+31:0] east_drain;

  assign west_drain[31:0] = 32'd0;
  assign east_drain[31:0] = 32'd0;

  genvar row;

  generate
    for (row = 0; row < ROWS; row = row + 1) begin : g_row

      wire [7:0] link_data;
      wire [7:0] link_scale;
      wire       link_valid;
      wire       link_block_end;
      wire       link_tile_end;

      mxu_pe u_pe_west (
        .clk               (clk),
        .rst_n             (strip_rst_n),
        .scan_en           (scan_en),
        .act_in_data       (act_in_data[8*row +: 8]),
        .act_in_scale      (act_in_scale[8*row +: 8]),
        .act_in_valid      (act_in_valid[row]),
        .act_in_block_end  (act_in_block_end[row]),
        .act_in_tile_end   (act_in_tile_end[row]),
        .act_out_data      (link_data),
        .act_out_scale     (link_scale),
        .act_out_valid     (link_valid),
        .act_out_block_end (link_block_end),
        .act_out_tile_end  (link_tile_end),
        .wgt_in_data       (west_weight[8*row +: 8]),
        .wgt_in_scale      (west_scale[8*row +: 8]),
        .wgt_out_data      (west_weight[8*row + 8 +: 8]),
        .wgt_out_scale     (west_scale[8*row + 8 +: 8]),
        .drain_shift       (seq_drain),
        .drain_in          (west_drain[32*row +: 32]),
        .drain_out         (west_drain[32*row + 32 +: 32])
      );

      mxu_pe u_pe_east (
        .clk               (clk),
        .rst_n             (strip_rst_n),
        .scan_en           (scan_en),
        .act_in_data       (link_data),
        .act_in_scale      (link_scale),
        .act_in_valid      (link_valid),
        .act_in_block_end  (link_block_end),
        .act_in_tile_end   (link_tile_end),
        .act_out_data      (act_out_data[8*row +: 8]),
        .act_out_scale     (act_out_scale[8*row +: 8]),
        .act_out_valid     (act_out_valid[row]),
        .act_out_block_end (act_out_block_end[row]),
        .act_out_tile_end  (act_out_tile_end[row]),
        .wgt_in_data       (east_weight[8*row +: 8]),
        .wgt_in_scale      (east_scale[8*row +: 8]),
        .wgt_out_data      (east_weight[8*row + 8 +: 8]),
        .wgt_out_scale     (east_scale[8*row + 8 +: 8]),
        .drain_shift       (seq_drain),
        .drain_in          (east_drain[32*row +: 32]),
        .drain_out         (east_drain[32*row + 32 +: 32])
      );

    end
  endgenerate

  // ==========================================================================
  // Drain register
  // ==========================================================================

  wire drain_clk;

  mxu_clock_gate u_drain_gate (
    .clk         (clk),
    .enable      (seq_drain),
    .test_enable (scan_en),
    .gated_clk   (drain_clk)
  );

  always @(posedge drain_clk)
    drain_data <= {east_drain[32*ROWS +: 32], west_drain[32*ROWS +: 32]};

endmodule
