// ============================================================================
// kauri_qm_cmd_port.sv : west command port register and skid entry
// ============================================================================

module kauri_qm_cmd_port
  import kauri_qm_pkg::*;
(
  input  logic                clk,
  input  logic                port_rst_n,
  input  logic                rst_n,
  input  logic                open,

  input  logic                cmd_valid,
  output logic                cmd_ready,
  input  logic [CMD_BITS-1:0] cmd_data,

  output logic                head_valid,
  output logic [CMD_BITS-1:0] head_data,
  output command_class_t      head_class,
  input  logic                pop
);

  // command class
  function automatic command_class_t classify(logic [1:0] op, logic [3:0] register_number, logic [CHANNEL_BITS-1:0] channel);
    command_class_t result;
    result.enqueue      = (op == OP_ENQUEUE);
    result.dequeue      = (op == OP_DEQUEUE);
    result.queue_config = (op == OP_CFG_WRITE) & (register_number == REG_QUEUE_CONFIG);
    result.channel      = CHANNELS'(1) << channel;
    return result;
  endfunction

  logic [1:0]          count;
  logic [1:0]          count_next;
  logic                push;
  logic [CMD_BITS-1:0] skid_data;
  command_class_t      input_class;
  command_class_t      skid_class;

  // occupancy
  assign push = cmd_valid & cmd_ready;

  always_comb begin
    count_next = count;
    if (push && !pop) begin
      count_next = count + 2'd1;
    end
    if (pop && !push) begin
      count_next = count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
    end else begin
      count <= count_next;
    end
  end

  assign input_class = classify(cmd_data[CMD_OP_HI:CMD_OP_LO], cmd_data[CMD_REG_HI:CMD_REG_LO], cmd_data[CMD_QUEUE_LO +: CHANNEL_BITS]);
  assign skid_class  = classify(skid_data[CMD_OP_HI:CMD_OP_LO], skid_data[CMD_REG_HI:CMD_REG_LO], skid_data[CMD_QUEUE_LO +: CHANNEL_BITS]);

  // entries
  // A new word goes straight into the head register when the head is free after this
  // edge. The head is the west port register from which the dequeue latency is counted.
  // The class of the head is decoded on its way in, to keep the decode off the grant.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_data  <= '0;
      head_class <= '0;
      skid_data  <= '0;
    end else begin
      if (pop && count == 2'd2) begin
        head_data  <= skid_data;
        head_class <= skid_class;
      end else if (push && (count == 2'd0 || (count == 2'd1 && pop))) begin
        head_data  <= cmd_data;
        head_class <= input_class;
      end
      if (push && count_next == 2'd2) begin
        skid_data <= cmd_data;
      end
    end
  end

  assign head_valid = (count != 2'd0);

  // ready register
  // Ready also takes the raw port reset. It is then low at every edge at which the retimed
  // reset clears the entries.
  always_ff @(posedge clk) begin
    cmd_ready <= port_rst_n & rst_n & open & (count_next != 2'd2);
  end

endmodule
