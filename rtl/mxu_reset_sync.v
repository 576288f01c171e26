// ============================================================================
// mxu_reset_sync.v   Reset synchronizer, asynchronous assert
// ============================================================================

module mxu_reset_sync (
  input  wire clk,
  input  wire rst_n_in,
  input  wire test_mode,
  output wire rst_n_out
);

  wire stage1_n;
  wire stage2_n;

  // First stage clears on reset, second stage sets, so that the second
  // inverted output is low in reset and rises two edges after release.
  DFFASRHQNx1_ASAP7_75t_L u_stage1 (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (rst_n_in),
    .SETN   (1'b1),
    .QN     (stage1_n)
  );

  DFFASRHQNx1_ASAP7_75t_L u_stage2 (
    .CLK    (clk),
    .D      (stage1_n),
    .RESETN (1'b1),
    .SETN   (rst_n_in),
    .QN     (stage2_n)
  );

  // Bypass for scan, in fixed cells so that synthesis adds no consensus term
  // that would let the raw reset past the synchronizer in functional mode
  wire test_mode_n;

  INVx1_ASAP7_75t_L u_bypass_inv (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x1_ASAP7_75t_L u_bypass_mux (
    .A1 (stage2_n),
    .A2 (test_mode_n),
    .B1 (rst_n_in),
    .B2 (test_mode),
    .Y  (rst_n_out)
  );

endmodule
