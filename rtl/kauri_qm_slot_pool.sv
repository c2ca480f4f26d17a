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
  output logic                 pool_room,

  input  logic                 read_busy,
  input  logic                 write_busy,
  input  logic                 spill_room,
  output logic                 spill_valid,
  output logic [SLOT_BITS-1:0] spill_slot,
  output logic [63:0]          spill_word,
  output logic                 refill_issue,
  output logic [SLOT_BITS-1:0] refill_slot,
  output logic                 refill_next,
  input  logic                 refill_land,
  input  logic [63:0]          refill_word
);

  // ==========================================================================
  // Sizes and levels
  // ==========================================================================

  localparam int WORD_BITS     = 64;
  localparam int POOL_SLOTS    = 16;
  localparam int INDEX_BITS    = 4;
  localparam int COUNT_BITS    = 5;
  localparam int NODE_SLOTS    = 5;
  localparam int NODE_BITS     = 10;
  localparam int SUM_BITS      = 7;

  // A grant decided now commits six cycles later, so up to seven commits
  // (six granted before it and its own) can release a slot before it.
  localparam int COMMIT_WINDOW = 7;

  // Spill at nine or more so that a stream of dequeues never meets the
  // overflow guard. Refill at a supply of three or less so that a refill
  // lands before back-to-back enqueues empty the pool.
  localparam int SPILL_LEVEL   = 9;
  localparam int REFILL_LEVEL  = 3;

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
  logic                  refill_busy;
  logic [SLOT_BITS-1:0]  refill_node;

  assign counter_done = counter[SLOT_BITS];

  // ==========================================================================
  // Supply and room
  // ==========================================================================

  // Slots that reach the pool before a command granted now commits: the
  // pool, a refill in flight and the never-used counter (capped at 16).
  logic [COUNT_BITS-1:0] counter_left;
  logic [SUM_BITS-1:0]   supply;
  logic [SUM_BITS-1:0]   demand;
  logic                  list_empty;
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

  assign supply       = SUM_BITS'(count) + SUM_BITS'(counter_left) + (refill_busy ? SUM_BITS'(NODE_SLOTS) : '0);
  assign demand       = SUM_BITS'(reserved);
  assign list_empty   = list_nodes == '0;
  assign nothing_left = counter_done && list_empty && !refill_busy;

  assign slot_ready = (supply >= demand + SUM_BITS'(1)) || nothing_left;

  // pool overflow guard
  assign pool_room = SUM_BITS'(count) + (refill_busy ? SUM_BITS'(NODE_SLOTS) : '0) + SUM_BITS'(COMMIT_WINDOW)
                     <= SUM_BITS'(POOL_SLOTS) + demand;

  // ==========================================================================
  // Refill and spill decisions
  // ==========================================================================

  // A refill reads the store only in a cycle without a dequeue read, so it
  // never delays one. Its decision is registered one cycle ahead to keep the
  // supply arithmetic off the bank port. The room check therefore allows
  // for one more release and one fewer reservation, and a refill is armed
  // only from a state in which none is in flight.
  logic refill_wanted;
  logic refill_fits;
  logic refill_armed;

  assign refill_wanted = supply <= demand + SUM_BITS'(REFILL_LEVEL);
  assign refill_fits   = SUM_BITS'(count) + SUM_BITS'(1 + NODE_SLOTS + COMMIT_WINDOW + 1)
                         <= SUM_BITS'(POOL_SLOTS) + demand;
  assign refill_issue  = refill_armed && !read_busy;
  assign refill_slot   = list_head;

  // A refill armed now reads the list head in the next cycle, so the write
  // buffer can keep that bank out of its drain candidates.
  assign refill_next = !refill_busy && !refill_issue && !list_empty && refill_wanted && refill_fits;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refill_armed <= 1'b0;
    end else begin
      refill_armed <= refill_next;
    end
  end

  // A spill leaves one slot for every reservation and one for a grant now.
  // It needs the list head, so it waits while a refill is in flight.
  assign spill_valid = (count >= COUNT_BITS'(SPILL_LEVEL))
                    && (SUM_BITS'(count) >= demand + SUM_BITS'(NODE_SLOTS + 1))
                    && !write_busy
                    && spill_room
                    && !refill_busy;

  // ==========================================================================
  // Node words
  // ==========================================================================

  // spill from the newest end
  logic [SLOT_BITS-1:0] spill_member [NODE_SLOTS];

  always_comb begin
    for (int k = 0; k < NODE_SLOTS; k++) begin
      spill_member[k] = pool_slot[put_index - INDEX_BITS'(k + 1)];
    end
  end

  assign spill_slot = spill_member[0];
  assign spill_word = {(WORD_BITS - NODE_SLOTS*SLOT_BITS)'(0), spill_member[4], spill_member[3], spill_member[2], spill_member[1], list_head};

  // refill members
  logic [SLOT_BITS-1:0] land_member [NODE_SLOTS];

  always_comb begin
    land_member[0] = refill_node;
    for (int k = 1; k < NODE_SLOTS; k++) begin
      land_member[k] = refill_word[k*SLOT_BITS +: SLOT_BITS];
    end
  end

  // ==========================================================================
  // Pool
  // ==========================================================================

  logic                  pool_alloc;
  logic [INDEX_BITS-1:0] put_base;
  logic [INDEX_BITS-1:0] release_index;
  logic [INDEX_BITS-1:0] land_offset [POOL_SLOTS];

  assign pool_alloc     = slot_alloc && counter_done;
  assign put_base       = spill_valid ? put_index - INDEX_BITS'(NODE_SLOTS) : put_index;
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
                  - (spill_valid ? COUNT_BITS'(NODE_SLOTS) : '0);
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
      if (spill_valid) begin
        list_head <= spill_slot;
      end else if (refill_land) begin
        list_head <= refill_word[SLOT_BITS-1:0];
      end

      list_nodes <= list_nodes + NODE_BITS'(spill_valid) - NODE_BITS'(refill_issue);

      if (refill_issue) begin
        refill_busy <= 1'b1;
        refill_node <= list_head;
      end else if (refill_land) begin
        refill_busy <= 1'b0;
      end
    end
  end

endmodule
