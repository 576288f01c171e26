// ============================================================================
// mxu_pe_mac.v   Operand registers, int8 product and block sum
// ============================================================================

module mxu_pe_mac (
  input  wire        clk,
  input  wire        rst_n,

  input  wire [7:0]  act_in_data,
  input  wire [7:0]  act_in_scale,
  input  wire        act_in_valid,
  input  wire        act_in_block_end,
  input  wire        act_in_tile_end,
  output reg  [7:0]  act_out_data,
  output reg  [7:0]  act_out_scale,
  output reg         act_out_valid,
  output reg         act_out_block_end,
  output reg         act_out_tile_end,

  input  wire [7:0]  wgt_in_data,
  input  wire [7:0]  wgt_in_scale,
  output reg  [7:0]  wgt_out_data,
  output reg  [7:0]  wgt_out_scale,

  output reg         sum_valid,
  output reg  [20:0] block_sum
);

  // --------------------------------------------------------------------------
  // Operand registers
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    act_out_data  <= act_in_data;
    act_out_scale <= act_in_scale;
    wgt_out_data  <= wgt_in_data;
    wgt_out_scale <= wgt_in_scale;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      act_out_valid     <= 1'b0;
      act_out_block_end <= 1'b0;
      act_out_tile_end  <= 1'b0;
    end else begin
      act_out_valid     <= act_in_valid;
      act_out_block_end <= act_in_block_end;
      act_out_tile_end  <= act_in_tile_end;
    end
  end

  // --------------------------------------------------------------------------
  // Product
  // --------------------------------------------------------------------------

  // An idle step registers a zero product, so that the sum holds without an
  // enable mux in the accumulate loop.
  wire signed [15:0] product_next = $signed(act_out_data) * $signed(wgt_out_data);

  reg  [15:0] product;
  reg         product_valid;
  reg         product_last;

  always @(posedge clk) begin
    if (act_out_valid)
      product <= product_next;
    else
      product <= 16'd0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_last  <= 1'b0;
    end else begin
      product_valid <= act_out_valid;
      product_last  <= act_out_valid & act_out_block_end;
    end
  end

  // --------------------------------------------------------------------------
  // Block sum
  // --------------------------------------------------------------------------

  reg block_first;

  wire [20:0] sum_base = block_first ? 21'd0 : block_sum;

  always @(posedge clk)
    block_sum <= sum_base + {{5{product[15]}}, product};

  always @(posedge clk) begin
    if (!rst_n) begin
      block_first <= 1'b1;
      sum_valid   <= 1'b0;
    end else begin
      if (product_valid)
        block_first <= product_last;
      sum_valid <= product_last;
    end
  end

endmodule
