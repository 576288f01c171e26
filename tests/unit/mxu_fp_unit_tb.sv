// ============================================================================
// mxu_fp_unit_tb.sv   Bit-exact vector test of the FP units
// ============================================================================

module mxu_fp_unit_tb;

  localparam MAX_VECTORS = 65536;

  // Unused entries keep a word that no case file holds
  localparam [71:0] CONVERT_EMPTY = {72{1'b1}};
  localparam [95:0] ADD_EMPTY     = {96{1'b1}};

  // --------------------------------------------------------------------------
  // Case files
  // --------------------------------------------------------------------------

  reg [71:0] convert_vectors [0:MAX_VECTORS-1];
  reg [95:0] add_vectors     [0:MAX_VECTORS-1];

  reg [1023:0] convert_path;
  reg [1023:0] add_path;

  integer convert_count;
  integer add_count;
  integer entry;

  initial begin
    if (!$value$plusargs("convert=%s", convert_path))
      convert_path = "tests/cases/fp_convert.hex";
    if (!$value$plusargs("add=%s", add_path))
      add_path = "tests/cases/fp_add.hex";

    for (entry = 0; entry < MAX_VECTORS; entry = entry + 1) begin
      convert_vectors[entry] = CONVERT_EMPTY;
      add_vectors[entry]     = ADD_EMPTY;
    end
    $readmemh(convert_path, convert_vectors);
    $readmemh(add_path, add_vectors);

    convert_count = 0;
    while (convert_count < MAX_VECTORS && convert_vectors[convert_count] !== CONVERT_EMPTY)
      convert_count = convert_count + 1;
    add_count = 0;
    while (add_count < MAX_VECTORS && add_vectors[add_count] !== ADD_EMPTY)
      add_count = add_count + 1;

    if (convert_count == 0)
      $fatal(1, "no block value cases in %0s", convert_path);
    if (add_count == 0)
      $fatal(1, "no addition cases in %0s", add_path);
  end

  // --------------------------------------------------------------------------
  // Units under test
  // --------------------------------------------------------------------------

  reg clk   = 1'b0;
  reg rst_n = 1'b0;

  always #5 clk = ~clk;

  reg        convert_valid = 1'b0;
  reg [20:0] convert_sum   = 21'd0;
  reg [7:0]  act_scale     = 8'd0;
  reg [7:0]  wgt_scale     = 8'd0;
  reg        add_valid     = 1'b0;
  reg [31:0] add_acc       = 32'd0;
  reg [31:0] add_value     = 32'd0;

  wire        value_valid;
  wire [31:0] value;
  wire        total_valid;
  wire [31:0] total;

  mxu_fp_convert u_convert (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .in_valid     (convert_valid),
    .in_sum       (convert_sum),
    .in_act_scale (act_scale),
    .in_wgt_scale (wgt_scale),
    .out_valid    (value_valid),
    .out_value    (value)
  );

  mxu_fp_accumulate u_accumulate (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .in_valid  (add_valid),
    .in_value  (add_value),
    .in_acc    (add_acc),
    .out_valid (total_valid),
    .out_sum   (total)
  );

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  // Each file is applied twice: back to back, then with idle cycles of
  // random inputs between cases, so that every gated stage must hold.
  integer value_checked = 0;
  integer total_checked = 0;
  integer errors        = 0;
  integer convert_done  = 0;
  integer add_done      = 0;

  reg [31:0] noise;

  integer convert_pass;
  integer convert_sent;
  integer convert_gap;

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    for (convert_pass = 0; convert_pass < 2; convert_pass = convert_pass + 1) begin
      for (convert_sent = 0; convert_sent < convert_count; convert_sent = convert_sent + 1) begin
        @(negedge clk);
        convert_valid = 1'b1;
        {convert_sum, act_scale, wgt_scale} = convert_vectors[convert_sent][68:32];
        if (convert_pass == 1) begin
          @(negedge clk);
          convert_valid = 1'b0;
          noise         = $random;
          convert_sum   = noise[20:0];
          act_scale     = noise[28:21];
          wgt_scale     = noise[31:24];
          for (convert_gap = 0; convert_gap < convert_sent % 7; convert_gap = convert_gap + 1)
            @(negedge clk);
        end
      end
    end
    @(negedge clk);
    convert_valid = 1'b0;
    convert_done  = 1;
  end

  integer add_pass;
  integer add_sent;
  integer add_gap;

  initial begin
    repeat (4) @(negedge clk);
    for (add_pass = 0; add_pass < 2; add_pass = add_pass + 1) begin
      for (add_sent = 0; add_sent < add_count; add_sent = add_sent + 1) begin
        @(negedge clk);
        add_valid = 1'b1;
        {add_acc, add_value} = add_vectors[add_sent][95:32];
        if (add_pass == 1) begin
          @(negedge clk);
          add_valid = 1'b0;
          add_acc   = $random;
          add_value = $random;
          for (add_gap = 0; add_gap < add_sent % 9; add_gap = add_gap + 1)
            @(negedge clk);
        end
      end
    end
    @(negedge clk);
    add_valid = 1'b0;
    add_done  = 1;
  end

  initial begin
    wait (convert_done == 1 && add_done == 1);
    repeat (12) @(negedge clk);
    if (value_checked != 2 * convert_count)
      $error("checked %0d block values of %0d", value_checked, 2 * convert_count);
    if (total_checked != 2 * add_count)
      $error("checked %0d sums of %0d", total_checked, 2 * add_count);
    if (errors != 0)
      $error("%0d mismatches", errors);
    else
      $display("PASS %0d block values and %0d sums, two passes each", convert_count, add_count);
    $finish;
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  integer index;
  reg [71:0] convert_case;
  reg [95:0] add_case;

  always @(negedge clk) begin
    if (value_valid) begin
      index        = value_checked % convert_count;
      convert_case = convert_vectors[index];
      if (value !== convert_case[31:0]) begin
        errors = errors + 1;
        if (errors <= 20)
          $error("case %0d: block value of S %h, scales %h %h is %h, expected %h", index,
                 convert_case[68:48], convert_case[47:40], convert_case[39:32],
                 value, convert_case[31:0]);
      end
      value_checked = value_checked + 1;
    end
    if (total_valid) begin
      index    = total_checked % add_count;
      add_case = add_vectors[index];
      if (total !== add_case[31:0]) begin
        errors = errors + 1;
        if (errors <= 20)
          $error("case %0d: %h + %h is %h, expected %h", index, add_case[95:64],
                 add_case[63:32], total, add_case[31:0]);
      end
      total_checked = total_checked + 1;
    end
  end

endmodule
