// ============================================================================
// mxu_clock_mux.v    Test clock select for the ring domain
// ============================================================================

module mxu_clock_mux (
  input  wire clk_func,
  input  wire clk_test,
  input  wire select_test,
  output wire clk_out
);

  wire select_func;

  // Fixed cells so that the constraints can name the mux pins
  INVx1_ASAP7_75t_L u_select_inv (
    .A (select_test),
    .Y (select_func)
  );

  AO22x1_ASAP7_75t_L u_mux (
    .A1 (clk_func),
    .A2 (select_func),
    .B1 (clk_test),
    .B2 (select_test),
    .Y  (clk_out)
  );

endmodule
