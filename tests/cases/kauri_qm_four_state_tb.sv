// ============================================================================
// kauri_qm_four_state_tb.sv : known control outputs after reset
// ============================================================================

`timescale 1ns / 1ps

module kauri_qm_four_state_tb;

  localparam int PORTS        = 8;
  localparam int CHANNELS     = 8;
  localparam int READY_LIMIT  = 260;
  localparam int EDGE_LIMIT   = 3000;
  localparam int CONTROLS     = 25;

  localparam logic [1:0] ENQUEUE      = 2'd0;
  localparam logic [1:0] DEQUEUE      = 2'd1;
  localparam logic [1:0] CONFIG_WRITE = 2'd2;
  localparam logic [1:0] CONFIG_READ  = 2'd3;
  localparam logic [3:0] QUEUE_CONFIG = 4'd0;
  localparam logic [3:0] QUEUE_FRAMES = 4'd1;

  // ===========================================================================
  // Clock
  // ===========================================================================

  logic clk   = 1'b0;
  logic rst_n = 1'b0;

  always #0.5555 clk = ~clk;

  // ===========================================================================
  // Design under test
  // ===========================================================================

  logic [PORTS-1:0]         cmd_valid = '0;
  logic [PORTS-1:0][71:0]   cmd_data  = '0;
  wire  [PORTS-1:0]         cmd_ready;
  wire  [CHANNELS-1:0]      chan_valid;
  wire                      rsp_valid;
  wire  [7:0]               scan_out;

  kauri_qm dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .scan_in     (8'd0),
    .scan_out    (scan_out),
    .cmd0_valid  (cmd_valid[0]), .cmd0_ready (cmd_ready[0]), .cmd0_data (cmd_data[0]),
    .cmd1_valid  (cmd_valid[1]), .cmd1_ready (cmd_ready[1]), .cmd1_data (cmd_data[1]),
    .cmd2_valid  (cmd_valid[2]), .cmd2_ready (cmd_ready[2]), .cmd2_data (cmd_data[2]),
    .cmd3_valid  (cmd_valid[3]), .cmd3_ready (cmd_ready[3]), .cmd3_data (cmd_data[3]),
    .cmd4_valid  (cmd_valid[4]), .cmd4_ready (cmd_ready[4]), .cmd4_data (cmd_data[4]),
    .cmd5_valid  (cmd_valid[5]), .cmd5_ready (cmd_ready[5]), .cmd5_data (cmd_data[5]),
    .cmd6_valid  (cmd_valid[6]), .cmd6_ready (cmd_ready[6]), .cmd6_data (cmd_data[6]),
    .cmd7_valid  (cmd_valid[7]), .cmd7_ready (cmd_ready[7]), .cmd7_data (cmd_data[7]),
    .chan0_valid (chan_valid[0]), .chan0_ready (1'b1), .chan0_data (),
    .chan1_valid (chan_valid[1]), .chan1_ready (1'b1), .chan1_data (),
    .chan2_valid (chan_valid[2]), .chan2_ready (1'b1), .chan2_data (),
    .chan3_valid (chan_valid[3]), .chan3_ready (1'b1), .chan3_data (),
    .chan4_valid (chan_valid[4]), .chan4_ready (1'b1), .chan4_data (),
    .chan5_valid (chan_valid[5]), .chan5_ready (1'b1), .chan5_data (),
    .chan6_valid (chan_valid[6]), .chan6_ready (1'b1), .chan6_data (),
    .chan7_valid (chan_valid[7]), .chan7_ready (1'b1), .chan7_data (),
    .rsp_valid   (rsp_valid),     .rsp_ready   (1'b1), .rsp_data   ()
  );

  // ===========================================================================
  // Unknown check
  // ===========================================================================

  // Control outputs are judged at every falling edge from the second rising
  // edge at which reset is sampled low.
  wire [CONTROLS-1:0] control = {scan_out, rsp_valid, chan_valid, cmd_ready};

  int edges     = 0;
  int reset_low = 0;
  int checked   = 0;
  int responses = 0;
  int words     = 0;
  bit judging   = 1'b0;
  int unknown [CONTROLS];
  int first_unknown [CONTROLS];
  int last_unknown [CONTROLS];

  function automatic string control_name(int bit_index);
    if (bit_index < 8)
      return $sformatf("cmd%0d_ready", bit_index);
    if (bit_index < 16)
      return $sformatf("chan%0d_valid", bit_index - 8);
    if (bit_index == 16)
      return "rsp_valid";
    return $sformatf("scan_out[%0d]", bit_index - 17);
  endfunction

  always @(posedge clk) begin
    edges++;
    if (rst_n === 1'b0)
      reset_low++;
    if (reset_low >= 2)
      judging = 1'b1;
    responses += (rsp_valid === 1'b1);
    for (int c = 0; c < CHANNELS; c++)
      words += (chan_valid[c] === 1'b1);
    if (edges > EDGE_LIMIT) begin
      $display("FOUR STATE FAIL no end after %0d edges", EDGE_LIMIT);
      $finish;
    end
  end

  always @(negedge clk) begin
    if (judging) begin
      checked++;
      for (int b = 0; b < CONTROLS; b++)
        if (control[b] !== 1'b0 && control[b] !== 1'b1) begin
          if (unknown[b] == 0)
            first_unknown[b] = edges;
          last_unknown[b] = edges;
          unknown[b]++;
        end
    end
  end

  // ===========================================================================
  // Commands
  // ===========================================================================

  function automatic logic [71:0] command(logic [1:0] op, logic [9:0] queue, logic [35:0] handle,
                                          logic [15:0] size, logic [7:0] tag);
    return {op, queue, handle, size, tag};
  endfunction

  function automatic logic [71:0] configuration(logic [1:0] op, logic [3:0] register, logic [9:0] index,
                                                logic [47:0] value, logic [7:0] tag);
    return {op, index, register, value, tag};
  endfunction

  function automatic logic [71:0] held(int port);
    return command(ENQUEUE, 10'd5, 36'h100 + port, 16'd64, 8'(20 + port));
  endfunction

  // Valid is raised at a falling edge and held until a rising edge with ready.
  task automatic send(int port, logic [71:0] word);
    @(negedge clk);
    cmd_valid[port] = 1'b1;
    cmd_data[port]  = word;
    do
      @(posedge clk);
    while (cmd_ready[port] !== 1'b1);
    @(negedge clk);
    cmd_valid[port] = 1'b0;
    cmd_data[port]  = '0;
  endtask

  task automatic wait_ready(string phase);
    int waited = 0;
    while (cmd_ready !== '1) begin
      @(posedge clk);
      waited++;
      if (waited > READY_LIMIT) begin
        $display("FOUR STATE FAIL command ports not ready %0d edges after %s", READY_LIMIT, phase);
        $finish;
      end
    end
    $display("FOUR STATE ports ready %0d edges after %s", waited, phase);
  endtask

  task automatic reset(int length);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (length)
      @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================

  initial begin
    // reset and queue-descriptor sweep
    repeat (4)
      @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    wait_ready("the first reset");

    // two queues on channels 2 and 5
    send(0, configuration(CONFIG_WRITE, QUEUE_CONFIG, 10'd5, 48'h15, 8'd1));
    send(0, configuration(CONFIG_WRITE, QUEUE_CONFIG, 10'd9, 48'h0b, 8'd2));

    // enqueues from four ports, one to a disabled queue
    fork
      begin
        send(1, command(ENQUEUE, 10'd5, 36'h0_1234_5678, 16'd64, 8'd3));
        send(1, command(ENQUEUE, 10'd5, 36'h0_1234_5679, 16'd1500, 8'd4));
      end
      begin
        send(2, command(ENQUEUE, 10'd9, 36'h8_0000_0001, 16'd128, 8'd5));
        send(2, command(ENQUEUE, 10'd9, 36'h8_0000_0002, 16'd256, 8'd6));
      end
      send(3, command(ENQUEUE, 10'd77, 36'h0, 16'd64, 8'd7));
      send(4, command(ENQUEUE, 10'd5, 36'hf_ffff_ffff, 16'd9000, 8'd8));
    join

    // dequeues, one on an empty channel, and a read
    repeat (8)
      @(posedge clk);
    fork
      begin
        send(5, command(DEQUEUE, 10'd2, 36'h0, 16'd0, 8'd9));
        send(5, command(DEQUEUE, 10'd2, 36'h0, 16'd0, 8'd10));
      end
      send(6, command(DEQUEUE, 10'd5, 36'h0, 16'd0, 8'd11));
      send(7, command(DEQUEUE, 10'd7, 36'h0, 16'd0, 8'd12));
      send(0, configuration(CONFIG_READ, QUEUE_FRAMES, 10'd5, 48'h0, 8'd13));
    join
    repeat (30)
      @(posedge clk);

    // reset in mid-traffic, with commands held on every port
    fork
      send(1, held(1));
      send(2, held(2));
      send(3, held(3));
      send(4, held(4));
      send(5, held(5));
      send(6, held(6));
      send(7, held(7));
    join_none
    repeat (2)
      @(posedge clk);
    reset(3);
    wait_ready("the second reset");
    wait fork;
    send(5, command(DEQUEUE, 10'd2, 36'h0, 16'd0, 8'd30));
    repeat (30)
      @(posedge clk);

    summary();
  end

  task automatic summary();
    int failed = 0;
    $display("FOUR STATE %0d falling edges judged, %0d responses, %0d channel words",
             checked, responses, words);
    for (int b = 0; b < CONTROLS; b++)
      if (unknown[b] != 0) begin
        $display("FOUR STATE %s unknown at %0d edges, from edge %0d to %0d",
                 control_name(b), unknown[b], first_unknown[b], last_unknown[b]);
        failed++;
      end
    if (failed != 0)
      $display("FOUR STATE FAIL %0d control outputs unknown after reset", failed);
    else if (responses == 0 || words == 0)
      $display("FOUR STATE FAIL the commands gave no result");
    else
      $display("FOUR STATE PASS");
    $finish;
  endtask

endmodule
