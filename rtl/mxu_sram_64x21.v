// ============================================================================
// mxu_sram_64x21.v   Clock-gated 64x21 single-port SRAM
// ============================================================================

module mxu_sram_64x21 (
  input  wire              clk,
  input  wire              test_enable,
  input  wire              enable,
  input  wire              write,
  input  wire [5:0]        address,
  input  wire [15:0]       write_data,
  output wire [15:0]       read_data
);

  wire sram_clk;
  wire [20:0] macro_read_data;

  // Macro clock runs only on access cycles
  mxu_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (sram_clk)
  );

  // Spare bits written as zero and never read
  fakeram7_64x21 u_macro (
    .clk     (sram_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   ({5'b0, write_data}),
    .rd_out  (macro_read_data)
  );

  assign read_data = macro_read_data[15:0];

endmodule
