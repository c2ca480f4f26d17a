// ============================================================================
// kauri_qm_congestion.sv : WRED congestion groups and their byte counts
// ============================================================================

module kauri_qm_congestion
  import kauri_qm_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // initialization sweep
  input  logic                   init_valid,
  input  logic [GROUP_BITS-1:0]  init_index,

  // stage 3 access
  input  logic                   s3_enqueue,
  input  logic                   s3_enabled,
  input  logic [GROUP_BITS-1:0]  s3_group,
  input  logic                   s3_config_write,
  input  logic                   s3_config_read,
  input  logic [GROUP_BITS-1:0]  s3_config_index,
  input  logic [GCFG_BITS-1:0]   s3_config_data,

  // stage 6 results
  output logic [1:0]             s6_verdict,
  output logic [GCFG_BITS-1:0]   s6_config_word,

  // stage 6 commit
  input  logic                   s6_enqueue_commit,
  input  logic [GROUP_BITS-1:0]  s6_enqueue_group,
  input  logic                   s6_enqueue_accepted,
  input  logic [LENGTH_BITS-1:0] s6_enqueue_length,
  input  logic                   s6_dequeue_commit,
  input  logic [GROUP_BITS-1:0]  s6_dequeue_group,
  input  logic [LENGTH_BITS-1:0] s6_dequeue_length,

  // register reads
  input  logic [GROUP_BITS-1:0]  read_group,
  output logic [BYTE_BITS-1:0]   read_bytes,
  output logic [BYTE_BITS-1:0]   read_average
);

  localparam int THRESHOLD_BITS = 16;
  localparam int SLOPE_BITS     = 10;
  localparam int WEIGHT_BITS    = 4;
  localparam int ROW_BITS       = 27;
  localparam int STAGE_ROWS     = 4;

  // The product is 26 bits. One more bit holds the carry of the merged compare.
  typedef logic [ROW_BITS-1:0] row_t;

  typedef struct packed {
    row_t carry;
    row_t sum;
  } row_pair_t;

  function automatic row_pair_t compress(input row_t first, input row_t second, input row_t third);
    row_pair_t result;
    result.sum   = first ^ second ^ third;
    result.carry = ((first & second) | (first & third) | (second & third)) << 1;
    return result;
  endfunction

  // Each group keeps its average and its deviation, the byte count minus the
  // average. An enqueue then adds one shifted deviation to both, so no carry
  // chain follows another in the commit cycle.
  logic [BYTE_BITS-1:0] group_average   [GROUPS];
  logic [BYTE_BITS:0]   group_deviation [GROUPS];

  // ==========================================================================
  // Group configuration macro
  // ==========================================================================

  logic                  config_read;
  logic                  config_write;
  logic [GROUP_BITS-1:0] config_address;
  logic [GCFG_BITS-1:0]  config_write_data;
  logic [GCFG_BITS-1:0]  config_word;

  assign config_read  = s3_config_read | (s3_enqueue & s3_enabled);
  assign config_write = init_valid | s3_config_write;

  always_comb begin
    if (init_valid) begin
      config_address = init_index;
    end else if (s3_config_write | s3_config_read) begin
      config_address = s3_config_index;
    end else begin
      config_address = s3_group;
    end
  end

  assign config_write_data = init_valid ? '0 : s3_config_data;

  kauri_qm_sram_32x46 u_config_ram (
    .clk        (clk),
    .read       (config_read),
    .write      (config_write),
    .address    (config_address),
    .write_data (config_write_data),
    .read_data  (config_word)
  );

  // ==========================================================================
  // Stage 4: excess and partial products
  // ==========================================================================

  logic                  s4_enqueue;
  logic                  s4_decide;
  logic                  s4_read;
  logic [GROUPS-1:0]     s4_group_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_enqueue      <= 1'b0;
      s4_decide       <= 1'b0;
      s4_read         <= 1'b0;
      s4_group_select <= '0;
    end else begin
      s4_enqueue      <= s3_enqueue;
      s4_decide       <= s3_enqueue & s3_enabled;
      s4_read         <= config_read;
      s4_group_select <= GROUPS'(1) << s3_group;
    end
  end

  // configuration fields
  logic [THRESHOLD_BITS-1:0] minimum;
  logic [THRESHOLD_BITS-1:0] maximum;
  logic [SLOPE_BITS-1:0]     slope;

  assign minimum = config_word[GCFG_MIN_LO +: THRESHOLD_BITS];
  assign maximum = config_word[GCFG_MAX_LO +: THRESHOLD_BITS];
  assign slope   = config_word[GCFG_SLOPE_LO +: SLOPE_BITS];

  // average in 64-byte units, saturated
  logic [BYTE_BITS-7:0]      s4_average_units;
  logic [THRESHOLD_BITS-1:0] scaled_average;

  // The group is held one-hot, so the average select is a short AND-OR tree
  // instead of a mux driven by five heavily loaded flops.
  always_comb begin
    s4_average_units = '0;
    for (int g = 0; g < GROUPS; g++) begin
      s4_average_units |= group_average[g][BYTE_BITS-1:6] & {(BYTE_BITS-6){s4_group_select[g]}};
    end
  end

  assign scaled_average = (|s4_average_units[BYTE_BITS-7:THRESHOLD_BITS]) ? '1 : s4_average_units[THRESHOLD_BITS-1:0];

  // threshold tests
  logic [THRESHOLD_BITS:0] excess;
  logic                    accept_all;
  logic                    below_minimum;
  logic                    at_maximum;
  logic                    random_test;
  logic [1:0]              fixed_verdict;

  assign excess        = {1'b0, scaled_average} - {1'b0, minimum};
  assign accept_all    = (maximum == '0);
  assign below_minimum = excess[THRESHOLD_BITS];
  assign at_maximum    = (scaled_average >= maximum);

  // A zero maximum counts as at maximum, so it never reaches the random test.
  assign random_test   = !at_maximum & !below_minimum;
  assign fixed_verdict = (!accept_all & at_maximum) ? VERDICT_WRED_MAX : VERDICT_ACCEPT;

  // partial products
  row_t partial [SLOPE_BITS];

  for (genvar bit_index = 0; bit_index < SLOPE_BITS; bit_index++) begin : product_row
    assign partial[bit_index] = slope[bit_index] ? (ROW_BITS'(excess[THRESHOLD_BITS-1:0]) << bit_index) : '0;
  end

  // first reduction levels, 10 rows to 4
  row_pair_t             level1_low;
  row_pair_t             level1_middle;
  row_pair_t             level1_high;
  row_pair_t             level2_low;
  row_pair_t             level2_high;
  row_pair_t             level3;
  row_t [STAGE_ROWS-1:0] reduced;

  assign level1_low    = compress(partial[0], partial[1], partial[2]);
  assign level1_middle = compress(partial[3], partial[4], partial[5]);
  assign level1_high   = compress(partial[6], partial[7], partial[8]);

  assign level2_low  = compress(level1_low.sum, level1_low.carry, level1_middle.sum);
  assign level2_high = compress(level1_middle.carry, level1_high.sum, level1_high.carry);

  assign level3 = compress(level2_low.sum, level2_low.carry, level2_high.sum);

  assign reduced[0] = level3.sum;
  assign reduced[1] = level3.carry;
  assign reduced[2] = level2_high.carry;
  assign reduced[3] = partial[9];

  // ==========================================================================
  // Stage 5: final add merged with the random compare
  // ==========================================================================

  logic                  s5_enqueue;
  logic                  s5_decide;
  logic                  s5_read;
  logic                  s5_random_test;
  logic [1:0]            s5_fixed_verdict;
  row_t [STAGE_ROWS-1:0] s5_rows;
  logic [GCFG_BITS-1:0]  s5_config_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s5_enqueue <= 1'b0;
      s5_decide  <= 1'b0;
      s5_read    <= 1'b0;
    end else begin
      s5_enqueue <= s4_enqueue;
      s5_decide  <= s4_decide;
      s5_read    <= s4_read;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s5_random_test   <= 1'b0;
      s5_fixed_verdict <= VERDICT_ACCEPT;
      s5_rows          <= '0;
    end else if (s4_decide) begin
      s5_random_test   <= random_test;
      s5_fixed_verdict <= fixed_verdict;
      s5_rows          <= reduced;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s5_config_word <= '0;
    end else if (s4_read) begin
      s5_config_word <= config_word;
    end
  end

  // random number, one step per enqueue
  logic [15:0] random;

  kauri_qm_lfsr u_random (
    .clk   (clk),
    .rst_n (rst_n),
    .step  (s5_enqueue),
    .value (random)
  );

  // The product exceeds the random number exactly when product + (2^26 - 1 - random)
  // carries into bit 26, so the compare is one more row of the adder.
  row_t       threshold_row;
  row_pair_t  level4;
  row_pair_t  level5;
  row_pair_t  level6;
  row_t       total;
  logic       random_drop;
  logic [1:0] verdict;

  assign threshold_row = {1'b0, ~{10'b0, random}};

  assign level4 = compress(s5_rows[0], s5_rows[1], s5_rows[2]);
  assign level5 = compress(level4.sum, level4.carry, s5_rows[3]);
  assign level6 = compress(level5.sum, level5.carry, threshold_row);

  assign total       = level6.sum + level6.carry;
  assign random_drop = total[ROW_BITS-1];

  always_comb begin
    if (!s5_random_test) begin
      verdict = s5_fixed_verdict;
    end else if (random_drop) begin
      verdict = VERDICT_WRED_DROP;
    end else begin
      verdict = VERDICT_ACCEPT;
    end
  end

  // ==========================================================================
  // Stage 6 registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s6_verdict <= VERDICT_ACCEPT;
    end else if (s5_decide) begin
      s6_verdict <= verdict;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s6_config_word <= '0;
    end else if (s5_read) begin
      s6_config_word <= s5_config_word;
    end
  end

  // ==========================================================================
  // Commit update
  // ==========================================================================

  // One command commits per cycle, so a single update path serves every group.
  // A configuration read in stage 6 uses the same selection.
  logic [GROUPS-1:0]    enqueue_select;
  logic [GROUPS-1:0]    dequeue_select;
  logic [GROUPS-1:0]    read_select;
  logic [GROUPS-1:0]    commit_select;
  logic [GROUPS-1:0]    group_select;
  logic [BYTE_BITS-1:0] selected_average;
  logic [BYTE_BITS:0]   selected_deviation;

  // The groups are decoded first, so a late group passes only a decoder and
  // the AND-OR select.
  assign enqueue_select = GROUPS'(1) << s6_enqueue_group;
  assign dequeue_select = GROUPS'(1) << s6_dequeue_group;
  assign read_select    = GROUPS'(1) << read_group;

  always_comb begin
    if (s6_enqueue_commit) begin
      commit_select = enqueue_select;
      group_select  = enqueue_select;
    end else if (s6_dequeue_commit) begin
      commit_select = dequeue_select;
      group_select  = dequeue_select;
    end else begin
      commit_select = '0;
      group_select  = read_select;
    end
  end

  always_comb begin
    selected_average   = '0;
    selected_deviation = '0;
    for (int g = 0; g < GROUPS; g++) begin
      selected_average   |= group_average[g] & {BYTE_BITS{group_select[g]}};
      selected_deviation |= group_deviation[g] & {(BYTE_BITS+1){group_select[g]}};
    end
  end

  assign read_average = selected_average;
  assign read_bytes   = selected_average + selected_deviation[BYTE_BITS-1:0];

  // average step, arithmetic on 29 bits
  logic [WEIGHT_BITS-1:0] weight;
  logic [BYTE_BITS:0]     average_step;
  logic [BYTE_BITS-1:0]   next_average;

  assign weight       = s6_config_word[GCFG_WEIGHT_LO +: WEIGHT_BITS];
  assign average_step = $signed(selected_deviation) >>> weight;
  assign next_average = s6_enqueue_commit ? selected_average + average_step[BYTE_BITS-1:0] : selected_average;

  // The deviation becomes deviation - step + accepted length at an enqueue and
  // deviation - length at a dequeue. Both are three operands with a carry in,
  // reduced to two before the one adder.
  logic [BYTE_BITS:0]   subtracted;
  logic [BYTE_BITS:0]   added;
  logic [BYTE_BITS:0]   deviation_sum;
  logic [BYTE_BITS-1:0] deviation_majority;
  logic [BYTE_BITS:0]   next_deviation;

  always_comb begin
    if (s6_enqueue_commit) begin
      subtracted = ~average_step;
      added      = s6_enqueue_accepted ? (BYTE_BITS+1)'(s6_enqueue_length) : '0;
    end else begin
      subtracted = '0;
      added      = ~(BYTE_BITS+1)'(s6_dequeue_length);
    end
  end

  assign deviation_sum      = selected_deviation ^ subtracted ^ added;
  assign deviation_majority = (selected_deviation[BYTE_BITS-1:0] & subtracted[BYTE_BITS-1:0])
                            | (selected_deviation[BYTE_BITS-1:0] & added[BYTE_BITS-1:0])
                            | (subtracted[BYTE_BITS-1:0] & added[BYTE_BITS-1:0]);
  assign next_deviation     = deviation_sum + {deviation_majority, 1'b1};

  // ==========================================================================
  // Group state behind clock gates
  // ==========================================================================

  for (genvar g = 0; g < GROUPS; g++) begin : group_state
    logic                 gated_clk;
    logic [BYTE_BITS-1:0] average;
    logic [BYTE_BITS:0]   deviation;

    // The gate opens during reset to clear the gated registers.
    kauri_qm_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (commit_select[g] | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        average   <= '0;
        deviation <= '0;
      end else begin
        average   <= next_average;
        deviation <= next_deviation;
      end
    end

    assign group_average[g]   = average;
    assign group_deviation[g] = deviation;
  end

endmodule
