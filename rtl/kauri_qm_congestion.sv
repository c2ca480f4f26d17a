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
  // Stage 4: average, excess and threshold tests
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

  // stage 7 commit, declared here for the forward
  logic                 s7_enqueue;
  logic                 s7_commit;
  logic [GROUPS-1:0]    s7_group_select;
  logic [BYTE_BITS-1:0] next_average;

  // configuration fields
  logic [THRESHOLD_BITS-1:0] minimum;
  logic [THRESHOLD_BITS-1:0] maximum;

  assign minimum = config_word[GCFG_MIN_LO +: THRESHOLD_BITS];
  assign maximum = config_word[GCFG_MAX_LO +: THRESHOLD_BITS];

  // average in 64-byte units
  logic [BYTE_BITS-7:0]      stored_average;
  logic                      average_forward;
  logic [BYTE_BITS-7:0]      current_average;
  logic [THRESHOLD_BITS-1:0] average_units;
  logic                      saturated;

  // The group is held one-hot, so the average select is a short AND-OR tree
  // instead of a mux driven by five heavily loaded flops.
  always_comb begin
    stored_average = '0;
    for (int g = 0; g < GROUPS; g++) begin
      stored_average |= group_average[g][BYTE_BITS-1:6] & {(BYTE_BITS-6){s4_group_select[g]}};
    end
  end

  // An enqueue that left stage 6 in the previous cycle is still in its stage 7
  // add, so its new average is taken from the adder.
  assign average_forward = s7_enqueue & (|(s4_group_select & s7_group_select));
  assign current_average = average_forward ? next_average[BYTE_BITS-1:6] : stored_average;

  assign average_units = current_average[THRESHOLD_BITS-1:0];
  assign saturated     = |current_average[BYTE_BITS-7:THRESHOLD_BITS];

  // threshold tests
  logic [THRESHOLD_BITS:0] excess;
  logic                    accept_all;
  logic                    below_minimum;
  logic                    at_maximum;
  logic                    random_test;
  logic [1:0]              fixed_verdict;

  // A saturated average is at or above any maximum, so the excess and the
  // compare use the low 16 bits without the saturation mux.
  assign excess        = {1'b0, average_units} - {1'b0, minimum};
  assign accept_all    = (maximum == '0);
  assign below_minimum = excess[THRESHOLD_BITS];
  assign at_maximum    = saturated | (average_units >= maximum);

  // A zero maximum counts as at maximum, so it never reaches the random test.
  assign random_test   = !at_maximum & !below_minimum;
  assign fixed_verdict = (!accept_all & at_maximum) ? VERDICT_WRED_MAX : VERDICT_ACCEPT;

  // ==========================================================================
  // Stage 5: product merged with the random compare
  // ==========================================================================

  logic                      s5_enqueue;
  logic                      s5_decide;
  logic                      s5_read;
  logic                      s5_random_test;
  logic [1:0]                s5_fixed_verdict;
  logic [THRESHOLD_BITS-1:0] s5_excess;
  logic [GCFG_BITS-1:0]      s5_config_word;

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
      s5_excess        <= '0;
    end else if (s4_decide) begin
      s5_random_test   <= random_test;
      s5_fixed_verdict <= fixed_verdict;
      s5_excess        <= excess[THRESHOLD_BITS-1:0];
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

  // partial products
  logic [SLOPE_BITS-1:0] slope;
  row_t                  partial [SLOPE_BITS];

  assign slope = s5_config_word[GCFG_SLOPE_LO +: SLOPE_BITS];

  for (genvar bit_index = 0; bit_index < SLOPE_BITS; bit_index++) begin : product_row
    assign partial[bit_index] = slope[bit_index] ? (ROW_BITS'(s5_excess) << bit_index) : '0;
  end

  // The product exceeds the random number exactly when product + (2^26 - 1 - random)
  // carries into bit 26, so the compare is one more row of the adder.
  row_t threshold_row;

  assign threshold_row = {1'b0, ~{10'b0, random}};

  // carry-save reduction, 11 rows to 2
  row_pair_t level1_low;
  row_pair_t level1_middle;
  row_pair_t level1_high;
  row_pair_t level2_low;
  row_pair_t level2_high;
  row_pair_t level3_low;
  row_pair_t level3_high;
  row_pair_t level4;
  row_pair_t level5;

  assign level1_low    = compress(partial[0], partial[1], partial[2]);
  assign level1_middle = compress(partial[3], partial[4], partial[5]);
  assign level1_high   = compress(partial[6], partial[7], partial[8]);

  assign level2_low  = compress(level1_low.sum, level1_low.carry, level1_middle.sum);
  assign level2_high = compress(level1_middle.carry, level1_high.sum, level1_high.carry);

  assign level3_low  = compress(level2_low.sum, level2_low.carry, level2_high.sum);
  assign level3_high = compress(level2_high.carry, partial[9], threshold_row);

  assign level4 = compress(level3_low.sum, level3_low.carry, level3_high.sum);
  assign level5 = compress(level4.sum, level4.carry, level3_high.carry);

  // verdict
  row_t       total;
  logic       random_drop;
  logic [1:0] verdict;

  assign total       = level5.sum + level5.carry;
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
  // Commit select and step
  // ==========================================================================

  // One command commits per cycle, so a single select serves every group.
  // The add follows in stage 7, so a commit to the group still in stage 7
  // takes the adder output.
  logic                  commit_enqueue;
  logic                  commit_dequeue;
  logic                  commit;
  logic [GROUP_BITS-1:0] group;
  logic [GROUPS-1:0]     group_select;
  logic [BYTE_BITS-1:0]  stored_commit_average;
  logic [BYTE_BITS:0]    stored_deviation;
  logic [GROUP_BITS-1:0] s7_group;
  logic                  commit_forward;
  logic [BYTE_BITS-1:0]  selected_average;
  logic [BYTE_BITS:0]    selected_deviation;
  logic [BYTE_BITS:0]    next_deviation;
  logic [BYTE_BITS-1:0]  next_bytes;

  assign commit_enqueue = s6_enqueue_commit;
  assign commit_dequeue = s6_dequeue_commit & !s6_enqueue_commit;
  assign commit         = s6_enqueue_commit | s6_dequeue_commit;
  assign group          = s6_enqueue_commit ? s6_enqueue_group : s6_dequeue_group;
  assign group_select   = GROUPS'(1) << group;

  always_comb begin
    stored_commit_average = '0;
    stored_deviation      = '0;
    for (int g = 0; g < GROUPS; g++) begin
      stored_commit_average |= group_average[g] & {BYTE_BITS{group_select[g]}};
      stored_deviation      |= group_deviation[g] & {(BYTE_BITS+1){group_select[g]}};
    end
  end

  assign commit_forward     = s7_commit & (s7_group == group);
  assign selected_average   = commit_forward ? next_average : stored_commit_average;
  assign selected_deviation = commit_forward ? next_deviation : stored_deviation;

  // register reads
  logic [GROUPS-1:0]    read_select;
  logic [BYTE_BITS-1:0] read_stored_average;
  logic [BYTE_BITS-1:0] read_stored_deviation;
  logic [BYTE_BITS-1:0] read_stored_bytes;
  logic                 read_forward;

  // Reads have their own select, so the read data does not wait for the
  // commit flags on its way to the response register.
  assign read_select = GROUPS'(1) << read_group;

  always_comb begin
    read_stored_average   = '0;
    read_stored_deviation = '0;
    for (int g = 0; g < GROUPS; g++) begin
      read_stored_average   |= group_average[g] & {BYTE_BITS{read_select[g]}};
      read_stored_deviation |= group_deviation[g][BYTE_BITS-1:0] & {BYTE_BITS{read_select[g]}};
    end
  end

  assign read_stored_bytes = read_stored_average + read_stored_deviation;
  assign read_forward      = s7_commit & (s7_group == read_group);
  assign read_average      = read_forward ? next_average : read_stored_average;
  assign read_bytes        = read_forward ? next_bytes : read_stored_bytes;

  // The commit updates the group that holds the queue at the commit, which
  // is not the group read in stage 3 when a group move commits in between,
  // so the weights are kept in flops as well. A weight write lands at the
  // end of its stage 5, so every commit sees exactly the writes granted
  // before it.
  logic [WEIGHT_BITS-1:0] group_weight [GROUPS];
  logic                   s4_weight_write;
  logic                   s5_weight_write;
  logic [GROUP_BITS-1:0]  s4_weight_group;
  logic [GROUP_BITS-1:0]  s5_weight_group;
  logic [WEIGHT_BITS-1:0] s4_weight;
  logic [WEIGHT_BITS-1:0] s5_weight;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_weight_write <= 1'b0;
      s5_weight_write <= 1'b0;
    end else begin
      s4_weight_write <= s3_config_write;
      s5_weight_write <= s4_weight_write;
    end
  end

  // The write's group and weight take no reset, because they are used
  // only with their write flag.
  always_ff @(posedge clk) begin
    s4_weight_group <= s3_config_index;
    s4_weight       <= s3_config_data[GCFG_WEIGHT_LO +: WEIGHT_BITS];
    s5_weight_group <= s4_weight_group;
    s5_weight       <= s4_weight;
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      if (!rst_n) begin
        group_weight[g] <= '0;
      end else if (s5_weight_write && (s5_weight_group == GROUP_BITS'(g))) begin
        group_weight[g] <= s5_weight;
      end
    end
  end

  // average step, arithmetic on 29 bits
  logic [WEIGHT_BITS-1:0] weight;
  logic [BYTE_BITS:0]     average_step;

  always_comb begin
    weight = '0;
    for (int g = 0; g < GROUPS; g++) begin
      weight |= group_weight[g] & {WEIGHT_BITS{group_select[g]}};
    end
  end

  assign average_step = $signed(selected_deviation) >>> weight;

  // length term
  logic [BYTE_BITS:0] added;

  always_comb begin
    if (commit_enqueue) begin
      added = s6_enqueue_accepted ? (BYTE_BITS+1)'(s6_enqueue_length) : '0;
    end else begin
      added = ~(BYTE_BITS+1)'(s6_dequeue_length);
    end
  end

  // ==========================================================================
  // Stage 7: commit add
  // ==========================================================================

  logic                 s7_dequeue;
  logic [BYTE_BITS-1:0] s7_average;
  logic [BYTE_BITS:0]   s7_deviation;
  logic [BYTE_BITS:0]   s7_step;
  logic [BYTE_BITS:0]   s7_added;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s7_enqueue      <= 1'b0;
      s7_dequeue      <= 1'b0;
      s7_commit       <= 1'b0;
      s7_group        <= '0;
      s7_group_select <= '0;
    end else begin
      s7_enqueue      <= commit_enqueue;
      s7_dequeue      <= commit_dequeue;
      s7_commit       <= commit;
      s7_group        <= group;
      s7_group_select <= commit ? group_select : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s7_average   <= '0;
      s7_deviation <= '0;
      s7_step      <= '0;
      s7_added     <= '0;
    end else if (commit) begin
      s7_average   <= selected_average;
      s7_deviation <= selected_deviation;
      s7_step      <= commit_enqueue ? average_step : '0;
      s7_added     <= added;
    end
  end

  assign next_average = s7_average + s7_step[BYTE_BITS-1:0];

  // The deviation becomes deviation - step + accepted length at an enqueue and
  // deviation - length at a dequeue, each as deviation + subtracted + added + 1.
  logic [BYTE_BITS:0] s7_subtracted;

  assign s7_subtracted = s7_enqueue ? ~s7_step : '0;

  // three operands with a carry in, reduced to two before the one adder
  logic [BYTE_BITS:0]   deviation_sum;
  logic [BYTE_BITS-1:0] deviation_majority;

  assign deviation_sum      = s7_deviation ^ s7_subtracted ^ s7_added;
  assign deviation_majority = (s7_deviation[BYTE_BITS-1:0] & s7_subtracted[BYTE_BITS-1:0])
                            | (s7_deviation[BYTE_BITS-1:0] & s7_added[BYTE_BITS-1:0])
                            | (s7_subtracted[BYTE_BITS-1:0] & s7_added[BYTE_BITS-1:0]);
  assign next_deviation     = deviation_sum + {deviation_majority, 1'b1};

  // The byte count is average + deviation + length term, so a read of the
  // group held in stage 7 needs no second adder after the forward.
  logic [BYTE_BITS-1:0] bytes_sum;
  logic [BYTE_BITS-2:0] bytes_majority;

  assign bytes_sum      = s7_average ^ s7_deviation[BYTE_BITS-1:0] ^ s7_added[BYTE_BITS-1:0];
  assign bytes_majority = (s7_average[BYTE_BITS-2:0] & s7_deviation[BYTE_BITS-2:0])
                        | (s7_average[BYTE_BITS-2:0] & s7_added[BYTE_BITS-2:0])
                        | (s7_deviation[BYTE_BITS-2:0] & s7_added[BYTE_BITS-2:0]);
  assign next_bytes     = bytes_sum + {bytes_majority, s7_dequeue};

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
      .enable      (s7_group_select[g] | !rst_n),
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
