// ============================================================================
// kauri_qm_sram_32x46.sv : wrapper of the fakeram_32x46 single-port SRAM
// ============================================================================

module kauri_qm_sram_32x46 (
  input  logic         clk,
  input  logic         read,
  input  logic         write,
  input  logic [4:0]   address,
  input  logic [45:0]  write_data,
  output logic [45:0]  read_data
);

  fakeram_32x46 u_macro (
    .clk     (clk),
    .ce_in   (read | write),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
