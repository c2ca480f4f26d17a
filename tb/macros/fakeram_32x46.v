// ============================================================================
// fakeram_32x46.v : behavioural model of the 32x46 single-port SRAM
// ============================================================================

module fakeram_32x46 (
  input              clk,
  input              ce_in,
  input              we_in,
  input      [4:0]   addr_in,
  input      [45:0]  wd_in,
  output reg [45:0]  rd_out
);

  reg [45:0] memory [0:31];

  // A write replaces the word and leaves the read data as they were.
  always @(posedge clk) begin
    if (ce_in && we_in)
      memory[addr_in] <= wd_in;
    if (ce_in && !we_in)
      rd_out <= memory[addr_in];
  end

endmodule
