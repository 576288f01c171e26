// ============================================================================
// mxu_fp_convert.v   Block sum and scales to an FP32 value
// ============================================================================

module mxu_fp_convert (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  input  wire        in_valid,
  input  wire [20:0] in_sum,
  input  wire [7:0]  in_act_scale,
  input  wire [7:0]  in_wgt_scale,

  output reg         out_valid,
  output reg  [31:0] out_value
);

  // --------------------------------------------------------------------------
  // Valid chain
  // --------------------------------------------------------------------------

  reg split_valid;

  always @(posedge clk) begin
    if (!rst_n) begin
      split_valid <= 1'b0;
      out_valid   <= 1'b0;
    end else begin
      split_valid <= in_valid;
      out_valid   <= split_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 1: sign, magnitude, leading zeros, scale add
  // --------------------------------------------------------------------------

  wire        sign_next      = in_sum[20];
  wire [19:0] negated        = -in_sum[19:0];
  wire [19:0] magnitude_next = sign_next ? negated : in_sum[19:0];
  wire        zero_next      = ~|in_sum;
  wire        nan_next       = (&in_act_scale) | (&in_wgt_scale);

  // Biased FP32 exponent of the sum's bit 19 is ea + ew - 120
  wire [9:0]  exponent_base_next = {2'b00, in_act_scale} + {2'b00, in_wgt_scale} - 10'd120;

  reg  [4:0]  leading_zeros_next;
  integer     bit_index;

  always @* begin
    leading_zeros_next = 5'd20;
    for (bit_index = 0; bit_index < 20; bit_index = bit_index + 1)
      if (magnitude_next[bit_index])
        leading_zeros_next = 5'd19 - bit_index[4:0];
  end

  wire split_clk;

  mxu_clock_gate u_gate_split (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (split_clk)
  );

  reg        split_sign;
  reg        split_zero;
  reg        split_nan;
  reg [18:0] split_magnitude;
  reg [4:0]  split_leading_zeros;
  reg [9:0]  split_exponent_base;

  always @(posedge split_clk) begin
    split_sign          <= sign_next;
    split_zero          <= zero_next;
    split_nan           <= nan_next;
    split_magnitude     <= magnitude_next[18:0];
    split_leading_zeros <= leading_zeros_next;
    split_exponent_base <= exponent_base_next;
  end

  // --------------------------------------------------------------------------
  // Stage 2: normalize, exponent range, specials
  // --------------------------------------------------------------------------

  wire [18:0] fraction   = split_magnitude << split_leading_zeros;
  wire [9:0]  exponent   = split_exponent_base - {5'd0, split_leading_zeros};
  wire        overflow   = ~exponent[9] & (exponent[8] | (&exponent[7:0]));
  wire        underflow  = exponent[9] | ~|exponent[8:0];

  reg  [31:0] value_next;

  always @* begin
    if (split_nan)
      value_next = 32'h7fc00000;
    else if (split_zero)
      value_next = 32'h00000000;
    else if (overflow)
      value_next = {split_sign, 8'hff, 23'd0};
    else if (underflow)
      value_next = {split_sign, 31'd0};
    else
      value_next = {split_sign, exponent[7:0], fraction, 4'd0};
  end

  wire value_clk;

  mxu_clock_gate u_gate_value (
    .clk         (clk),
    .enable      (split_valid),
    .test_enable (scan_en),
    .gated_clk   (value_clk)
  );

  always @(posedge value_clk)
    out_value <= value_next;

endmodule
