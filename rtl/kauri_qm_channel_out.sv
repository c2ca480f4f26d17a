// ============================================================================
// kauri_qm_channel_out.sv : channel output buffer and east port register
// ============================================================================

module kauri_qm_channel_out
  import kauri_qm_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 write_valid,
  input  logic [CHAN_BITS-1:0] write_data,
  output logic                 chan_valid,
  input  logic                 chan_ready,
  output logic [CHAN_BITS-1:0] chan_data,
  output logic                 credit_return
);

  kauri_qm_east_buffer #(
    .WIDTH (CHAN_BITS),
    .DEPTH (CHAN_DEPTH)
  ) u_buffer (
    .clk           (clk),
    .rst_n         (rst_n),
    .write_valid   (write_valid),
    .write_data    (write_data),
    .port_valid    (chan_valid),
    .port_ready    (chan_ready),
    .port_data     (chan_data),
    .credit_return (credit_return)
  );

endmodule
