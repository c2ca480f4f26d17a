// ============================================================================
// kauri_qm_scheduler.sv : channel schedulers, holders and link store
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

  input  logic       weight_write,
  input  logic [2:0] weight_channel,
  input  logic [3:0] weight_wq,
  input  logic [7:0] weight_value,
  input  logic [2:0] weight_read_channel,
  input  logic [3:0] weight_read_wq,
  output logic [7:0] weight_read_value
);

  import kauri_qm_pkg::CHANNELS;

  // ==========================================================================
  // Holders in s2, s3 and s4
  // ==========================================================================

  // A return decided in s3 is applied one cycle later from s4, so a queue
  // is listed again for the pick four cycles after its own.
  logic       holder2_valid;
  logic [2:0] holder2_channel;
  logic [3:0] holder2_wq;
  logic [9:0] holder2_queue;

  logic       holder3_valid;
  logic [2:0] holder3_channel;
  logic [3:0] holder3_wq;
  logic [9:0] holder3_queue;

  logic       holder4_return;
  logic [2:0] holder4_channel;
  logic [3:0] holder4_wq;
  logic [9:0] holder4_queue;

  logic       decide_taken;

  assign decide_taken = decide_valid && decide_return && holder3_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      holder2_valid <= 1'b0;
      holder2_channel <= '0;
      holder2_wq <= '0;
      holder2_queue <= '0;
      holder3_valid <= 1'b0;
      holder3_channel <= '0;
      holder3_wq <= '0;
      holder3_queue <= '0;
      holder4_return <= 1'b0;
      holder4_channel <= '0;
      holder4_wq <= '0;
      holder4_queue <= '0;
    end else begin
      holder2_valid <= pick_found;
      holder2_channel <= pick_channel;
      holder2_wq <= pick_wq;
      holder2_queue <= pick_queue;
      holder3_valid <= holder2_valid;
      holder3_channel <= holder2_channel;
      holder3_wq <= holder2_wq;
      holder3_queue <= holder2_queue;
      holder4_return <= decide_taken;
      holder4_channel <= holder3_channel;
      holder4_wq <= holder3_wq;
      holder4_queue <= holder3_queue;
    end
  end

  // ==========================================================================
  // Heads arriving from the link macros
  // ==========================================================================

  // A head read in cycle t is in the link store register in cycle t + 2.
  logic       link_read;
  logic [9:0] link_read_queue;
  logic [9:0] link_value;
  logic       read_side;

  logic       flight_valid;
  logic [2:0] flight_channel;
  logic [3:0] flight_wq;
  logic       flight_side;
  logic       arrive_valid;
  logic [2:0] arrive_channel;
  logic [3:0] arrive_wq;
  logic       arrive_side;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight_valid <= 1'b0;
      flight_channel <= '0;
      flight_wq <= '0;
      flight_side <= 1'b0;
      arrive_valid <= 1'b0;
      arrive_channel <= '0;
      arrive_wq <= '0;
      arrive_side <= 1'b0;
    end else begin
      flight_valid <= link_read;
      flight_channel <= pick_channel;
      flight_wq <= pick_wq;
      flight_side <= read_side;
      arrive_valid <= flight_valid;
      arrive_channel <= flight_channel;
      arrive_wq <= flight_wq;
      arrive_side <= flight_side;
    end
  end

  // ==========================================================================
  // Channels
  // ==========================================================================

  logic [CHANNELS-1:0] found;
  logic [3:0]          winner_wq         [CHANNELS];
  logic [9:0]          winner_queue      [CHANNELS];
  logic [CHANNELS-1:0] winner_side;
  logic [CHANNELS-1:0] winner_read;
  logic [CHANNELS-1:0] append_link_valid;
  logic [9:0]          append_link       [CHANNELS];
  logic [CHANNELS-1:0] return_link_valid;
  logic [9:0]          return_link       [CHANNELS];
  logic [7:0]          weight_read       [CHANNELS];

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
      .winner_side       (winner_side[c]),
      .winner_read       (winner_read[c]),
      .eligible          (chan_eligible[c]),
      .holder_here       (holder2_valid && holder2_channel == 3'(c)),
      .holder_wq         (holder2_wq),
      .decide_here       (decide_taken && holder3_channel == 3'(c)),
      .decide_wq         (holder3_wq),
      .append_here       (append_channel == 3'(c)),
      .append_valid      (append_valid),
      .append_wq         (append_wq),
      .append_queue      (append_queue),
      .append_link_valid (append_link_valid[c]),
      .append_link       (append_link[c]),
      .return_here       (holder4_return && holder4_channel == 3'(c)),
      .return_wq         (holder4_wq),
      .return_queue      (holder4_queue),
      .return_link_valid (return_link_valid[c]),
      .return_link       (return_link[c]),
      .arrive_here       (arrive_valid && arrive_channel == 3'(c)),
      .arrive_wq         (arrive_wq),
      .arrive_side       (arrive_side),
      .link_value        (link_value),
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
  assign link_read = pick_found && winner_read[pick_channel];
  assign link_read_queue = pick_queue;
  assign read_side = winner_side[pick_channel];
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
      first_write = first_write | (append_valid && append_link_valid[c]);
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
    .second_data  (holder4_queue)
  );

endmodule
