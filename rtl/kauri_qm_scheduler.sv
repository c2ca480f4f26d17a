// ============================================================================
// kauri_qm_scheduler.sv : channel schedulers, holders and queue flags
// ============================================================================

module kauri_qm_scheduler #(
  parameter int NUM_WQ = 4
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  output logic [7:0] chan_eligible,

  input  logic       pick_valid,
  input  logic [2:0] pick_channel,
  output logic       pick_found,
  output logic [9:0] pick_queue,
  output logic [3:0] pick_wq,

  input  logic       decide_valid,
  input  logic       decide_return,

  input  logic       append_valid,
  input  logic [9:0] append_queue,
  input  logic [2:0] append_channel,
  input  logic [3:0] append_wq,

  input  logic       flag_write,
  input  logic [9:0] flag_queue,
  input  logic       flag_value,

  input  logic       weight_write,
  input  logic [2:0] weight_channel,
  input  logic [3:0] weight_wq,
  input  logic [7:0] weight_value,
  input  logic [2:0] weight_read_channel,
  input  logic [3:0] weight_read_wq,
  output logic [7:0] weight_read_value
);

  import kauri_qm_pkg::CHANNELS;
  import kauri_qm_pkg::QUEUES;

  // ==========================================================================
  // Queue flags
  // ==========================================================================

  logic [QUEUES-1:0] flags;
  logic              flag_clk;

  kauri_qm_clock_gate u_flag_gate (
    .clk         (clk),
    .enable      (flag_write || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (flag_clk)
  );

  always_ff @(posedge flag_clk) begin
    if (!rst_n) begin
      flags <= '0;
    end else if (flag_write) begin
      flags[flag_queue] <= flag_value;
    end
  end

  function automatic logic flag_after(input logic [9:0] queue);
    return (flag_write && flag_queue == queue) ? flag_value : flags[queue];
  endfunction

  // ==========================================================================
  // Holders in s2 and s3
  // ==========================================================================

  logic              holder2_valid;
  logic [2:0]        holder2_channel;
  logic [3:0]        holder2_wq;
  logic [NUM_WQ-1:0] holder2_select;
  logic [9:0] holder2_queue;
  logic       holder2_flag;

  logic       holder3_valid;
  logic [2:0] holder3_channel;
  logic [3:0] holder3_wq;
  logic [9:0] holder3_queue;
  logic       holder3_flag;

  logic       holder2_flag_next;
  logic       holder3_flag_next;
  logic       holder2_rising;
  logic       picked_flag;

  assign holder2_flag_next = (flag_write && flag_queue == holder2_queue) ? flag_value : holder2_flag;
  assign holder3_flag_next = (flag_write && flag_queue == holder3_queue) ? flag_value : holder3_flag;
  assign holder2_rising = flag_write && flag_queue == holder2_queue && !holder2_flag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      holder2_valid <= 1'b0;
      holder2_channel <= '0;
      holder2_wq <= '0;
      holder2_select <= '0;
      holder2_queue <= '0;
      holder2_flag <= 1'b0;
      holder3_valid <= 1'b0;
      holder3_channel <= '0;
      holder3_wq <= '0;
      holder3_queue <= '0;
      holder3_flag <= 1'b0;
    end else begin
      holder2_valid <= pick_found;
      holder2_channel <= pick_channel;
      holder2_wq <= pick_wq;
      holder2_select <= NUM_WQ'(1) << pick_wq;
      holder2_queue <= pick_queue;
      holder2_flag <= picked_flag;
      holder3_valid <= holder2_valid;
      holder3_channel <= holder2_channel;
      holder3_wq <= holder2_wq;
      holder3_queue <= holder2_queue;
      holder3_flag <= holder2_flag_next;
    end
  end

  // ==========================================================================
  // Second arriving from the link macros
  // ==========================================================================

  logic       pending_valid;
  logic [2:0] pending_channel;
  logic [3:0] pending_wq;
  logic       link_read;
  logic [9:0] link_read_queue;
  logic [9:0] link_value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      pending_channel <= '0;
      pending_wq <= '0;
    end else begin
      pending_valid <= link_read;
      pending_channel <= pick_channel;
      pending_wq <= pick_wq;
    end
  end

  // ==========================================================================
  // Channels
  // ==========================================================================

  logic       return_slot;
  logic       return_flag;
  logic       append_flag;
  logic       second_flag;

  logic [CHANNELS-1:0] found;
  logic [3:0]          winner_wq         [CHANNELS];
  logic [9:0]          winner_queue      [CHANNELS];
  logic [CHANNELS-1:0] winner_flag;
  logic [9:0]          winner_second     [CHANNELS];
  logic [CHANNELS-1:0] winner_read;
  logic [CHANNELS-1:0] append_link_valid;
  logic [9:0]          append_link       [CHANNELS];
  logic [CHANNELS-1:0] return_link_valid;
  logic [9:0]          return_link       [CHANNELS];
  logic [7:0]          weight_read       [CHANNELS];

  assign return_slot = decide_valid && holder3_valid;
  assign return_flag = holder3_flag_next;
  assign append_flag = flag_after(append_queue);
  assign second_flag = flag_after(link_read_queue);

  for (genvar c = 0; c < CHANNELS; c++) begin : channel
    kauri_qm_channel_scheduler #(
      .NUM_WQ (NUM_WQ)
    ) u_channel (
      .clk               (clk),
      .rst_n             (rst_n),
      .scan_en           (scan_en),
      .pick_here         (pick_valid && pick_channel == 3'(c)),
      .winner_found      (found[c]),
      .winner_wq         (winner_wq[c]),
      .winner_queue      (winner_queue[c]),
      .winner_flag       (winner_flag[c]),
      .winner_second     (winner_second[c]),
      .winner_read       (winner_read[c]),
      .second_flag       (second_flag),
      .eligible          (chan_eligible[c]),
      .holder_here       (holder2_valid && holder2_channel == 3'(c)),
      .holder_select     (holder2_select),
      .holder_flag       (holder2_flag),
      .holder_flag_next  (holder2_flag_next),
      .holder_rising     (holder2_rising),
      .append_here       (append_channel == 3'(c)),
      .append_valid      (append_valid),
      .append_wq         (append_wq),
      .append_queue      (append_queue),
      .append_flag       (append_flag),
      .append_link_valid (append_link_valid[c]),
      .append_link       (append_link[c]),
      .return_here       (return_slot && holder3_channel == 3'(c)),
      .return_valid      (decide_return),
      .return_wq         (holder3_wq),
      .return_queue      (holder3_queue),
      .return_flag       (return_flag),
      .return_link_valid (return_link_valid[c]),
      .return_link       (return_link[c]),
      .pending_here      (pending_valid && pending_channel == 3'(c)),
      .pending_wq        (pending_wq),
      .link_value        (link_value),
      .flag_write        (flag_write),
      .flag_queue        (flag_queue),
      .flag_value        (flag_value),
      .weight_write      (weight_write && weight_channel == 3'(c)),
      .weight_wq         (weight_wq),
      .weight_value      (weight_value),
      .weight_read_wq    (weight_read_wq),
      .weight_read_value (weight_read[c])
    );
  end

  // ==========================================================================
  // Pick select
  // ==========================================================================

  assign pick_found = pick_valid && found[pick_channel];
  assign pick_queue = winner_queue[pick_channel];
  assign pick_wq = winner_wq[pick_channel];
  assign picked_flag = winner_flag[pick_channel];
  assign link_read = pick_valid && winner_read[pick_channel];
  assign link_read_queue = winner_second[pick_channel];
  assign weight_read_value = weight_read[weight_read_channel];

  // ==========================================================================
  // Links
  // ==========================================================================

  logic       first_write;
  logic [9:0] first_link;
  logic       second_write;
  logic [9:0] second_link;

  always_comb begin
    first_write = 1'b0;
    first_link = '0;
    second_write = 1'b0;
    second_link = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      first_write = first_write | append_link_valid[c];
      first_link = first_link | append_link[c];
      second_write = second_write | return_link_valid[c];
      second_link = second_link | return_link[c];
    end
  end

  kauri_qm_link_store u_link_store (
    .clk          (clk),
    .rst_n        (rst_n),
    .read         (link_read),
    .read_link    (link_read_queue),
    .read_value   (link_value),
    .first_write  (first_write),
    .first_link   (first_link),
    .first_data   (append_queue),
    .second_write (second_write),
    .second_link  (second_link),
    .second_data  (holder3_queue)
  );

endmodule
