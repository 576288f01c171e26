// ============================================================================
// fakeram7_64x21.v   Behavioural model of the 64x21 macro
// ============================================================================

module fakeram7_64x21 (
  output reg  [20:0] rd_out,
  input  wire [5:0]  addr_in,
  input  wire        we_in,
  input  wire [20:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  reg [20:0] memory [0:63];

  // Read before write, output held between accesses
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      rd_out <= memory[addr_in];
    end
  end

endmodule
