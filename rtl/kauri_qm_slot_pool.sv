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
  localparam int NODE_BITS    = 10;
  localparam int SUM_BITS     = 7;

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
  logic                  spill_now;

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
  assign refill_supply = (refill_armed || refill_busy) ? SUM_BITS'(NODE_SLOTS) : '0;
  assign spill_supply  = spill_now ? SUM_BITS'(NODE_SLOTS) : '0;
  assign supply        = SUM_BITS'(count) + SUM_BITS'(counter_left) + refill_supply;

  // slots owed to commands up to the next grant
  assign owed = SUM_BITS'(reserved) + SUM_BITS'(slot_reserve) + SUM_BITS'(slot_ready && store_ready) + SUM_BITS'(1);

  assign nothing_left = counter_done && !list_valid && !refill_armed && !refill_busy && !spill_now;

  // Readiness is registered twice, for a cycle with and without a
  // slot-taking grant, and slot_reserve selects it in the next cycle. A
  // single flag would have to assume the grant and turn off after every
  // idle cycle at the last free slot.
  logic [SUM_BITS-1:0] owed_before;
  logic                ready_idle_next;
  logic                ready_taken_next;
  logic                ready_idle;
  logic                ready_taken;

  assign owed_before      = SUM_BITS'(reserved) + SUM_BITS'(slot_reserve) + SUM_BITS'(1);
  assign ready_idle_next  = (supply >= owed_before + spill_supply) || nothing_left;
  assign ready_taken_next = (supply >= owed_before + spill_supply + SUM_BITS'(1)) || nothing_left;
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

  // Refill and spill never overlap, because both move the list head.
  logic list_idle;
  logic refill_wanted;
  logic refill_fits;
  logic refill_next;
  logic spill_next;
  logic [SUM_BITS-1:0] release_soon;

  assign list_idle     = !refill_armed && !refill_busy && !spill_now && !spill_pending;
  assign refill_wanted = supply <= owed + SUM_BITS'(REFILL_LEVEL);
  assign refill_fits   = SUM_BITS'(count) + SUM_BITS'(NODE_SLOTS) + release_bound <= pool_limit;
  assign refill_next   = list_idle && list_valid && refill_wanted && refill_fits;

  assign release_soon = SUM_BITS'(count) + SUM_BITS'(release_now) + SUM_BITS'(release_next);
  assign spill_next   = list_idle
                     && (release_soon >= SUM_BITS'(SPILL_LEVEL))
                     && (SUM_BITS'(count) >= owed + SUM_BITS'(NODE_SLOTS));

  // An armed refill waits for a cycle without a dequeue read.
  assign refill_issue = refill_armed && !read_busy;
  assign refill_slot  = list_head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_idle   <= 1'b0;
      ready_taken  <= 1'b0;
      refill_armed <= 1'b0;
      spill_now    <= 1'b0;
    end else begin
      ready_idle   <= ready_idle_next;
      ready_taken  <= ready_taken_next;
      refill_armed <= refill_next || (refill_armed && read_busy);
      spill_now    <= spill_next;
    end
  end

  // ==========================================================================
  // Spill register
  // ==========================================================================

  // The node is taken from the newest end of the pool and held here until
  // the write buffer takes it, to keep the pool index off the merge compare.
  logic [SLOT_BITS-1:0] spill_member [NODE_SLOTS];

  always_comb begin
    for (int k = 0; k < NODE_SLOTS; k++) begin
      spill_member[k] = pool_slot[put_index - INDEX_BITS'(k + 1)];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spill_pending <= 1'b0;
    end else if (spill_now) begin
      spill_pending <= 1'b1;
    end else if (spill_accept) begin
      spill_pending <= 1'b0;
    end
  end

  // Spill slot and word take no reset, because they are used only while
  // spill_pending is set.
  always_ff @(posedge clk) begin
    if (spill_now) begin
      spill_slot <= spill_member[0];
      spill_word <= {(WORD_BITS - NODE_SLOTS*SLOT_BITS)'(0), spill_member[4], spill_member[3], spill_member[2], spill_member[1], list_head};
    end
  end

  // ==========================================================================
  // Pool
  // ==========================================================================

  logic [SLOT_BITS-1:0]  land_member [NODE_SLOTS];
  logic                  pool_alloc;
  logic [INDEX_BITS-1:0] put_base;
  logic [INDEX_BITS-1:0] release_index;
  logic [INDEX_BITS-1:0] land_offset [POOL_SLOTS];

  always_comb begin
    land_member[0] = refill_node;
    for (int k = 1; k < NODE_SLOTS; k++) begin
      land_member[k] = refill_word[k*SLOT_BITS +: SLOT_BITS];
    end
  end

  assign pool_alloc     = slot_alloc && counter_done;
  assign put_base       = spill_now ? put_index - INDEX_BITS'(NODE_SLOTS) : put_index;
  assign release_index  = refill_land ? put_index + INDEX_BITS'(NODE_SLOTS) : put_base;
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
      if (refill_land && (land_offset[i] < INDEX_BITS'(NODE_SLOTS))) begin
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
      put_index  <= put_base + (refill_land ? INDEX_BITS'(NODE_SLOTS) : '0) + INDEX_BITS'(slot_release);
      count      <= count
                  + COUNT_BITS'(slot_release)
                  + (refill_land ? COUNT_BITS'(NODE_SLOTS) : '0)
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
      if (spill_now) begin
        list_head <= spill_member[0];
      end else if (refill_land) begin
        list_head <= refill_word[SLOT_BITS-1:0];
      end

      list_nodes <= list_nodes + NODE_BITS'(spill_now) - NODE_BITS'(refill_issue);

      if (refill_issue) begin
        refill_busy <= 1'b1;
        refill_node <= list_head;
      end else if (refill_land) begin
        refill_busy <= 1'b0;
      end
    end
  end

endmodule
