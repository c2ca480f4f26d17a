// ============================================================================
// kauri_qm_lfsr.sv : 16-bit random number for the WRED test
// ============================================================================

module kauri_qm_lfsr
  import kauri_qm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        step,
  output logic [15:0] value
);

  logic feedback;

  // x^16 + x^14 + x^13 + x^11 + 1
  assign feedback = value[15] ^ value[13] ^ value[12] ^ value[10];

  // A zero state would lock, so reset loads a nonzero seed.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      value <= LFSR_SEED;
    end else if (step) begin
      value <= {value[14:0], feedback};
    end
  end

endmodule
