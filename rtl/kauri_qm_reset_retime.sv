// ============================================================================
// kauri_qm_reset_retime.sv : one-cycle retiming of the block reset
// ============================================================================

module kauri_qm_reset_retime (
  input  logic clk,
  input  logic port_rst_n,
  output logic core_rst_n
);

  always_ff @(posedge clk) begin
    core_rst_n <= port_rst_n;
  end

endmodule
