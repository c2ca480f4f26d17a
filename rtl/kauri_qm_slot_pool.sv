// ============================================================================
// kauri_qm_slot_pool.sv : free descriptor slots and in-store free list
// ============================================================================

module kauri_qm_slot_pool
  import kauri_qm_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  output logic                 slot_available,
  output logic [SLOT_BITS-1:0] slot_next,
  input  logic                 slot_alloc,
  input  logic                 slot_release,
  input  logic [SLOT_BITS-1:0] release_slot,
  input  logic                 slot_reserve,
  input  logic                 slot_unreserve,
  output logic                 slot_ready,
  input  logic                 store_ready,
  output logic                 pool_room_next,

  input  logic                 read_busy,
  input  logic [3:0]           read_bank,
  input  logic                 release_now,
  input  logic                 release_next,
  output logic                 spill_pending,
  output logic [SLOT_BITS-1:0] spill_slot,
  output logic [63:0]          spill_word,
  input  logic                 spill_accept,
  output logic                 refill_issue,
  output logic [SLOT_BITS-1:0] refill_slot,
  output logic                 list_valid,
  input  logic                 refill_land,
  input  logic [63:0]          refill_word
);

  // ==========================================================================
  // Sizes and levels
  // ==========================================================================

  localparam int WORD_BITS    = 64;
  localparam int POOL_SLOTS   = 16;
  localparam int INDEX_BITS   = 4;
  localparam int COUNT_BITS   = 5;
  localparam int NODE_SLOTS   = 5;
  localparam int NODE_ROWS    = 6;
  localparam int NODE_BITS    = 10;
  localparam int SUM_BITS     = 7;
  localparam int ROWS         = 256;
  localparam int ROW_BITS     = 8;
  localparam int MAPS         = 2;
  localparam int ROW_GROUPS   = 16;
  localparam int GROUP_ROWS   = 16;

  // Commands granted in the last six cycles and a grant in the next cycle
  // can each still release a slot. A grant in this cycle is added while
  // store_ready allows one.
  localparam int IN_FLIGHT    = 7;

  // Refill when the supply is at most two above the slots owed. Spill
  // only when releases are on their way and the pool would reach nine,
  // so that a refill in an idle pool never triggers a spill.
  localparam int REFILL_LEVEL = 2;
  localparam int SPILL_LEVEL  = 9;

  // ==========================================================================
  // State
  // ==========================================================================

  logic [SLOT_BITS:0]    counter;
  logic                  counter_done;
  logic [SLOT_BITS-1:0]  pool_slot [POOL_SLOTS];
  logic [INDEX_BITS-1:0] take_index;
  logic [INDEX_BITS-1:0] put_index;
  logic [COUNT_BITS-1:0] count;
  logic [3:0]            reserved;
  logic [SLOT_BITS-1:0]  list_head;
  logic [NODE_BITS-1:0]  list_nodes;
  logic                  refill_armed;
  logic                  refill_busy;
  logic [SLOT_BITS-1:0]  refill_node;
  logic                  map_land;
  logic                  spill_now;
  logic                  spill_held;
  logic                  drain_held;
  logic [MAPS-1:0]       map_used;
  logic [MAPS-1:0]       drain_pick;
  logic                  maps_full;
  logic                  map_refill_next;

  assign counter_done = counter[SLOT_BITS];
  assign list_valid   = list_nodes != '0;

  // ==========================================================================
  // Supply, demand and room
  // ==========================================================================

  // Every flag below is taken from registers one cycle ahead of its use.
  // A grant in this cycle shows up only as slot_reserve in the next one,
  // so refill and spill assume it whenever the arbiter could have made it.
  logic [COUNT_BITS-1:0] counter_left;
  logic [SUM_BITS-1:0]   refill_supply;
  logic [SUM_BITS-1:0]   spill_supply;
  logic [SUM_BITS-1:0]   supply;
  logic [SUM_BITS-1:0]   owed;
  logic                  nothing_left;

  always_comb begin
    if (counter_done) begin
      counter_left = '0;
    end else if (counter[SLOT_BITS-1:4] != '1) begin
      counter_left = COUNT_BITS'(16);
    end else begin
      counter_left = COUNT_BITS'(16) - COUNT_BITS'(counter[3:0]);
    end
  end

  // An armed refill counts before it reads, although a dequeue read can
  // hold it back. Every such read releases a slot at its commit two cycles
  // later, so the pool is never short by more than it would have been.
  assign refill_supply = (refill_armed || refill_busy || map_land) ? SUM_BITS'(NODE_SLOTS) : '0;
  assign spill_supply  = spill_now ? SUM_BITS'(NODE_SLOTS) : '0;
  assign supply        = SUM_BITS'(count) + SUM_BITS'(counter_left) + refill_supply;

  // slots owed to commands up to the next grant
  assign owed = SUM_BITS'(reserved) + SUM_BITS'(slot_reserve) + SUM_BITS'(slot_ready && store_ready) + SUM_BITS'(1);

  assign nothing_left = counter_done && !list_valid && !refill_armed && !refill_busy && !map_land && !spill_now && !spill_held && !drain_held && !(|map_used);

  // Readiness is registered twice, for a cycle with and without a
  // slot-taking grant, and slot_reserve selects it in the next cycle. A
  // single flag would have to assume the grant and turn off after every
  // idle cycle at the last free slot.
  logic [SUM_BITS-1:0] owed_before;
  logic                ready_idle_next;
  logic                ready_taken_next;
  logic                ready_idle;
  logic                ready_taken;

  // A drain-register node that the pool takes in this cycle lands in the
  // next, the cycle that this readiness is for, so it counts here already.
  // The supply counts it only from its landing, so that the refill decision
  // does not take a second node for it.
  logic [SUM_BITS-1:0] ready_supply;

  assign ready_supply     = supply + (map_refill_next ? SUM_BITS'(NODE_SLOTS) : '0);
  assign owed_before      = SUM_BITS'(reserved) + SUM_BITS'(slot_reserve) + SUM_BITS'(1);
  assign ready_idle_next  = (ready_supply >= owed_before + spill_supply) || nothing_left;
  assign ready_taken_next = (ready_supply >= owed_before + spill_supply + SUM_BITS'(1)) || nothing_left;
  assign slot_ready       = slot_reserve ? ready_taken : ready_idle;

  // pool overflow guard
  logic [SUM_BITS-1:0] release_bound;
  logic [SUM_BITS-1:0] pool_limit;

  assign release_bound  = SUM_BITS'(IN_FLIGHT) + SUM_BITS'(store_ready);
  assign pool_limit     = SUM_BITS'(POOL_SLOTS) + SUM_BITS'(reserved) + SUM_BITS'(slot_reserve);
  assign pool_room_next = SUM_BITS'(count) + refill_supply + release_bound <= pool_limit + spill_supply;

  // ==========================================================================
  // Refill and spill decisions
  // ==========================================================================

  // A refill never overlaps a node waiting for the write buffer, because
  // both move the list head, nor a map node landing in the pool.
  logic list_idle;
  logic refill_wanted;
  logic refill_fits;
  logic refill_next;
  logic spill_next;
  logic spill_needed;
  logic [SUM_BITS-1:0] release_soon;

  assign list_idle     = !refill_armed && !refill_busy && !map_land && !spill_now && !spill_held && !drain_held;
  assign refill_wanted = supply <= owed + SUM_BITS'(REFILL_LEVEL);
  assign refill_next   = list_idle && !(|drain_pick) && list_valid && refill_wanted && refill_fits;

  // The refill counts in the room check from the next cycle on, when this
  // cycle's release is in the count. The release is counted here as well,
  // or the room check could hold every grant in the cycle the node lands.
  assign refill_fits = SUM_BITS'(count) + SUM_BITS'(release_now) + SUM_BITS'(NODE_SLOTS) + release_bound <= pool_limit;

  // Spill only if the supply and the releases of the next two cycles stay
  // above the refill level after the spill, counted before this cycle's
  // grant. A refill that lands with the last releases of a dequeue burst
  // would otherwise be spilled again at once, and the enqueues behind it
  // would wait for its return (DR-26). In a dequeue burst the bound is
  // reached at the same count as the spill level, and it is also the room
  // check at full readiness, so a spill that the room needs is never held.
  assign release_soon = SUM_BITS'(count) + SUM_BITS'(release_now) + SUM_BITS'(release_next);
  assign spill_needed = supply + SUM_BITS'(release_now) + SUM_BITS'(release_next) > owed_before + SUM_BITS'(REFILL_LEVEL + NODE_SLOTS);
  assign spill_next   = !refill_armed && !refill_busy && !spill_now && !spill_held && spill_needed
                     && (release_soon >= SUM_BITS'(SPILL_LEVEL))
                     && (SUM_BITS'(count) >= owed + SUM_BITS'(NODE_SLOTS));

  // A node in the drain register refills the pool directly whenever the
  // pool wants one, without a write and a read of its bank (DR-26). With
  // both maps in use it is otherwise offered to the write buffer, but a
  // store refill waits for an empty drain register, so a map that drains
  // while the pool runs dry would hold every enqueue until it is empty.
  // The drain register is set only while no store refill is armed or busy,
  // because a drain waits for both and a store refill for an empty drain
  // register. Unlike a store refill it does not wait for a held spill,
  // whose slots have already left the pool and which leaves the list head
  // alone, so enqueues that arrive behind the last spill of a dequeue
  // burst get the node back at once. A refill is wanted only at a supply of
  // at most two above the slots owed and a spill needs five in the pool,
  // so the node never lands in the cycle of a spill.
  assign map_refill_next = drain_held && !spill_now && refill_wanted && refill_fits;

  // An armed refill waits for a cycle without a dequeue read.
  assign refill_issue = refill_armed && !read_busy;
  assign refill_slot  = list_head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_idle   <= 1'b0;
      ready_taken  <= 1'b0;
      refill_armed <= 1'b0;
      spill_now    <= 1'b0;
      map_land     <= 1'b0;
    end else begin
      ready_idle   <= ready_idle_next;
      ready_taken  <= ready_taken_next;
      refill_armed <= refill_next || (refill_armed && read_busy);
      spill_now    <= spill_next;
      map_land     <= map_refill_next;
    end
  end

  // ==========================================================================
  // Spill and drain registers
  // ==========================================================================

  // A spilled node is taken from the newest end of the pool and held until
  // the write buffer takes it, to keep the pool index off the merge compare.
  // A node whose five slots share a bank is parked in a bank map instead,
  // because a burst that reads that bank in every cycle would hold its word
  // in the write buffer until the burst ends. A map node waits in the drain
  // register, so that it never delays a spill. While only one map is in use
  // it waits there for the pool. Otherwise it joins the free list when the
  // write buffer takes it, with the list head of that cycle as link.
  logic [SLOT_BITS-1:0]         spill_member [NODE_SLOTS];
  logic                         spill_one_bank_next;
  logic [SLOT_BITS-1:0]         spill_host;
  logic [(NODE_SLOTS-1)*SLOT_BITS-1:0] spill_others;
  logic                         drain_now;
  logic [SLOT_BITS-1:0]         drain_slot;
  logic [(NODE_SLOTS-1)*SLOT_BITS-1:0] drain_others;
  logic [SLOT_BITS-1:0]         drain_host;
  logic [(NODE_SLOTS-1)*SLOT_BITS-1:0] drain_rest;
  logic                         park_now;
  logic                         spill_offer;

  always_comb begin
    for (int k = 0; k < NODE_SLOTS; k++) begin
      spill_member[k] = pool_slot[put_index - INDEX_BITS'(k + 1)];
    end
  end

  always_comb begin
    spill_one_bank_next = 1'b1;
    for (int k = 1; k < NODE_SLOTS; k++) begin
      if (spill_member[k][3:0] != spill_member[0][3:0]) begin
        spill_one_bank_next = 1'b0;
      end
    end
  end

  // Offer to the write buffer, spill first. A map node goes to the store
  // only while both maps are in use, so that one of them empties for a
  // burst on another bank (DR-21), and only in a cycle in which it does
  // not refill the pool. With one map in use its nodes stay in flops and
  // wait for the pool (DR-26).
  assign maps_full     = &map_used;
  assign spill_offer   = spill_held && !park_now;
  assign spill_pending = spill_offer || (drain_held && maps_full && !map_refill_next);
  assign spill_slot    = spill_offer ? spill_host : drain_host;
  assign spill_word    = {(WORD_BITS - NODE_SLOTS*SLOT_BITS)'(0), spill_offer ? spill_others : drain_rest, list_head};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spill_held <= 1'b0;
      drain_held <= 1'b0;
    end else begin
      if (spill_now) begin
        spill_held <= 1'b1;
      end else if (park_now || (spill_accept && spill_offer)) begin
        spill_held <= 1'b0;
      end
      if (drain_now) begin
        drain_held <= 1'b1;
      end else if ((spill_accept && !spill_offer) || map_refill_next) begin
        drain_held <= 1'b0;
      end
    end
  end

  // Held nodes take no reset, because they are used only while their
  // held flag is set.
  always_ff @(posedge clk) begin
    if (spill_now) begin
      spill_host     <= spill_member[0];
      spill_others   <= {spill_member[4], spill_member[3], spill_member[2], spill_member[1]};
    end
    if (drain_now) begin
      drain_host <= drain_slot;
      drain_rest <= drain_others;
    end
  end

  // ==========================================================================
  // Bank maps
  // ==========================================================================

  // Each map holds the rows of parked free slots of one bank, set five at a
  // time, so the slots in a map and its node register are always a whole
  // number of nodes. The lowest and highest set rows move to the node
  // register in every cycle, and its first five rows leave as a node for
  // the drain register in a cycle in which its bank is not read. The sixth
  // row lets the register take two rows in every cycle around a drain, so
  // that a map empties at two rows per cycle and not at five every three
  // cycles. Two maps at that rate let a third one-bank burst park within
  // the cycles that the pool and the write buffer absorb.
  logic [ROWS-1:0]     map_rows [MAPS];
  logic [3:0]          map_bank [MAPS];
  logic [2:0]          node_fill [MAPS];
  logic [ROW_BITS-1:0] node_row [MAPS][NODE_ROWS];
  logic [MAPS-1:0]     map_match;
  logic [MAPS-1:0]     park_pick;
  logic [MAPS-1:0]     drain_ready;
  logic [ROWS-1:0]     park_rows;

  // rows of the held node, decoded by row group and row within the group
  logic [SLOT_BITS-1:0] park_slot [NODE_SLOTS];
  logic [ROW_GROUPS-1:0]    park_group [NODE_SLOTS];
  logic [GROUP_ROWS-1:0] park_bit [NODE_SLOTS];

  always_comb begin
    park_slot[0] = spill_host;
    for (int k = 1; k < NODE_SLOTS; k++) begin
      park_slot[k] = spill_others[(k-1)*SLOT_BITS +: SLOT_BITS];
    end
    for (int k = 0; k < NODE_SLOTS; k++) begin
      park_group[k] = ROW_GROUPS'(1) << park_slot[k][SLOT_BITS-1:8];
      park_bit[k]   = GROUP_ROWS'(1) << park_slot[k][7:4];
    end
    for (int g = 0; g < ROW_GROUPS; g++) begin
      for (int b = 0; b < GROUP_ROWS; b++) begin
        park_rows[g*GROUP_ROWS + b] = 1'b0;
        for (int k = 0; k < NODE_SLOTS; k++) begin
          park_rows[g*GROUP_ROWS + b] = park_rows[g*GROUP_ROWS + b] | (park_group[k][g] & park_bit[k][b]);
        end
      end
    end
  end

  // Map choice, made when the node is spilled: the map that holds its bank,
  // else a free one. No other node can be parked before this one, so the
  // choice still holds in the next cycle, and the offer to the write buffer
  // then comes from registers.
  logic [MAPS-1:0] park_pick_next;

  always_comb begin
    for (int m = 0; m < MAPS; m++) begin
      map_match[m] = map_used[m] && (map_bank[m] == spill_member[0][3:0]);
    end
    park_pick_next = '0;
    if (|map_match) begin
      park_pick_next = map_match;
    end else if (!map_used[0]) begin
      park_pick_next[0] = 1'b1;
    end else if (!map_used[1]) begin
      park_pick_next[1] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      park_pick <= '0;
    end else if (spill_now) begin
      park_pick <= spill_one_bank_next ? park_pick_next : '0;
    end
  end

  assign park_now = rst_n && spill_held && (|park_pick);

  // The map with fewer rows drains first, so that one map is free as soon
  // as possible for a burst on a third bank.
  logic [ROW_BITS:0] map_count [MAPS];
  logic              second_first;

  assign second_first = map_count[1] < map_count[0];

  always_comb begin
    for (int m = 0; m < MAPS; m++) begin
      drain_ready[m] = (node_fill[m] >= 3'(NODE_SLOTS)) && !(read_busy && (read_bank == map_bank[m]));
    end
    drain_pick = '0;
    if (drain_ready[second_first]) begin
      drain_pick[second_first] = 1'b1;
    end else if (drain_ready[!second_first]) begin
      drain_pick[!second_first] = 1'b1;
    end
  end

  always_comb begin
    drain_slot   = '0;
    drain_others = '0;
    for (int m = 0; m < MAPS; m++) begin
      if (drain_pick[m]) begin
        drain_slot   = {node_row[m][0], map_bank[m]};
        drain_others = {node_row[m][4], map_bank[m],
                        node_row[m][3], map_bank[m],
                        node_row[m][2], map_bank[m],
                        node_row[m][1], map_bank[m]};
      end
    end
  end

  // A ready map node goes ahead of a refill, which keeps the pool sums off
  // the path into the maps. The refill waits a cycle or two.
  assign drain_now = !drain_held && !refill_armed && !refill_busy && (|drain_pick);

  // Per map: lowest and highest set rows, found by row group and then by
  // row within the group, moved to the node register
  for (genvar m = 0; m < MAPS; m++) begin : map
    logic [ROW_GROUPS-1:0] group_used;
    logic [3:0]            low_group;
    logic [3:0]            high_group;
    logic [GROUP_ROWS-1:0] low_word;
    logic [GROUP_ROWS-1:0] high_word;
    logic [3:0]            low_bit;
    logic [3:0]            high_bit;
    logic [ROW_BITS-1:0]   lowest_row;
    logic [ROW_BITS-1:0]   highest_row;
    logic                  take_one;
    logic                  take_two;
    logic [ROW_GROUPS-1:0]     low_group_hot;
    logic [ROW_GROUPS-1:0]     high_group_hot;
    logic [GROUP_ROWS-1:0] low_bit_hot;
    logic [GROUP_ROWS-1:0] high_bit_hot;
    logic [ROWS-1:0]       taken;
    logic                  drained;
    logic [2:0]            fill;
    logic [2:0]            fill_next;

    always_comb begin
      for (int g = 0; g < ROW_GROUPS; g++) begin
        group_used[g] = |map_rows[m][g*GROUP_ROWS +: GROUP_ROWS];
      end
    end

    // priority encoders
    always_comb begin
      low_group  = '0;
      high_group = '0;
      for (int g = ROW_GROUPS - 1; g >= 0; g--) begin
        if (group_used[g]) begin
          low_group = 4'(g);
        end
      end
      for (int g = 0; g < ROW_GROUPS; g++) begin
        if (group_used[g]) begin
          high_group = 4'(g);
        end
      end
    end

    assign low_word  = map_rows[m][low_group*GROUP_ROWS +: GROUP_ROWS];
    assign high_word = map_rows[m][high_group*GROUP_ROWS +: GROUP_ROWS];

    always_comb begin
      low_bit  = '0;
      high_bit = '0;
      for (int b = GROUP_ROWS - 1; b >= 0; b--) begin
        if (low_word[b]) begin
          low_bit = 4'(b);
        end
      end
      for (int b = 0; b < GROUP_ROWS; b++) begin
        if (high_word[b]) begin
          high_bit = 4'(b);
        end
      end
    end

    assign lowest_row  = {low_group, low_bit};
    assign highest_row = {high_group, high_bit};

    // A node that moves to the drain register leaves at most one row, so
    // the register takes this cycle's rows whatever its fill. The take
    // flags use drained in their last gate, because it ends on the row path.
    assign drained  = drain_now && drain_pick[m];
    assign fill     = drained ? node_fill[m] - 3'(NODE_SLOTS) : node_fill[m];
    assign take_one = (drained || (node_fill[m] < 3'(NODE_ROWS))) && (|group_used);
    assign take_two = (drained || (node_fill[m] < 3'(NODE_ROWS - 1))) && (lowest_row != highest_row);

    // A reset takes every row, so that the rows need no reset gate each.
    assign low_group_hot  = !rst_n ? '1 : take_one ? ROW_GROUPS'(1) << low_group : '0;
    assign high_group_hot = take_two ? ROW_GROUPS'(1) << high_group : '0;
    assign low_bit_hot    = !rst_n ? '1 : GROUP_ROWS'(1) << low_bit;
    assign high_bit_hot   = GROUP_ROWS'(1) << high_bit;

    always_comb begin
      for (int g = 0; g < ROW_GROUPS; g++) begin
        for (int b = 0; b < GROUP_ROWS; b++) begin
          taken[g*GROUP_ROWS + b] = (low_group_hot[g] & low_bit_hot[b]) | (high_group_hot[g] & high_bit_hot[b]);
        end
      end
    end

    always_ff @(posedge clk) begin
      map_rows[m] <= (map_rows[m] & ~taken) | ((park_now && park_pick[m]) ? park_rows : '0);
    end

    assign fill_next = fill + 3'(take_one) + 3'(take_two);

    // The use flag is taken from the rows before this cycle's moves, so it
    // can stay set a cycle after the map empties, to keep the 256-bit
    // reduction off the write-buffer path.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        node_fill[m] <= '0;
        map_used[m]  <= 1'b0;
        map_count[m] <= '0;
      end else begin
        node_fill[m] <= fill_next;
        map_used[m]  <= (|map_rows[m]) || (park_now && park_pick[m]) || (fill_next != '0);
        map_count[m] <= map_count[m]
                      + ((park_now && park_pick[m]) ? (ROW_BITS+1)'(NODE_SLOTS) : '0)
                      - (ROW_BITS+1)'(take_one)
                      - (ROW_BITS+1)'(take_two);
      end
    end

    // Bank and node rows take no reset, because they are used only while
    // the map holds rows or its node register is filled. A sixth row left
    // behind by a drain moves to the first.
    always_ff @(posedge clk) begin
      if (park_now && park_pick[m] && !map_used[m]) begin
        map_bank[m] <= spill_host[3:0];
      end
      for (int k = 0; k < NODE_ROWS; k++) begin
        if (drained && (k == 0) && (node_fill[m] == 3'(NODE_ROWS))) begin
          node_row[m][k] <= node_row[m][NODE_ROWS-1];
        end else if (take_one && (fill == 3'(k))) begin
          node_row[m][k] <= lowest_row;
        end else if (take_two && (fill == 3'(k - 1))) begin
          node_row[m][k] <= highest_row;
        end
      end
    end
  end

  // ==========================================================================
  // Pool
  // ==========================================================================

  logic [SLOT_BITS-1:0]  land_member [NODE_SLOTS];
  logic                  land;
  logic                  pool_alloc;
  logic [INDEX_BITS-1:0] put_base;
  logic [INDEX_BITS-1:0] release_index;
  logic [INDEX_BITS-1:0] land_offset [POOL_SLOTS];

  // A node lands from the store read or, one cycle after its refill
  // decision, from the drain register, which takes no new node before.
  assign land = refill_land || map_land;

  always_comb begin
    land_member[0] = map_land ? drain_host : refill_node;
    for (int k = 1; k < NODE_SLOTS; k++) begin
      land_member[k] = map_land ? drain_rest[(k-1)*SLOT_BITS +: SLOT_BITS] : refill_word[k*SLOT_BITS +: SLOT_BITS];
    end
  end

  assign pool_alloc     = slot_alloc && counter_done;
  assign put_base       = spill_now ? put_index - INDEX_BITS'(NODE_SLOTS) : put_index;
  assign release_index  = land ? put_index + INDEX_BITS'(NODE_SLOTS) : put_base;
  assign slot_available = !counter_done || (count != '0);
  assign slot_next      = counter_done ? pool_slot[take_index] : counter[SLOT_BITS-1:0];

  always_comb begin
    for (int i = 0; i < POOL_SLOTS; i++) begin
      land_offset[i] = INDEX_BITS'(i) - put_index;
    end
  end

  // Pool entries take no reset, because an entry is used only while the
  // count says that it holds a slot.
  always_ff @(posedge clk) begin
    for (int i = 0; i < POOL_SLOTS; i++) begin
      if (land && (land_offset[i] < INDEX_BITS'(NODE_SLOTS))) begin
        pool_slot[i] <= land_member[land_offset[i][2:0]];
      end else if (slot_release && (release_index == INDEX_BITS'(i))) begin
        pool_slot[i] <= release_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_index <= '0;
      put_index  <= '0;
      count      <= '0;
    end else begin
      take_index <= take_index + INDEX_BITS'(pool_alloc);
      put_index  <= put_base + (land ? INDEX_BITS'(NODE_SLOTS) : '0) + INDEX_BITS'(slot_release);
      count      <= count
                  + COUNT_BITS'(slot_release)
                  + (land ? COUNT_BITS'(NODE_SLOTS) : '0)
                  - COUNT_BITS'(pool_alloc)
                  - (spill_now ? COUNT_BITS'(NODE_SLOTS) : '0);
    end
  end

  // ==========================================================================
  // Never-used counter and reservations
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counter  <= '0;
      reserved <= '0;
    end else begin
      counter  <= counter + (SLOT_BITS+1)'(slot_alloc && !counter_done);
      reserved <= reserved + 4'(slot_reserve) - 4'(slot_unreserve);
    end
  end

  // ==========================================================================
  // Free list in the store
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      list_head   <= '0;
      list_nodes  <= '0;
      refill_busy <= 1'b0;
      refill_node <= '0;
    end else begin
      if (spill_accept) begin
        list_head <= spill_slot;
      end else if (refill_land) begin
        list_head <= refill_word[SLOT_BITS-1:0];
      end

      list_nodes <= list_nodes + NODE_BITS'(spill_accept) - NODE_BITS'(refill_issue);

      if (refill_issue) begin
        refill_busy <= 1'b1;
        refill_node <= list_head;
      end else if (refill_land) begin
        refill_busy <= 1'b0;
      end
    end
  end

endmodule
