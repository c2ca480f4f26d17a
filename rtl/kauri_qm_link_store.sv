// ============================================================================
// kauri_qm_link_store.sv : work-queue link macros with write buffer
// ============================================================================

module kauri_qm_link_store (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       read,
  input  logic [9:0] read_link,
  output logic [9:0] read_value,

  input  logic       first_write,
  input  logic [9:0] first_link,
  input  logic [9:0] first_data,
  input  logic       second_write,
  input  logic [9:0] second_link,
  input  logic [9:0] second_data
);

  // Commands enter at one per cycle, so the two write streams bring at most
  // three writes more than one bank can retire over any busy period.
  localparam int DEPTH = 4;

  // ==========================================================================
  // Staged writes
  // ==========================================================================

  // Writes are registered before they reach a bank, so a late append or
  // return only has to reach a flop. Reads search the staged pair as well.
  logic       staged_first;
  logic [9:0] staged_first_link;
  logic [9:0] staged_first_data;
  logic       staged_second;
  logic [9:0] staged_second_link;
  logic [9:0] staged_second_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_first <= 1'b0;
      staged_first_link <= '0;
      staged_first_data <= '0;
      staged_second <= 1'b0;
      staged_second_link <= '0;
      staged_second_data <= '0;
    end else begin
      staged_first <= first_write;
      staged_first_link <= first_link;
      staged_first_data <= first_data;
      staged_second <= second_write;
      staged_second_link <= second_link;
      staged_second_data <= second_data;
    end
  end

  // ==========================================================================
  // Write buffer, one queue per bank
  // ==========================================================================

  logic [DEPTH-1:0] buffer_valid [2];
  logic [8:0]       buffer_link  [2][DEPTH];
  logic [9:0]       buffer_data  [2][DEPTH];

  logic [DEPTH-1:0] valid_next   [2];
  logic [8:0]       link_next    [2][DEPTH];
  logic [9:0]       data_next    [2][DEPTH];

  logic       bank_write         [2];
  logic [8:0] bank_write_link    [2];
  logic [9:0] bank_write_data    [2];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      logic first_here;
      logic second_here;
      logic busy;
      int   fill;

      first_here = staged_first && staged_first_link[9] == 1'(b);
      second_here = staged_second && staged_second_link[9] == 1'(b);
      busy = buffer_valid[b][0];

      // macro write, oldest first
      if (busy) begin
        bank_write[b] = 1'b1;
        bank_write_link[b] = buffer_link[b][0];
        bank_write_data[b] = buffer_data[b][0];
      end else if (first_here) begin
        bank_write[b] = 1'b1;
        bank_write_link[b] = staged_first_link[8:0];
        bank_write_data[b] = staged_first_data;
      end else begin
        bank_write[b] = second_here;
        bank_write_link[b] = staged_second_link[8:0];
        bank_write_data[b] = staged_second_data;
      end

      // retire head
      for (int e = 0; e < DEPTH; e++) begin
        if (busy && e < DEPTH - 1) begin
          valid_next[b][e] = buffer_valid[b][e + 1];
          link_next[b][e] = buffer_link[b][e + 1];
          data_next[b][e] = buffer_data[b][e + 1];
        end else if (busy) begin
          valid_next[b][e] = 1'b0;
          link_next[b][e] = buffer_link[b][e];
          data_next[b][e] = buffer_data[b][e];
        end else begin
          valid_next[b][e] = buffer_valid[b][e];
          link_next[b][e] = buffer_link[b][e];
          data_next[b][e] = buffer_data[b][e];
        end
      end

      fill = 0;
      for (int e = 0; e < DEPTH; e++) begin
        if (valid_next[b][e]) fill = e + 1;
      end

      // append writes that missed the port
      if (busy && first_here) begin
        valid_next[b][fill] = 1'b1;
        link_next[b][fill] = staged_first_link[8:0];
        data_next[b][fill] = staged_first_data;
        fill = fill + 1;
      end
      if (second_here && (busy || first_here)) begin
        valid_next[b][fill] = 1'b1;
        link_next[b][fill] = staged_second_link[8:0];
        data_next[b][fill] = staged_second_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int b = 0; b < 2; b++) begin
        buffer_valid[b] <= '0;
        for (int e = 0; e < DEPTH; e++) begin
          buffer_link[b][e] <= '0;
          buffer_data[b][e] <= '0;
        end
      end
    end else begin
      for (int b = 0; b < 2; b++) begin
        buffer_valid[b] <= valid_next[b];
        for (int e = 0; e < DEPTH; e++) begin
          buffer_link[b][e] <= link_next[b][e];
          buffer_data[b][e] <= data_next[b][e];
        end
      end
    end
  end

  // ==========================================================================
  // Buffer search
  // ==========================================================================

  // A read never targets a link written in the same cycle, because a head
  // is read only while its list holds a further queue. The buffer and the
  // staged pair are searched, newest last.
  logic       search_hit;
  logic [9:0] search_data;

  always_comb begin
    search_hit = 1'b0;
    search_data = '0;
    for (int e = 0; e < DEPTH; e++) begin
      if (buffer_valid[read_link[9]][e] && buffer_link[read_link[9]][e] == read_link[8:0]) begin
        search_hit = 1'b1;
        search_data = buffer_data[read_link[9]][e];
      end
    end
    if (staged_first && staged_first_link == read_link) begin
      search_hit = 1'b1;
      search_data = staged_first_data;
    end
    if (staged_second && staged_second_link == read_link) begin
      search_hit = 1'b1;
      search_data = staged_second_data;
    end
  end

  logic       read_bank;
  logic [1:0] read_lane;
  logic       read_hit;
  logic [9:0] read_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_bank <= 1'b0;
      read_lane <= '0;
      read_hit <= 1'b0;
      read_data <= '0;
    end else if (read) begin
      read_bank <= read_link[9];
      read_lane <= read_link[1:0];
      read_hit <= search_hit;
      read_data <= search_data;
    end
  end

  // ==========================================================================
  // Link macros
  // ==========================================================================

  logic [63:0] bank_data [2];

  for (genvar b = 0; b < 2; b++) begin : link_bank
    logic [63:0] write_mask;

    assign write_mask = 64'hFFFF << {bank_write_link[b][1:0], 4'd0};

    kauri_qm_regfile_128x64 u_ram (
      .clk           (clk),
      .read          (read && read_link[9] == 1'(b)),
      .read_address  (read_link[8:2]),
      .read_data     (bank_data[b]),
      .write         (bank_write[b]),
      .write_address (bank_write_link[b][8:2]),
      .write_data    ({4{6'd0, bank_write_data[b]}}),
      .write_mask    (write_mask)
    );
  end

  // ==========================================================================
  // Read result
  // ==========================================================================

  // The macro word passes only the bank, lane and search selects, all from
  // registers, before it is registered for use in the next cycle.
  logic        read_last;
  logic [63:0] word;
  logic [9:0]  lane_value;

  assign word = bank_data[read_bank];
  assign lane_value = read_hit ? read_data : word[{read_lane, 4'd0} +: 10];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_last <= 1'b0;
      read_value <= '0;
    end else begin
      read_last <= read;
      if (read_last) read_value <= lane_value;
    end
  end

endmodule
