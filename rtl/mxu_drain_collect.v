// ============================================================================
// mxu_drain_collect.v  Strip drain slices into output buffer rows
// ============================================================================

module mxu_drain_collect (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  input  wire         seq_drain,
  input  wire [255:0] drain_data,

  output reg          buffer_write_enable,
  output reg  [5:0]   buffer_write_address,
  output reg  [255:0] buffer_write_data,
  output wire         buffer_write_next,
  output reg          tile_written
);

  // --------------------------------------------------------------------------
  // Row count and slot
  // --------------------------------------------------------------------------

  reg       capture;
  reg [1:0] row_count;
  reg [3:0] slot;

  assign buffer_write_next = capture;

  // Rows leave the strips bottom row first
  always @(posedge clk) begin
    if (!rst_n) begin
      capture              <= 1'b0;
      row_count            <= 2'd0;
      slot                 <= 4'd0;
      buffer_write_enable  <= 1'b0;
      buffer_write_address <= 6'd0;
      tile_written         <= 1'b0;
    end else begin
      capture             <= seq_drain;
      buffer_write_enable <= capture;
      tile_written        <= capture & (row_count == 2'd3);

      if (capture) begin
        buffer_write_address <= {slot, 2'd3 - row_count};
        row_count            <= row_count + 2'd1;
        if (row_count == 2'd3)
          slot <= slot + 4'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Row register, clocked only when a row arrives
  // --------------------------------------------------------------------------

  wire data_clk;

  mxu_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always @(posedge data_clk)
    buffer_write_data <= drain_data;

endmodule
