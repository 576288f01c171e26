// ============================================================================
// scan_shift_strip_tb.sv   Scan shift through every chain of mxu_strip
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_strip_tb;

  localparam int  ROWS          = 4;
  localparam int  CHAINS        = 3;
  localparam real SHIFT_NS      = 10.0;
  localparam int  SETTLE_CYCLES = 8;
  localparam int  EXTRA_SHIFTS  = 256;
  localparam int  MAX_SHIFTS    = 4096;
  localparam int  WATCH_CYCLES  = 200;
  localparam int  REPORT_LIMIT  = 20;

  // ==========================================================================
  // Clock and DUT
  // ==========================================================================

  logic              clk       = 1'b0;
  logic              rst_n     = 1'b0;
  logic              scan_en   = 1'b0;
  logic              test_mode = 1'b0;
  logic [CHAINS-1:0] scan_in   = '0;
  wire  [CHAINS-1:0] scan_out;
  wire  [8*ROWS-1:0] act_out_data;
  wire  [8*ROWS-1:0] act_out_scale;
  wire  [ROWS-1:0]   act_out_valid;
  wire  [ROWS-1:0]   act_out_block_end;
  wire  [ROWS-1:0]   act_out_tile_end;
  wire  [63:0]       drain_data;

  always #(SHIFT_NS / 2.0) clk = ~clk;

  mxu_strip dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .act_in_data       ('0),
    .act_in_scale      ('0),
    .act_in_valid      ('0),
    .act_in_block_end  ('0),
    .act_in_tile_end   ('0),
    .act_out_data      (act_out_data),
    .act_out_scale     (act_out_scale),
    .act_out_valid     (act_out_valid),
    .act_out_block_end (act_out_block_end),
    .act_out_tile_end  (act_out_tile_end),
    .wgt_load_valid    (1'b0),
    .wgt_load_first    (1'b0),
    .wgt_load_scale    (1'b0),
    .wgt_load_bank     (1'b0),
    .wgt_load_data     ('0),
    .seq_start         (1'b0),
    .seq_bank          (1'b0),
    .seq_blocks        ('0),
    .seq_drain         (1'b0),
    .drain_data        (drain_data)
  );

  // ==========================================================================
  // Chain lengths from the stitching report
  // ==========================================================================

  int errors = 0;
  int chain_length [CHAINS];

  function automatic void fail(input string text);
    errors++;
    if (errors <= REPORT_LIMIT)
      $error("scan_shift_strip: %s", text);
  endfunction

  // Each line of the report is a chain number and a flop name
  function automatic void count_chains(input string path);
    int    file;
    int    chain;
    string line;

    foreach (chain_length[c])
      chain_length[c] = 0;
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "scan_shift_strip: cannot read %s", path);
    while ($fgets(line, file) > 0)
      if ($sscanf(line, "%d", chain) == 1) begin
        if (chain < 0 || chain >= CHAINS)
          $fatal(1, "scan_shift_strip: chain %0d in %s", chain, path);
        chain_length[chain]++;
      end
    $fclose(file);
  endfunction

  // ==========================================================================
  // Shift
  // ==========================================================================

  logic [CHAINS-1:0] shifted_in  [MAX_SHIFTS];
  logic [CHAINS-1:0] shifted_out [MAX_SHIFTS];

  // The scan flop has only QN, so a chain of odd length delivers the
  // complement of what entered it
  function automatic void check_chain(input int c, input int shifts);
    int   length;
    logic invert;
    int   wrong;
    int   found;

    length = chain_length[c];
    invert = length % 2;
    wrong  = 0;
    for (int k = length; k < shifts; k++)
      if (shifted_out[k][c] !== (shifted_in[k - length][c] ^ invert))
        wrong++;
    if (wrong == 0) begin
      $display("scan_shift_strip: chain %0d  %4d flops  %0d bits delivered", c, length,
               shifts - length);
      return;
    end

    // Which input comes out here, and after how many shifts
    found = -1;
    for (int source = 0; source < CHAINS && found < 0; source++)
      for (int delay = 1; delay < shifts - EXTRA_SHIFTS / 2 && found < 0; delay++)
        for (int polarity = 0; polarity < 2 && found < 0; polarity++) begin
          found = delay;
          for (int k = delay; k < shifts; k++)
            if (shifted_out[k][c] !== (shifted_in[k - delay][source] ^ polarity[0])) begin
              found = -1;
              break;
            end
          if (found >= 0)
            fail($sformatf({"chain %0d of %0d flops: %0d of %0d bits wrong, the input of ",
                            "chain %0d comes out %s after %0d shifts"}, c, length, wrong,
                           shifts - length, source, polarity ? "inverted" : "true", delay));
        end
    if (found < 0)
      fail($sformatf("chain %0d of %0d flops: %0d of %0d bits wrong, no input comes out",
                     c, length, wrong, shifts - length));
  endfunction

  // ==========================================================================
  // Sequence
  // ==========================================================================

  string chain_file;
  int    shifts;
  int    watched;

  initial begin
    if (!$value$plusargs("chains=%s", chain_file))
      $fatal(1, "scan_shift_strip: no +chains=FILE");
    count_chains(chain_file);

    shifts = 0;
    foreach (chain_length[c]) begin
      if (chain_length[c] == 0)
        fail($sformatf("chain %0d has no flops in %s", c, chain_file));
      shifts = chain_length[c] > shifts ? chain_length[c] : shifts;
    end
    shifts += EXTRA_SHIFTS;
    if (shifts > MAX_SHIFTS)
      $fatal(1, "scan_shift_strip: chains longer than %0d", MAX_SHIFTS - EXTRA_SHIFTS);

    // test mode entered in reset
    repeat (SETTLE_CYCLES) @(negedge clk);
    test_mode = 1'b1;
    repeat (SETTLE_CYCLES) @(negedge clk);
    scan_en = 1'b1;
    repeat (2) @(negedge clk);

    // shift, inputs set and outputs read at the falling edge
    for (int k = 0; k < shifts; k++) begin
      shifted_out[k] = scan_out;
      shifted_in[k]  = $urandom;
      scan_in        = shifted_in[k];
      @(negedge clk);
    end
    foreach (chain_length[c])
      check_chain(c, shifts);

    // test mode left in reset
    scan_en = 1'b0;
    scan_in = '0;
    repeat (SETTLE_CYCLES) @(negedge clk);
    test_mode = 1'b0;
    repeat (SETTLE_CYCLES) @(negedge clk);
    rst_n = 1'b1;

    watched = 0;
    repeat (WATCH_CYCLES) begin
      @(negedge clk);
      watched++;
      if ($isunknown({act_out_valid, act_out_block_end, act_out_tile_end}))
        fail($sformatf("act_out valid %b block_end %b tile_end %b in cycle %0d after release",
                       act_out_valid, act_out_block_end, act_out_tile_end, watched));
    end

    if (errors != 0)
      $error("scan_shift_strip: FAIL, %0d errors", errors);
    else
      $display("scan_shift_strip: PASS");
    $finish;
  end

endmodule
