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
  input  command_class_t [PORTS-1:0]       head_class,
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
  output logic                             s1_valid,
  output logic [PORT_BITS-1:0]             s1_port,
  output logic [CMD_BITS-1:0]              s1_data,
  output logic                             s1_slot_reserved,
  output logic                             slot_reserve,
  output logic                             write_grant
);

  logic [CHANNELS-1:0][CREDIT_BITS-1:0] chan_credits;
  logic [CREDIT_BITS-1:0]               rsp_credits;
  logic [CHANNELS-1:0]                  chan_available;
  logic                                 rsp_available;
  logic [CHANNELS-1:0]                  chan_return;
  logic                                 rsp_return;
  logic [CHANNELS-1:0]                  chan_ready;
  logic                                 common_ready;
  logic [PORTS-1:0]                     eligible;
  logic [PORTS-1:0]                     needs_slot;
  logic [PORTS-1:0]                     enqueue_head;
  logic [PORTS-1:0]                     after_grant;
  logic [PORTS-1:0]                     priority_mask;
  logic [PORTS-1:0]                     masked;
  logic                                 grant;
  logic [CHANNELS-1:0]                  chan_taken;
  logic [CMD_BITS-1:0]                  grant_data;
  logic [PORT_BITS-1:0]                 grant_port;

  // lowest set bit, one-hot
  function automatic logic [PORTS-1:0] first_of(logic [PORTS-1:0] request);
    logic [PORTS-1:0] lower;
    lower[0] = 1'b0;
    for (int p = 1; p < PORTS; p++) begin
      lower[p] = lower[p-1] | request[p-1];
    end
    return request & ~lower;
  endfunction

  // credit left after this cycle
  function automatic logic stays_available(logic [CREDIT_BITS-1:0] credits, logic taken, logic given);
    return (credits > CREDIT_BITS'(1)) | ((credits == CREDIT_BITS'(1)) & !taken) | given;
  endfunction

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

  // ==========================================================================
  // Eligibility
  // ==========================================================================

  // Every input here is a register, so the grant is a short function of flops.
  assign common_ready = open & table_ready & store_ready & rsp_available;
  assign chan_ready   = chan_available & chan_eligible;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      logic channel_ok;
      channel_ok      = (head_class[p].channel & chan_ready) != '0;
      enqueue_head[p] = head_class[p].enqueue;
      needs_slot[p]   = head_class[p].enqueue | ((p == 0) & head_class[p].queue_config);
      eligible[p]     = head_valid[p] & common_ready & (!head_class[p].dequeue | channel_ok) & (!needs_slot[p] | slot_ready);
    end
  end

  // ==========================================================================
  // Round-robin grant
  // ==========================================================================

  // The mask holds the ports after the last one granted.
  assign masked = eligible & priority_mask;
  assign grant  = eligible != '0;
  assign pop    = (masked != '0) ? first_of(masked) : first_of(eligible);

  always_comb begin
    grant_data = '0;
    grant_port = '0;
    for (int p = 0; p < PORTS; p++) begin
      grant_data = grant_data | (head_data[p] & {CMD_BITS{pop[p]}});
      grant_port = grant_port | (PORT_BITS'(p) & {PORT_BITS{pop[p]}});
    end
  end

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      after_grant[p] = seen;
      seen           = seen | pop[p];
    end
  end

  // granted-command register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid         <= 1'b0;
      s1_port          <= '0;
      s1_data          <= '0;
      s1_slot_reserved <= 1'b0;
      write_grant      <= 1'b0;
      priority_mask    <= '0;
    end else begin
      s1_valid         <= grant;
      s1_port          <= grant_port;
      s1_data          <= grant_data;
      s1_slot_reserved <= (pop & needs_slot) != '0;
      write_grant      <= (pop & enqueue_head) != '0;
      if (grant) begin
        priority_mask <= after_grant;
      end
    end
  end

  // The store sees a reservation one cycle after the grant, from the s1 register.
  assign slot_reserve = s1_slot_reserved;

  // ==========================================================================
  // Result credits
  // ==========================================================================

  // Every command takes a response credit at grant and a dequeue also a channel credit.
  // The pipeline gives back the unused one at commit, the east outputs the used one.
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      chan_taken[c] = 1'b0;
      for (int p = 0; p < PORTS; p++) begin
        chan_taken[c] = chan_taken[c] | (pop[p] & head_class[p].dequeue & |(head_class[p].channel & (CHANNELS'(1) << c)));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_credits   <= CREDIT_BITS'(RSP_DEPTH);
      rsp_available <= 1'b1;
    end else begin
      rsp_credits   <= rsp_credits - CREDIT_BITS'(grant) + CREDIT_BITS'(release_response) + CREDIT_BITS'(rsp_return);
      rsp_available <= stays_available(rsp_credits, grant, release_response | rsp_return);
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      logic given;
      given = release_channel_valid & (release_channel == CHANNEL_BITS'(c));
      if (!rst_n) begin
        chan_credits[c]   <= CREDIT_BITS'(CHAN_DEPTH);
        chan_available[c] <= 1'b1;
      end else begin
        chan_credits[c]   <= chan_credits[c] - CREDIT_BITS'(chan_taken[c]) + CREDIT_BITS'(given) + CREDIT_BITS'(chan_return[c]);
        chan_available[c] <= stays_available(chan_credits[c], chan_taken[c], given | chan_return[c]);
      end
    end
  end

endmodule
