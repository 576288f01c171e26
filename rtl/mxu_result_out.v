// ============================================================================
// mxu_result_out.v   Output buffer reads and result stream
// ============================================================================

module mxu_result_out (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  output reg          res_valid,
  input  wire         res_ready,
  output reg  [127:0] res_data,

  input  wire         buffer_write_next,
  input  wire         tile_written,
  output reg          buffer_read_enable,
  output reg  [5:0]   buffer_read_address,
  input  wire [255:0] buffer_read_data,

  output reg          tile_done,
  output wire         beat_nan,
  output wire         beat_infinity,
  output wire         beat_large
);

  // --------------------------------------------------------------------------
  // Read requests
  // --------------------------------------------------------------------------

  reg [4:0] tiles_ready;
  reg [1:0] read_row;
  reg [3:0] read_slot;
  reg       read_pending;
  reg       read_last;
  reg       pending_last;

  // --------------------------------------------------------------------------
  // Row register and its two beats
  // --------------------------------------------------------------------------

  reg [255:0] row_data;
  reg [1:0]   row_beats;
  reg         row_last;

  // --------------------------------------------------------------------------
  // Output register and skid entry
  // --------------------------------------------------------------------------

  reg         res_last;
  reg         skid_valid;
  reg [127:0] skid_data;
  reg         skid_last;

  wire         push      = (row_beats != 2'd0) & ~skid_valid;
  wire [127:0] beat      = row_beats[1] ? row_data[127:0] : row_data[255:128];
  wire         beat_last = row_beats[0] & row_last;
  wire [1:0]   row_after = row_beats - {1'b0, push};

  // A drain write owns the port in its cycle, and a row is read only once
  // the row register is certain to be empty when the data arrives.
  wire tile_available = (tiles_ready != 5'd0) | tile_written;
  wire issue          = tile_available & ~buffer_write_next & ~buffer_read_enable & ~read_pending & (row_after == 2'd0);
  wire issue_last     = read_row == 2'd3;

  wire output_load = res_ready | ~res_valid;

  always @(posedge clk) begin
    if (!rst_n) begin
      tiles_ready         <= 5'd0;
      read_row            <= 2'd0;
      read_slot           <= 4'd0;
      buffer_read_enable  <= 1'b0;
      buffer_read_address <= 6'd0;
      read_last           <= 1'b0;
      read_pending        <= 1'b0;
      pending_last        <= 1'b0;
      row_beats           <= 2'd0;
      row_last            <= 1'b0;
      res_valid           <= 1'b0;
      res_data            <= 128'd0;
      res_last            <= 1'b0;
      skid_valid          <= 1'b0;
      skid_last           <= 1'b0;
      tile_done           <= 1'b0;
    end else begin
      // requests
      if (tile_written & ~(issue & issue_last))
        tiles_ready <= tiles_ready + 5'd1;
      else if (~tile_written & issue & issue_last)
        tiles_ready <= tiles_ready - 5'd1;

      buffer_read_enable  <= issue;
      buffer_read_address <= {read_slot, read_row};
      read_last           <= issue_last;

      if (issue) begin
        read_row <= read_row + 2'd1;
        if (issue_last)
          read_slot <= read_slot + 4'd1;
      end

      read_pending <= buffer_read_enable;
      pending_last <= read_last;

      // row register
      if (read_pending) begin
        row_beats <= 2'd2;
        row_last  <= pending_last;
      end else begin
        row_beats <= row_after;
      end

      // output register and skid entry, enabled by res_ready itself
      if (output_load) begin
        res_valid <= skid_valid | push;
        res_data  <= skid_valid ? skid_data : beat;
        res_last  <= skid_valid ? skid_last : beat_last;
      end

      if (skid_valid) begin
        if (res_ready)
          skid_valid <= 1'b0;
      end else if (push & ~output_load) begin
        skid_valid <= 1'b1;
        skid_last  <= beat_last;
      end

      tile_done <= res_valid & res_ready & res_last;
    end
  end

  // --------------------------------------------------------------------------
  // Non-finite and near-overflow words of a transferred beat
  // --------------------------------------------------------------------------

  reg [3:0] word_nan;
  reg [3:0] word_infinity;
  reg [3:0] word_large;
  integer   word;

  always @(*) begin
    for (word = 0; word < 4; word = word + 1) begin
      word_nan[word]      = (res_data[32*word+23 +: 8] == 8'hFF) & (res_data[32*word +: 23] != 23'd0);
      word_infinity[word] = (res_data[32*word+23 +: 8] == 8'hFF) & (res_data[32*word +: 23] == 23'd0);
      word_large[word]    = (res_data[32*word+27 +: 4] == 4'hF);
    end
  end

  assign beat_nan      = res_valid & res_ready & (word_nan != 4'd0);
  assign beat_infinity = res_valid & res_ready & (word_infinity != 4'd0);
  assign beat_large    = res_valid & res_ready & (word_large != 4'd0);

  // --------------------------------------------------------------------------
  // Row register data, clocked only when a row arrives
  // --------------------------------------------------------------------------

  wire row_clk;

  mxu_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always @(posedge row_clk)
    row_data <= buffer_read_data;

  always @(posedge clk)
    if (~skid_valid & push & ~output_load)
      skid_data <= beat;

endmodule
