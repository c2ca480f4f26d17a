// ============================================================================
// kauri_qm_qd_pipeline.sv : queue-descriptor pipeline, commit and configuration
// ============================================================================

module kauri_qm_qd_pipeline
  import kauri_qm_pkg::*;
#(
  parameter int NUM_WQ = 4
) (
  input  logic                          clk,
  input  logic                          rst_n,

  // granted command
  input  logic                          s1_valid,
  input  logic [PORT_BITS-1:0]          s1_port,
  input  logic [CMD_BITS-1:0]           s1_data,
  input  logic                          s1_slot_reserved,

  // flow control
  output logic                          open,
  output logic                          table_ready,
  output logic                          release_response,
  output logic                          release_channel_valid,
  output logic [CHANNEL_BITS-1:0]       release_channel,

  // scheduler
  output logic                          pick_valid,
  output logic [CHANNEL_BITS-1:0]       pick_channel,
  input  logic                          pick_found,
  input  logic [QUEUE_BITS-1:0]         pick_queue,
  output logic                          decide_valid,
  output logic                          decide_return,
  output logic                          append_valid,
  output logic [QUEUE_BITS-1:0]         append_queue,
  output logic [CHANNEL_BITS-1:0]       append_channel,
  output logic [WQ_BITS-1:0]            append_wq,
  output logic                          weight_write,
  output logic [CHANNEL_BITS-1:0]       weight_channel,
  output logic [WQ_BITS-1:0]            weight_wq,
  output logic [7:0]                    weight_value,
  output logic [CHANNEL_BITS-1:0]       weight_read_channel,
  output logic [WQ_BITS-1:0]            weight_read_wq,
  input  logic [7:0]                    weight_read_value,

  // frame-descriptor store
  output logic                          read_valid,
  output logic [SLOT_BITS-1:0]          read_slot,
  input  logic [63:0]                   word,
  output logic                          write_valid,
  output logic [SLOT_BITS-1:0]          write_slot,
  output logic [63:0]                   write_word,
  input  logic                          slot_available,
  input  logic [SLOT_BITS-1:0]          slot_next,
  output logic                          slot_alloc,
  output logic                          slot_release,
  output logic [SLOT_BITS-1:0]          release_slot,
  output logic                          slot_unreserve,

  // congestion groups
  output logic                          init_valid,
  output logic [GROUP_BITS-1:0]         init_index,
  output logic                          s3_enqueue,
  output logic                          s3_enabled,
  output logic [GROUP_BITS-1:0]         s3_group,
  output logic                          s3_config_write,
  output logic                          s3_config_read,
  output logic [GROUP_BITS-1:0]         s3_config_index,
  output logic [GCFG_BITS-1:0]          s3_config_data,
  input  logic [1:0]                    s6_verdict,
  input  logic [GCFG_BITS-1:0]          s6_config_word,
  output logic                          s6_enqueue_commit,
  output logic [GROUP_BITS-1:0]         s6_enqueue_group,
  output logic                          s6_enqueue_accepted,
  output logic [LENGTH_BITS-1:0]        s6_enqueue_length,
  output logic                          s6_dequeue_commit,
  output logic [GROUP_BITS-1:0]         s6_dequeue_group,
  output logic [LENGTH_BITS-1:0]        s6_dequeue_length,
  output logic [GROUP_BITS-1:0]         read_group,
  input  logic [BYTE_BITS-1:0]          read_bytes,
  // The average is reported from bit 10 up.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [BYTE_BITS-1:0]          read_average,
  /* verilator lint_on UNUSEDSIGNAL */

  // east outputs
  output logic [CHANNELS-1:0]           chan_write_valid,
  output logic [CHAN_BITS-1:0]          chan_write_data,
  output logic                          rsp_write_valid,
  output logic [RSP_BITS-1:0]           rsp_write_data
);

  typedef struct packed {
    logic                    valid;
    logic [1:0]              op;
    logic [PORT_BITS-1:0]    port;
    logic [TAG_BITS-1:0]     tag;
    logic [QUEUE_BITS-1:0]   frame_queue;
    logic [CHANNEL_BITS-1:0] channel;
    logic                    found;
    logic                    uses_queue;
    logic                    slot_reserved;
    logic [3:0]              register_number;
    logic [2:0]              error;
    logic                    bad_value;
    logic [FD_BITS-1:0]      payload;
  } command_t;

  // found dequeue of a queue in a stage
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic takes_frame(command_t stage, logic [QUEUE_BITS-1:0] target);
    return stage.valid & (stage.op == OP_DEQUEUE) & stage.found & (stage.frame_queue == target);
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // frames at least 1 to 5
  function automatic logic [4:0] at_least(logic [FRAME_BITS-1:0] frames);
    logic [4:0] result;
    for (int k = 1; k <= 5; k++) begin
      result[k-1] = (frames >= FRAME_BITS'(k));
    end
    return result;
  endfunction

  // Kogge-Stone sum
  // Written out because the flow maps a plain adder as a ripple chain, which does not
  // fit the commit cycle at 28 bits.
  function automatic logic [BYTE_BITS-1:0] fast_add(logic [BYTE_BITS-1:0] left, logic [BYTE_BITS-1:0] right, logic carry_in);
    logic [BYTE_BITS-1:0] half_sum;
    logic [BYTE_BITS-1:0] carry_generate;
    logic [BYTE_BITS-1:0] carry_propagate;
    half_sum           = left ^ right;
    carry_generate     = left & right;
    carry_propagate    = half_sum;
    carry_generate[0]  = carry_generate[0] | (carry_propagate[0] & carry_in);
    for (int distance = 1; distance < BYTE_BITS; distance = distance * 2) begin
      for (int i = BYTE_BITS - 1; i >= distance; i--) begin
        carry_generate[i]  = carry_generate[i] | (carry_propagate[i] & carry_generate[i-distance]);
        carry_propagate[i] = carry_propagate[i] & carry_propagate[i-distance];
      end
    end
    return half_sum ^ {carry_generate[BYTE_BITS-2:0], carry_in};
  endfunction

  command_t s2_next;
  command_t s2;
  command_t s3;
  command_t s4;
  command_t s5;

  // Stage 6 uses its own flags, decoded at the end of s5.
  /* verilator lint_off UNUSEDSIGNAL */
  command_t s6;
  /* verilator lint_on UNUSEDSIGNAL */

  queue_descriptor_t s3_copy;
  queue_descriptor_t s4_copy;
  queue_descriptor_t s5_copy;
  queue_descriptor_t s6_merged;
  queue_descriptor_t result;

  logic [SLOT_BITS-1:0] s3_head;
  logic [SLOT_BITS-1:0] s4_head;
  logic [SLOT_BITS-1:0] s5_head;
  logic [SLOT_BITS-1:0] s6_head;
  logic                 s4_enabled;
  logic                 s4_takes_frame;
  logic                 s5_takes_frame;
  logic                 s5_enabled;
  logic                 s6_enabled;
  logic                 s6_table_write;
  logic                 s6_empty;
  logic                 s6_queue_write;
  logic                 s6_read_bytes;
  logic                 s6_read_bytes_high;
  logic                 s6_read_average;
  logic                 s6_read_weight;

  // ==========================================================================
  // Initialization sweep
  // ==========================================================================

  logic       sweep_active;
  logic [7:0] sweep_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_active <= 1'b1;
      sweep_row    <= '0;
      open         <= 1'b0;
    end else if (sweep_active) begin
      sweep_row <= sweep_row + 8'd1;
      if (sweep_row == 8'(SWEEP_CYCLES - 1)) begin
        sweep_active <= 1'b0;
        open         <= 1'b1;
      end
    end
  end

  assign init_valid = sweep_active & (sweep_row < 8'(GROUPS));
  assign init_index = sweep_row[GROUP_BITS-1:0];

  // ==========================================================================
  // Stage 1: decode and scheduler pick
  // ==========================================================================

  logic [1:0]            s1_op;
  logic [QUEUE_BITS-1:0] s1_index;
  logic [3:0]            s1_register;
  logic [1:0]            s1_select;
  logic                  s1_config;
  logic                  s1_write;
  logic [WQ_BITS-1:0]    s1_new_wq;
  logic                  s1_bad_address;
  logic [2:0]            s1_error;

  assign s1_op       = s1_data[CMD_OP_HI:CMD_OP_LO];
  assign s1_index    = s1_data[CMD_QUEUE_HI:CMD_QUEUE_LO];
  assign s1_register = s1_data[CMD_REG_HI:CMD_REG_LO];
  assign s1_select   = s1_data[CMD_SELECT_HI:CMD_SELECT_LO];
  assign s1_config   = (s1_op == OP_CFG_WRITE) | (s1_op == OP_CFG_READ);
  assign s1_write    = (s1_op == OP_CFG_WRITE);
  assign s1_new_wq   = s1_data[CMD_WDATA_LO+QCFG_WQ_LO +: WQ_BITS];

  // configuration address check
  always_comb begin
    logic group_register;
    logic read_only;
    group_register = (s1_register >= REG_GROUP_CONFIG) & (s1_register <= REG_GROUP_AVERAGE);
    read_only      = (s1_register != REG_QUEUE_CONFIG) & (s1_register != REG_GROUP_CONFIG) & (s1_register != REG_WQ_WEIGHT);
    s1_bad_address = 1'b0;
    if (s1_register > REG_LAST) begin
      s1_bad_address = 1'b1;
    end
    if (group_register && s1_index >= QUEUE_BITS'(GROUPS)) begin
      s1_bad_address = 1'b1;
    end
    if (s1_register == REG_WQ_WEIGHT) begin
      if (s1_index[QUEUE_BITS-1:7] != '0 || s1_index[3:0] < 4'd2 || s1_index[3:0] >= 4'(NUM_WQ)) begin
        s1_bad_address = 1'b1;
      end
    end
    if (s1_write && read_only) begin
      s1_bad_address = 1'b1;
    end
    if (!s1_write && s1_register == REG_GROUP_CONFIG && s1_select == 2'd3) begin
      s1_bad_address = 1'b1;
    end
  end

  always_comb begin
    s1_error = '0;
    if (s1_config && s1_port != '0) begin
      s1_error = ERROR_NOT_PORT0;
    end else if (s1_config && s1_bad_address) begin
      s1_error = ERROR_BAD_ADDRESS;
    end
  end

  // scheduler pick
  assign pick_valid   = s1_valid & (s1_op == OP_DEQUEUE);
  assign pick_channel = s1_data[CMD_QUEUE_LO+CHANNEL_BITS-1:CMD_QUEUE_LO];

  always_comb begin
    s2_next                 = '0;
    s2_next.valid           = s1_valid;
    s2_next.op              = s1_op;
    s2_next.port            = s1_port;
    s2_next.tag             = s1_data[CMD_TAG_HI:CMD_TAG_LO];
    s2_next.frame_queue           = s1_index;
    s2_next.channel         = pick_channel;
    s2_next.slot_reserved   = s1_slot_reserved;
    s2_next.register_number = s1_register;
    s2_next.error           = s1_error;
    s2_next.payload         = s1_data[CMD_FD_HI:CMD_FD_LO];
    case (s1_op)
      OP_ENQUEUE: begin
        s2_next.uses_queue = 1'b1;
      end
      OP_DEQUEUE: begin
        s2_next.frame_queue      = pick_queue;
        s2_next.found      = pick_found;
        s2_next.uses_queue = pick_found;
      end
      default: begin
        s2_next.uses_queue = (s1_error == '0) & (s1_register <= REG_QUEUE_BYTES_HIGH);
        s2_next.bad_value  = (s1_error == '0) & s1_write & (s1_register == REG_QUEUE_CONFIG) & (s1_new_wq >= WQ_BITS'(NUM_WQ));
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2 <= '0;
    end else begin
      s2 <= s2_next;
    end
  end

  // ==========================================================================
  // Stage 2: queue-descriptor read
  // ==========================================================================

  logic [3:0]                        bank_read;
  logic [3:0]                        writeback_valid;
  logic [3:0][7:0]                   writeback_row;
  queue_descriptor_t [3:0]           writeback_descriptor;
  logic [3:0][QD_ROW_BITS-1:0]       bank_data;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_read[b] = s2.valid & s2.uses_queue & (s2.frame_queue[1:0] == 2'(b));
    end
  end

  for (genvar b = 0; b < 4; b++) begin : qd_bank
    logic                   read;
    logic                   write;
    logic [7:0]             address;
    logic [QD_ROW_BITS-1:0] write_data;

    assign read = bank_read[b];
    assign write = sweep_active | writeback_valid[b];

    always_comb begin
      address    = writeback_row[b];
      write_data = {{(QD_ROW_BITS - QD_BITS){1'b0}}, writeback_descriptor[b]};
      if (read) begin
        address = s2.frame_queue[QUEUE_BITS-1:2];
      end
      if (sweep_active) begin
        address    = sweep_row;
        write_data = '0;
      end
    end

    kauri_qm_sram_256x128 u_ram (
      .clk        (clk),
      .read       (read),
      .write      (write),
      .address    (address),
      .write_data (write_data),
      .read_data  (bank_data[b])
    );
  end

  // ==========================================================================
  // Forwarding table
  // ==========================================================================

  logic              early_hit;
  queue_descriptor_t early_descriptor;
  logic              late_hit;
  queue_descriptor_t late_descriptor;
  logic [4:0]        pinned_count;

  kauri_qm_qd_table u_table (
    .clk                  (clk),
    .rst_n                (rst_n),
    .early_queue          (s2.frame_queue),
    .early_hit            (early_hit),
    .early_descriptor     (early_descriptor),
    .late_queue           (s5.frame_queue),
    .late_hit             (late_hit),
    .late_descriptor      (late_descriptor),
    .commit_valid         (s6_table_write),
    .commit_queue         (s6.frame_queue),
    .commit_descriptor    (result),
    .bank_busy            (bank_read | {4{sweep_active}}),
    .writeback_valid      (writeback_valid),
    .writeback_row        (writeback_row),
    .writeback_descriptor (writeback_descriptor),
    .pinned_count         (pinned_count)
  );

  // table space
  // A grant is allowed only while every command in flight, the one in s1 and the one
  // granted can still find an unpinned entry at their commit. The grant of this cycle is
  // not waited for. It can only have happened while the table was ready, so that flag
  // stands in for it.
  always_ff @(posedge clk) begin
    logic [4:0] in_flight;
    logic [5:0] claimed;
    in_flight = 5'(s1_valid) + 5'(s2.valid) + 5'(s3.valid) + 5'(s4.valid) + 5'(s5.valid) + 5'(s6.valid);
    claimed   = 6'(pinned_count) + 6'(in_flight) + 6'(table_ready) + 6'd1;
    if (!rst_n) begin
      table_ready <= 1'b0;
    end else begin
      table_ready <= (claimed <= 6'(TABLE_ENTRIES));
    end
  end

  // ==========================================================================
  // Stage 2 to 3: early lookup and queue compares
  // ==========================================================================

  // The lookup for the first merge is made in s2 and registered. The commit of this
  // cycle is not in the table yet and is forwarded.
  logic              s3_table_hit;
  queue_descriptor_t s3_table_descriptor;
  logic [4:0]        s3_table_at_least;
  logic [3:0]        s3_bank;
  logic              s3_same_s4;
  logic              s3_same_s5;
  logic              s3_same_s6;
  logic              s2_forward;

  assign s2_forward = s6_table_write & (s6.frame_queue == s2.frame_queue);

  always_ff @(posedge clk) begin
    queue_descriptor_t table_copy;
    table_copy = s2_forward ? result : early_descriptor;
    if (!rst_n) begin
      s3                  <= '0;
      s3_table_hit        <= 1'b0;
      s3_table_descriptor <= '0;
      s3_table_at_least   <= '0;
      s3_bank             <= '0;
      s3_same_s4          <= 1'b0;
      s3_same_s5          <= 1'b0;
      s3_same_s6          <= 1'b0;
    end else begin
      s3                  <= s2;
      s3_table_hit        <= early_hit | s2_forward;
      s3_table_descriptor <= table_copy;
      s3_table_at_least   <= at_least(table_copy.frames);
      s3_bank             <= 4'(1) << s2.frame_queue[1:0];
      s3_same_s4          <= (s2.frame_queue == s3.frame_queue);
      s3_same_s5          <= (s2.frame_queue == s4.frame_queue);
      s3_same_s6          <= (s2.frame_queue == s5.frame_queue);
    end
  end

  // ==========================================================================
  // Stage 3: first merge and dequeue decision
  // ==========================================================================

  logic              s6_accept;
  logic              s3_takes_frame;
  logic              s3_after_commit;
  logic [4:0]        s3_at_least;
  queue_descriptor_t s3_row;

  always_comb begin
    s3_row = '0;
    for (int b = 0; b < 4; b++) begin
      s3_row = s3_row | (QD_BITS'(bank_data[b]) & {QD_BITS{s3_bank[b]}});
    end
  end

  assign s3_copy     = s3_table_hit ? s3_table_descriptor : s3_row;
  assign s3_at_least = s3_table_hit ? s3_table_at_least : at_least(s3_row.frames);

  // frames left for this dequeue
  // The copy misses the commands in s4 to s6. A dequeue of the queue in s6 has taken one
  // frame and its store word gives the new head, an accepted enqueue in s6 adds one.
  // Dequeues of the queue in s4 and s5 cannot exist while the pick spacing is three cycles
  // or more and are counted all the same. The needed count is ready before the macro data.
  always_comb begin
    logic       enqueue_ahead;
    logic [2:0] needed;
    logic [4:0] needed_select;
    s3_takes_frame  = s3.valid & (s3.op == OP_DEQUEUE) & s3.found;
    s3_after_commit = s6_dequeue_commit & s3_same_s6;
    enqueue_ahead   = s6_accept & s3_same_s6;
    needed          = 3'd2 + 3'(s4_takes_frame & s3_same_s4) + 3'(s5_takes_frame & s3_same_s5) + 3'(s3_after_commit) - 3'(enqueue_ahead);
    needed_select   = 5'(1) << (needed - 3'd1);
    decide_valid    = s3_takes_frame;
    decide_return   = s3_takes_frame & ((s3_at_least & needed_select) != '0);
  end

  assign s3_head = s3_after_commit ? word[WORD_NEXT_LO +: SLOT_BITS] : s3_copy.head;

  // group configuration access
  assign s3_enqueue      = s3.valid & (s3.op == OP_ENQUEUE);
  assign s3_enabled      = s3_copy.enable;
  assign s3_group        = s3_copy.group;
  assign s3_config_write = s3.valid & (s3.op == OP_CFG_WRITE) & (s3.error == '0) & (s3.register_number == REG_GROUP_CONFIG);
  assign s3_config_read  = s3.valid & (s3.op == OP_CFG_READ) & (s3.error == '0) & (s3.register_number == REG_GROUP_CONFIG);
  assign s3_config_index = s3.frame_queue[GROUP_BITS-1:0];
  assign s3_config_data  = s3.payload[GCFG_BITS-1:0];

  // ==========================================================================
  // Stage 4: store read
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4             <= '0;
      s4_copy        <= '0;
      s4_head        <= '0;
      s4_enabled     <= 1'b0;
      s4_takes_frame <= 1'b0;
    end else begin
      s4             <= s3;
      s4_copy        <= s3_copy;
      s4_head        <= s3_head;
      s4_enabled     <= s3_copy.enable;
      s4_takes_frame <= s3_takes_frame;
    end
  end

  assign read_valid = s4_takes_frame;
  assign read_slot  = s4_head;

  // ==========================================================================
  // Stage 5: final lookup
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s5             <= '0;
      s5_copy        <= '0;
      s5_head        <= '0;
      s5_enabled     <= 1'b0;
      s5_takes_frame <= 1'b0;
    end else begin
      s5             <= s4;
      s5_copy        <= s4_copy;
      s5_head        <= s4_head;
      s5_enabled     <= s4_enabled;
      s5_takes_frame <= s4_takes_frame;
    end
  end

  // final merge
  // The descriptor that s6 works on is merged at the end of s5, so the commit starts
  // from a register. The commit of this cycle is forwarded.
  logic s5_forward;
  logic s5_reads_data;

  assign s5_forward    = s6_table_write & (s6.frame_queue == s5.frame_queue);
  assign s5_reads_data = s5.valid & (s5.op == OP_CFG_READ) & (s5.error == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s6                  <= '0;
      s6_merged           <= '0;
      s6_head             <= '0;
      s6_enabled          <= 1'b0;
      s6_table_write      <= 1'b0;
      s6_enqueue_commit   <= 1'b0;
      s6_dequeue_commit   <= 1'b0;
      s6_empty            <= 1'b0;
      s6_queue_write      <= 1'b0;
      s6_read_bytes       <= 1'b0;
      s6_read_bytes_high  <= 1'b0;
      s6_read_average     <= 1'b0;
      s6_read_weight      <= 1'b0;
      read_group          <= '0;
      weight_write        <= 1'b0;
      chan_write_valid    <= '0;
    end else begin
      s6                  <= s5;
      s6_merged           <= s5_forward ? result : (late_hit ? late_descriptor : s5_copy);
      s6_head             <= s5_head;
      s6_enabled          <= s5_enabled;
      s6_table_write      <= s5.valid & s5.uses_queue;
      s6_enqueue_commit   <= s5.valid & (s5.op == OP_ENQUEUE) & s5_enabled;
      s6_dequeue_commit   <= s5_takes_frame;
      s6_empty            <= s5.valid & (s5.op == OP_DEQUEUE) & !s5.found;
      s6_queue_write      <= s5.valid & (s5.op == OP_CFG_WRITE) & (s5.error == '0) & (s5.register_number == REG_QUEUE_CONFIG);
      s6_read_bytes       <= s5_reads_data & (s5.register_number == REG_GROUP_BYTES);
      s6_read_bytes_high  <= s5_reads_data & (s5.register_number == REG_GROUP_BYTES_HIGH);
      s6_read_average     <= s5_reads_data & (s5.register_number == REG_GROUP_AVERAGE);
      s6_read_weight      <= s5_reads_data & (s5.register_number == REG_WQ_WEIGHT);
      read_group          <= s5_reads_data ? s5.frame_queue[GROUP_BITS-1:0] : '0;
      weight_write        <= s5.valid & (s5.op == OP_CFG_WRITE) & (s5.error == '0) & (s5.register_number == REG_WQ_WEIGHT);
      chan_write_valid    <= {CHANNELS{s5_takes_frame}} & (CHANNELS'(1) << s5.channel);
    end
  end

  // ==========================================================================
  // Stage 6: commit
  // ==========================================================================

  logic [2:0]               enqueue_reason;
  logic                     queue_change;
  logic                     queue_needs_slot;
  logic [2:0]               queue_write_reason;
  logic                     queue_write_commit;
  logic [LENGTH_BITS-1:0]   word_length;
  logic [RSP_DATA_BITS-1:0] read_data;
  logic [RSP_DATA_BITS-1:0] late_read_data;
  logic [2:0]               rsp_kind;
  logic [RSP_DATA_BITS-1:0] rsp_data;

  assign word_length = word[LENGTH_BITS-1:0];

  // enqueue outcome
  assign s6_accept = s6_enqueue_commit & (s6_verdict == VERDICT_ACCEPT) & slot_available;

  always_comb begin
    enqueue_reason = '0;
    if (!s6_enabled) begin
      enqueue_reason = DISCARD_DISABLED;
    end else if (s6_verdict == VERDICT_WRED_MAX) begin
      enqueue_reason = DISCARD_WRED_MAX;
    end else if (s6_verdict == VERDICT_WRED_DROP) begin
      enqueue_reason = DISCARD_WRED_DROP;
    end else if (!slot_available) begin
      enqueue_reason = DISCARD_NO_SLOT;
    end
  end

  // queue configuration write
  always_comb begin
    logic                    new_enable;
    logic [CHANNEL_BITS-1:0] new_channel;
    logic [WQ_BITS-1:0]      new_wq;
    logic [GROUP_BITS-1:0]   new_group;
    new_enable         = s6.payload[QCFG_ENABLE];
    new_channel        = s6.payload[QCFG_CHANNEL_LO +: CHANNEL_BITS];
    new_wq             = s6.payload[QCFG_WQ_LO +: WQ_BITS];
    new_group          = s6.payload[QCFG_GROUP_LO +: GROUP_BITS];
    queue_change       = (new_channel != s6_merged.channel) | (new_wq != s6_merged.wq) | (new_group != s6_merged.group);
    queue_needs_slot   = new_enable & !s6_merged.slot_held;
    queue_write_reason = '0;
    if (queue_change && (s6_merged.enable || s6_merged.frames != '0)) begin
      queue_write_reason = ERROR_QUEUE_BUSY;
    end else if (s6.bad_value) begin
      queue_write_reason = ERROR_BAD_VALUE;
    end else if (queue_needs_slot && !slot_available) begin
      queue_write_reason = ERROR_NO_SLOT;
    end
    queue_write_commit = s6_queue_write & (queue_write_reason == '0);
  end

  // counts after the commit
  // One adder serves both directions. Its operands hang only on registers and the store
  // word, and the outcome of the enqueue picks the sum at the end.
  logic [BYTE_BITS-1:0]  byte_step;
  logic [BYTE_BITS-1:0]  frame_step;
  logic [BYTE_BITS-1:0]  new_bytes;
  logic [FRAME_BITS-1:0] new_frames;

  // The frame count uses the low bits of the same adder.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [BYTE_BITS-1:0]  frame_sum;
  /* verilator lint_on UNUSEDSIGNAL */

  assign byte_step  = s6_enqueue_commit ? BYTE_BITS'(s6.payload[LENGTH_BITS-1:0]) : ~BYTE_BITS'(word_length);
  assign frame_step = s6_enqueue_commit ? BYTE_BITS'(1) : BYTE_BITS'({FRAME_BITS{1'b1}});
  assign new_bytes  = fast_add(s6_merged.bytes, byte_step, !s6_enqueue_commit);
  assign frame_sum  = fast_add(BYTE_BITS'(s6_merged.frames), frame_step, 1'b0);
  assign new_frames = frame_sum[FRAME_BITS-1:0];

  // new descriptor
  // Every command that reads the queue writes its table entry, changed or not, so the
  // table write does not wait for the outcome of the commit.
  always_comb begin
    result = s6_merged;
    if (s6_accept) begin
      result.tail   = slot_next;
      result.frames = new_frames;
      result.bytes  = new_bytes;
    end
    if (s6_dequeue_commit) begin
      result.head   = word[WORD_NEXT_LO +: SLOT_BITS];
      result.frames = new_frames;
      result.bytes  = new_bytes;
    end
    if (queue_write_commit) begin
      result.enable  = s6.payload[QCFG_ENABLE];
      result.channel = s6.payload[QCFG_CHANNEL_LO +: CHANNEL_BITS];
      result.wq      = s6.payload[QCFG_WQ_LO +: WQ_BITS];
      result.group   = s6.payload[QCFG_GROUP_LO +: GROUP_BITS];
      if (queue_needs_slot) begin
        result.head      = slot_next;
        result.tail      = slot_next;
        result.slot_held = 1'b1;
      end
    end
  end

  // work-queue append
  // The queue joins its work queue only if no dequeue in flight will return it: none has
  // picked it in s2 or s3, and those in s4 and s5 take every frame that it holds.
  always_comb begin
    logic [FRAME_BITS-1:0] taken_later;
    taken_later  = FRAME_BITS'(s4_takes_frame & (s4.frame_queue == s6.frame_queue)) + FRAME_BITS'(s5_takes_frame & (s5.frame_queue == s6.frame_queue));
    append_valid = s6_accept & !takes_frame(s2, s6.frame_queue) & !(s3_takes_frame & (s3.frame_queue == s6.frame_queue)) & (s6_merged.frames == taken_later);
  end

  assign append_queue   = s6.frame_queue;
  assign append_channel = s6_merged.channel;
  assign append_wq      = s6_merged.wq;

  // weights
  assign weight_channel      = s6.frame_queue[6:4];
  assign weight_wq           = s6.frame_queue[WQ_BITS-1:0];
  assign weight_value        = s6.payload[7:0];
  assign weight_read_channel = s6.frame_queue[6:4];
  assign weight_read_wq      = s6.frame_queue[WQ_BITS-1:0];

  // slot pool
  assign slot_alloc     = s6_accept | (queue_write_commit & queue_needs_slot);
  assign slot_release   = s6_dequeue_commit;
  assign release_slot   = s6_head;
  assign slot_unreserve = s6.valid & s6.slot_reserved;

  // group counts
  assign s6_enqueue_group    = s6_merged.group;
  assign s6_enqueue_accepted = s6_accept;
  assign s6_enqueue_length   = s6.payload[LENGTH_BITS-1:0];
  assign s6_dequeue_group    = s6_merged.group;
  assign s6_dequeue_length   = word_length;

  // result credits
  assign release_response      = s6_dequeue_commit;
  assign release_channel_valid = s6_empty;
  assign release_channel       = s6.channel;

  // channel word
  assign chan_write_data = {s6.port, s6.tag, s6.frame_queue, word[FD_BITS-1:0]};

  // configuration read data
  // Data that other units compute in this cycle join at the last gate.
  always_comb begin
    read_data = '0;
    case (s6.register_number)
      REG_QUEUE_CONFIG: begin
        read_data[QCFG_ENABLE]                      = s6_merged.enable;
        read_data[QCFG_CHANNEL_LO +: CHANNEL_BITS]  = s6_merged.channel;
        read_data[QCFG_WQ_LO +: WQ_BITS]            = s6_merged.wq;
        read_data[QCFG_GROUP_LO +: GROUP_BITS]      = s6_merged.group;
        read_data[QCFG_SLOT_HELD]                   = s6_merged.slot_held;
      end
      REG_QUEUE_FRAMES: begin
        read_data[FRAME_BITS-1:0] = s6_merged.frames;
      end
      REG_QUEUE_BYTES: begin
        read_data = s6_merged.bytes[RSP_DATA_BITS-1:0];
      end
      REG_QUEUE_BYTES_HIGH: begin
        read_data[BYTE_BITS-RSP_DATA_BITS-1:0] = s6_merged.bytes[BYTE_BITS-1:RSP_DATA_BITS];
      end
      REG_GROUP_CONFIG: begin
        case (s6.payload[CMD_SELECT_HI-CMD_FD_LO:CMD_SELECT_LO-CMD_FD_LO])
          2'd0: begin
            read_data[15:0] = s6_config_word[GCFG_MIN_LO +: 16];
          end
          2'd1: begin
            read_data[15:0] = s6_config_word[GCFG_MAX_LO +: 16];
          end
          default: begin
            read_data[13:0] = s6_config_word[GCFG_BITS-1:GCFG_SLOPE_LO];
          end
        endcase
      end
      default: begin
        read_data = '0;
      end
    endcase
  end

  always_comb begin
    late_read_data = '0;
    if (s6_read_bytes) begin
      late_read_data = late_read_data | read_bytes[RSP_DATA_BITS-1:0];
    end
    if (s6_read_bytes_high) begin
      late_read_data = late_read_data | RSP_DATA_BITS'(read_bytes[BYTE_BITS-1:RSP_DATA_BITS]);
    end
    if (s6_read_average) begin
      late_read_data = late_read_data | read_average[BYTE_BITS-1:BYTE_BITS-RSP_DATA_BITS];
    end
    if (s6_read_weight) begin
      late_read_data = late_read_data | RSP_DATA_BITS'(weight_read_value);
    end
  end

  // response word
  always_comb begin
    logic [2:0] config_reason;
    config_reason = s6.error;
    if (config_reason == '0 && s6_queue_write) begin
      config_reason = queue_write_reason;
    end
    rsp_kind = KIND_CFG_DATA;
    rsp_data = read_data;
    case (s6.op)
      OP_ENQUEUE: begin
        rsp_data        = '0;
        rsp_data[9:0]   = s6.frame_queue;
        rsp_kind        = KIND_ENQ_ACCEPT;
        if (!s6_accept) begin
          rsp_kind        = KIND_ENQ_DISCARD;
          rsp_data[17:15] = enqueue_reason;
        end
      end
      OP_DEQUEUE: begin
        rsp_kind      = KIND_DEQ_EMPTY;
        rsp_data      = '0;
        rsp_data[2:0] = s6.channel;
      end
      default: begin
        if (config_reason != '0) begin
          rsp_kind        = KIND_CFG_ERROR;
          rsp_data        = '0;
          rsp_data[17:15] = config_reason;
          rsp_data[13:10] = s6.register_number;
          rsp_data[9:0]   = s6.frame_queue;
        end else if (s6.op == OP_CFG_WRITE) begin
          rsp_kind        = KIND_CFG_ACK;
          rsp_data        = '0;
          rsp_data[13:10] = s6.register_number;
          rsp_data[9:0]   = s6.frame_queue;
        end
      end
    endcase
  end

  // ==========================================================================
  // Stage 7: store write and response
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid     <= 1'b0;
      write_slot      <= '0;
      write_word      <= '0;
      rsp_write_valid <= 1'b0;
      rsp_write_data  <= '0;
    end else begin
      write_valid     <= s6_accept;
      write_slot      <= s6_merged.tail;
      write_word      <= {slot_next, s6.payload};
      rsp_write_valid <= s6.valid & !s6_dequeue_commit;
      rsp_write_data  <= {rsp_kind, s6.port, s6.tag, rsp_data | late_read_data};
    end
  end

endmodule
