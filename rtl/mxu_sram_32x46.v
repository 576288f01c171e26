// ============================================================================
// mxu_sram_32x46.v   Clock-gated 32x46 single-port SRAM
// ============================================================================

module mxu_sram_32x46 (
  input  wire              clk,
  input  wire              test_enable,
  input  wire              enable,
  input  wire              write,
  input  wire [4:0]        address,
  input  wire [31:0]       write_data,
  output wire [31:0]       read_data
);

  wire sram_clk;
  wire [45:0] macro_read_data;

  // Macro clock runs only on access cycles
  mxu_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (sram_clk)
  );

  // Spare bits written as zero and never read
  fakeram_32x46 u_macro (
    .clk     (sram_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   ({14'b0, write_data}),
    .rd_out  (macro_read_data)
  );

  assign read_data = macro_read_data[31:0];

endmodule
