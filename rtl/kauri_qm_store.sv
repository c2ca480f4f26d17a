// ============================================================================
// kauri_qm_store.sv : frame-descriptor store with free-slot pool
// ============================================================================

module kauri_qm_store
  import kauri_qm_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 read_valid,
  input  logic [SLOT_BITS-1:0] read_slot,
  output logic                 word_valid,
  output logic [63:0]          word,

  input  logic                 write_valid,
  input  logic [SLOT_BITS-1:0] write_slot,
  input  logic [63:0]          write_word,

  output logic                 slot_available,
  output logic [SLOT_BITS-1:0] slot_next,
  input  logic                 slot_alloc,
  input  logic                 slot_release,
  input  logic [SLOT_BITS-1:0] release_slot,
  input  logic                 slot_reserve,
  input  logic                 slot_unreserve,
  output logic                 slot_ready,
  output logic                 store_ready,
  input  logic                 write_grant
);

  // ==========================================================================
  // Sizes
  // ==========================================================================

  localparam int WORD_BITS       = 64;
  localparam int ROW_BITS        = 8;
  localparam int BANKS           = 16;
  localparam int BANK_GROUPS     = 4;
  localparam int GROUP_BANKS     = 4;
  localparam int BUFFER_ENTRIES  = 14;

  // ==========================================================================
  // Slot pool
  // ==========================================================================

  logic                 pool_room_next;
  logic                 spill_pending;
  logic [SLOT_BITS-1:0] spill_slot;
  logic [WORD_BITS-1:0] spill_word;
  logic                 spill_enter;
  logic                 refill_issue;
  logic [SLOT_BITS-1:0] refill_slot;
  logic                 list_valid;
  logic                 s5_dequeue;
  logic                 s6_refill;

  kauri_qm_slot_pool u_pool (
    .clk            (clk),
    .rst_n          (rst_n),
    .slot_available (slot_available),
    .slot_next      (slot_next),
    .slot_alloc     (slot_alloc),
    .slot_release   (slot_release),
    .release_slot   (release_slot),
    .slot_reserve   (slot_reserve),
    .slot_unreserve (slot_unreserve),
    .slot_ready     (slot_ready),
    .store_ready    (store_ready),
    .pool_room_next (pool_room_next),
    .read_busy      (read_valid),
    .read_bank      (read_slot[3:0]),
    .release_now    (word_valid),
    .release_next   (s5_dequeue),
    .spill_pending  (spill_pending),
    .spill_slot     (spill_slot),
    .spill_word     (spill_word),
    .spill_accept   (spill_enter),
    .refill_issue   (refill_issue),
    .refill_slot    (refill_slot),
    .list_valid     (list_valid),
    .refill_land    (s6_refill),
    .refill_word    (word)
  );

  // ==========================================================================
  // Store access in s4
  // ==========================================================================

  // one read per cycle, dequeue first
  logic                 access_valid;
  logic [SLOT_BITS-1:0] access_slot;

  assign access_valid = read_valid || refill_issue;
  assign access_slot  = read_valid ? read_slot : refill_slot;

  // enqueue word, or else a waiting spilled node
  logic                 spill_room;
  logic                 arrive_valid;
  logic [SLOT_BITS-1:0] arrive_slot;
  logic [WORD_BITS-1:0] arrive_word;

  assign spill_enter  = spill_pending && spill_room && !write_valid;
  assign arrive_valid = write_valid || spill_enter;
  assign arrive_slot  = write_valid ? write_slot : spill_slot;
  assign arrive_word  = write_valid ? write_word : spill_word;

  // ==========================================================================
  // Write buffer
  // ==========================================================================

  logic                 forward_hit_next;
  logic [WORD_BITS-1:0] forward_word;
  logic                 drain_valid;
  logic [3:0]           drain_bank;
  logic [ROW_BITS-1:0]  drain_row;
  logic [WORD_BITS-1:0] drain_word;
  logic                 grant_room_next;

  kauri_qm_store_write_buffer #(
    .ENTRIES (BUFFER_ENTRIES)
  ) u_write_buffer (
    .clk              (clk),
    .rst_n            (rst_n),
    .arrive_valid     (arrive_valid),
    .arrive_slot      (arrive_slot),
    .arrive_word      (arrive_word),
    .compare_slot     (access_slot),
    .forward_hit_next (forward_hit_next),
    .forward_word     (forward_word),
    .blocked_valid    (access_valid),
    .blocked_bank     (access_slot[3:0]),
    .avoid_valid      (list_valid),
    .avoid_bank       (refill_slot[3:0]),
    .drain_valid      (drain_valid),
    .drain_bank       (drain_bank),
    .drain_row        (drain_row),
    .drain_word       (drain_word),
    .write_grant      (write_grant),
    .grant_possible   (store_ready && slot_ready),
    .grant_room_next  (grant_room_next),
    .spill_room       (spill_room)
  );

  // readiness for the next cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_ready <= 1'b0;
    end else begin
      store_ready <= grant_room_next && pool_room_next;
    end
  end

  // ==========================================================================
  // Banks
  // ==========================================================================

  logic [WORD_BITS-1:0] bank_data [BANKS];

  for (genvar b = 0; b < BANKS; b++) begin : bank
    logic                read_bank;
    logic                write_bank;
    logic [ROW_BITS-1:0] address;

    assign read_bank  = access_valid && (access_slot[3:0] == 4'(b));
    assign write_bank = drain_valid && (drain_bank == 4'(b));
    assign address    = read_bank ? access_slot[SLOT_BITS-1:4] : drain_row;

    kauri_qm_sram_256x64 u_ram (
      .clk        (clk),
      .read       (read_bank),
      .write      (write_bank),
      .address    (address),
      .write_data (drain_word),
      .read_data  (bank_data[b])
    );
  end

  // ==========================================================================
  // s5 registers
  // ==========================================================================

  // The forwarding compare is made in s4 and registered, and the buffered
  // word is chosen in s5 in parallel with the macro read. Selects are kept
  // per bank group to bound their fanout.
  logic [GROUP_BANKS-1:0] bank_select_next [BANK_GROUPS];

  always_comb begin
    for (int g = 0; g < BANK_GROUPS; g++) begin
      for (int k = 0; k < GROUP_BANKS; k++) begin
        bank_select_next[g][k] = access_valid && (access_slot[3:0] == 4'(g*GROUP_BANKS + k));
      end
    end
  end

  logic                   s5_refill;
  logic [GROUP_BANKS-1:0] s5_bank_select [BANK_GROUPS];
  logic [BANK_GROUPS-1:0] s5_forward_hit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s5_refill      <= 1'b0;
      s5_dequeue     <= 1'b0;
      s5_forward_hit <= '0;
    end else begin
      s5_refill      <= !read_valid && refill_issue;
      s5_dequeue     <= read_valid;
      s5_forward_hit <= {BANK_GROUPS{forward_hit_next}};
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < BANK_GROUPS; g++) begin
      if (!rst_n) begin
        s5_bank_select[g] <= '0;
      end else begin
        s5_bank_select[g] <= bank_select_next[g];
      end
    end
  end

  // ==========================================================================
  // Bank-group stations
  // ==========================================================================

  logic [WORD_BITS-1:0]   station_word [BANK_GROUPS];
  logic [BANK_GROUPS-1:0] station_select;
  logic [BANK_GROUPS-1:0] group_read;
  logic [WORD_BITS-1:0]   group_data [BANK_GROUPS];

  always_comb begin
    for (int g = 0; g < BANK_GROUPS; g++) begin
      group_read[g] = |s5_bank_select[g];
      group_data[g] = '0;
      for (int k = 0; k < GROUP_BANKS; k++) begin
        group_data[g] = group_data[g] | (bank_data[g*GROUP_BANKS + k] & {WORD_BITS{s5_bank_select[g][k]}});
      end
    end
  end

  // Station words take no reset, because they are used only behind
  // station_select, which is reset.
  always_ff @(posedge clk) begin
    for (int g = 0; g < BANK_GROUPS; g++) begin
      if (group_read[g]) begin
        station_word[g] <= s5_forward_hit[g] ? forward_word : group_data[g];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      station_select <= '0;
      word_valid     <= 1'b0;
      s6_refill      <= 1'b0;
    end else begin
      station_select <= group_read;
      word_valid     <= s5_dequeue;
      s6_refill      <= s5_refill;
    end
  end

  // ==========================================================================
  // Word in s6
  // ==========================================================================

  always_comb begin
    word = '0;
    for (int g = 0; g < BANK_GROUPS; g++) begin
      word = word | (station_word[g] & {WORD_BITS{station_select[g]}});
    end
  end

endmodule
