// ============================================================================
// kauri_qm.sv : frame queue manager top level
// ============================================================================

module kauri_qm
  import kauri_qm_pkg::*;
#(
  parameter int NUM_WQ = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]           scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]           scan_out,

  input  logic                 cmd0_valid,
  output logic                 cmd0_ready,
  input  logic [CMD_BITS-1:0]  cmd0_data,

  input  logic                 cmd1_valid,
  output logic                 cmd1_ready,
  input  logic [CMD_BITS-1:0]  cmd1_data,

  input  logic                 cmd2_valid,
  output logic                 cmd2_ready,
  input  logic [CMD_BITS-1:0]  cmd2_data,

  input  logic                 cmd3_valid,
  output logic                 cmd3_ready,
  input  logic [CMD_BITS-1:0]  cmd3_data,

  input  logic                 cmd4_valid,
  output logic                 cmd4_ready,
  input  logic [CMD_BITS-1:0]  cmd4_data,

  input  logic                 cmd5_valid,
  output logic                 cmd5_ready,
  input  logic [CMD_BITS-1:0]  cmd5_data,

  input  logic                 cmd6_valid,
  output logic                 cmd6_ready,
  input  logic [CMD_BITS-1:0]  cmd6_data,

  input  logic                 cmd7_valid,
  output logic                 cmd7_ready,
  input  logic [CMD_BITS-1:0]  cmd7_data,

  output logic                 chan0_valid,
  input  logic                 chan0_ready,
  output logic [CHAN_BITS-1:0] chan0_data,

  output logic                 chan1_valid,
  input  logic                 chan1_ready,
  output logic [CHAN_BITS-1:0] chan1_data,

  output logic                 chan2_valid,
  input  logic                 chan2_ready,
  output logic [CHAN_BITS-1:0] chan2_data,

  output logic                 chan3_valid,
  input  logic                 chan3_ready,
  output logic [CHAN_BITS-1:0] chan3_data,

  output logic                 chan4_valid,
  input  logic                 chan4_ready,
  output logic [CHAN_BITS-1:0] chan4_data,

  output logic                 chan5_valid,
  input  logic                 chan5_ready,
  output logic [CHAN_BITS-1:0] chan5_data,

  output logic                 chan6_valid,
  input  logic                 chan6_ready,
  output logic [CHAN_BITS-1:0] chan6_data,

  output logic                 chan7_valid,
  input  logic                 chan7_ready,
  output logic [CHAN_BITS-1:0] chan7_data,

  output logic                 rsp_valid,
  input  logic                 rsp_ready,
  output logic [RSP_BITS-1:0]  rsp_data
);

  // ==========================================================================
  // Port arrays
  // ==========================================================================

  logic [PORTS-1:0]                   cmd_valid;
  logic [PORTS-1:0]                   cmd_ready;
  logic [PORTS-1:0][CMD_BITS-1:0]     cmd_data;
  logic [CHANNELS-1:0]                chan_valid;
  logic [CHANNELS-1:0]                chan_ready;
  logic [CHANNELS-1:0][CHAN_BITS-1:0] chan_data;

  assign cmd_valid = {cmd7_valid, cmd6_valid, cmd5_valid, cmd4_valid, cmd3_valid, cmd2_valid, cmd1_valid, cmd0_valid};
  assign cmd_data  = {cmd7_data, cmd6_data, cmd5_data, cmd4_data, cmd3_data, cmd2_data, cmd1_data, cmd0_data};
  assign {cmd7_ready, cmd6_ready, cmd5_ready, cmd4_ready, cmd3_ready, cmd2_ready, cmd1_ready, cmd0_ready} = cmd_ready;

  assign chan_ready = {chan7_ready, chan6_ready, chan5_ready, chan4_ready, chan3_ready, chan2_ready, chan1_ready, chan0_ready};
  assign {chan7_valid, chan6_valid, chan5_valid, chan4_valid, chan3_valid, chan2_valid, chan1_valid, chan0_valid} = chan_valid;
  assign {chan7_data, chan6_data, chan5_data, chan4_data, chan3_data, chan2_data, chan1_data, chan0_data} = chan_data;

  // Scan chains are stitched after placement and the RTL leaves their ports open.
  assign scan_out = '0;

  // ==========================================================================
  // Reset
  // ==========================================================================

  logic core_rst_n;

  kauri_qm_reset_retime u_reset (
    .clk        (clk),
    .port_rst_n (rst_n),
    .core_rst_n (core_rst_n)
  );

  // ==========================================================================
  // Command ports and arbiter
  // ==========================================================================

  logic                             open;
  logic [PORTS-1:0]                 head_valid;
  logic [PORTS-1:0][CMD_BITS-1:0]   head_data;
  command_class_t [PORTS-1:0]       head_class;
  logic [PORTS-1:0]                 pop;

  for (genvar p = 0; p < PORTS; p++) begin : port
    kauri_qm_cmd_port u_port (
      .clk        (clk),
      .port_rst_n (rst_n),
      .rst_n      (core_rst_n),
      .open       (open),
      .cmd_valid  (cmd_valid[p]),
      .cmd_ready  (cmd_ready[p]),
      .cmd_data   (cmd_data[p]),
      .head_valid (head_valid[p]),
      .head_data  (head_data[p]),
      .head_class (head_class[p]),
      .pop        (pop[p])
    );
  end

  logic                             table_ready;
  logic                             store_ready;
  logic                             slot_ready;
  logic [CHANNELS-1:0]              chan_eligible;
  logic [CHANNELS-1:0]              chan_credit_return;
  logic                             rsp_credit_return;
  logic                             release_response;
  logic                             release_channel_valid;
  logic [CHANNEL_BITS-1:0]          release_channel;
  logic                             s1_valid;
  logic [PORT_BITS-1:0]             s1_port;
  logic [CMD_BITS-1:0]              s1_data;
  logic                             s1_slot_reserved;
  logic                             slot_reserve;
  logic                             write_grant;

  kauri_qm_arbiter u_arbiter (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .head_valid            (head_valid),
    .head_data             (head_data),
    .head_class            (head_class),
    .pop                   (pop),
    .open                  (open),
    .table_ready           (table_ready),
    .store_ready           (store_ready),
    .slot_ready            (slot_ready),
    .chan_eligible         (chan_eligible),
    .chan_credit_return    (chan_credit_return),
    .rsp_credit_return     (rsp_credit_return),
    .release_response      (release_response),
    .release_channel_valid (release_channel_valid),
    .release_channel       (release_channel),
    .s1_valid              (s1_valid),
    .s1_port               (s1_port),
    .s1_data               (s1_data),
    .s1_slot_reserved      (s1_slot_reserved),
    .slot_reserve          (slot_reserve),
    .write_grant           (write_grant)
  );

  // ==========================================================================
  // Queue-descriptor pipeline
  // ==========================================================================

  logic                             pick_valid;
  logic [CHANNEL_BITS-1:0]          pick_channel;
  logic                             pick_found;
  logic [QUEUE_BITS-1:0]            pick_queue;
  logic                             decide_valid;
  logic                             decide_return;
  logic                             append_valid;
  logic [QUEUE_BITS-1:0]            append_queue;
  logic [CHANNEL_BITS-1:0]          append_channel;
  logic [WQ_BITS-1:0]               append_wq;
  logic                             weight_write;
  logic [CHANNEL_BITS-1:0]          weight_channel;
  logic [WQ_BITS-1:0]               weight_wq;
  logic [7:0]                       weight_value;
  logic [CHANNEL_BITS-1:0]          weight_read_channel;
  logic [WQ_BITS-1:0]               weight_read_wq;
  logic [7:0]                       weight_read_value;
  logic                             read_valid;
  logic [SLOT_BITS-1:0]             read_slot;
  logic [63:0]                      word;
  logic                             write_valid;
  logic [SLOT_BITS-1:0]             write_slot;
  logic [63:0]                      write_word;
  logic                             slot_available;
  logic [SLOT_BITS-1:0]             slot_next;
  logic                             slot_alloc;
  logic                             slot_release;
  logic [SLOT_BITS-1:0]             release_slot;
  logic                             slot_unreserve;
  logic                             init_valid;
  logic [GROUP_BITS-1:0]            init_index;
  logic                             s3_enqueue;
  logic                             s3_enabled;
  logic [GROUP_BITS-1:0]            s3_group;
  logic                             s3_config_write;
  logic                             s3_config_read;
  logic [GROUP_BITS-1:0]            s3_config_index;
  logic [GCFG_BITS-1:0]             s3_config_data;
  logic [1:0]                       s6_verdict;
  logic [GCFG_BITS-1:0]             s6_config_word;
  logic                             s6_enqueue_commit;
  logic [GROUP_BITS-1:0]            s6_enqueue_group;
  logic                             s6_enqueue_accepted;
  logic [LENGTH_BITS-1:0]           s6_enqueue_length;
  logic                             s6_dequeue_commit;
  logic [GROUP_BITS-1:0]            s6_dequeue_group;
  logic [LENGTH_BITS-1:0]           s6_dequeue_length;
  logic [GROUP_BITS-1:0]            read_group;
  logic [BYTE_BITS-1:0]             read_bytes;
  logic [BYTE_BITS-1:0]             read_average;
  logic [CHANNELS-1:0]              chan_write_valid;
  logic [CHAN_BITS-1:0]             chan_write_data;
  logic                             rsp_write_valid;
  logic [RSP_BITS-1:0]              rsp_write_data;

  kauri_qm_qd_pipeline #(
    .NUM_WQ (NUM_WQ)
  ) u_qd (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .s1_valid              (s1_valid),
    .s1_port               (s1_port),
    .s1_data               (s1_data),
    .s1_slot_reserved      (s1_slot_reserved),
    .open                  (open),
    .table_ready           (table_ready),
    .release_response      (release_response),
    .release_channel_valid (release_channel_valid),
    .release_channel       (release_channel),
    .pick_valid            (pick_valid),
    .pick_channel          (pick_channel),
    .pick_found            (pick_found),
    .pick_queue            (pick_queue),
    .decide_valid          (decide_valid),
    .decide_return         (decide_return),
    .append_valid          (append_valid),
    .append_queue          (append_queue),
    .append_channel        (append_channel),
    .append_wq             (append_wq),
    .weight_write          (weight_write),
    .weight_channel        (weight_channel),
    .weight_wq             (weight_wq),
    .weight_value          (weight_value),
    .weight_read_channel   (weight_read_channel),
    .weight_read_wq        (weight_read_wq),
    .weight_read_value     (weight_read_value),
    .read_valid            (read_valid),
    .read_slot             (read_slot),
    .word                  (word),
    .write_valid           (write_valid),
    .write_slot            (write_slot),
    .write_word            (write_word),
    .slot_available        (slot_available),
    .slot_next             (slot_next),
    .slot_alloc            (slot_alloc),
    .slot_release          (slot_release),
    .release_slot          (release_slot),
    .slot_unreserve        (slot_unreserve),
    .init_valid            (init_valid),
    .init_index            (init_index),
    .s3_enqueue            (s3_enqueue),
    .s3_enabled            (s3_enabled),
    .s3_group              (s3_group),
    .s3_config_write       (s3_config_write),
    .s3_config_read        (s3_config_read),
    .s3_config_index       (s3_config_index),
    .s3_config_data        (s3_config_data),
    .s6_verdict            (s6_verdict),
    .s6_config_word        (s6_config_word),
    .s6_enqueue_commit     (s6_enqueue_commit),
    .s6_enqueue_group      (s6_enqueue_group),
    .s6_enqueue_accepted   (s6_enqueue_accepted),
    .s6_enqueue_length     (s6_enqueue_length),
    .s6_dequeue_commit     (s6_dequeue_commit),
    .s6_dequeue_group      (s6_dequeue_group),
    .s6_dequeue_length     (s6_dequeue_length),
    .read_group            (read_group),
    .read_bytes            (read_bytes),
    .read_average          (read_average),
    .chan_write_valid      (chan_write_valid),
    .chan_write_data       (chan_write_data),
    .rsp_write_valid       (rsp_write_valid),
    .rsp_write_data        (rsp_write_data)
  );

  // ==========================================================================
  // Scheduler
  // ==========================================================================

  // The pick's work queue is kept by the scheduler itself.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [WQ_BITS-1:0]               pick_wq;
  /* verilator lint_on UNUSEDSIGNAL */

  kauri_qm_scheduler #(
    .NUM_WQ (NUM_WQ)
  ) u_sched (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .chan_eligible       (chan_eligible),
    .pick_valid          (pick_valid),
    .pick_channel        (pick_channel),
    .pick_found          (pick_found),
    .pick_queue          (pick_queue),
    .pick_wq             (pick_wq),
    .decide_valid        (decide_valid),
    .decide_return       (decide_return),
    .append_valid        (append_valid),
    .append_queue        (append_queue),
    .append_channel      (append_channel),
    .append_wq           (append_wq),
    .weight_write        (weight_write),
    .weight_channel      (weight_channel),
    .weight_wq           (weight_wq),
    .weight_value        (weight_value),
    .weight_read_channel (weight_read_channel),
    .weight_read_wq      (weight_read_wq),
    .weight_read_value   (weight_read_value)
  );

  // ==========================================================================
  // Frame-descriptor store
  // ==========================================================================

  // Store words arrive at a fixed latency and need no valid flag.
  /* verilator lint_off UNUSEDSIGNAL */
  logic                             word_valid;
  /* verilator lint_on UNUSEDSIGNAL */

  kauri_qm_store u_store (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .read_valid     (read_valid),
    .read_slot      (read_slot),
    .word_valid     (word_valid),
    .word           (word),
    .write_valid    (write_valid),
    .write_slot     (write_slot),
    .write_word     (write_word),
    .slot_available (slot_available),
    .slot_next      (slot_next),
    .slot_alloc     (slot_alloc),
    .slot_release   (slot_release),
    .release_slot   (release_slot),
    .slot_reserve   (slot_reserve),
    .slot_unreserve (slot_unreserve),
    .slot_ready     (slot_ready),
    .store_ready    (store_ready),
    .write_grant    (write_grant)
  );

  // ==========================================================================
  // Congestion groups
  // ==========================================================================

  kauri_qm_congestion u_congestion (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .init_valid          (init_valid),
    .init_index          (init_index),
    .s3_enqueue          (s3_enqueue),
    .s3_enabled          (s3_enabled),
    .s3_group            (s3_group),
    .s3_config_write     (s3_config_write),
    .s3_config_read      (s3_config_read),
    .s3_config_index     (s3_config_index),
    .s3_config_data      (s3_config_data),
    .s6_verdict          (s6_verdict),
    .s6_config_word      (s6_config_word),
    .s6_enqueue_commit   (s6_enqueue_commit),
    .s6_enqueue_group    (s6_enqueue_group),
    .s6_enqueue_accepted (s6_enqueue_accepted),
    .s6_enqueue_length   (s6_enqueue_length),
    .s6_dequeue_commit   (s6_dequeue_commit),
    .s6_dequeue_group    (s6_dequeue_group),
    .s6_dequeue_length   (s6_dequeue_length),
    .read_group          (read_group),
    .read_bytes          (read_bytes),
    .read_average        (read_average)
  );

  // ==========================================================================
  // East outputs
  // ==========================================================================

  for (genvar c = 0; c < CHANNELS; c++) begin : channel
    kauri_qm_channel_out u_chan_out (
      .clk           (clk),
      .rst_n         (core_rst_n),
      .write_valid   (chan_write_valid[c]),
      .write_data    (chan_write_data),
      .chan_valid    (chan_valid[c]),
      .chan_ready    (chan_ready[c]),
      .chan_data     (chan_data[c]),
      .credit_return (chan_credit_return[c])
    );
  end

  kauri_qm_response_out u_rsp_out (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .write_valid   (rsp_write_valid),
    .write_data    (rsp_write_data),
    .rsp_valid     (rsp_valid),
    .rsp_ready     (rsp_ready),
    .rsp_data      (rsp_data),
    .credit_return (rsp_credit_return)
  );

endmodule
