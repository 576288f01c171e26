// ============================================================================
// mxu_fp_accumulate.v   FP32 add with round to nearest even
// ============================================================================

module mxu_fp_accumulate (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  input  wire        in_valid,
  input  wire [31:0] in_value,
  input  wire [31:0] in_acc,

  output wire        out_valid,
  output reg  [31:0] out_sum
);

  // --------------------------------------------------------------------------
  // Valid chain
  // --------------------------------------------------------------------------

  reg compare_valid;
  reg align_valid;
  reg add_valid;
  reg normal_valid;

  always @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
      align_valid   <= 1'b0;
      add_valid     <= 1'b0;
      normal_valid  <= 1'b0;
    end else begin
      compare_valid <= in_valid;
      align_valid   <= compare_valid;
      add_valid     <= align_valid;
      normal_valid  <= add_valid;
    end
  end

  assign out_valid = normal_valid;

  // --------------------------------------------------------------------------
  // Stage 1: classify, compare magnitudes, swap
  // --------------------------------------------------------------------------

  wire [7:0]  acc_exponent   = in_acc[30:23];
  wire [7:0]  value_exponent = in_value[30:23];
  wire        acc_hidden     = |acc_exponent;
  wire        value_hidden   = |value_exponent;
  wire        acc_nan        = (&acc_exponent) & (|in_acc[22:0]);
  wire        value_nan      = (&value_exponent) & (|in_value[22:0]);
  wire        acc_inf        = (&acc_exponent) & ~|in_acc[22:0];
  wire        value_inf      = (&value_exponent) & ~|in_value[22:0];

  // Subnormal operands take exponent 1
  wire [7:0]  acc_effective   = {acc_exponent[7:1], acc_exponent[0] | ~acc_hidden};
  wire [7:0]  value_effective = {value_exponent[7:1], value_exponent[0] | ~value_hidden};

  wire        value_larger = in_value[30:0] > in_acc[30:0];

  wire        big_sign      = value_larger ? in_value[31] : in_acc[31];
  wire [7:0]  big_exponent  = value_larger ? value_effective : acc_effective;
  wire [7:0]  small_exponent = value_larger ? acc_effective : value_effective;
  wire [23:0] big_mantissa  = value_larger ? {value_hidden, in_value[22:0]} : {acc_hidden, in_acc[22:0]};
  wire [23:0] small_mantissa = value_larger ? {acc_hidden, in_acc[22:0]} : {value_hidden, in_value[22:0]};

  wire [7:0]  exponent_difference = big_exponent - small_exponent;
  wire [4:0]  shift_next = (|exponent_difference[7:5]) ? 5'd31 : exponent_difference[4:0];

  wire        opposite_signs = in_value[31] ^ in_acc[31];
  wire        nan_next       = acc_nan | value_nan | (acc_inf & value_inf & opposite_signs);
  wire        inf_next       = acc_inf | value_inf;

  wire compare_clk;

  mxu_clock_gate u_gate_compare (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (compare_clk)
  );

  reg        compare_sign;
  reg        compare_subtract;
  reg        compare_zero_sign;
  reg        compare_nan;
  reg        compare_inf;
  reg [7:0]  compare_exponent;
  reg [23:0] compare_big;
  reg [23:0] compare_small;
  reg [4:0]  compare_shift;

  always @(posedge compare_clk) begin
    compare_sign      <= big_sign;
    compare_subtract  <= opposite_signs;
    compare_zero_sign <= in_value[31] & in_acc[31];
    compare_nan       <= nan_next;
    compare_inf       <= inf_next;
    compare_exponent  <= big_exponent;
    compare_big       <= big_mantissa;
    compare_small     <= small_mantissa;
    compare_shift     <= shift_next;
  end

  // --------------------------------------------------------------------------
  // Stage 2: align with sticky
  // --------------------------------------------------------------------------

  // Guard and round bits below the mantissa, sticky collects the rest
  wire [25:0] small_extended = {compare_small, 2'b00};
  wire [25:0] small_shifted  = small_extended >> compare_shift;
  wire [25:0] shifted_out    = ~({26{1'b1}} << compare_shift);
  wire        sticky_next    = |(small_extended & shifted_out);

  wire align_clk;

  mxu_clock_gate u_gate_align (
    .clk         (clk),
    .enable      (compare_valid),
    .test_enable (scan_en),
    .gated_clk   (align_clk)
  );

  reg        align_sign;
  reg        align_subtract;
  reg        align_zero_sign;
  reg        align_nan;
  reg        align_inf;
  reg [7:0]  align_exponent;
  reg [23:0] align_big;
  reg [26:0] align_small;

  always @(posedge align_clk) begin
    align_sign      <= compare_sign;
    align_subtract  <= compare_subtract;
    align_zero_sign <= compare_zero_sign;
    align_nan       <= compare_nan;
    align_inf       <= compare_inf;
    align_exponent  <= compare_exponent;
    align_big       <= compare_big;
    align_small     <= {small_shifted, sticky_next};
  end

  // --------------------------------------------------------------------------
  // Stage 3: add or subtract
  // --------------------------------------------------------------------------

  // The larger magnitude is on the left, so a difference is never negative
  wire [27:0] big_term   = {1'b0, align_big, 3'b000};
  wire [27:0] small_term = {1'b0, align_small} ^ {28{align_subtract}};
  wire [27:0] total_next = big_term + small_term + {27'd0, align_subtract};

  wire add_clk;

  mxu_clock_gate u_gate_add (
    .clk         (clk),
    .enable      (align_valid),
    .test_enable (scan_en),
    .gated_clk   (add_clk)
  );

  reg        add_sign;
  reg        add_zero_sign;
  reg        add_nan;
  reg        add_inf;
  reg [7:0]  add_exponent;
  reg [27:0] add_total;

  always @(posedge add_clk) begin
    add_sign      <= align_sign;
    add_zero_sign <= align_zero_sign;
    add_nan       <= align_nan;
    add_inf       <= align_inf;
    add_exponent  <= align_exponent;
    add_total     <= total_next;
  end

  // --------------------------------------------------------------------------
  // Stage 4: leading zeros, normalize, round decision
  // --------------------------------------------------------------------------

  reg  [4:0] leading_zeros;
  integer    bit_index;

  always @* begin
    leading_zeros = 5'd27;
    for (bit_index = 0; bit_index < 28; bit_index = bit_index + 1)
      if (add_total[bit_index])
        leading_zeros = 5'd27 - bit_index[4:0];
  end

  wire [26:0] normalized   = add_total[26:0] << leading_zeros;
  wire        total_zero   = ~|add_total;
  wire        guard        = normalized[3];
  wire        sticky       = |normalized[2:0];
  wire        round_up_next = guard & (sticky | normalized[4]);

  // Bit 26 of the total carries the larger operand's exponent
  wire [9:0]  exponent_next = {2'b00, add_exponent} + 10'd1 - {5'd0, leading_zeros};

  wire normal_clk;

  mxu_clock_gate u_gate_normal (
    .clk         (clk),
    .enable      (add_valid),
    .test_enable (scan_en),
    .gated_clk   (normal_clk)
  );

  reg        normal_sign;
  reg        normal_zero_sign;
  reg        normal_zero;
  reg        normal_nan;
  reg        normal_inf;
  reg        normal_round_up;
  reg [9:0]  normal_exponent;
  reg [22:0] normal_fraction;

  always @(posedge normal_clk) begin
    normal_sign      <= add_sign;
    normal_zero_sign <= add_zero_sign;
    normal_zero      <= total_zero;
    normal_nan       <= add_nan;
    normal_inf       <= add_inf;
    normal_round_up  <= round_up_next;
    normal_exponent  <= exponent_next;
    normal_fraction  <= normalized[26:4];
  end

  // --------------------------------------------------------------------------
  // Stage 5: round, flush to zero, specials
  // --------------------------------------------------------------------------

  // The leading one is implied, because a zero total is flagged apart
  wire [23:0] rounded        = {1'b0, normal_fraction} + {23'd0, normal_round_up};
  wire [9:0]  exponent_final = normal_exponent + {9'd0, rounded[23]};
  wire        overflow       = ~exponent_final[9] & (exponent_final[8] | (&exponent_final[7:0]));
  wire        underflow      = exponent_final[9] | ~|exponent_final[8:0];

  always @* begin
    if (normal_nan)
      out_sum = 32'h7fc00000;
    else if (normal_inf | overflow)
      out_sum = {normal_sign, 8'hff, 23'd0};
    else if (normal_zero)
      out_sum = {normal_zero_sign, 31'd0};
    else if (underflow)
      out_sum = {normal_sign, 31'd0};
    else
      out_sum = {normal_sign, exponent_final[7:0], rounded[22:0]};
  end

endmodule
