// ============================================================================
// kauri_qm_channel_scheduler.sv : work-queue lists and choice of one channel
// ============================================================================

module kauri_qm_channel_scheduler #(
  parameter int NUM_WQ = 4
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  // pick
  input  logic       pick_here,
  output logic       winner_found,
  output logic [3:0] winner_wq,
  output logic [9:0] winner_queue,
  output logic       winner_side,
  output logic       winner_read,
  output logic       eligible,

  // holders
  input  logic       holder_here,
  input  logic [3:0] holder_wq,
  input  logic       decide_here,
  input  logic [3:0] decide_wq,

  // append from commit
  input  logic       append_here,
  input  logic       append_valid,
  input  logic [3:0] append_wq,
  input  logic [9:0] append_queue,
  output logic       append_link_valid,
  output logic [9:0] append_link,

  // return from s4
  input  logic       return_here,
  input  logic [3:0] return_wq,
  input  logic [9:0] return_queue,
  output logic       return_link_valid,
  output logic [9:0] return_link,

  // head arriving from the link macros
  input  logic       arrive_here,
  input  logic [3:0] arrive_wq,
  input  logic       arrive_side,
  input  logic [9:0] link_value,

  // weights
  input  logic       weight_write,
  input  logic [3:0] weight_wq,
  input  logic [7:0] weight_value,
  input  logic [3:0] weight_read_wq,
  output logic [7:0] weight_read_value
);

  localparam int ROUND = NUM_WQ - 2;
  localparam logic [NUM_WQ-1:0] ROUND_MASK = {{ROUND{1'b1}}, 2'b00};

  // ==========================================================================
  // Order helpers
  // ==========================================================================

  // Distance from the round-robin position start to position p.
  function automatic int distance(input int p, input int start);
    return (p - start + ROUND) % ROUND;
  endfunction

  // Positions that an active position comes before, in the order 0, 1,
  // then round robin from current.
  function automatic logic [NUM_WQ-1:0] blocked(input logic [NUM_WQ-1:0] active,
                                                input logic [NUM_WQ-1:0] current);
    logic [NUM_WQ-1:0] result;

    result = '0;
    result[1] = active[0];
    for (int p = 2; p < NUM_WQ; p++) begin
      result[p] = active[0] || active[1];
      for (int q = 2; q < NUM_WQ; q++) begin
        for (int s = 2; s < NUM_WQ; s++) begin
          if (q != p && active[q] && current[s] && distance(q, s) < distance(p, s)) result[p] = 1'b1;
        end
      end
    end
    return result;
  endfunction

  function automatic logic [3:0] index_of(input logic [NUM_WQ-1:0] select);
    logic [3:0] result;

    result = '0;
    for (int w = 0; w < NUM_WQ; w++) begin
      if (select[w]) result = result | 4'(w);
    end
    return result;
  endfunction

  // ==========================================================================
  // State
  // ==========================================================================

  // Each work queue is kept as two interleaved lists, popped and appended
  // in turn. A popped list has its next head read from the link macros and
  // is not popped again before the word is back two cycles later.
  logic [9:0]        head        [NUM_WQ][2];
  logic [9:0]        tail        [NUM_WQ][2];
  logic [1:0]        filled      [NUM_WQ];
  logic [NUM_WQ-1:0] pop_side;
  logic [NUM_WQ-1:0] append_side;
  logic [NUM_WQ-1:0] current;
  logic [7:0]        credit;
  logic              credit_last;
  logic [7:0]        weight      [NUM_WQ];
  logic [NUM_WQ-1:0] weight_single;

  logic [NUM_WQ-1:0] winner;
  logic              found;
  logic [3:0]        winner_index;

  // ==========================================================================
  // Present heads
  // ==========================================================================

  logic [9:0]        head_now    [NUM_WQ][2];
  logic [NUM_WQ-1:0] single;
  logic [7:0]        weight_used [NUM_WQ];

  always_comb begin
    for (int w = 0; w < NUM_WQ; w++) begin
      for (int s = 0; s < 2; s++) begin
        if (arrive_here && arrive_wq == 4'(w) && arrive_side == 1'(s)) begin
          head_now[w][s] = link_value;
        end else begin
          head_now[w][s] = head[w][s];
        end
      end
      single[w] = head_now[w][pop_side[w]] == tail[w][pop_side[w]];
      weight_used[w] = weight[w] == 8'd0 ? 8'd1 : weight[w];
    end
  end

  // ==========================================================================
  // Pick result
  // ==========================================================================

  logic pop;

  assign pop = pick_here && found;

  always_comb begin
    winner_queue = '0;
    winner_side = 1'b0;
    winner_read = 1'b0;
    for (int w = 0; w < NUM_WQ; w++) begin
      if (winner[w]) begin
        winner_queue = winner_queue | head_now[w][pop_side[w]];
        winner_side = winner_side | pop_side[w];
        winner_read = winner_read | !single[w];
      end
    end
  end

  assign winner_found = found;
  assign winner_wq = winner_index;

  // ==========================================================================
  // Round robin
  // ==========================================================================

  logic [NUM_WQ-1:0] following;
  logic              at_current;
  logic              last_credit;
  logic [7:0]        winner_weight;
  logic [7:0]        following_weight;
  logic [NUM_WQ-1:0] current_next;
  logic [7:0]        credit_next;

  always_comb begin
    following = '0;
    for (int w = 2; w < NUM_WQ; w++) begin
      following[(w == NUM_WQ - 1) ? 2 : w + 1] = winner[w];
    end

    winner_weight = '0;
    following_weight = '0;
    for (int w = 2; w < NUM_WQ; w++) begin
      if (winner[w]) winner_weight = winner_weight | weight_used[w];
      if (following[w]) following_weight = following_weight | weight_used[w];
    end

    at_current = |(winner & current);
    last_credit = at_current ? credit_last : |(winner & weight_single);

    current_next = current;
    credit_next = credit;
    if (pop && |(winner & ROUND_MASK)) begin
      if (last_credit) begin
        current_next = following;
        credit_next = following_weight;
      end else begin
        current_next = winner;
        credit_next = (at_current ? credit : winner_weight) - 8'd1;
      end
    end
  end

  // ==========================================================================
  // List update
  // ==========================================================================

  // The commit append is late in the cycle, so the fill of every list is
  // formed both with and without it and chosen last.
  logic [9:0]        head_next        [NUM_WQ][2];
  logic [9:0]        tail_next        [NUM_WQ][2];
  logic [1:0]        filled_next      [NUM_WQ];
  logic [NUM_WQ-1:0] pop_side_next;
  logic [NUM_WQ-1:0] append_side_next;
  logic [NUM_WQ-1:0] append_position;
  logic [NUM_WQ-1:0] nonempty_without;
  logic [NUM_WQ-1:0] multiple_without;
  logic [NUM_WQ-1:0] nonempty_with;
  logic [NUM_WQ-1:0] multiple_with;
  logic              append_joins;

  assign append_joins = append_here && append_valid;

  always_comb begin
    append_link_valid = 1'b0;
    append_link = '0;
    return_link_valid = 1'b0;
    return_link = '0;

    for (int w = 0; w < NUM_WQ; w++) begin
      logic       popped;
      logic       here_append;
      logic       joins_append;
      logic       joins_return;
      logic       first_side;
      logic       return_side;
      logic [1:0] base_filled;
      logic [1:0] filled_without;
      logic [1:0] filled_with;

      popped = pop && winner[w];
      append_position[w] = append_here && append_wq == 4'(w);
      here_append = append_position[w];
      joins_append = append_joins && here_append;
      joins_return = return_here && return_wq == 4'(w);
      first_side = append_side[w];
      return_side = append_side[w] ^ joins_append;

      // remove head
      base_filled = filled[w];
      if (popped && single[w]) base_filled[pop_side[w]] = 1'b0;
      pop_side_next[w] = pop_side[w] ^ popped;

      // fill with and without the append
      filled_without = base_filled;
      if (joins_return) filled_without[first_side] = 1'b1;
      filled_with = base_filled;
      if (here_append) begin
        filled_with[first_side] = 1'b1;
        if (joins_return) filled_with[!first_side] = 1'b1;
      end else if (joins_return) begin
        filled_with[first_side] = 1'b1;
      end
      nonempty_without[w] = |filled_without;
      multiple_without[w] = &filled_without;
      nonempty_with[w] = |filled_with;
      multiple_with[w] = &filled_with;
      filled_next[w] = joins_append ? filled_with : filled_without;

      // commit append first, then return
      for (int s = 0; s < 2; s++) begin
        head_next[w][s] = head_now[w][s];
        tail_next[w][s] = tail[w][s];
      end
      if (here_append) begin
        if (base_filled[first_side]) begin
          append_link_valid = 1'b1;
          append_link = tail[w][first_side];
        end
      end
      if (joins_append) begin
        if (!base_filled[first_side]) head_next[w][first_side] = append_queue;
        tail_next[w][first_side] = append_queue;
      end
      if (joins_return) begin
        if (base_filled[return_side]) begin
          return_link_valid = 1'b1;
          return_link = tail[w][return_side];
        end else begin
          head_next[w][return_side] = return_queue;
        end
        tail_next[w][return_side] = return_queue;
      end
      append_side_next[w] = append_side[w] ^ joins_append ^ joins_return;
    end
  end

  // ==========================================================================
  // Gated state
  // ==========================================================================

  logic channel_event;
  logic gated_clk;

  assign channel_event = pop || append_joins || return_here || arrive_here || weight_write || !rst_n;

  kauri_qm_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (channel_event),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      for (int w = 0; w < NUM_WQ; w++) begin
        for (int s = 0; s < 2; s++) begin
          head[w][s] <= '0;
          tail[w][s] <= '0;
        end
        filled[w] <= '0;
        weight[w] <= w < 2 ? 8'd0 : 8'd1;
      end
      pop_side <= '0;
      append_side <= '0;
      current <= NUM_WQ'(4);
      credit <= 8'd1;
      credit_last <= 1'b1;
      weight_single <= '1;
    end else begin
      for (int w = 0; w < NUM_WQ; w++) begin
        for (int s = 0; s < 2; s++) begin
          head[w][s] <= head_next[w][s];
          tail[w][s] <= tail_next[w][s];
        end
        filled[w] <= filled_next[w];
        if (w >= 2 && weight_write && weight_wq == 4'(w)) begin
          weight[w] <= weight_value;
          weight_single[w] <= weight_value[7:1] == 7'd0;
        end
      end
      pop_side <= pop_side_next;
      append_side <= append_side_next;
      current <= current_next;
      credit <= credit_next;
      credit_last <= credit_next[7:1] == 7'd0;
    end
  end

  // ==========================================================================
  // Next choice
  // ==========================================================================

  // The next pick serves the first work queue holding a frame queue, as
  // eligibility keeps out every pick that a holder would make wait.
  logic [NUM_WQ-1:0] winner_without;
  logic [NUM_WQ-1:0] winner_with;
  logic [NUM_WQ-1:0] winner_next;
  logic              found_next;

  always_comb begin
    winner_without = nonempty_without & ~blocked(nonempty_without, current_next);
    winner_with = nonempty_with & ~blocked(nonempty_with, current_next);
    winner_next = append_joins ? winner_with : winner_without;
    found_next = append_joins ? |nonempty_with : |nonempty_without;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      winner <= '0;
      found <= 1'b0;
      winner_index <= '0;
    end else begin
      winner <= winner_next;
      found <= found_next;
      winner_index <= append_joins ? index_of(winner_with) : index_of(winner_without);
    end
  end

  // ==========================================================================
  // Eligibility
  // ==========================================================================

  // A dequeue granted in the next cycle picks in the cycle after. Its pick
  // waits when a work queue emptied by one of the three picks before it
  // comes first, so every such holder is taken as holding more frames (a
  // commit between now and that pick can add one). A holder is covered when
  // its own work queue, or work queue 0 or 1 ahead of it, is sure to hold
  // a frame queue then. Two answers are registered, for a pick in s1 next
  // cycle and for none. The return decided in s3 now and the commit append
  // now select among the precomputed answers.
  function automatic logic covered(input logic [NUM_WQ-1:0] nonempty,
                                   input logic [NUM_WQ-1:0] multiple,
                                   input logic [NUM_WQ-1:0] choice,
                                   input logic              choice_found,
                                   input logic [NUM_WQ-1:0] refill,
                                   input logic              popping);
    logic              may_pop;
    logic [NUM_WQ-1:0] sure;
    logic [NUM_WQ-1:0] threat;
    logic [NUM_WQ-1:0] ahead;

    may_pop = popping && choice_found;
    sure = multiple | (nonempty & ~(may_pop ? choice : '0)) | refill;
    threat = may_pop ? choice : '0;
    if (pop) threat = threat | winner;
    if (holder_here) threat = threat | NUM_WQ'(NUM_WQ'(1) << holder_wq);
    ahead = '0;
    for (int w = 1; w < NUM_WQ; w++) begin
      ahead[w] = sure[0] || (w >= 2 && sure[1]);
    end
    return !(|(threat & ~sure & ~ahead));
  endfunction

  logic [NUM_WQ-1:0] decide_position;
  logic              eligible_without_idle;
  logic              eligible_without_return_idle;
  logic              eligible_with_idle;
  logic              eligible_with_return_idle;
  logic              eligible_without_pop;
  logic              eligible_without_return_pop;
  logic              eligible_with_pop;
  logic              eligible_with_return_pop;
  logic              idle_next;
  logic              pop_next;
  logic              idle_eligible;
  logic              pop_eligible;

  always_comb begin
    for (int w = 0; w < NUM_WQ; w++) begin
      decide_position[w] = decide_wq == 4'(w);
    end
    eligible_without_idle = covered(nonempty_without, multiple_without, winner_without, |nonempty_without, '0, 1'b0);
    eligible_without_pop = covered(nonempty_without, multiple_without, winner_without, |nonempty_without, '0, 1'b1);
    eligible_without_return_idle = covered(nonempty_without, multiple_without, winner_without, |nonempty_without, decide_position, 1'b0);
    eligible_without_return_pop = covered(nonempty_without, multiple_without, winner_without, |nonempty_without, decide_position, 1'b1);
    eligible_with_idle = covered(nonempty_with, multiple_with, winner_with, |nonempty_with, '0, 1'b0);
    eligible_with_pop = covered(nonempty_with, multiple_with, winner_with, |nonempty_with, '0, 1'b1);
    eligible_with_return_idle = covered(nonempty_with, multiple_with, winner_with, |nonempty_with, decide_position, 1'b0);
    eligible_with_return_pop = covered(nonempty_with, multiple_with, winner_with, |nonempty_with, decide_position, 1'b1);

    if (append_joins) begin
      idle_next = decide_here ? eligible_with_return_idle : eligible_with_idle;
      pop_next = decide_here ? eligible_with_return_pop : eligible_with_pop;
    end else begin
      idle_next = decide_here ? eligible_without_return_idle : eligible_without_idle;
      pop_next = decide_here ? eligible_without_return_pop : eligible_without_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_eligible <= 1'b0;
      pop_eligible <= 1'b0;
    end else begin
      idle_eligible <= idle_next;
      pop_eligible <= pop_next;
    end
  end

  // The s1 registers tell which of the two answers holds in this cycle.
  assign eligible = pick_here ? pop_eligible : idle_eligible;

  // ==========================================================================
  // Weight read
  // ==========================================================================

  always_comb begin
    weight_read_value = '0;
    for (int w = 2; w < NUM_WQ; w++) begin
      if (weight_read_wq == 4'(w)) weight_read_value = weight[w];
    end
  end

endmodule
