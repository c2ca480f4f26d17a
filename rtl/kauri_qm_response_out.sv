// ============================================================================
// kauri_qm_response_out.sv : response output buffer and east port register
// ============================================================================

module kauri_qm_response_out
  import kauri_qm_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                write_valid,
  input  logic [RSP_BITS-1:0] write_data,
  output logic                rsp_valid,
  input  logic                rsp_ready,
  output logic [RSP_BITS-1:0] rsp_data,
  output logic                credit_return
);

  kauri_qm_east_buffer #(
    .WIDTH (RSP_BITS),
    .DEPTH (RSP_DEPTH)
  ) u_buffer (
    .clk           (clk),
    .rst_n         (rst_n),
    .write_valid   (write_valid),
    .write_data    (write_data),
    .port_valid    (rsp_valid),
    .port_ready    (rsp_ready),
    .port_data     (rsp_data),
    .credit_return (credit_return)
  );

endmodule
