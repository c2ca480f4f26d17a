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
  output logic       winner_flag,
  output logic [9:0] winner_second,
  output logic       winner_read,
  input  logic       second_flag,
  output logic       eligible,

  // holder in s2
  input  logic              holder_here,
  input  logic [NUM_WQ-1:0] holder_select,
  input  logic       holder_flag,
  input  logic       holder_flag_next,
  input  logic       holder_rising,

  // append from commit
  input  logic       append_here,
  input  logic       append_valid,
  input  logic [3:0] append_wq,
  input  logic [9:0] append_queue,
  input  logic       append_flag,
  output logic       append_link_valid,
  output logic [9:0] append_link,

  // return from s3
  input  logic       return_here,
  input  logic       return_valid,
  input  logic [3:0] return_wq,
  input  logic [9:0] return_queue,
  input  logic       return_flag,
  output logic       return_link_valid,
  output logic [9:0] return_link,

  // second arriving from the link macros
  input  logic       pending_here,
  input  logic [3:0] pending_wq,
  input  logic [9:0] link_value,

  // flag writes
  input  logic       flag_write,
  input  logic [9:0] flag_queue,
  input  logic       flag_value,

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

  // ==========================================================================
  // State
  // ==========================================================================

  logic [9:0]        head       [NUM_WQ];
  logic [9:0]        second     [NUM_WQ];
  logic [9:0]        tail       [NUM_WQ];
  logic [1:0]        count      [NUM_WQ];
  logic [NUM_WQ-1:0] head_flag;
  logic [NUM_WQ-1:0] current;
  logic [7:0]        credit;
  logic              credit_last;
  logic [7:0]        weight     [NUM_WQ];
  logic [NUM_WQ-1:0] weight_single;
  logic [NUM_WQ-1:0] holder_range;

  logic [NUM_WQ-1:0] winner;
  logic              found;
  logic [3:0]        winner_index;

  // ==========================================================================
  // Present view
  // ==========================================================================

  logic [NUM_WQ-1:0] nonempty;
  logic [NUM_WQ-1:0] multiple;
  logic [NUM_WQ-1:0] head_hit;
  logic [NUM_WQ-1:0] head_flag_next;
  logic [1:0]        count_now  [NUM_WQ];
  logic [9:0]        second_now [NUM_WQ];
  logic [7:0]        weight_used [NUM_WQ];
  logic [NUM_WQ-1:0] held_wq;

  always_comb begin
    for (int w = 0; w < NUM_WQ; w++) begin
      logic pending_list;

      pending_list = pending_here && pending_wq == 4'(w);
      if (pending_list && link_value == tail[w]) begin
        count_now[w] = 2'd2;
      end else begin
        count_now[w] = count[w];
      end
      second_now[w] = pending_list ? link_value : second[w];

      nonempty[w] = count[w] != 2'd0;
      multiple[w] = count[w][1];
      head_hit[w] = flag_write && nonempty[w] && flag_queue == head[w];
      head_flag_next[w] = head_hit[w] ? flag_value : head_flag[w];

      weight_used[w] = weight[w] == 8'd0 ? 8'd1 : weight[w];
      held_wq[w] = holder_here && holder_select[w];
    end
  end

  // ==========================================================================
  // Pick result
  // ==========================================================================

  logic pop;

  assign pop = pick_here && found;

  always_comb begin
    winner_queue = '0;
    winner_second = '0;
    winner_flag = 1'b0;
    winner_read = 1'b0;
    for (int w = 0; w < NUM_WQ; w++) begin
      if (winner[w]) begin
        winner_queue = winner_queue | head[w];
        winner_second = winner_second | second_now[w];
        winner_flag = winner_flag | head_flag_next[w];
        winner_read = winner_read | (pop && count_now[w] == 2'd3);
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
  logic [NUM_WQ-1:0] range_next;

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

    // Round-robin positions from the next current up to the work queue
    // popped now, which is the s2 holder in the next cycle.
    range_next = '0;
    for (int q = 2; q < NUM_WQ; q++) begin
      for (int s = 2; s < NUM_WQ; s++) begin
        for (int x = 2; x < NUM_WQ; x++) begin
          if (current_next[s] && winner[x] && distance(q, s) < distance(x, s)) range_next[q] = 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // List update
  // ==========================================================================

  logic [9:0]        head_next   [NUM_WQ];
  logic [9:0]        second_next [NUM_WQ];
  logic [9:0]        tail_next   [NUM_WQ];
  logic [1:0]        count_next  [NUM_WQ];
  logic [NUM_WQ-1:0] head_flag_update;
  logic [NUM_WQ-1:0] remaining;

  always_comb begin
    append_link_valid = 1'b0;
    append_link = '0;
    return_link_valid = 1'b0;
    return_link = '0;

    for (int w = 0; w < NUM_WQ; w++) begin
      logic       popped;
      logic       third_unread;
      logic       joins_append;
      logic       joins_return;
      logic [9:0] base_head;
      logic [1:0] base_count;
      logic [1:0] arrivals;
      logic [2:0] total;
      logic [9:0] first_arrival;
      logic [9:0] last_arrival;
      logic       first_flag;
      logic       keeps_entry;

      popped = pop && winner[w];
      third_unread = popped && count_now[w] == 2'd3;
      joins_append = append_here && append_valid && append_wq == 4'(w);
      joins_return = return_here && return_valid && return_wq == 4'(w);

      // remove head
      if (popped) begin
        base_head = second_now[w];
        base_count = count_now[w] - 2'd1;
      end else begin
        base_head = head[w];
        base_count = count_now[w];
      end

      // commit append first, then return
      arrivals = {1'b0, joins_append} + {1'b0, joins_return};
      first_arrival = joins_append ? append_queue : return_queue;
      last_arrival = joins_return ? return_queue : append_queue;
      first_flag = joins_append ? append_flag : return_flag;

      // Taken from the registered count, because a list whose second is
      // still arriving from the link macros keeps at least one entry.
      keeps_entry = popped ? multiple[w] : nonempty[w];
      remaining[w] = keeps_entry;

      if (joins_append && keeps_entry) begin
        append_link_valid = 1'b1;
        append_link = tail[w];
      end
      if (joins_return && (joins_append || keeps_entry)) begin
        return_link_valid = 1'b1;
        return_link = joins_append ? append_queue : tail[w];
      end

      // next list
      head_next[w] = base_count == 2'd0 ? first_arrival : base_head;
      case (base_count)
        2'd0:    second_next[w] = return_queue;
        2'd1:    second_next[w] = first_arrival;
        default: second_next[w] = second_now[w];
      endcase
      tail_next[w] = arrivals != 2'd0 ? last_arrival : tail[w];

      // A popped list of three or more reads its new second from the link
      // macros and keeps count 3 until the word arrives next cycle.
      total = {1'b0, base_count} + {1'b0, arrivals};
      if (third_unread || total > 3'd3) begin
        count_next[w] = 2'd3;
      end else begin
        count_next[w] = total[1:0];
      end

      if (popped && base_count != 2'd0) begin
        head_flag_update[w] = second_flag;
      end else if (base_count == 2'd0 && arrivals != 2'd0) begin
        head_flag_update[w] = first_flag;
      end else begin
        head_flag_update[w] = head_flag_next[w];
      end
    end
  end

  // ==========================================================================
  // Gated state
  // ==========================================================================

  logic channel_event;
  logic gated_clk;

  assign channel_event = pop || (append_here && append_valid) || (return_here && return_valid) || pending_here || weight_write || |head_hit || !rst_n;

  kauri_qm_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (channel_event),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      for (int w = 0; w < NUM_WQ; w++) begin
        head[w] <= '0;
        second[w] <= '0;
        tail[w] <= '0;
        count[w] <= '0;
        weight[w] <= w < 2 ? 8'd0 : 8'd1;
      end
      head_flag <= '0;
      current <= NUM_WQ'(4);
      credit <= 8'd1;
      credit_last <= 1'b1;
      weight_single <= '1;
      holder_range <= '0;
    end else begin
      for (int w = 0; w < NUM_WQ; w++) begin
        head[w] <= head_next[w];
        second[w] <= second_next[w];
        tail[w] <= tail_next[w];
        count[w] <= count_next[w];
        if (w >= 2 && weight_write && weight_wq == 4'(w)) begin
          weight[w] <= weight_value;
          weight_single[w] <= weight_value[7:1] == 7'd0;
        end
      end
      head_flag <= head_flag_update;
      current <= current_next;
      credit <= credit_next;
      credit_last <= credit_next[7:1] == 7'd0;
      holder_range <= range_next;
    end
  end

  // ==========================================================================
  // Next choice
  // ==========================================================================

  // The choice for the next cycle is registered, so the pick in s1 is only a
  // channel select. Holders count with their flag after this cycle's write.
  // The append and the return are late in the cycle, so they are compared
  // with a choice made without them and enter only in the last steps.
  logic [NUM_WQ-1:0] held_next;
  logic [NUM_WQ-1:0] early_active;
  logic [NUM_WQ-1:0] early_blocked;
  logic [NUM_WQ-1:0] early_winner;
  logic [NUM_WQ-1:0] append_position;
  logic [NUM_WQ-1:0] return_position;
  logic              append_first;
  logic              return_first;
  logic              append_ahead;
  logic              append_wins;
  logic              return_wins;
  logic [NUM_WQ-1:0] winner_next;
  logic              found_next;
  logic [3:0]        index_next;

  always_comb begin
    held_next = '0;
    if (pop && winner_flag) held_next = held_next | winner;
    if (holder_flag_next) held_next = held_next | held_wq;

    for (int w = 0; w < NUM_WQ; w++) begin
      append_position[w] = append_here && append_wq == 4'(w);
      return_position[w] = return_here && return_wq == 4'(w);
    end

    early_active = remaining | held_next;
    early_blocked = blocked(early_active, current_next);
    early_winner = early_active & ~early_blocked;
    append_first = |(append_position & ~early_blocked);
    return_first = |(return_position & ~early_blocked);
    append_ahead = !(|(return_position & ~blocked(append_position, current_next)));

    // final choice
    append_wins = append_valid && append_first && (!return_valid || !return_first || append_ahead);
    return_wins = return_valid && return_first && !append_wins;
    if (append_wins) begin
      winner_next = append_position;
    end else if (return_wins) begin
      winner_next = return_position;
    end else begin
      winner_next = early_winner;
    end
    found_next = append_wins || return_wins || |(early_winner & remaining);

    index_next = '0;
    for (int w = 0; w < NUM_WQ; w++) begin
      if (winner_next[w]) index_next = index_next | 4'(w);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      winner <= '0;
      found <= 1'b0;
      winner_index <= '0;
    end else begin
      winner <= winner_next;
      found <= found_next;
      winner_index <= index_next;
    end
  end

  // ==========================================================================
  // Eligibility
  // ==========================================================================

  // A dequeue granted now picks next cycle. Its pick must not find a work
  // queue that is active only through holders. Appends and returns landing
  // this cycle are left out, which can only delay a grant. A flag write that
  // may raise a holder flag withholds the grant for one cycle.
  logic              holder_threat;
  logic              rising;
  logic              idle_eligible;
  logic              winner_strict;
  logic              winner_multiple;
  logic              popped_flag;
  logic              popped_rising;
  logic              holder_same;
  logic              exhausting;
  logic              other_round;
  logic              wait_popped;
  logic              holder_other;
  logic              first_nonempty;
  logic              second_nonempty;
  logic              before_holder;
  logic              wait_holder;
  logic              pop_eligible;

  always_comb begin
    holder_threat = holder_flag && |(held_wq & ~nonempty);
    rising = holder_rising && holder_here;
    idle_eligible = !rising && (found || !holder_threat);

    winner_strict = winner[0] || winner[1];
    winner_multiple = |(winner & multiple);
    popped_flag = |(winner & head_flag);
    popped_rising = |(winner & head_hit & ~head_flag);
    holder_same = |(winner & held_wq);
    exhausting = !winner_strict && last_credit;
    other_round = |(nonempty & ~winner & ROUND_MASK);
    wait_popped = !winner_multiple && (popped_flag || (holder_flag && holder_same))
                  && (winner_strict || !exhausting || !other_round);

    holder_other = holder_threat && !holder_same;
    first_nonempty = winner[0] ? multiple[0] : nonempty[0];
    second_nonempty = winner[1] ? multiple[1] : nonempty[1];
    if (held_wq[0]) begin
      before_holder = 1'b0;
    end else if (held_wq[1]) begin
      before_holder = first_nonempty;
    end else begin
      before_holder = first_nonempty || second_nonempty || |(nonempty & holder_range & ~winner)
                      || (!winner_strict && !exhausting && winner_multiple);
    end
    wait_holder = holder_other && !before_holder;

    pop_eligible = !rising && !popped_rising && !wait_popped && !wait_holder;
  end

  assign eligible = pop ? pop_eligible : idle_eligible;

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
