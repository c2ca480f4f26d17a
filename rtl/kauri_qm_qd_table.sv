// ============================================================================
// kauri_qm_qd_table.sv : forwarding table of recent queue descriptors
// ============================================================================

module kauri_qm_qd_table
  import kauri_qm_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  // lookup for the first merge
  input  logic [QUEUE_BITS-1:0]        early_queue,
  output logic                         early_hit,
  output queue_descriptor_t            early_descriptor,

  // lookup for the final merge
  input  logic [QUEUE_BITS-1:0]        late_queue,
  output logic                         late_hit,
  output queue_descriptor_t            late_descriptor,

  // commit
  input  logic                         commit_valid,
  input  logic [QUEUE_BITS-1:0]        commit_queue,
  input  queue_descriptor_t            commit_descriptor,

  // write-back
  input  logic [3:0]                   bank_busy,
  output logic [3:0]                   writeback_valid,
  output logic [3:0][7:0]              writeback_row,
  output queue_descriptor_t [3:0]      writeback_descriptor,

  // occupancy
  output logic [4:0]                   pinned_count
);

  logic [TABLE_ENTRIES-1:0] entry_valid;
  logic [TABLE_ENTRIES-1:0] entry_dirty;
  logic [QUEUE_BITS-1:0]    entry_queue      [TABLE_ENTRIES];
  queue_descriptor_t        entry_descriptor [TABLE_ENTRIES];
  logic [RECENT_CYCLES-1:0] entry_recent     [TABLE_ENTRIES];

  logic [TABLE_ENTRIES-1:0] pinned;
  logic [TABLE_ENTRIES-1:0] commit_match;
  logic [TABLE_ENTRIES-1:0] commit_victim;
  logic [TABLE_ENTRIES-1:0] commit_write;
  logic [TABLE_ENTRIES-1:0] writeback_clear;

  // lowest set bit, one-hot
  function automatic logic [TABLE_ENTRIES-1:0] first_of(logic [TABLE_ENTRIES-1:0] request);
    logic [TABLE_ENTRIES-1:0] lower;
    lower[0] = 1'b0;
    for (int i = 1; i < TABLE_ENTRIES; i++) begin
      lower[i] = lower[i-1] | request[i-1];
    end
    return request & ~lower;
  endfunction

  // lookups
  // A queue has at most one entry. The hit vectors are one-hot and the data are combined
  // by AND-OR.
  always_comb begin
    early_hit        = 1'b0;
    early_descriptor = '0;
    late_hit         = 1'b0;
    late_descriptor  = '0;
    for (int i = 0; i < TABLE_ENTRIES; i++) begin
      if (entry_valid[i] && entry_queue[i] == early_queue) begin
        early_hit        = 1'b1;
        early_descriptor = early_descriptor | entry_descriptor[i];
      end
      if (entry_valid[i] && entry_queue[i] == late_queue) begin
        late_hit        = 1'b1;
        late_descriptor = late_descriptor | entry_descriptor[i];
      end
    end
  end

  // pinned entries
  always_comb begin
    pinned_count = '0;
    for (int i = 0; i < TABLE_ENTRIES; i++) begin
      pinned[i]    = entry_valid[i] & (entry_dirty[i] | (entry_recent[i] != '0));
      pinned_count = pinned_count + 5'(pinned[i]);
    end
  end

  // commit entry
  // An unpinned entry always exists at commit because the arbiter counts every command in
  // flight against the free entries.
  always_comb begin
    for (int i = 0; i < TABLE_ENTRIES; i++) begin
      commit_match[i] = entry_valid[i] & (entry_queue[i] == commit_queue);
    end
    commit_victim = first_of(~pinned);
    if (commit_match != '0) begin
      commit_write = commit_match & {TABLE_ENTRIES{commit_valid}};
    end else begin
      commit_write = commit_victim & {TABLE_ENTRIES{commit_valid}};
    end
  end

  // write-back choice
  // The entry is chosen from registers alone and the bank read only gates the write.
  always_comb begin
    writeback_valid      = '0;
    writeback_row        = '0;
    writeback_descriptor = '0;
    writeback_clear      = '0;
    for (int b = 0; b < 4; b++) begin
      logic [TABLE_ENTRIES-1:0] candidate;
      logic [TABLE_ENTRIES-1:0] pick;
      for (int i = 0; i < TABLE_ENTRIES; i++) begin
        candidate[i] = entry_valid[i] & entry_dirty[i] & (entry_queue[i][1:0] == 2'(b));
      end
      pick = first_of(candidate);
      for (int i = 0; i < TABLE_ENTRIES; i++) begin
        writeback_row[b]        = writeback_row[b] | (entry_queue[i][QUEUE_BITS-1:2] & {(QUEUE_BITS-2){pick[i]}});
        writeback_descriptor[b] = writeback_descriptor[b] | (entry_descriptor[i] & {QD_BITS{pick[i]}});
      end
      writeback_valid[b] = (candidate != '0) & !bank_busy[b];
      writeback_clear    = writeback_clear | (pick & {TABLE_ENTRIES{!bank_busy[b]}});
    end
  end

  // entries
  always_ff @(posedge clk) begin
    for (int i = 0; i < TABLE_ENTRIES; i++) begin
      if (!rst_n) begin
        entry_valid[i]      <= 1'b0;
        entry_dirty[i]      <= 1'b0;
        entry_queue[i]      <= '0;
        entry_descriptor[i] <= '0;
        entry_recent[i]     <= '0;
      end else begin
        entry_recent[i] <= {entry_recent[i][RECENT_CYCLES-2:0], commit_write[i]};
        if (commit_write[i]) begin
          entry_valid[i]      <= 1'b1;
          entry_dirty[i]      <= 1'b1;
          entry_queue[i]      <= commit_queue;
          entry_descriptor[i] <= commit_descriptor;
        end else if (writeback_clear[i]) begin
          entry_dirty[i] <= 1'b0;
        end
      end
    end
  end

endmodule
