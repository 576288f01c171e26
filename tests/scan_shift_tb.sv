// ============================================================================
// scan_shift_tb.sv   Scan shift through every chain of mxu_tile
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int  CHAINS         = 14;
  localparam int  TOP_CHAINS     = 2;
  localparam int  STRIPS         = 4;
  localparam int  STRIP_CHAINS   = 3;
  localparam real SHIFT_NS       = 10.0;
  localparam real RING_PERIOD_NS = 5.0;
  localparam real RING_PHASE_NS  = 1.3;
  localparam int  READY_LIMIT    = 20;
  localparam int  SETTLE_CYCLES  = 8;
  localparam int  EXTRA_SHIFTS   = 256;
  localparam int  MAX_SHIFTS     = 4096;
  localparam int  WATCH_CYCLES   = 200;
  localparam int  REPORT_LIMIT   = 20;

  // ==========================================================================
  // Clock and DUT
  // ==========================================================================

  logic               clk            = 1'b0;
  logic               ring_clk       = 1'b0;
  logic               rst_n          = 1'b0;
  logic               ring_rst_n     = 1'b0;
  logic               scan_en        = 1'b0;
  logic               test_mode      = 1'b0;
  logic [CHAINS-1:0]  scan_in        = '0;
  wire  [CHAINS-1:0]  scan_out;
  wire                act_ready;
  wire                cmd_ready;
  wire                wgt_ready;
  wire                res_valid;
  wire  [127:0]       res_data;
  wire                ring_out_valid;
  wire  [7:0]         ring_out_data;

  always #(SHIFT_NS / 2.0) clk = ~clk;

  initial begin
    #(RING_PHASE_NS);
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  mxu_tile dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .act_valid      (1'b0),
    .act_ready      (act_ready),
    .act_data       ('0),
    .cmd_valid      (1'b0),
    .cmd_ready      (cmd_ready),
    .cmd_data       ('0),
    .wgt_valid      (1'b0),
    .wgt_ready      (wgt_ready),
    .wgt_data       ('0),
    .res_valid      (res_valid),
    .res_ready      (1'b1),
    .res_data       (res_data),
    .ring_in_valid  (1'b0),
    .ring_in_data   ('0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // ==========================================================================
  // Chain lengths from the stitching report
  // ==========================================================================

  int errors = 0;
  int chain_length [CHAINS];

  function automatic void fail(input string text);
    errors++;
    if (errors <= REPORT_LIMIT)
      $error("scan_shift: %s", text);
  endfunction

  // Each line of a report is a chain number and a flop name
  function automatic void count_chains(input string path, input int chains,
                                       output int length [CHAINS]);
    int    file;
    int    chain;
    string line;

    foreach (length[c])
      length[c] = 0;
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "scan_shift: cannot read %s", path);
    while ($fgets(line, file) > 0)
      if ($sscanf(line, "%d", chain) == 1) begin
        if (chain < 0 || chain >= chains)
          $fatal(1, "scan_shift: chain %0d in %s", chain, path);
        length[chain]++;
      end
    $fclose(file);
  endfunction

  // Ports 0 and 1 are the top's own chains, port 2 + 3p + c is chain c of
  // strip p
  function automatic void port_chains(input string top_path, input string strip_path);
    int top_length   [CHAINS];
    int strip_length [CHAINS];

    count_chains(top_path, TOP_CHAINS, top_length);
    count_chains(strip_path, STRIP_CHAINS, strip_length);
    for (int c = 0; c < TOP_CHAINS; c++)
      chain_length[c] = top_length[c];
    for (int p = 0; p < STRIPS; p++)
      for (int c = 0; c < STRIP_CHAINS; c++)
        chain_length[TOP_CHAINS + STRIP_CHAINS * p + c] = strip_length[c];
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
      $display("scan_shift: chain %0d  %4d flops  %0d bits delivered", c, length,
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

  string top_chain_file;
  string strip_chain_file;
  int    shifts;
  int    watched;
  int    ready_cycle;

  initial begin
    if (!$value$plusargs("chains=%s", top_chain_file))
      $fatal(1, "scan_shift: no +chains=FILE");
    if (!$value$plusargs("strip_chains=%s", strip_chain_file))
      $fatal(1, "scan_shift: no +strip_chains=FILE");
    port_chains(top_chain_file, strip_chain_file);

    shifts = 0;
    foreach (chain_length[c]) begin
      if (chain_length[c] == 0)
        fail($sformatf("chain %0d has no flops", c));
      shifts = chain_length[c] > shifts ? chain_length[c] : shifts;
    end
    shifts += EXTRA_SHIFTS;
    if (shifts > MAX_SHIFTS)
      $fatal(1, "scan_shift: chains longer than %0d", MAX_SHIFTS - EXTRA_SHIFTS);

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
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;

    watched     = 0;
    ready_cycle = -1;
    repeat (WATCH_CYCLES) begin
      @(negedge clk);
      watched++;
      if ($isunknown({act_ready, wgt_ready, cmd_ready, res_valid, ring_out_valid}))
        fail($sformatf({"act_ready %b wgt_ready %b cmd_ready %b res_valid %b ",
                        "ring_out_valid %b in cycle %0d after release"}, act_ready, wgt_ready,
                       cmd_ready, res_valid, ring_out_valid, watched));
      if (res_valid === 1'b1 || ring_out_valid === 1'b1)
        fail($sformatf("res_valid %b ring_out_valid %b in cycle %0d after release", res_valid,
                       ring_out_valid, watched));
      if (ready_cycle < 0 && cmd_ready === 1'b1)
        ready_cycle = watched;
    end

    // The load readies wait for a command, so only cmd_ready must rise
    if (ready_cycle < 0 || ready_cycle > READY_LIMIT)
      fail($sformatf("cmd_ready not high by cycle %0d after release", READY_LIMIT));
    else
      $display("scan_shift: cmd_ready high in cycle %0d after release", ready_cycle);

    if (errors != 0)
      $error("scan_shift: FAIL, %0d errors", errors);
    else
      $display("scan_shift: PASS");
    $finish;
  end

endmodule
