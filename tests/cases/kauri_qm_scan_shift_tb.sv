// ============================================================================
// kauri_qm_scan_shift_tb.sv : shift-mode flush of every scan chain
// ============================================================================

`timescale 1ns / 1ps

module kauri_qm_scan_shift_tb;

  localparam int CHAINS      = 8;
  localparam int CYCLE_LIMIT = 16384;
  localparam int PATTERN     = 256;
  localparam int MIN_OVERLAP = 32;

  // ===========================================================================
  // Clock, 100 MHz shift
  // ===========================================================================

  logic clk = 1'b0;

  always #5 clk = ~clk;

  // ===========================================================================
  // Design under test
  // ===========================================================================

  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  kauri_qm dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .cmd0_valid  (1'b0), .cmd0_ready (), .cmd0_data (72'd0),
    .cmd1_valid  (1'b0), .cmd1_ready (), .cmd1_data (72'd0),
    .cmd2_valid  (1'b0), .cmd2_ready (), .cmd2_data (72'd0),
    .cmd3_valid  (1'b0), .cmd3_ready (), .cmd3_data (72'd0),
    .cmd4_valid  (1'b0), .cmd4_ready (), .cmd4_data (72'd0),
    .cmd5_valid  (1'b0), .cmd5_ready (), .cmd5_data (72'd0),
    .cmd6_valid  (1'b0), .cmd6_ready (), .cmd6_data (72'd0),
    .cmd7_valid  (1'b0), .cmd7_ready (), .cmd7_data (72'd0),
    .chan0_valid (), .chan0_ready (1'b0), .chan0_data (),
    .chan1_valid (), .chan1_ready (1'b0), .chan1_data (),
    .chan2_valid (), .chan2_ready (1'b0), .chan2_data (),
    .chan3_valid (), .chan3_ready (1'b0), .chan3_data (),
    .chan4_valid (), .chan4_ready (1'b0), .chan4_data (),
    .chan5_valid (), .chan5_ready (1'b0), .chan5_data (),
    .chan6_valid (), .chan6_ready (1'b0), .chan6_data (),
    .chan7_valid (), .chan7_ready (1'b0), .chan7_data (),
    .rsp_valid   (), .rsp_ready (1'b0), .rsp_data ()
  );

  // ===========================================================================
  // Shift
  // ===========================================================================

  int                length [CHAINS];
  int                cycles;
  logic [CHAINS-1:0] sent [CYCLE_LIMIT];
  logic [CHAINS-1:0] seen [CYCLE_LIMIT];
  logic [31:0]       state [CHAINS];

  // chain lengths
  initial begin
    int given;
    int longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", c), given)) begin
        $display("SCAN FAIL no +length%0d given", c);
        $finish;
      end
      if (given < 1 || given + PATTERN > CYCLE_LIMIT) begin
        $display("SCAN FAIL chain %0d length %0d out of range", c, given);
        $finish;
      end
      length[c] = given;
      longest = given > longest ? given : longest;
    end
    cycles = longest + PATTERN;

    // Bits go in and come out at the falling edge, away from the flops' edge.
    // Each chain gets its own xorshift sequence.
    for (int c = 0; c < CHAINS; c++)
      state[c] = 32'h1234_5679 * (c + 1);
    for (int step = 0; step < cycles; step++) begin
      @(negedge clk);
      seen[step] = scan_out;
      for (int c = 0; c < CHAINS; c++) begin
        state[c] = state[c] ^ (state[c] << 13);
        state[c] = state[c] ^ (state[c] >> 17);
        state[c] = state[c] ^ (state[c] << 5);
        sent[step][c] = state[c][0];
      end
      scan_in = sent[step];
    end
    check();
    $finish;
  end

  // ===========================================================================
  // Comparison
  // ===========================================================================

  // A bit sent at step s leaves the chain at step s + length, inverted once
  // by every flop.
  function automatic int mismatches(int c, int delay, logic invert);
    int count = 0;
    for (int step = delay; step < cycles; step++)
      if (seen[step][c] !== (sent[step - delay][c] ^ invert))
        count++;
    return count;
  endfunction

  function automatic bit flushes(int c, int delay, logic invert);
    for (int step = delay; step < cycles; step++)
      if (seen[step][c] !== (sent[step - delay][c] ^ invert))
        return 1'b0;
    return 1'b1;
  endfunction

  // Icarus misreads $isunknown on a bit of an array word.
  function automatic int unknowns(int c, int first);
    int count = 0;
    for (int step = first; step < cycles; step++)
      if (seen[step][c] !== 1'b0 && seen[step][c] !== 1'b1)
        count++;
    return count;
  endfunction

  task automatic check();
    int failed = 0;
    int found;
    for (int c = 0; c < CHAINS; c++) begin
      int wrong = mismatches(c, length[c], length[c] % 2);
      $display("SCAN chain %0d length %0d inverted %0d compared %0d mismatched %0d unknown %0d",
               c, length[c], length[c] % 2, cycles - length[c], wrong, unknowns(c, length[c]));
      if (wrong != 0) begin
        failed++;
        found = 0;
        for (int delay = 1; delay <= cycles - MIN_OVERLAP && !found; delay++)
          for (int invert = 0; invert < 2 && !found; invert++)
            if (flushes(c, delay, invert)) begin
              $display("SCAN chain %0d flushes after %0d edges, inverted %0d", c, delay, invert);
              found = 1;
            end
        if (!found)
          $display("SCAN chain %0d passes no pattern through", c);
      end
    end
    if (failed != 0)
      $display("SCAN FAIL %0d of %0d chains", failed, CHAINS);
    else
      $display("SCAN PASS %0d chains, %0d shift cycles", CHAINS, cycles);
  endtask

endmodule
