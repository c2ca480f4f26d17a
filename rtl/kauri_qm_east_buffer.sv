// ============================================================================
// kauri_qm_east_buffer.sv : east output buffer with port register
// ============================================================================

module kauri_qm_east_buffer #(
  parameter int WIDTH = 73,
  parameter int DEPTH = 9
) (
  input  logic             clk,
  input  logic             rst_n,

  // result from commit
  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,

  // east port
  output logic             port_valid,
  input  logic             port_ready,
  output logic [WIDTH-1:0] port_data,
  output logic             credit_return
);

  localparam int ENTRIES      = DEPTH - 1;
  localparam int POINTER_BITS = $clog2(ENTRIES);
  localparam int COUNT_BITS   = $clog2(ENTRIES + 1);

  localparam logic [POINTER_BITS-1:0] LAST_ENTRY = POINTER_BITS'(ENTRIES - 1);

  logic [WIDTH-1:0]        entry [ENTRIES];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   count;

  // handshake
  logic buffer_empty;
  logic port_free;
  logic buffer_push;
  logic buffer_pop;

  assign buffer_empty  = (count == '0);
  assign port_free     = !port_valid | port_ready;
  assign credit_return = port_valid & port_ready;
  assign buffer_push   = write_valid & !(port_free & buffer_empty);
  assign buffer_pop    = port_free & !buffer_empty;

  // Every word is written at the write pointer, also one that goes straight to the
  // port register. The credits keep that entry free, and the ready input then
  // reaches only the pointers and the port register. The entries have no reset
  // because an entry is always written before it is read.
  always_ff @(posedge clk) begin
    if (write_valid) begin
      entry[write_pointer] <= write_data;
    end
  end

  // pointers and count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (buffer_push) begin
        write_pointer <= (write_pointer == LAST_ENTRY) ? '0 : write_pointer + 1'b1;
      end
      if (buffer_pop) begin
        read_pointer <= (read_pointer == LAST_ENTRY) ? '0 : read_pointer + 1'b1;
      end
      if (buffer_push & !buffer_pop) begin
        count <= count + 1'b1;
      end else if (buffer_pop & !buffer_push) begin
        count <= count - 1'b1;
      end
    end
  end

  // port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_data  <= '0;
    end else if (port_free) begin
      port_valid <= write_valid | !buffer_empty;
      if (!buffer_empty) begin
        port_data <= entry[read_pointer];
      end else if (write_valid) begin
        port_data <= write_data;
      end
    end
  end

endmodule
