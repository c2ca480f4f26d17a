// ============================================================================
// kauri_qm_store_write_buffer.sv : store word writes waiting for a bank
// ============================================================================

module kauri_qm_store_write_buffer
  import kauri_qm_pkg::*;
#(
  parameter int ENTRIES = 14
)
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 arrive_valid,
  input  logic [SLOT_BITS-1:0] arrive_slot,
  input  logic [63:0]          arrive_word,

  input  logic [SLOT_BITS-1:0] compare_slot,
  output logic                 forward_hit_next,
  output logic [63:0]          forward_word,

  input  logic                 blocked_valid,
  input  logic [3:0]           blocked_bank,
  input  logic                 avoid_valid,
  input  logic [3:0]           avoid_bank,
  output logic                 drain_valid,
  output logic [3:0]           drain_bank,
  output logic [SLOT_BITS-5:0] drain_row,
  output logic [63:0]          drain_word,

  input  logic                 write_grant,
  input  logic                 grant_possible,
  output logic                 grant_room_next,
  output logic                 spill_room
);

  // ==========================================================================
  // Sizes
  // ==========================================================================

  localparam int WORD_BITS     = 64;
  localparam int ROW_BITS      = SLOT_BITS - 4;
  localparam int COUNT_BITS    = $clog2(ENTRIES + 1);
  localparam int GRANT_HISTORY = 5;
  localparam int SUM_BITS      = COUNT_BITS + 2;

  // ==========================================================================
  // Entries
  // ==========================================================================

  logic [ENTRIES-1:0]   entry_valid;
  logic [SLOT_BITS-1:0] entry_slot [ENTRIES];
  logic [WORD_BITS-1:0] entry_word [ENTRIES];

  // merge or allocate
  logic [ENTRIES-1:0] arrive_match;
  logic               arrive_merge;
  logic [ENTRIES-1:0] free_entry;
  logic [ENTRIES-1:0] free_pick;
  logic [ENTRIES-1:0] entry_load;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      arrive_match[i] = entry_valid[i] && (entry_slot[i] == arrive_slot);
    end
  end

  assign arrive_merge = |arrive_match;
  assign free_entry   = ~entry_valid;
  assign free_pick    = free_entry & (~free_entry + 1'b1);
  assign entry_load   = {ENTRIES{arrive_valid}} & (arrive_merge ? arrive_match : free_pick);

  // ==========================================================================
  // Read forwarding
  // ==========================================================================

  // The slot of a store read is compared in s4 and only the matching entry
  // is registered, so s5 holds just the word mux. That entry keeps the slot
  // into s5, because a drain never writes the bank read in the same cycle.
  // A word arriving with the read merges into the matching entry, or else
  // takes the free entry chosen now, so it is found there in s5.
  logic [ENTRIES-1:0] compare_match;
  logic               compare_found;
  logic               arrive_hit;
  logic [ENTRIES-1:0] select_next;
  logic [ENTRIES-1:0] s5_select;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      compare_match[i] = entry_valid[i] && (entry_slot[i] == compare_slot);
    end
  end

  assign compare_found    = |compare_match;
  assign arrive_hit       = arrive_valid && (arrive_slot == compare_slot);
  assign select_next      = compare_match | (free_pick & {ENTRIES{arrive_hit && !compare_found}});
  assign forward_hit_next = compare_found || arrive_hit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s5_select <= '0;
    end else begin
      s5_select <= select_next;
    end
  end

  always_comb begin
    forward_word = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      forward_word = forward_word | (entry_word[i] & {WORD_BITS{s5_select[i]}});
    end
  end

  // ==========================================================================
  // Drain to a bank that is not read
  // ==========================================================================

  // The entry to drain is chosen a cycle ahead, so the word mux runs from
  // registers and only the write enable waits for the bank read in this
  // cycle. A candidate whose bank is read is not written in that cycle.
  logic [ENTRIES-1:0] candidate;
  logic [3:0]         candidate_bank;
  logic [ENTRIES-1:0] drain_pick;

  assign drain_valid = (|candidate) && !(blocked_valid && (candidate_bank == blocked_bank));
  assign drain_pick  = candidate & {ENTRIES{drain_valid}};
  assign drain_bank  = candidate_bank;

  always_comb begin
    drain_row  = '0;
    drain_word = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      drain_row  = drain_row | (entry_slot[i][SLOT_BITS-1:4] & {ROW_BITS{candidate[i]}});
      drain_word = drain_word | (entry_word[i] & {WORD_BITS{candidate[i]}});
    end
  end

  // ==========================================================================
  // Entry registers
  // ==========================================================================

  // An entry that drains while a newer word merges into it stays valid and
  // keeps the newer word for a later drain.
  logic [ENTRIES-1:0] entry_valid_next;

  assign entry_valid_next = entry_load | (entry_valid & ~drain_pick);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= entry_valid_next;
    end
  end

  // Slot and word registers take no reset, to save a gate on every bit.
  // Every use of them is gated by a valid bit, a select or a candidate,
  // which are reset.
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (entry_load[i]) begin
        entry_slot[i] <= arrive_slot;
        entry_word[i] <= arrive_word;
      end
    end
  end

  // Next candidate, away from the bank read now (dequeues often repeat a
  // bank) and from the bank of the free-list head, which a refill reads.
  // The free-list head matters less than a bank that is read, because a
  // word of a bank read in every cycle would otherwise be chosen again and
  // again while every other word waits. A word that arrives now waits a
  // cycle before it can be chosen, to keep the merge compare off this path.
  logic [ENTRIES-1:0] staying;
  logic [ENTRIES-1:0] unblocked;
  logic [ENTRIES-1:0] preferred;
  logic [ENTRIES-1:0] choice;
  logic [ENTRIES-1:0] candidate_next;
  logic [3:0]         candidate_bank_next;

  assign staying = entry_valid & ~drain_pick;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      unblocked[i] = staying[i] && !(blocked_valid && (entry_slot[i][3:0] == blocked_bank));
      preferred[i] = unblocked[i] && !(avoid_valid && (entry_slot[i][3:0] == avoid_bank));
    end
  end

  assign choice         = (|preferred) ? preferred : (|unblocked) ? unblocked : staying;
  assign candidate_next = choice & (~choice + 1'b1);

  always_comb begin
    candidate_bank_next = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      candidate_bank_next = candidate_bank_next | (entry_slot[i][3:0] & {4{candidate_next[i]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate      <= '0;
      candidate_bank <= '0;
    end else begin
      candidate      <= candidate_next;
      candidate_bank <= candidate_bank_next;
    end
  end

  // ==========================================================================
  // Room for granted writes
  // ==========================================================================

  // An enqueue word arrives six cycles after its write_grant, whatever the
  // outcome at commit. The room flags for the next cycle count the entries
  // in use, one arrival now, the grants of the last five cycles and of this
  // one, a grant that the arbiter may make now and one in the next cycle.
  // The count of used entries takes every arriving word as new, to keep the
  // merge compare off its path, so it can be one high for a cycle.
  logic [COUNT_BITS-1:0]    used;
  logic [GRANT_HISTORY-1:0] grant_history;
  logic [2:0]               grant_count;
  logic [SUM_BITS-1:0]      promised;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used          <= '0;
      grant_history <= '0;
      grant_count   <= '0;
    end else begin
      used          <= COUNT_BITS'($countones(staying)) + COUNT_BITS'(arrive_valid);
      grant_history <= {grant_history[GRANT_HISTORY-2:0], write_grant};
      grant_count   <= grant_count + 3'(write_grant) - 3'(grant_history[GRANT_HISTORY-1]);
    end
  end

  assign promised        = SUM_BITS'(used) + SUM_BITS'(grant_count) + SUM_BITS'(write_grant) + SUM_BITS'(grant_possible) + SUM_BITS'(2);
  assign grant_room_next = promised <= SUM_BITS'(ENTRIES);

  // A spill word may enter only with one entry to spare beyond every
  // promised word, because a spill can wait and a granted word cannot.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spill_room <= 1'b0;
    end else begin
      spill_room <= promised + SUM_BITS'(1) <= SUM_BITS'(ENTRIES);
    end
  end

endmodule
