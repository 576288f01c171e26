// ============================================================================
// reset_xcheck_tb.sv   Known control outputs of mxu_tile from reset
// ============================================================================

`timescale 1ns / 1ps

module reset_xcheck_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam real CLK_PERIOD_NS  = 1.25;
  localparam real RING_PERIOD_NS = 5.0;
  localparam real RING_PHASE_NS  = 0.37;

  localparam int  RESET_RING_CYCLES = 6;
  localparam int  IDLE_CYCLES       = 300;
  localparam int  TRAFFIC_TILES     = 2;
  localparam int  BEATS_PER_TILE    = 8;
  localparam int  TRAFFIC_LIMIT     = 4000;
  localparam int  MAX_BEATS         = 512;
  localparam int  REPORT_LIMIT      = 20;

  localparam logic [7:0] REG_ID     = 8'h00;
  localparam logic [7:0] REG_STATUS = 8'h10;
  localparam logic [7:0] REG_NONFINITE = 8'h14;
  localparam logic [7:0] FLAG_LARGE    = 8'h04;

  // ==========================================================================
  // Clocks and DUT
  // ==========================================================================

  logic         clk        = 1'b0;
  logic         ring_clk   = 1'b0;
  logic         rst_n      = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         scan_en    = 1'b0;
  logic         test_mode  = 1'b0;
  logic [13:0]  scan_in    = '0;
  wire  [13:0]  scan_out;

  logic         act_valid  = 1'b0;
  wire          act_ready;
  logic [127:0] act_data   = '0;
  logic         cmd_valid  = 1'b0;
  wire          cmd_ready;
  logic [63:0]  cmd_data   = '0;
  logic         wgt_valid  = 1'b0;
  wire          wgt_ready;
  logic [127:0] wgt_data   = '0;
  wire          res_valid;
  logic         res_ready  = 1'b1;
  wire  [127:0] res_data;

  logic         ring_in_valid = 1'b0;
  logic [7:0]   ring_in_data  = '0;
  wire          ring_out_valid;
  wire  [7:0]   ring_out_data;

  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;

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
    .act_valid      (act_valid),
    .act_ready      (act_ready),
    .act_data       (act_data),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_data       (cmd_data),
    .wgt_valid      (wgt_valid),
    .wgt_ready      (wgt_ready),
    .wgt_data       (wgt_data),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_data       (res_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // ==========================================================================
  // Known-value checks
  // ==========================================================================

  int  errors       = 0;
  int  core_checks  = 0;
  int  ring_checks  = 0;
  int  core_cycle   = 0;
  int  ring_cycle   = 0;
  bit  core_watch   = 1'b0;
  bit  ring_watch   = 1'b0;
  string phase      = "reset";

  function automatic void fail(input string text);
    errors++;
    if (errors <= REPORT_LIMIT)
      $error("reset_xcheck: %s", text);
  endfunction

  function automatic void expect_known(input string name, input logic value, input int cycle,
                                       input string clock);
    if ($isunknown(value))
      fail($sformatf("%s is %b in %s cycle %0d (%s)", name, value, clock, cycle, phase));
  endfunction

  function automatic void expect_known_data(input string name, input logic [127:0] value,
                                            input int cycle, input string clock);
    if ($isunknown(value))
      fail($sformatf("%s is %0h in %s cycle %0d (%s)", name, value, clock, cycle, phase));
  endfunction

  always @(posedge clk)
    core_cycle++;

  always @(posedge ring_clk)
    ring_cycle++;

  // Outputs are sampled mid-cycle, away from the edges that move them
  always @(negedge clk)
    if (core_watch) begin
      core_checks++;
      expect_known("act_ready", act_ready, core_cycle, "clk");
      expect_known("wgt_ready", wgt_ready, core_cycle, "clk");
      expect_known("cmd_ready", cmd_ready, core_cycle, "clk");
      expect_known("res_valid", res_valid, core_cycle, "clk");
      if (res_valid === 1'b1)
        expect_known_data("res_data", res_data, core_cycle, "clk");
    end

  always @(negedge ring_clk)
    if (ring_watch) begin
      ring_checks++;
      expect_known("ring_out_valid", ring_out_valid, ring_cycle, "ring_clk");
      if (ring_out_valid === 1'b1)
        expect_known_data("ring_out_data", ring_out_data, ring_cycle, "ring_clk");
    end

  // Readies fall with rst_n and res_valid is low from the second clk edge,
  // ring_out_valid falls with ring_rst_n
  initial begin
    repeat (2) @(posedge clk);
    core_watch = 1'b1;
  end

  initial begin
    @(posedge ring_clk);
    ring_watch = 1'b1;
  end

  // ==========================================================================
  // Register ring
  // ==========================================================================

  logic [7:0] response [0:5];

  task automatic ring_read(input logic [7:0] address, input logic [7:0] want_data);
    logic [7:0] request [0:5];
    int         taken;
    int         waited;

    request = '{8'h80, 8'h00, 8'h00, address, 8'h00, 8'h00};
    taken   = 0;
    fork
      begin
        for (int i = 0; i < 6; i++) begin
          @(posedge ring_clk);
          ring_in_valid <= 1'b1;
          ring_in_data  <= request[i];
        end
        @(posedge ring_clk);
        ring_in_valid <= 1'b0;
        ring_in_data  <= '0;
      end
      begin
        for (waited = 0; waited < 40 && taken < 6; waited++) begin
          @(negedge ring_clk);
          if (ring_out_valid === 1'b1)
            response[taken++] = ring_out_data;
        end
      end
    join

    if (taken != 6)
      fail($sformatf("ring read of %02h: %0d response bytes", address, taken));
    else if (response[0] !== 8'hC0 || response[3] !== address || response[5] !== 8'h00
             || response[4] !== want_data)
      fail($sformatf("ring read of %02h: response %02h %02h %02h %02h %02h %02h", address,
                     response[0], response[1], response[2], response[3], response[4],
                     response[5]));
    repeat (2) @(posedge ring_clk);
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [7:0] data);
    logic [7:0] request [0:5];
    int         taken;
    int         waited;

    request = '{8'h81, 8'h00, 8'h00, address, data, 8'h00};
    taken   = 0;
    fork
      begin
        for (int i = 0; i < 6; i++) begin
          @(posedge ring_clk);
          ring_in_valid <= 1'b1;
          ring_in_data  <= request[i];
        end
        @(posedge ring_clk);
        ring_in_valid <= 1'b0;
        ring_in_data  <= '0;
      end
      begin
        for (waited = 0; waited < 40 && taken < 6; waited++) begin
          @(negedge ring_clk);
          if (ring_out_valid === 1'b1)
            response[taken++] = ring_out_data;
        end
      end
    join

    if (taken != 6)
      fail($sformatf("ring write of %02h: %0d response bytes", address, taken));
    else if (response[0] !== 8'hC1 || response[3] !== address || response[4] !== data
             || response[5] !== 8'h00)
      fail($sformatf("ring write of %02h: response %02h %02h %02h %02h %02h %02h", address,
                     response[0], response[1], response[2], response[3], response[4],
                     response[5]));
    repeat (2) @(posedge ring_clk);
  endtask

  // ==========================================================================
  // Short traffic from a case file
  // ==========================================================================

  logic [31:0]  case_len [0:3];
  logic [63:0]  case_cmd [0:15];
  logic [127:0] case_act [0:MAX_BEATS-1];
  logic [127:0] case_wgt [0:MAX_BEATS-1];

  int act_count;
  int wgt_count;
  int results_seen;

  function automatic int act_beats(input int blocks);
    return (blocks + 3) / 4 + 8 * blocks;
  endfunction

  function automatic int wgt_beats(input int blocks);
    return (blocks + 1) / 2 + 16 * blocks;
  endfunction

  task automatic load_case(input string base);
    for (int i = 0; i < 4; i++)
      case_len[i] = 'x;
    $readmemh({base, ".len.hex"}, case_len);
    $readmemh({base, ".cmd.hex"}, case_cmd);
    $readmemh({base, ".act.hex"}, case_act);
    $readmemh({base, ".wgt.hex"}, case_wgt);

    act_count = 0;
    wgt_count = 0;
    for (int n = 0; n < TRAFFIC_TILES; n++) begin
      act_count += act_beats(case_cmd[n][12:8]);
      wgt_count += wgt_beats(case_cmd[n][12:8]);
    end
    if ($isunknown(case_len[0]) || case_len[0] < TRAFFIC_TILES || act_count > MAX_BEATS
        || wgt_count > MAX_BEATS || act_count > case_len[1] || wgt_count > case_len[2])
      $fatal(1, "reset_xcheck: case %s is missing or too short", base);
  endtask

  task automatic send_commands();
    for (int n = 0; n < TRAFFIC_TILES; n++) begin
      cmd_valid <= 1'b1;
      cmd_data  <= case_cmd[n];
      do
        @(posedge clk);
      while (cmd_ready !== 1'b1);
    end
    cmd_valid <= 1'b0;
    cmd_data  <= '0;
  endtask

  task automatic send_activations();
    for (int i = 0; i < act_count; i++) begin
      act_valid <= 1'b1;
      act_data  <= case_act[i];
      do
        @(posedge clk);
      while (act_ready !== 1'b1);
    end
    act_valid <= 1'b0;
    act_data  <= '0;
  endtask

  task automatic send_weights();
    for (int i = 0; i < wgt_count; i++) begin
      wgt_valid <= 1'b1;
      wgt_data  <= case_wgt[i];
      do
        @(posedge clk);
      while (wgt_ready !== 1'b1);
    end
    wgt_valid <= 1'b0;
    wgt_data  <= '0;
  endtask

  // Back-pressure on the result stream from the seed
  task automatic take_results();
    results_seen = 0;
    while (results_seen < TRAFFIC_TILES * BEATS_PER_TILE) begin
      @(posedge clk);
      if (res_valid === 1'b1 && res_ready === 1'b1)
        results_seen++;
      res_ready <= ($urandom % 4) != 0;
    end
    res_ready <= 1'b1;
  endtask

  // ==========================================================================
  // One tile of large results
  // ==========================================================================

  // Tile 0 of the nonfinite case has finite results only, with biased
  // exponents of 0xF0 and more in its first beat, so it sets bit 2 of
  // NONFINITE alone
  logic [63:0]  large_cmd [0:15];
  logic [127:0] large_act [0:MAX_BEATS-1];
  logic [127:0] large_wgt [0:MAX_BEATS-1];

  int large_act_count;
  int large_wgt_count;
  int large_results;

  task automatic load_large_tile(input string base);
    large_cmd[0] = 'x;
    $readmemh({base, ".cmd.hex"}, large_cmd);
    $readmemh({base, ".act.hex"}, large_act);
    $readmemh({base, ".wgt.hex"}, large_wgt);
    if ($isunknown(large_cmd[0]))
      $fatal(1, "reset_xcheck: case %s is missing", base);
    large_act_count = act_beats(large_cmd[0][12:8]);
    large_wgt_count = wgt_beats(large_cmd[0][12:8]);
    if ($isunknown(large_act[large_act_count - 1]) || $isunknown(large_wgt[large_wgt_count - 1]))
      $fatal(1, "reset_xcheck: case %s is too short", base);
  endtask

  task automatic send_large_tile();
    fork
      begin
        cmd_valid <= 1'b1;
        cmd_data  <= large_cmd[0];
        do
          @(posedge clk);
        while (cmd_ready !== 1'b1);
        cmd_valid <= 1'b0;
        cmd_data  <= '0;
      end
      begin
        for (int i = 0; i < large_act_count; i++) begin
          act_valid <= 1'b1;
          act_data  <= large_act[i];
          do
            @(posedge clk);
          while (act_ready !== 1'b1);
        end
        act_valid <= 1'b0;
        act_data  <= '0;
      end
      begin
        for (int i = 0; i < large_wgt_count; i++) begin
          wgt_valid <= 1'b1;
          wgt_data  <= large_wgt[i];
          do
            @(posedge clk);
          while (wgt_ready !== 1'b1);
        end
        wgt_valid <= 1'b0;
        wgt_data  <= '0;
      end
      begin
        large_results = 0;
        res_ready <= 1'b1;
        while (large_results < BEATS_PER_TILE) begin
          @(posedge clk);
          if (res_valid === 1'b1 && res_ready === 1'b1)
            large_results++;
        end
      end
    join
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  string case_dir;
  string case_name;
  string large_case_name;

  initial begin
    if (!$value$plusargs("case_dir=%s", case_dir))
      case_dir = "tests/cases/";
    if (!$value$plusargs("case=%s", case_name))
      case_name = "k32";
    load_case({case_dir, case_name});
    if (!$value$plusargs("large_case=%s", large_case_name))
      large_case_name = "nonfinite";
    load_large_tile({case_dir, large_case_name});

    // reset
    repeat (RESET_RING_CYCLES) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    $display("reset_xcheck: resets released in clk cycle %0d, ring_clk cycle %0d", core_cycle,
             ring_cycle);

    // idle
    phase = "idle";
    repeat (IDLE_CYCLES) @(posedge clk);

    // ring
    phase = "ring";
    ring_read(REG_ID, 8'h4D);
    ring_read(REG_STATUS, 8'h00);

    // traffic
    phase = "traffic";
    fork
      begin : traffic
        fork
          send_commands();
          send_activations();
          send_weights();
          take_results();
        join
        disable watchdog;
      end
      begin : watchdog
        repeat (TRAFFIC_LIMIT) @(posedge clk);
        fail($sformatf("traffic: %0d of %0d result beats after %0d cycles", results_seen,
                       TRAFFIC_TILES * BEATS_PER_TILE, TRAFFIC_LIMIT));
        disable traffic;
      end
    join

    // near-overflow flag set by a tile and cleared over the ring
    phase = "large";
    ring_read(REG_NONFINITE, 8'h00);
    fork
      begin : large_traffic
        send_large_tile();
        disable large_watchdog;
      end
      begin : large_watchdog
        repeat (TRAFFIC_LIMIT) @(posedge clk);
        fail($sformatf("large tile: %0d of %0d result beats after %0d cycles", large_results,
                       BEATS_PER_TILE, TRAFFIC_LIMIT));
        disable large_traffic;
      end
    join
    repeat (8) @(posedge clk);
    ring_read(REG_NONFINITE, FLAG_LARGE);
    ring_write(REG_NONFINITE, FLAG_LARGE);
    ring_read(REG_NONFINITE, 8'h00);

    phase = "drained";
    repeat (IDLE_CYCLES) @(posedge clk);

    $display("reset_xcheck: %0d clk checks, %0d ring_clk checks, %0d result beats",
             core_checks, ring_checks, results_seen);
    $display("reset_xcheck: %0d result beats of the large tile", large_results);
    if (errors != 0)
      $error("reset_xcheck: FAIL, %0d errors", errors);
    else
      $display("reset_xcheck: PASS");
    $finish;
  end

endmodule
