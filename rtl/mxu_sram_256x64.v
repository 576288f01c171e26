// ============================================================================
// mxu_sram_256x64.v  Clock-gated 256x64 single-port SRAM
// ============================================================================

module mxu_sram_256x64 (
  input  wire              clk,
  input  wire              test_enable,
  input  wire              enable,
  input  wire              write,
  input  wire [7:0]        address,
  input  wire [63:0]       write_data,
  output wire [63:0]       read_data
);

  wire sram_clk;

  // Macro clock runs only on access cycles
  mxu_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (sram_clk)
  );

  fakeram_256x64 u_macro (
    .clk     (sram_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
