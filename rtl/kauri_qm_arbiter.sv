// ============================================================================
// kauri_qm_arbiter.sv : round-robin command grant with result credits
// ============================================================================

module kauri_qm_arbiter
  import kauri_qm_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,

  // port heads
  input  logic [PORTS-1:0]                 head_valid,
  input  logic [PORTS-1:0][CMD_BITS-1:0]   head_data,
  output logic [PORTS-1:0]                 pop,

  // readiness
  input  logic                             open,
  input  logic                             table_ready,
  input  logic                             store_ready,
  input  logic                             slot_ready,
  input  logic [CHANNELS-1:0]              chan_eligible,

  // credit returns
  input  logic [CHANNELS-1:0]              chan_credit_return,
  input  logic                             rsp_credit_return,
  input  logic                             release_response,
  input  logic                             release_channel_valid,
  input  logic [CHANNEL_BITS-1:0]          release_channel,

  // granted command
  output logic                             grant,
  output logic                             s1_valid,
  output logic [PORT_BITS-1:0]             s1_port,
  output logic [CMD_BITS-1:0]              s1_data,
  output logic                             s1_slot_reserved,
  output logic                             slot_reserve,
  output logic                             write_grant
);

  logic [CHANNELS-1:0][CREDIT_BITS-1:0] chan_credits;
  logic [CREDIT_BITS-1:0]               rsp_credits;
  logic [CHANNELS-1:0]                  chan_return;
  logic                                 rsp_return;
  logic [PORTS-1:0]                     eligible;
  logic [PORTS-1:0]                     needs_slot;
  logic [PORT_BITS-1:0]                 last_port;
  logic [PORT_BITS-1:0]                 grant_port;
  logic [PORT_BITS-1:0]                 candidate;
  logic [CMD_BITS-1:0]                  grant_data;
  logic [1:0]                           grant_op;
  logic [CHANNEL_BITS-1:0]              grant_channel;
  logic                                 grant_dequeue;

  // credit return station
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chan_return <= '0;
      rsp_return  <= 1'b0;
    end else begin
      chan_return <= chan_credit_return;
      rsp_return  <= rsp_credit_return;
    end
  end

  // head decode
  logic [PORTS-1:0][1:0]              head_op;
  logic [PORTS-1:0][CHANNEL_BITS-1:0] head_channel;
  logic [PORTS-1:0][3:0]              head_register;

  for (genvar p = 0; p < PORTS; p++) begin : decode
    assign head_op[p]       = head_data[p][CMD_OP_HI:CMD_OP_LO];
    assign head_channel[p]  = head_data[p][CMD_QUEUE_LO+CHANNEL_BITS-1:CMD_QUEUE_LO];
    assign head_register[p] = head_data[p][CMD_REG_HI:CMD_REG_LO];
  end

  // eligibility
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      logic [1:0]              op;
      logic [CHANNEL_BITS-1:0] channel;
      logic                    channel_ok;
      op            = head_op[p];
      channel       = head_channel[p];
      channel_ok    = (chan_credits[channel] != '0) & chan_eligible[channel];
      needs_slot[p] = (op == OP_ENQUEUE);
      if (p == 0 && op == OP_CFG_WRITE && head_register[p] == REG_QUEUE_CONFIG) begin
        needs_slot[p] = 1'b1;
      end
      eligible[p] = head_valid[p] & open & table_ready & store_ready & (rsp_credits != '0);
      if (op == OP_DEQUEUE && !channel_ok) begin
        eligible[p] = 1'b0;
      end
      if (needs_slot[p] && !slot_ready) begin
        eligible[p] = 1'b0;
      end
    end
  end

  // round-robin choice
  always_comb begin
    grant      = 1'b0;
    grant_port = '0;
    for (int offset = PORTS; offset >= 1; offset--) begin
      candidate = last_port + PORT_BITS'(offset);
      if (eligible[candidate]) begin
        grant      = 1'b1;
        grant_port = candidate;
      end
    end
  end

  always_comb begin
    pop = '0;
    pop[grant_port] = grant;
  end

  assign grant_data    = head_data[grant_port];
  assign grant_op      = grant_data[CMD_OP_HI:CMD_OP_LO];
  assign grant_channel = grant_data[CMD_QUEUE_LO+CHANNEL_BITS-1:CMD_QUEUE_LO];
  assign grant_dequeue = grant & (grant_op == OP_DEQUEUE);
  assign slot_reserve  = grant & needs_slot[grant_port];
  assign write_grant   = grant & (grant_op == OP_ENQUEUE);

  // granted-command register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid         <= 1'b0;
      s1_port          <= '0;
      s1_data          <= '0;
      s1_slot_reserved <= 1'b0;
      last_port        <= PORT_BITS'(PORTS - 1);
    end else begin
      s1_valid         <= grant;
      s1_port          <= grant_port;
      s1_data          <= grant_data;
      s1_slot_reserved <= slot_reserve;
      if (grant) begin
        last_port <= grant_port;
      end
    end
  end

  // result credits
  // Every command takes a response credit at grant and a dequeue also a channel credit.
  // The pipeline gives back the unused one at commit, the east outputs the used one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_credits <= CREDIT_BITS'(RSP_DEPTH);
    end else begin
      rsp_credits <= rsp_credits - CREDIT_BITS'(grant) + CREDIT_BITS'(release_response) + CREDIT_BITS'(rsp_return);
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      logic taken;
      logic given;
      taken = grant_dequeue & (grant_channel == CHANNEL_BITS'(c));
      given = release_channel_valid & (release_channel == CHANNEL_BITS'(c));
      if (!rst_n) begin
        chan_credits[c] <= CREDIT_BITS'(CHAN_DEPTH);
      end else begin
        chan_credits[c] <= chan_credits[c] - CREDIT_BITS'(taken) + CREDIT_BITS'(given) + CREDIT_BITS'(chan_return[c]);
      end
    end
  end

endmodule
