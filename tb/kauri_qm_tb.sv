// ============================================================================
// kauri_qm_tb.sv : self-checking testbench of the frame queue manager
// ============================================================================

`timescale 1ns / 1ps

module kauri_qm_tb;

  import kauri_qm_model_pkg::*;
  import kauri_qm_stimulus_pkg::*;

  localparam int NUM_WQ          = 4;
  localparam int DEQUEUE_LATENCY = 7;
  localparam int CHANNEL_OFFSET  = DEQUEUE_LATENCY - 1;
  localparam int ARRIVAL_LAG     = 12;
  localparam int SWEEP_CYCLES    = 256;
  localparam int OPEN_LIMIT      = 260;
  localparam int RESULT_TIMEOUT  = 4000;
  localparam int EDGE_LIMIT      = 400000;
  localparam int ERROR_LIMIT     = 20;
  localparam int TRACE_DEPTH     = 40;

  localparam int READY_ALWAYS = 0;
  localparam int READY_NEVER  = 1;
  localparam int READY_RANDOM = 2;

  // ===========================================================================
  // Clock
  // ===========================================================================

  logic clk   = 1'b0;
  logic rst_n = 1'b0;
  real  period_ns = 1.111;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // ===========================================================================
  // Design under test
  // ===========================================================================

  logic        command_valid [PORTS] = '{default: 0};
  logic        command_ready [PORTS];
  logic [71:0] command_data  [PORTS];
  logic        channel_valid [CHANNELS];
  logic        channel_ready [CHANNELS] = '{default: 1};
  logic [72:0] channel_data  [CHANNELS];
  logic        response_valid;
  logic        response_ready = 1'b1;
  logic [31:0] response_data;
  logic [7:0]  scan_out;

  kauri_qm dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .scan_in     (8'd0),
    .scan_out    (scan_out),
    .cmd0_valid  (command_valid[0]),
    .cmd0_ready  (command_ready[0]),
    .cmd0_data   (command_data[0]),
    .cmd1_valid  (command_valid[1]),
    .cmd1_ready  (command_ready[1]),
    .cmd1_data   (command_data[1]),
    .cmd2_valid  (command_valid[2]),
    .cmd2_ready  (command_ready[2]),
    .cmd2_data   (command_data[2]),
    .cmd3_valid  (command_valid[3]),
    .cmd3_ready  (command_ready[3]),
    .cmd3_data   (command_data[3]),
    .cmd4_valid  (command_valid[4]),
    .cmd4_ready  (command_ready[4]),
    .cmd4_data   (command_data[4]),
    .cmd5_valid  (command_valid[5]),
    .cmd5_ready  (command_ready[5]),
    .cmd5_data   (command_data[5]),
    .cmd6_valid  (command_valid[6]),
    .cmd6_ready  (command_ready[6]),
    .cmd6_data   (command_data[6]),
    .cmd7_valid  (command_valid[7]),
    .cmd7_ready  (command_ready[7]),
    .cmd7_data   (command_data[7]),
    .chan0_valid (channel_valid[0]),
    .chan0_ready (channel_ready[0]),
    .chan0_data  (channel_data[0]),
    .chan1_valid (channel_valid[1]),
    .chan1_ready (channel_ready[1]),
    .chan1_data  (channel_data[1]),
    .chan2_valid (channel_valid[2]),
    .chan2_ready (channel_ready[2]),
    .chan2_data  (channel_data[2]),
    .chan3_valid (channel_valid[3]),
    .chan3_ready (channel_ready[3]),
    .chan3_data  (channel_data[3]),
    .chan4_valid (channel_valid[4]),
    .chan4_ready (channel_ready[4]),
    .chan4_data  (channel_data[4]),
    .chan5_valid (channel_valid[5]),
    .chan5_ready (channel_ready[5]),
    .chan5_data  (channel_data[5]),
    .chan6_valid (channel_valid[6]),
    .chan6_ready (channel_ready[6]),
    .chan6_data  (channel_data[6]),
    .chan7_valid (channel_valid[7]),
    .chan7_ready (channel_ready[7]),
    .chan7_data  (channel_data[7]),
    .rsp_valid   (response_valid),
    .rsp_ready   (response_ready),
    .rsp_data    (response_data)
  );

  // ===========================================================================
  // Bench state
  // ===========================================================================

  typedef struct {
    int          id;
    int          port;
    logic [71:0] word;
    longint      transfer_edge;
  } sent_t;

  typedef struct {
    int          id;
    logic [71:0] word;
    result_t     result;
  } expected_t;

  typedef struct {
    bit          on_channel;
    int          channel;
    logic [72:0] channel_word;
    logic [31:0] response_word;
    longint      load_edge;
  } arrival_t;

  kauri_qm_model     model;
  kauri_qm_stimulus  stimulus;

  sent_t       in_flight   [PORTS][$];
  expected_t   expected    [PORTS][$];
  arrival_t    arrivals    [longint];
  longint      grant_of    [int];
  int          port_of     [int];
  longint      latency_of  [int];
  longint      transfer_of [int];
  string       outcome_of  [int];
  string       trace       [$];

  longint      edge_count      = 0;
  longint      edge_limit      = EDGE_LIMIT;
  int          errors          = 0;
  int          results_checked = 0;
  int          results_ignored = 0;
  string       test_name       = "basic";
  int          seed            = 1;

  // reset tracking
  bit          reset_seen       = 0;
  bit          in_reset         = 0;
  longint      reset_edge       = 0;
  longint      release_edge     = 0;
  bit          opening          = 0;
  bit          opened [PORTS]   = '{default: 0};
  bit          opening_reported = 0;
  bit          sweep_reported   = 0;
  longint      open_edge        = 0;

  // checking mode
  bit          flush_request   = 0;
  bit          stall_request   = 0;
  bit          issue_mode      = 0;
  longint      synthetic_time  = 0;
  longint      time_offset     = 0;
  longint      last_grant      = -1000;
  int          response_offset = CHANNEL_OFFSET;
  bit          calibrated      = 0;

  // east port readiness and history
  int          channel_policy [CHANNELS]     = '{default: READY_ALWAYS};
  int          response_policy               = READY_ALWAYS;
  bit          last_valid     [CHANNELS + 1] = '{default: 0};
  bit          last_ready     [CHANNELS + 1] = '{default: 0};
  logic [72:0] last_data      [CHANNELS + 1] = '{default: '0};
  longint      channel_transfers [CHANNELS][$];
  int          east_transfers = 0;

  // ===========================================================================
  // Text of commands and results
  // ===========================================================================

  function automatic string describe_arrival(arrival_t arrival);
    if (arrival.on_channel)
      return kauri_qm_text::channel_word(arrival.channel, arrival.channel_word);
    return kauri_qm_text::response(arrival.response_word);
  endfunction

  // ===========================================================================
  // Failure and end of run
  // ===========================================================================

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL edge %0d: %s", edge_count, message);
    if (errors == 1) begin
      $display("  last commands in grant order:");
      foreach (trace[i])
        $display("    %s", trace[i]);
    end
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic void add_trace(string line);
    trace.push_back(line);
    if (trace.size() > TRACE_DEPTH)
      void'(trace.pop_front());
  endfunction

  task automatic finish_run();
    $display("summary: test %s, %0d results checked, %0d ignored at reset, %0d errors, %0d edges",
             test_name, results_checked, results_ignored, errors, edge_count);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  // ===========================================================================
  // Monitor and drivers
  // ===========================================================================

  always @(posedge clk)
    monitor_edge();

  task automatic monitor_edge();
    edge_count++;

    if (!rst_n) begin
      if (!in_reset) begin
        in_reset   = 1;
        reset_edge = edge_count;
        reset_seen = 1;
      end
    end
    else if (in_reset) begin
      in_reset         = 0;
      release_edge     = edge_count;
      opening          = 1;
      opening_reported = 0;
      sweep_reported   = 0;
      foreach (opened[p])
        opened[p] = 0;
    end

    check_outputs();
    sample_commands();
    sample_results();

    if (in_reset && edge_count == reset_edge)
      drop_in_flight();

    process_arrivals(flush_request ? edge_count + 1000 : edge_count - ARRIVAL_LAG);
    flush_request = 0;
    check_progress();
    drive();

    if (edge_count >= edge_limit) begin
      fail($sformatf("watchdog: run exceeded %0d edges", edge_limit));
      finish_now();
    end
  endtask

  function automatic void finish_now();
    $display("summary: test %s, %0d results checked, %0d errors, %0d edges", test_name, results_checked, errors, edge_count);
    $display("BENCH FAIL: stopped");
    $finish;
  endfunction

  // reset window, unknown values, east port stability
  function automatic void check_outputs();
    bit in_reset_window = reset_seen && edge_count >= reset_edge + 1 && (in_reset || edge_count <= release_edge + 1);
    bit east_quiet      = reset_seen && edge_count >= reset_edge + 2 && (in_reset || edge_count <= release_edge + 1);
    bit in_sweep        = reset_seen && !in_reset && edge_count > release_edge + 1 &&
                          edge_count <= release_edge + 1 + SWEEP_CYCLES;

    if (!reset_seen || edge_count < reset_edge + 2)
      return;

    for (int p = 0; p < PORTS; p++) begin
      if ($isunknown(command_ready[p]))
        fail($sformatf("cmd%0d_ready is unknown", p));
      if (in_reset_window && command_ready[p] !== 1'b0)
        fail($sformatf("cmd%0d_ready is high at an edge at which the block is in reset", p));
      if (in_sweep && command_ready[p] !== 1'b0 && !sweep_reported) begin
        fail($sformatf("cmd%0d_ready is high at edge %0d, cycle %0d of the %0d-cycle initialization sweep",
                       p, edge_count, edge_count - release_edge - 1, SWEEP_CYCLES));
        sweep_reported = 1;
      end
    end

    for (int c = 0; c < CHANNELS; c++) begin
      if ($isunknown(channel_valid[c]))
        fail($sformatf("chan%0d_valid is unknown", c));
      else if (channel_valid[c] && $isunknown(channel_data[c]))
        fail($sformatf("chan%0d_data is unknown while valid", c));
      if (east_quiet && channel_valid[c] !== 1'b0)
        fail($sformatf("chan%0d_valid is high during reset", c));
    end
    if ($isunknown(response_valid))
      fail("rsp_valid is unknown");
    else if (response_valid && $isunknown(response_data))
      fail("rsp_data is unknown while valid");
    if (east_quiet && response_valid !== 1'b0)
      fail("rsp_valid is high during reset");

    // ready rises after the sweep
    if (opening) begin
      bit all_open = 1;
      for (int p = 0; p < PORTS; p++) begin
        if (command_ready[p] === 1'b1)
          opened[p] = 1;
        all_open &= opened[p];
      end
      if (all_open) begin
        opening   = 0;
        open_edge = edge_count;
      end
      else if (edge_count > release_edge + OPEN_LIMIT + 1 && !opening_reported) begin
        fail($sformatf("command ports not ready %0d cycles after reset", OPEN_LIMIT));
        opening_reported = 1;
      end
    end

    // a valid word holds until its transfer
    if (!in_reset && edge_count > reset_edge + 2) begin
      for (int e = 0; e <= CHANNELS; e++) begin
        bit          valid_now = e < CHANNELS ? channel_valid[e] : response_valid;
        logic [72:0] data_now  = e < CHANNELS ? channel_data[e] : 73'(response_data);
        if (last_valid[e] && !last_ready[e] && (!valid_now || data_now !== last_data[e]))
          fail($sformatf("east port %0d dropped or changed a word before its transfer", e));
      end
    end
    for (int e = 0; e <= CHANNELS; e++) begin
      last_valid[e] = e < CHANNELS ? channel_valid[e] : response_valid;
      last_ready[e] = e < CHANNELS ? channel_ready[e] : response_ready;
      last_data[e]  = e < CHANNELS ? channel_data[e] : 73'(response_data);
    end
  endfunction

  function automatic void sample_commands();
    for (int p = 0; p < PORTS; p++) begin
      if (command_valid[p] === 1'b1 && command_ready[p] === 1'b1) begin
        issue_t item;
        sent_t  sent;
        if (stimulus.issue_queue[p].size() == 0) begin
          fail($sformatf("bench error: transfer on port %0d without a command", p));
          continue;
        end
        item = stimulus.issue_queue[p].pop_front();
        sent.id            = item.id;
        sent.port          = p;
        sent.word          = item.word;
        sent.transfer_edge = edge_count;
        if (issue_mode) begin
          expected_t entry;
          entry.id     = item.id;
          entry.word   = item.word;
          synthetic_time += 100;
          entry.result = model.execute(item.word, p, synthetic_time, -1);
          if (entry.result.violation != "")
            fail(entry.result.violation);
          add_trace($sformatf("port %0d id %0d taken at edge %0d: %s -> %s", p, item.id, edge_count,
                              kauri_qm_text::command(item.word), kauri_qm_text::result(entry.result)));
          expected[p].push_back(entry);
        end
        else
          in_flight[p].push_back(sent);
      end
    end
  endfunction

  function automatic void sample_results();
    if (response_valid === 1'b1 && response_ready === 1'b1) begin
      arrival_t arrival;
      arrival.on_channel    = 0;
      arrival.channel       = 0;
      arrival.channel_word  = 0;
      arrival.response_word = response_data;
      arrival.load_edge     = edge_count - 1;
      arrive(arrival);
    end
    for (int c = 0; c < CHANNELS; c++) begin
      if (channel_valid[c] === 1'b1 && channel_ready[c] === 1'b1) begin
        arrival_t arrival;
        arrival.on_channel    = 1;
        arrival.channel       = c;
        arrival.channel_word  = channel_data[c];
        arrival.response_word = 0;
        arrival.load_edge     = edge_count - 1;
        channel_transfers[c].push_back(edge_count);
        arrive(arrival);
      end
    end
  endfunction

  // Results that leave at the two edges after reset is sampled belong to
  // commands that the reset discards, so they are counted and not checked.
  function automatic void arrive(arrival_t arrival);
    longint grant;
    east_transfers++;

    if (reset_seen && edge_count >= reset_edge && edge_count <= reset_edge + 1) begin
      results_ignored++;
      return;
    end

    if (issue_mode) begin
      match_expected(arrival);
      return;
    end

    if (!arrival.on_channel && !calibrated) begin
      int port = int'(arrival.response_word[28:26]);
      if (in_flight[port].size() == 0) begin
        fail($sformatf("response without a command: %s", describe_arrival(arrival)));
        return;
      end
      response_offset = int'(arrival.load_edge - in_flight[port][0].transfer_edge - 1);
      calibrated = 1;
      $display("NOTE response port register loaded %0d edges after the grant cycle", response_offset);
      if (response_offset < COMMIT_DELAY + 1)
        fail($sformatf("response left %0d cycles after grant, before its commit", response_offset));
    end

    grant = arrival.load_edge - (arrival.on_channel ? CHANNEL_OFFSET : response_offset);
    if (arrivals.exists(grant))
      fail($sformatf("two results for grant cycle %0d: %s and %s", grant,
                     describe_arrival(arrivals[grant]), describe_arrival(arrival)));
    else if (grant <= last_grant)
      fail($sformatf("result for grant cycle %0d after grant cycle %0d was checked: %s", grant, last_grant,
                     describe_arrival(arrival)));
    else
      arrivals[grant] = arrival;
  endfunction

  function automatic void process_arrivals(longint limit);
    longint grant;
    while (arrivals.first(grant)) begin
      arrival_t arrival;
      if (grant > limit)
        break;
      arrival = arrivals[grant];
      arrivals.delete(grant);
      check_result(grant, arrival);
    end
  endfunction

  function automatic void check_result(longint grant, arrival_t arrival);
    int      port = arrival.on_channel ? int'(arrival.channel_word[72:70]) : int'(arrival.response_word[28:26]);
    int      tag  = arrival.on_channel ? int'(arrival.channel_word[69:62]) : int'(arrival.response_word[25:18]);
    int      observed = arrival.on_channel ? int'(arrival.channel_word[61:52]) : -1;
    sent_t   sent;
    result_t result;
    string   line;

    if (in_flight[port].size() == 0) begin
      fail($sformatf("result for port %0d, which has no command in flight: %s", port, describe_arrival(arrival)));
      return;
    end
    sent = in_flight[port].pop_front();
    if (tag != int'(sent.word[7:0]))
      fail($sformatf("port %0d result carries tag %0d, next command %s", port, tag, kauri_qm_text::command(sent.word)));
    if (grant < sent.transfer_edge + 1)
      fail($sformatf("result of %s implies grant cycle %0d before its transfer at edge %0d",
                     kauri_qm_text::command(sent.word), grant, sent.transfer_edge));
    last_grant = grant;

    result = model.execute(sent.word, port, grant + time_offset, observed);
    grant_of[sent.id]    = grant;
    port_of[sent.id]     = port;
    latency_of[sent.id]  = arrival.load_edge - sent.transfer_edge;
    transfer_of[sent.id] = sent.transfer_edge;
    outcome_of[sent.id]  = describe_arrival(arrival);
    results_checked++;

    line = $sformatf("grant %0d port %0d id %0d: %s -> %s", grant, port, sent.id, kauri_qm_text::command(sent.word),
                     describe_arrival(arrival));
    add_trace(line);

    if (result.violation != "")
      fail(result.violation);
    compare(sent.word, port, result, arrival);
  endfunction

  function automatic void compare(logic [71:0] word, int port, result_t result, arrival_t arrival);
    string context_text = $sformatf("port %0d %s", port, kauri_qm_text::command(word));
    if (result.on_channel != arrival.on_channel || (result.on_channel && result.channel != arrival.channel))
      fail($sformatf("%s: expected %s, got %s", context_text, kauri_qm_text::result(result), describe_arrival(arrival)));
    else if (result.on_channel && result.channel_word !== arrival.channel_word)
      fail($sformatf("%s: expected %s, got %s", context_text, kauri_qm_text::result(result), describe_arrival(arrival)));
    else if (!result.on_channel && result.response_word !== arrival.response_word)
      fail($sformatf("%s: expected %s, got %s", context_text, kauri_qm_text::result(result), describe_arrival(arrival)));
  endfunction

  // Held east ports: expected results were computed when each command was
  // taken, and every port's results must come in its own order.
  function automatic void match_expected(arrival_t arrival);
    int port = arrival.on_channel ? int'(arrival.channel_word[72:70]) : int'(arrival.response_word[28:26]);
    int tag  = arrival.on_channel ? int'(arrival.channel_word[69:62]) : int'(arrival.response_word[25:18]);
    int found = -1;

    for (int i = 0; i < expected[port].size(); i++) begin
      if (int'(expected[port][i].word[7:0]) == tag) begin
        found = i;
        break;
      end
    end
    if (found < 0) begin
      fail($sformatf("result without a command: %s", describe_arrival(arrival)));
      return;
    end
    for (int i = 0; i < found; i++) begin
      result_t earlier = expected[port][i].result;
      if (earlier.on_channel == arrival.on_channel && (!arrival.on_channel || earlier.channel == arrival.channel))
        fail($sformatf("port %0d result overtook %s on its east port: %s", port,
                       kauri_qm_text::command(expected[port][i].word), describe_arrival(arrival)));
    end
    results_checked++;
    latency_of[expected[port][found].id] = -1;
    compare(expected[port][found].word, port, expected[port][found].result, arrival);
    expected[port].delete(found);
  endfunction

  function automatic void drop_in_flight();
    for (int p = 0; p < PORTS; p++) begin
      in_flight[p].delete();
      expected[p].delete();
    end
    arrivals.delete();
    model.reset();
    add_trace($sformatf("reset sampled at edge %0d", edge_count));
  endfunction

  function automatic void check_progress();
    if (stall_request) begin
      for (int p = 0; p < PORTS; p++)
        if (stimulus.issue_queue[p].size() > 0 || in_flight[p].size() > 0 || expected[p].size() > 0)
          $display("  port %0d: %0d waiting, %0d in flight, %0d expected", p, stimulus.issue_queue[p].size(),
                   in_flight[p].size(), expected[p].size());
      fail("commands did not complete");
      finish_now();
    end
    if (issue_mode || in_reset || edge_count % 256 != 0)
      return;
    for (int p = 0; p < PORTS; p++)
      if (in_flight[p].size() > 0 && edge_count - in_flight[p][0].transfer_edge > RESULT_TIMEOUT) begin
        fail($sformatf("no result %0d cycles after %s on port %0d", RESULT_TIMEOUT,
                       kauri_qm_text::command(in_flight[p][0].word), p));
        finish_now();
        return;
      end
  endfunction

  task automatic drive();
    for (int p = 0; p < PORTS; p++) begin
      if (stimulus.issue_queue[p].size() > 0) begin
        command_valid[p] <= 1'b1;
        command_data[p]  <= stimulus.issue_queue[p][0].word;
      end
      else begin
        command_valid[p] <= 1'b0;
        command_data[p]  <= {8'(stimulus.random_below(256)), 64'(stimulus.random_state)};
      end
    end
    for (int c = 0; c < CHANNELS; c++)
      channel_ready[c] <= ready_from(issue_mode ? channel_policy[c] : READY_ALWAYS);
    response_ready <= ready_from(issue_mode ? response_policy : READY_ALWAYS);
  endtask

  function automatic logic ready_from(int policy);
    case (policy)
      READY_NEVER:  return 1'b0;
      READY_RANDOM: return stimulus.random_below(2) == 0;
      default:      return 1'b1;
    endcase
  endfunction

  // ===========================================================================
  // Sequencing
  // ===========================================================================

  task automatic wait_edges(int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic bit bench_idle();
    for (int p = 0; p < PORTS; p++)
      if (stimulus.issue_queue[p].size() > 0 || in_flight[p].size() > 0 || expected[p].size() > 0)
        return 0;
    return 1;
  endfunction

  task automatic quiesce(int limit = 30000);
    int waited = 0;
    while (!bench_idle() && waited <= limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited > limit)
      stall_request = 1;
    wait_edges(ARRIVAL_LAG + 8);
    flush_request = 1;
    wait_edges(1);
  endtask

  task automatic apply_reset(int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    wait_edges(cycles);
    rst_n = 1'b1;
  endtask

  task automatic wait_open();
    wait_edges(2);
    while (opening)
      @(negedge clk);
  endtask

  // Results from here on are checked against grant cycles read from the
  // result timing, so every east port is held ready.
  task automatic enter_timed_mode();
    quiesce();
    time_offset = synthetic_time + 100 - edge_count;
    issue_mode  = 0;
  endtask

  task automatic enter_issue_mode();
    quiesce();
    synthetic_time = edge_count + time_offset + 100;
    issue_mode     = 1;
  endtask

  task automatic start_run();
    for (int p = 0; p < PORTS; p++) begin
      command_valid[p] = 1'b0;
      command_data[p]  = '0;
    end
    for (int c = 0; c < CHANNELS; c++) begin
      channel_ready[c]  = 1'b1;
      channel_policy[c] = READY_ALWAYS;
    end
    response_ready  = 1'b1;
    response_policy = READY_ALWAYS;
    rst_n = 1'b0;
    wait_edges(4);
    rst_n = 1'b1;
    wait_open();

    // calibrate the response timing on a lone command
    void'(stimulus.send_read(0, REG_QUEUE_CONFIG, 0));
    quiesce();
  endtask

  function automatic void check_spacing(int first, int second, int spacing, string what);
    if (!grant_of.exists(first) || !grant_of.exists(second))
      fail($sformatf("%s: grant cycle not known", what));
    else if (grant_of[second] - grant_of[first] != spacing)
      fail($sformatf("%s: granted %0d cycles apart, expected %0d", what, grant_of[second] - grant_of[first], spacing));
  endfunction

  // Every port has a backlog of commands that can all proceed, so the grants
  // must visit the ports in turn.
  function automatic void check_rotation(int first_id, int last_id, int margin, string what);
    int     port_at [longint];
    longint grant;
    int     previous = -1;
    int     position = 0;
    for (int id = first_id; id <= last_id; id++)
      if (grant_of.exists(id))
        port_at[grant_of[id]] = port_of[id];
    if (port_at.first(grant))
      do begin
        if (position > margin && position < port_at.num() - margin && port_at[grant] != (previous + 1) % PORTS) begin
          fail($sformatf("%s: port %0d granted in cycle %0d after port %0d", what, port_at[grant], grant, previous));
          return;
        end
        previous = port_at[grant];
        position++;
      end while (port_at.next(grant));
  endfunction

  // The first count grants of a stream fall in consecutive cycles.
  function automatic void check_unbroken(int first_id, int last_id, int count, string what);
    longint grants [$];
    for (int id = first_id; id <= last_id; id++)
      if (grant_of.exists(id))
        grants.push_back(grant_of[id]);
    grants.sort();
    if (grants.size() < count) begin
      fail($sformatf("%s: %0d grants seen, expected %0d", what, grants.size(), count));
      return;
    end
    for (int i = 1; i < count; i++)
      if (grants[i] != grants[i - 1] + 1) begin
        fail($sformatf("%s: grant %0d in cycle %0d, %0d cycles after the one before", what, i, grants[i],
                       grants[i] - grants[i - 1]));
        return;
      end
  endfunction

  // commands granted per cycle over a stream, leaving out its ends
  function automatic real stream_rate(int first_id, int last_id, int margin);
    longint grants [$];
    int     low;
    int     high;
    for (int id = first_id; id <= last_id; id++)
      if (grant_of.exists(id))
        grants.push_back(grant_of[id]);
    grants.sort();
    low  = margin;
    high = grants.size() - 1 - margin;
    if (high <= low)
      return 0.0;
    return real'(high - low) / real'(grants[high] - grants[low]);
  endfunction

  task automatic drain_all();
    for (int round = 0; round < 64; round++) begin
      int remaining = 0;
      quiesce();
      for (int c = 0; c < CHANNELS; c++) begin
        int frames_left = model.channel_frames(c);
        remaining += frames_left;
        for (int i = 0; i < frames_left; i++)
          void'(stimulus.send_dequeue(c, c));
      end
      if (remaining == 0)
        break;
    end
    for (int c = 0; c < CHANNELS; c++)
      void'(stimulus.send_dequeue((c + 3) % PORTS, c));
    quiesce();
    if (model.total_frames() != 0)
      fail($sformatf("%0d frames left after draining", model.total_frames()));
  endtask

  // ===========================================================================
  // Test: basic enqueue, dequeue and configuration
  // ===========================================================================

  task automatic test_basic();
    // registers after reset
    for (int i = 0; i < 4; i++) begin
      int q = i == 3 ? 1023 : 341 * i;
      stimulus.read_queue_state(q);
    end
    for (int g = 0; g < GROUPS; g += 7)
      stimulus.read_group_state(g);
    stimulus.read_every_group();
    void'(stimulus.send_read(0, REG_WQ_WEIGHT, 16 * 0 + 2));
    void'(stimulus.send_read(0, REG_WQ_WEIGHT, 16 * 7 + 7));
    quiesce();

    // empty channels
    for (int c = 0; c < CHANNELS; c++)
      void'(stimulus.send_dequeue(7 - c, c));
    quiesce();

    // queues on two channels
    stimulus.enable_queue(10, 1, 0, 3);
    stimulus.enable_queue(11, 1, 0, 3);
    stimulus.enable_queue(300, 5, 2, 4);
    quiesce();
    stimulus.fill_queue(1, 10, 3);
    stimulus.fill_queue(2, 300, 2);
    quiesce();
    stimulus.read_queue_state(10);
    stimulus.read_queue_state(300);
    stimulus.read_group_state(3);
    stimulus.read_group_state(4);
    quiesce();

    for (int i = 0; i < 4; i++)
      void'(stimulus.send_dequeue(3, 1));
    void'(stimulus.send_dequeue(4, 5));
    void'(stimulus.send_dequeue(4, 5));
    void'(stimulus.send_dequeue(5, 5));
    quiesce();
    stimulus.read_queue_state(10);
    stimulus.read_group_state(3);

    // disabled queue and configuration off port 0
    void'(stimulus.send_enqueue(6, 12));
    void'(stimulus.send_read(3, REG_QUEUE_CONFIG, 10));
    void'(stimulus.send_write(7, REG_QUEUE_CONFIG, 12, stimulus.queue_config_data(1, 0, 0, 0)));
    quiesce();
    stimulus.read_queue_state(12);

    // every port carries traffic
    for (int p = 0; p < PORTS; p++)
      stimulus.fill_queue(p, p % 2 == 0 ? 10 : 11, 4);
    quiesce();
    for (int p = 0; p < PORTS; p++)
      void'(stimulus.send_dequeue(p, 1));
    quiesce();
    drain_all();
    stimulus.read_queue_state(10);
    stimulus.read_queue_state(11);
    stimulus.read_group_state(3);
    quiesce();
  endtask

  // ===========================================================================
  // Test: back-to-back commands to one queue
  // ===========================================================================

  task automatic test_back_to_back();
    int first;
    int second;
    int third;
    int ids [$];
    int q = 20;

    stimulus.enable_queue(q, 0, 0, 1);
    stimulus.enable_queue(q + 1, 0, 2, 1);
    for (int k = 0; k < 4; k++)
      for (int i = 0; i < 4; i++)
        stimulus.enable_queue(64 + 16 * k + i, k == 0 ? 1 : 2, k == 0 ? 2 : (i % 2 == 0 ? 0 : 3), 2);
    quiesce();

    // enqueues at one per cycle
    first  = stimulus.send_enqueue(0, q);
    second = stimulus.send_enqueue(0, q);
    third  = stimulus.send_enqueue(0, q);
    void'(stimulus.send_read(0, REG_QUEUE_FRAMES, q));
    void'(stimulus.send_read(0, REG_QUEUE_BYTES, q));
    quiesce();
    check_spacing(first, second, 1, "enqueue after enqueue");
    check_spacing(second, third, 1, "third enqueue");

    // second dequeue from a queue waits three cycles
    first  = stimulus.send_dequeue(0, 0);
    second = stimulus.send_dequeue(0, 0);
    third  = stimulus.send_dequeue(0, 0);
    void'(stimulus.send_dequeue(0, 0));
    quiesce();
    check_spacing(first, second, REPICK_DELAY, "second dequeue from one queue");
    check_spacing(second, third, REPICK_DELAY, "third dequeue from one queue");

    // enqueue into an empty queue, then dequeue at once
    first  = stimulus.send_enqueue(0, q);
    second = stimulus.send_dequeue(0, 0);
    quiesce();
    check_spacing(first, second, 1, "dequeue after enqueue");
    void'(stimulus.send_dequeue(0, 0));
    quiesce();

    // dequeue then enqueue
    void'(stimulus.send_enqueue(0, q));
    quiesce();
    first  = stimulus.send_dequeue(0, 0);
    second = stimulus.send_enqueue(0, q);
    quiesce();
    check_spacing(first, second, 1, "enqueue after dequeue");
    void'(stimulus.send_dequeue(0, 0));
    void'(stimulus.send_dequeue(0, 0));
    quiesce();

    // enqueue then dequeue on a queue with one frame
    void'(stimulus.send_enqueue(0, q));
    quiesce();
    first  = stimulus.send_enqueue(0, q);
    second = stimulus.send_dequeue(0, 0);
    third  = stimulus.send_dequeue(0, 0);
    quiesce();
    check_spacing(first, second, 1, "dequeue after enqueue on a queue with a frame");
    void'(stimulus.send_dequeue(0, 0));
    void'(stimulus.send_dequeue(0, 0));
    quiesce();

    // the dequeue that empties a queue, then enqueue and dequeue
    void'(stimulus.send_enqueue(0, q));
    quiesce();
    void'(stimulus.send_dequeue(0, 0));
    void'(stimulus.send_enqueue(0, q));
    void'(stimulus.send_dequeue(0, 0));
    for (int i = 0; i < 8; i++)
      void'(stimulus.send_dequeue(0, 0));
    quiesce();

    // three dequeues of a queue with two frames
    for (int round = 0; round < 4; round++) begin
      stimulus.fill_queue(0, q, 2);
      quiesce();
      for (int i = 0; i < 3; i++)
        void'(stimulus.send_dequeue(round % 2 == 0 ? 0 : 5, 0));
      quiesce();
    end

    // two enqueues into an empty queue, then back-to-back dequeues on its
    // channel around the second one's commit, alone and with a lower work
    // queue holding frames (the pipeline model's counterexample)
    for (int round = 0; round < 12; round++) begin
      if (round >= 6)
        stimulus.fill_queue(2, q + 1, 2);
      quiesce();
      void'(stimulus.send_enqueue(0, q));
      void'(stimulus.send_enqueue(0, q));
      wait_edges(2 + round % 6);
      void'(stimulus.send_dequeue(1, 0));
      void'(stimulus.send_dequeue(1, 0));
      void'(stimulus.send_dequeue(1, 0));
      quiesce();
      drain_all();
    end

    // a queue of twenty frames read out at one per four cycles
    stimulus.fill_queue(1, q, 20);
    quiesce();
    ids.delete();
    for (int i = 0; i < 20; i++)
      ids.push_back(stimulus.send_dequeue(0, 0));
    quiesce();
    for (int i = 1; i < 20; i++)
      check_spacing(ids[i - 1], ids[i], REPICK_DELAY, $sformatf("dequeue %0d of one queue", i));

    // a channel of four queues takes one dequeue per cycle
    for (int i = 0; i < 4; i++)
      stimulus.fill_queue(i, 64 + i, 6);
    quiesce();
    ids.delete();
    for (int i = 0; i < 12; i++)
      ids.push_back(stimulus.send_dequeue(2, 1));
    quiesce();
    for (int i = 1; i < 12; i++)
      check_spacing(ids[i - 1], ids[i], 1, $sformatf("dequeue %0d on a channel of four queues", i));

    for (int c = 0; c < CHANNELS; c++)
      full_rate_channel(c);
    for (int c = 0; c < CHANNELS; c++)
      joins_between_picks(c);

    // enqueues into empty queues with immediate dequeues, while two other
    // ports read the store on other channels
    for (int k = 1; k < 4; k++)
      for (int i = 0; i < 4; i++)
        stimulus.fill_queue((k + i) % PORTS, 64 + 16 * k + i, 40);
    quiesce();
    for (int round = 0; round < 48; round++) begin
      int fresh = 128 + round;
      stimulus.enable_queue(fresh, 0, round % 2 == 0 ? 0 : 1, 1);
    end
    quiesce();
    for (int round = 0; round < 48; round++) begin
      int fresh = 128 + round;
      void'(stimulus.send_enqueue(0, fresh));
      for (int i = 0; i < 3; i++)
        void'(stimulus.send_dequeue(0, 0));
      for (int i = 0; i < 4; i++) begin
        void'(stimulus.send_dequeue(1, 2));
        void'(stimulus.send_dequeue(2, 2));
      end
    end
    quiesce();
    drain_all();
  endtask

  // Four queues with frames in a work queue take one dequeue per cycle, in
  // work queue 0 and in the weighted round-robin, also while an enqueue
  // from the same port makes another queue join.
  task automatic full_rate_channel(int c);
    int ids [$];
    int base = 500 + 16 * c;

    for (int k = 0; k < 4; k++) begin
      stimulus.enable_queue(base + k, c, 0, 3);
      stimulus.enable_queue(base + 4 + k, c, 2, 3);
      stimulus.enable_queue(base + 8 + k, c, 3, 3);
    end
    stimulus.enable_queue(base + 12, c, 3, 3);
    quiesce();

    for (int round = 0; round < 2; round++) begin
      for (int k = 0; k < 4; k++)
        if (round == 0)
          stimulus.fill_queue(k, base + k, 5);
        else begin
          stimulus.fill_queue(k, base + 4 + k, 5);
          stimulus.fill_queue(k + 4, base + 8 + k, 5);
        end
      quiesce();
      ids.delete();
      for (int i = 0; i < 16; i++) begin
        ids.push_back(stimulus.send_dequeue(c, c));
        if (i == 5 + 2 * round)
          ids.push_back(stimulus.send_enqueue(c, base + 12));
      end
      quiesce();
      for (int i = 1; i < ids.size(); i++)
        check_spacing(ids[i - 1], ids[i], 1, $sformatf("command %0d of a burst on channel %0d", i, c));
      drain_all();
    end

    // Work queues 0 to 2 stay empty while queues of work queue 3 join
    // between the dequeues, so a work queue with no queue is never a reason
    // to wait.
    stimulus.enable_queue(base + 13, c, 3, 3);
    stimulus.enable_queue(base + 14, c, 3, 3);
    quiesce();
    for (int k = 0; k < 4; k++)
      stimulus.fill_queue(k, base + 8 + k, 8);
    quiesce();
    ids.delete();
    for (int i = 0; i < 30; i++) begin
      ids.push_back(stimulus.send_dequeue(c, c));
      if (i % 6 == 3)
        ids.push_back(stimulus.send_enqueue(c, base + 12 + (i / 6) % 3));
    end
    quiesce();
    for (int i = 1; i < ids.size(); i++)
      check_spacing(ids[i - 1], ids[i], 1, $sformatf("command %0d of a burst on work queue 3 of channel %0d", i, c));
    drain_all();
  endtask

  // Queues of one frame leave work queue 3 at every pick and make no
  // return, while enqueues from the same port make empty queues join. At
  // least four queues stay listed, so every command is granted at once.
  task automatic joins_between_picks(int c);
    int ids [$];
    int base = 640 + 16 * c;

    for (int k = 0; k < 14; k++)
      stimulus.enable_queue(base + k, c, 3, 4);
    quiesce();
    for (int k = 0; k < 12; k++)
      void'(stimulus.send_enqueue(k % PORTS, base + k));
    quiesce();

    for (int i = 0; i < 8; i++) begin
      ids.push_back(stimulus.send_dequeue(c, c));
      if (i % 3 == 1)
        ids.push_back(stimulus.send_enqueue(c, base + 12 + (i / 3) % 2));
    end
    quiesce();
    for (int i = 1; i < ids.size(); i++)
      check_spacing(ids[i - 1], ids[i], 1, $sformatf("command %0d among single-frame queues of channel %0d", i, c));
    drain_all();
  endtask

  // ===========================================================================
  // Test: strict priority, weighted round-robin and round-robin
  // ===========================================================================

  task automatic test_scheduling();
    int ids [$];
    int first;
    int second;

    // channel 2: every kind of work queue
    stimulus.enable_queue(100, 2, 0, 0);
    stimulus.enable_queue(101, 2, 1, 0);
    stimulus.enable_queue(102, 2, 2, 0);
    stimulus.enable_queue(103, 2, 2, 0);
    stimulus.enable_queue(104, 2, 2, 0);
    stimulus.enable_queue(105, 2, 3, 0);
    stimulus.enable_queue(106, 2, 4, 0);
    stimulus.enable_queue(107, 2, 5, 0);
    stimulus.enable_queue(108, 2, 7, 0);
    stimulus.set_weight(2, 2, 3);
    stimulus.set_weight(2, 3, 1);
    stimulus.set_weight(2, 4, 2);
    stimulus.set_weight(2, 5, 0);
    stimulus.set_weight(2, 6, 5);
    stimulus.set_weight(2, 7, 2);
    for (int w = 2; w < NUM_WQ; w++)
      void'(stimulus.send_read(0, REG_WQ_WEIGHT, 32 + w));
    quiesce();
    stimulus.fill_queue(1, 100, 3);
    stimulus.fill_queue(2, 101, 2);
    stimulus.fill_queue(3, 102, 6);
    stimulus.fill_queue(4, 103, 6);
    stimulus.fill_queue(5, 104, 6);
    stimulus.fill_queue(6, 105, 5);
    stimulus.fill_queue(7, 106, 5);
    stimulus.fill_queue(1, 107, 3);
    stimulus.fill_queue(2, 108, 5);
    quiesce();

    // single dequeues with nothing in flight
    for (int i = 0; i < 14; i++) begin
      void'(stimulus.send_dequeue(i % PORTS, 2));
      wait_edges(10);
    end
    quiesce();

    // a new frame in work queue 0 overtakes the rest
    void'(stimulus.send_enqueue(3, 100));
    quiesce();
    void'(stimulus.send_dequeue(0, 2));
    quiesce();

    // back-to-back dequeues through the weighted round-robin
    for (int i = 0; i < 30; i++)
      void'(stimulus.send_dequeue(0, 2));
    quiesce();

    // weights changed between visits
    stimulus.set_weight(2, 3, 4);
    stimulus.set_weight(2, 2, 1);
    quiesce();
    stimulus.fill_queue(1, 102, 4);
    stimulus.fill_queue(2, 103, 4);
    stimulus.fill_queue(3, 105, 6);
    stimulus.fill_queue(4, 106, 4);
    stimulus.fill_queue(5, 108, 4);
    quiesce();
    for (int i = 0; i < 24; i++)
      void'(stimulus.send_dequeue(i % 3, 2));
    quiesce();
    drain_all();

    // two queues of one work queue with back-to-back dequeues while
    // enqueues make a third queue ready
    stimulus.enable_queue(110, 3, 2, 0);
    stimulus.enable_queue(111, 3, 2, 0);
    stimulus.enable_queue(112, 3, 2, 0);
    stimulus.enable_queue(113, 3, 4, 0);
    quiesce();
    stimulus.fill_queue(1, 110, 12);
    stimulus.fill_queue(2, 111, 12);
    stimulus.fill_queue(3, 113, 6);
    quiesce();
    for (int round = 0; round < 6; round++) begin
      for (int i = 0; i < 8; i++)
        void'(stimulus.send_dequeue(0, 3));
      void'(stimulus.send_enqueue(1, 112));
      wait_edges(round + 2);
      void'(stimulus.send_enqueue(1, 112));
      wait_edges(8 - round);
    end
    quiesce();
    for (int delay = 0; delay < 8; delay++) begin
      stimulus.fill_queue(1, 110, 3);
      stimulus.fill_queue(2, 111, 3);
      quiesce();
      for (int i = 0; i < 6; i++)
        void'(stimulus.send_dequeue(0, 3));
      wait_edges(delay);
      void'(stimulus.send_enqueue(1, 112));
      quiesce();
      drain_all();
    end

    // a priority queue at its last frame is held until its return point
    stimulus.enable_queue(120, 4, 0, 0);
    stimulus.enable_queue(121, 4, 2, 0);
    stimulus.enable_queue(122, 4, 2, 0);
    stimulus.enable_queue(123, 4, 1, 0);
    quiesce();
    for (int round = 0; round < 3; round++) begin
      void'(stimulus.send_enqueue(1, 120));
      stimulus.fill_queue(2, 121, 4);
      stimulus.fill_queue(3, 122, 4);
      quiesce();
      first  = stimulus.send_dequeue(0, 4);
      second = stimulus.send_dequeue(0, 4);
      for (int i = 0; i < 6; i++)
        void'(stimulus.send_dequeue(0, 4));
      quiesce();
      check_spacing(first, second, REPICK_DELAY, "dequeue after the last frame of a priority queue");
      drain_all();
    end

    // a priority queue with frames in flight holds a lower work queue
    stimulus.fill_queue(1, 123, 3);
    stimulus.fill_queue(2, 121, 3);
    quiesce();
    for (int i = 0; i < 6; i++)
      void'(stimulus.send_dequeue(0, 4));
    quiesce();

    // round-robin on every channel, priority on channel 7
    for (int c = 0; c < CHANNELS; c++)
      for (int k = 0; k < 3; k++)
        stimulus.enable_queue(160 + 3 * c + k, c, c == 7 ? k : NUM_WQ - 1, 0);
    quiesce();
    for (int c = 0; c < CHANNELS; c++)
      for (int k = 0; k < 3; k++)
        stimulus.fill_queue((c + k) % PORTS, 160 + 3 * c + k, 3);
    quiesce();
    for (int c = 0; c < CHANNELS; c++)
      for (int i = 0; i < 10; i++)
        void'(stimulus.send_dequeue(c, c));
    quiesce();
    drain_all();

    channel_bursts(192);
  endtask

  function automatic int burst_queue(int c, int w, int k);
    return 600 + 20 * c + 5 * w + k;
  endfunction

  // Enqueues land during back-to-back dequeues on one channel, often on the
  // head queue of the highest work queue that holds frames.
  task automatic channel_bursts(int rounds);
    for (int c = 0; c < CHANNELS; c++) begin
      for (int w = 0; w < NUM_WQ; w++)
        for (int k = 0; k < 5; k++)
          stimulus.enable_queue(burst_queue(c, w, k), c, w, 11);
      stimulus.set_weight(c, 2, c % 4);
      stimulus.set_weight(c, 3, 1 + (c + 1) % 3);
    end
    quiesce();

    for (int round = 0; round < rounds; round++) begin
      int c     = round % CHANNELS;
      int top   = stimulus.random_below(NUM_WQ);
      int lone  = stimulus.random_below(2);
      int burst = 3 + stimulus.random_below(10);
      int delay = stimulus.random_below(14);

      for (int w = top; w < NUM_WQ; w++) begin
        int filled = w == top && lone == 1 ? 1 : stimulus.random_below(6);
        for (int k = 0; k < filled; k++)
          stimulus.fill_queue((c + k) % PORTS, burst_queue(c, w, k), w == top ? 1 + stimulus.random_below(3) : 1 + stimulus.random_below(4));
      end
      quiesce();

      for (int i = 0; i < burst; i++)
        void'(stimulus.send_dequeue(c, c));
      wait_edges(delay);
      case (stimulus.random_below(4))
        0:       void'(stimulus.send_enqueue((c + 1) % PORTS, burst_queue(c, top, 0)));
        1:       begin
                   void'(stimulus.send_enqueue((c + 1) % PORTS, burst_queue(c, top, 0)));
                   void'(stimulus.send_enqueue((c + 1) % PORTS, burst_queue(c, top, 0)));
                 end
        2:       void'(stimulus.send_enqueue((c + 1) % PORTS, burst_queue(c, stimulus.random_below(NUM_WQ), stimulus.random_below(5))));
        default: ;
      endcase
      if (stimulus.random_below(3) == 0) begin
        wait_edges(stimulus.random_below(6));
        void'(stimulus.send_enqueue((c + 2) % PORTS, burst_queue(c, top, 1 + stimulus.random_below(4))));
      end
      quiesce();
      drain_all();
    end
  endtask

  // ===========================================================================
  // Test: congestion groups
  // ===========================================================================

  task automatic test_congestion();
    stimulus.enable_queue(200, 6, 2, 5);
    stimulus.enable_queue(201, 6, 3, 5);
    stimulus.enable_queue(202, 7, 0, 6);
    stimulus.enable_queue(204, 5, 2, 8);
    stimulus.configure_group(5, 16, 512, 128, 0);
    stimulus.read_group_state(5);
    quiesce();

    // band with the average equal to the count
    for (int i = 0; i < 90; i++) begin
      for (int p = 0; p < 4; p++)
        void'(stimulus.send_enqueue(p, 200 + p % 2, 1024));
      void'(stimulus.send_dequeue(4, 6));
      void'(stimulus.send_dequeue(5, 6));
      if (i % 5 == 0)
        void'(stimulus.send_enqueue(6, 203, 1024));
    end
    quiesce();
    stimulus.read_group_state(5);
    stimulus.read_queue_state(200);
    quiesce();

    // averaging weight and a steep slope
    stimulus.configure_group(5, 40, 700, 1023, 3);
    quiesce();
    for (int i = 0; i < 90; i++) begin
      for (int p = 0; p < 3; p++)
        void'(stimulus.send_enqueue(p, 200 + p % 2, 512 + stimulus.random_below(1024)));
      void'(stimulus.send_dequeue(4, 6));
      void'(stimulus.send_dequeue(5, 6));
      if (i % 30 > 20) begin
        void'(stimulus.send_dequeue(6, 6));
        void'(stimulus.send_dequeue(7, 6));
      end
    end
    quiesce();
    stimulus.read_group_state(5);

    // average falling behind the count after dequeues
    for (int i = 0; i < 40; i++)
      void'(stimulus.send_dequeue(i % PORTS, 6));
    quiesce();
    for (int i = 0; i < 60; i++) begin
      void'(stimulus.send_enqueue(1, 200, 1500));
      void'(stimulus.send_dequeue(2, 6));
    end
    quiesce();
    stimulus.read_group_state(5);

    // threshold writes among back-to-back enqueues of one port
    for (int round = 0; round < 3; round++) begin
      stimulus.fill_queue(0, 200, 4, 2048);
      stimulus.configure_group(5, 0, 1, 0, 2);
      stimulus.fill_queue(0, 200, 4, 2048);
      stimulus.configure_group(5, 0, 0, 0, 2);
      stimulus.fill_queue(0, 201, 4, 2048);
      stimulus.configure_group(5, 10 + round, 60000, 1023, 1);
      stimulus.fill_queue(0, 201, 4, 2048);
      void'(stimulus.send_read(0, REG_GROUP_AVERAGE, 5));
      quiesce();
    end

    // maximum threshold reached
    stimulus.configure_group(8, 0, 4, 1, 0);
    quiesce();
    stimulus.fill_queue(3, 204, 12, 200);
    quiesce();
    stimulus.read_group_state(8);
    quiesce();

    // large byte counts
    for (int i = 0; i < 8; i++)
      void'(stimulus.send_enqueue(i, 202, 65535));
    void'(stimulus.send_enqueue(0, 202, 0));
    quiesce();
    stimulus.read_group_state(6);
    stimulus.read_queue_state(202);
    quiesce();
    drain_all();
    stimulus.read_group_state(5);
    stimulus.read_group_state(6);
    stimulus.read_group_state(8);
    quiesce();

    // random band with the average held still
    wred_band(12, 206, 64, 65000, 1500);
    wred_band(13, 207, 12, 20000, 1000);
    drain_all();
    stimulus.read_group_state(12);
    stimulus.read_group_state(13);
    quiesce();
  endtask

  // Every enqueue comes from port 0 with nothing else in flight, so the
  // random number that decides it is known here. The group is rewritten
  // before each enqueue to put the product within one slope step of that
  // number. Enqueues of length 0 and a weight of 0 keep the average equal
  // to the byte count.
  task automatic wred_band(int g, int q, int frames, int length, int decisions);
    logic [15:0] random;
    int          units;
    int          above = 0;

    stimulus.enable_queue(q, 4, 0, g);
    stimulus.configure_group(g, 0, 0, 0, 0);
    quiesce();
    stimulus.fill_queue(0, q, frames, length);
    void'(stimulus.send_enqueue(0, q, 0));
    quiesce();

    units  = int'(model.group_average(g) >> 6);
    random = model.lfsr;
    for (int i = 0; i < decisions; i++) begin
      int width  = 1 + stimulus.random_below(10);
      int slope  = (1 << (width - 1)) | stimulus.random_below(1 << (width - 1));
      int excess = int'(random) / slope + stimulus.random_below(2);
      if (stimulus.random_below(8) == 0)
        excess = stimulus.random_below(units + 1);
      if (excess > units)
        excess = units;
      if (excess * slope > int'(random))
        above++;
      stimulus.configure_group(g, units - excess, 65535, slope, 0);
      void'(stimulus.send_enqueue(0, q, 0));
      random = lfsr_step(random);
    end
    quiesce();
    $display("NOTE group %0d: %0d decisions in the random band, %0d products above the random number", g, decisions, above);
    stimulus.read_group_state(g);
    stimulus.read_queue_state(q);
    quiesce();
  endtask

  // ===========================================================================
  // Test: descriptor slots
  // ===========================================================================

  task automatic test_slots();
    int first;
    int last;
    real rate;

    for (int q = 0; q < 8; q++)
      stimulus.enable_queue(q, q, 0, 0);
    quiesce();

    // Every slot is taken before any is released, so each one comes from
    // the never-used slots and no wait for a slot is allowed until the last
    // is taken.
    begin
      int free_slots = SLOTS - model.slots_used();
      int lone_ids [$];
      first = stimulus.next_id;
      for (int i = 0; i < free_slots - 20; i++)
        void'(stimulus.send_enqueue(i % PORTS, i % PORTS, 64));
      last = stimulus.next_id - 1;
      quiesce();
      check_unbroken(first, last, free_slots - 20, "enqueues into never-used slots");

      // The last never-used slots are taken one enqueue at a time, the
      // very last one included, and each is granted at once.
      for (int i = 0; i < 20; i++) begin
        lone_ids.push_back(stimulus.send_enqueue(i % PORTS, i % PORTS, 64));
        quiesce();
      end
      if (model.slots_used() != SLOTS)
        fail($sformatf("bench error: %0d slots in use after the last never-used slot", model.slots_used()));
      foreach (lone_ids[i])
        if (!latency_of.exists(lone_ids[i]))
          fail($sformatf("lone enqueue into never-used slot %0d has no result", SLOTS - 20 + i));
        else if (grant_of[lone_ids[i]] != transfer_of[lone_ids[i]] + 1)
          fail($sformatf("lone enqueue into never-used slot %0d taken at edge %0d, granted in cycle %0d, %0d cycles late",
                         SLOTS - 20 + i, transfer_of[lone_ids[i]], grant_of[lone_ids[i]],
                         grant_of[lone_ids[i]] - transfer_of[lone_ids[i]] - 1));
      for (int i = 0; i < 2; i++)
        void'(stimulus.send_enqueue(i % PORTS, i % PORTS, 64));
      quiesce();
    end
    drain_all();

    // free-list bypass
    for (int i = 0; i < 100; i++)
      for (int p = 0; p < 4; p++) begin
        void'(stimulus.send_enqueue(p, p));
        void'(stimulus.send_dequeue(p, p));
      end
    quiesce();
    drain_all();

    // fill every slot
    begin
      int free_slots = SLOTS - model.slots_used();
      for (int i = 0; i < free_slots; i++)
        void'(stimulus.send_enqueue(i % PORTS, i % PORTS, 64));
    end
    void'(stimulus.send_enqueue(0, 0, 64));
    void'(stimulus.send_enqueue(5, 5, 64));
    quiesce();
    if (model.slots_used() != SLOTS)
      fail($sformatf("bench error: %0d slots in use after filling", model.slots_used()));
    stimulus.enable_queue(8, 1, 0, 0);
    void'(stimulus.send_write(0, REG_QUEUE_CONFIG, 3, stimulus.queue_config_data(0, 3, 0, 0)));
    stimulus.enable_queue(3, 3, 0, 0);
    void'(stimulus.send_read(0, REG_QUEUE_CONFIG, 8));
    void'(stimulus.send_read(0, REG_QUEUE_CONFIG, 3));
    void'(stimulus.send_read(0, REG_QUEUE_FRAMES, 3));
    void'(stimulus.send_enqueue(2, 2, 64));
    quiesce();

    // a released slot is taken by the next enqueue
    void'(stimulus.send_dequeue(1, 1));
    void'(stimulus.send_enqueue(1, 1, 64));
    void'(stimulus.send_enqueue(1, 1, 64));
    quiesce();

    // drain into the free list, then enqueue at one per cycle
    drain_all();
    first = stimulus.next_id;
    for (int i = 0; i < 4000; i++)
      void'(stimulus.send_enqueue(i % PORTS, (i / PORTS) % 8, 64));
    last = stimulus.next_id - 1;
    quiesce();
    rate = stream_rate(first, last, 64);
    check_rotation(first, last, 64, "enqueues from the free list");
    $display("NOTE enqueues per cycle after the free list was filled: %.3f", rate);
    if (rate < 0.9)
      fail($sformatf("enqueues from the free list ran at %.3f per cycle", rate));

    // exhaustion again, then an enable with a free slot
    begin
      int free_slots = SLOTS - model.slots_used();
      for (int i = 0; i < free_slots + 3; i++)
        void'(stimulus.send_enqueue(i % PORTS, i % 8, 64));
    end
    quiesce();
    stimulus.enable_queue(9, 2, 0, 0);
    quiesce();
    for (int i = 0; i < 20; i++)
      void'(stimulus.send_dequeue(i % PORTS, 4));
    quiesce();
    stimulus.enable_queue(9, 2, 0, 0);
    void'(stimulus.send_read(0, REG_QUEUE_CONFIG, 9));
    quiesce();
    drain_all();

    // The nodes of bank 4 leave their bank map during the second burst,
    // and the nodes of bank 5 must take the other map, which is empty. A
    // node of bank 5 put into the write buffer instead would wait there to
    // the end of the burst, hold up the nodes of bank 4 and leave no room
    // for the enqueue.
    bank_change_bursts(174, 150, "dequeue bursts of 174 on store banks 4 and 5, one enqueue late in the second");

    // After a first burst of 172 the nodes of bank 4 collect in the write
    // buffer during the second burst, and the enqueue is granted while ten
    // of them wait. With one enqueue in flight, ten waiting words is the
    // fullest that the 14-word buffer may be while commands are still
    // granted in every cycle.
    bank_change_bursts(172, 38, "dequeue bursts of 172 on store banks 4 and 5, one enqueue at ten waiting words");
  endtask

  // ===========================================================================
  // Change of store bank between dequeue bursts
  // ===========================================================================

  // After a reset queue k of these 64 takes slot k for its tail, and fill
  // rounds that visit them in turn put every frame of queue k in store bank
  // k mod 16. Sixty-three rounds use all 4,096 slots. The four queues of
  // bank 4 are on channel 1 and the four of bank 5 on channel 2, so a burst
  // on either channel reads one bank in every cycle.
  localparam int CHANGE_QUEUES = 64;
  localparam int CHANGE_ROUNDS = 63;
  localparam int CHANGE_PORTS  = 6;

  function automatic int change_queue(int k);
    return 768 + 4 * (k % 16) + k / 16;
  endfunction

  function automatic int change_channel(int k);
    case (k % 16)
      4:       return 1;
      5:       return 2;
      default: return 0;
    endcase
  endfunction

  // A burst of length dequeues on bank 4, as many on bank 5 right behind
  // it, and one enqueue to the queue of bank 7, granted after the first
  // ahead dequeues of the second burst. The ports take turns, so the
  // enqueue is sent behind the dequeue one turn earlier on its port. No
  // wait of the interface applies, so every command must be granted in the
  // cycle after the one before.
  task automatic bank_change_bursts(int length, int ahead, string what);
    int first;
    int last;

    // whole store filled
    apply_reset(3);
    wait_open();
    for (int k = 0; k < CHANGE_QUEUES; k++)
      stimulus.enable_queue(change_queue(k), change_channel(k), 0, 12);
    quiesce();
    for (int round = 0; round < CHANGE_ROUNDS; round++)
      for (int k = 0; k < CHANGE_QUEUES; k++)
        void'(stimulus.send_enqueue(0, change_queue(k), 64));
    quiesce();

    // two bursts and one enqueue
    first = stimulus.next_id;
    for (int i = 0; i < 2 * length; i++) begin
      void'(stimulus.send_dequeue(i % CHANGE_PORTS, i < length ? 1 : 2));
      if (i == length + ahead - CHANGE_PORTS)
        void'(stimulus.send_enqueue(i % CHANGE_PORTS, change_queue(7), 64));
    end
    last = stimulus.next_id - 1;
    quiesce();
    $display("NOTE %s: %0d commands at %.3f per cycle", what, last - first + 1, stream_rate(first, last, 0));
    check_unbroken(first, last, last - first + 1, what);
    drain_all();
  endtask

  // ===========================================================================
  // Test: configuration reads and writes
  // ===========================================================================

  task automatic test_configuration();
    int missing_weights [10] = '{0, 1, 8, 15, 16, 17, 25, 128, 600, 1023};

    // unknown registers and indexes
    for (int register_number = 9; register_number < 16; register_number++) begin
      void'(stimulus.send_read(0, register_number, 5));
      void'(stimulus.send_write(0, register_number, 5, 48'h1));
    end
    for (int register_number = REG_GROUP_CONFIG; register_number <= REG_GROUP_AVERAGE; register_number++) begin
      void'(stimulus.send_read(0, register_number, 32));
      void'(stimulus.send_read(0, register_number, 1023));
    end
    void'(stimulus.send_write(0, REG_GROUP_CONFIG, 40, stimulus.group_config_data(1, 2, 3, 4)));
    for (int register_number = REG_QUEUE_FRAMES; register_number <= REG_GROUP_AVERAGE; register_number++)
      if (register_number != REG_GROUP_CONFIG)
        void'(stimulus.send_write(0, register_number, 3, 48'h3));
    void'(stimulus.send_read(0, REG_GROUP_CONFIG, 4, 3));
    foreach (missing_weights[i]) begin
      void'(stimulus.send_read(0, REG_WQ_WEIGHT, missing_weights[i]));
      void'(stimulus.send_write(0, REG_WQ_WEIGHT, missing_weights[i], 48'h7));
    end
    quiesce();

    // configuration off port 0 changes nothing
    for (int p = 1; p < PORTS; p++) begin
      void'(stimulus.send_write(p, REG_QUEUE_CONFIG, 50 + p, stimulus.queue_config_data(1, 1, 1, 1)));
      void'(stimulus.send_write(p, REG_GROUP_CONFIG, p, stimulus.group_config_data(1, 1, 1, 1)));
      void'(stimulus.send_write(p, REG_WQ_WEIGHT, 16 * p + 2, 48'h9));
      void'(stimulus.send_read(p, REG_QUEUE_CONFIG, 50 + p));
      void'(stimulus.send_read(p, 12, 0));
    end
    quiesce();
    for (int p = 1; p < PORTS; p++) begin
      void'(stimulus.send_read(0, REG_QUEUE_CONFIG, 50 + p));
      void'(stimulus.send_read(0, REG_GROUP_CONFIG, p, 1));
      void'(stimulus.send_read(0, REG_WQ_WEIGHT, 16 * p + 2));
    end
    quiesce();

    // weights
    stimulus.set_weight(1, 2, 0);
    stimulus.set_weight(1, 7, 255);
    stimulus.set_weight(6, 4, 17);
    void'(stimulus.send_read(0, REG_WQ_WEIGHT, 16 + 2));
    void'(stimulus.send_read(0, REG_WQ_WEIGHT, 16 + 7));
    void'(stimulus.send_read(0, REG_WQ_WEIGHT, 96 + 4));
    void'(stimulus.send_read(0, REG_WQ_WEIGHT, 96 + 5));
    quiesce();
    for (int c = 0; c < CHANNELS; c++)
      for (int w = 2; w < NUM_WQ; w++)
        stimulus.set_weight(c, w, 2 + 32 * c + w);
    for (int c = 0; c < CHANNELS; c++)
      for (int w = 2; w < NUM_WQ; w++)
        void'(stimulus.send_read(0, REG_WQ_WEIGHT, 16 * c + w));
    quiesce();

    // changes refused on an enabled queue
    stimulus.enable_queue(30, 1, 2, 1);
    void'(stimulus.send_write(0, REG_QUEUE_CONFIG, 30, stimulus.queue_config_data(1, 2, 2, 1)));
    void'(stimulus.send_write(0, REG_QUEUE_CONFIG, 30, stimulus.queue_config_data(1, 1, 3, 1)));
    void'(stimulus.send_write(0, REG_QUEUE_CONFIG, 30, stimulus.queue_config_data(1, 1, 2, 2)));
    void'(stimulus.send_write(0, REG_QUEUE_CONFIG, 30, stimulus.queue_config_data(0, 4, 2, 1)));
    void'(stimulus.send_write(0, REG_QUEUE_CONFIG, 30, stimulus.queue_config_data(1, 1, 2, 1)));
    void'(stimulus.send_read(0, REG_QUEUE_CONFIG, 30));
    quiesce();

    // a disabled queue with frames drains and refuses changes
    stimulus.fill_queue(1, 30, 2);
    quiesce();
    void'(stimulus.send_write(0, REG_QUEUE_CONFIG, 30, stimulus.queue_config_data(0, 1, 2, 1)));
    quiesce();
    void'(stimulus.send_enqueue(2, 30));
    void'(stimulus.send_write(0, REG_QUEUE_CONFIG, 30, stimulus.queue_config_data(0, 3, 2, 1)));
    void'(stimulus.send_read(0, REG_QUEUE_CONFIG, 30));
    quiesce();
    void'(stimulus.send_dequeue(3, 1));
    quiesce();
    void'(stimulus.send_dequeue(3, 1));
    quiesce();
    void'(stimulus.send_write(0, REG_QUEUE_CONFIG, 30, stimulus.queue_config_data(0, 3, 5, 7)));
    void'(stimulus.send_read(0, REG_QUEUE_CONFIG, 30));
    stimulus.enable_queue(30, 3, 5, 7);
    void'(stimulus.send_read(0, REG_QUEUE_CONFIG, 30));
    quiesce();
    stimulus.fill_queue(4, 30, 2);
    quiesce();
    void'(stimulus.send_dequeue(5, 3));
    void'(stimulus.send_dequeue(6, 1));
    quiesce();

    // work queue out of range
    void'(stimulus.send_write(0, REG_QUEUE_CONFIG, 31, stimulus.queue_config_data(0, 1, NUM_WQ, 1)));
    void'(stimulus.send_write(0, REG_QUEUE_CONFIG, 31, stimulus.queue_config_data(1, 2, 15, 1)));
    void'(stimulus.send_write(0, REG_QUEUE_CONFIG, 31, stimulus.queue_config_data(0, 2, NUM_WQ - 1, 9)));
    void'(stimulus.send_read(0, REG_QUEUE_CONFIG, 31));
    quiesce();

    // disable among back-to-back enqueues
    stimulus.enable_queue(40, 2, 0, 2);
    quiesce();
    stimulus.fill_queue(0, 40, 2);
    void'(stimulus.send_write(0, REG_QUEUE_CONFIG, 40, stimulus.queue_config_data(0, 2, 0, 2)));
    stimulus.fill_queue(0, 40, 6);
    void'(stimulus.send_read(0, REG_QUEUE_FRAMES, 40));
    quiesce();

    // enable among back-to-back enqueues
    stimulus.fill_queue(0, 41, 2);
    stimulus.enable_queue(41, 2, 3, 3);
    stimulus.fill_queue(0, 41, 6);
    void'(stimulus.send_read(0, REG_QUEUE_FRAMES, 41));
    stimulus.read_group_state(3);
    quiesce();

    // move the group and enable among enqueues
    stimulus.enable_queue(44, 4, 2, 2);
    void'(stimulus.send_write(0, REG_QUEUE_CONFIG, 44, stimulus.queue_config_data(0, 4, 2, 2)));
    quiesce();
    void'(stimulus.send_enqueue(0, 44));
    stimulus.enable_queue(44, 4, 2, 3);
    stimulus.fill_queue(0, 44, 5);
    stimulus.read_group_state(2);
    stimulus.read_group_state(3);
    quiesce();

    // a dequeue that empties a disabled queue, then a move
    stimulus.enable_queue(42, 5, 0, 4);
    stimulus.enable_queue(43, 6, 0, 4);
    quiesce();
    void'(stimulus.send_enqueue(1, 42));
    void'(stimulus.send_enqueue(1, 43));
    quiesce();
    void'(stimulus.send_write(0, REG_QUEUE_CONFIG, 42, stimulus.queue_config_data(0, 5, 0, 4)));
    void'(stimulus.send_write(0, REG_QUEUE_CONFIG, 43, stimulus.queue_config_data(0, 6, 0, 4)));
    quiesce();
    void'(stimulus.send_dequeue(0, 5));
    void'(stimulus.send_write(0, REG_QUEUE_CONFIG, 42, stimulus.queue_config_data(1, 7, 1, 5)));
    void'(stimulus.send_write(0, REG_QUEUE_CONFIG, 43, stimulus.queue_config_data(1, 7, 1, 5)));
    void'(stimulus.send_dequeue(0, 6));
    void'(stimulus.send_read(0, REG_QUEUE_CONFIG, 42));
    void'(stimulus.send_read(0, REG_QUEUE_CONFIG, 43));
    quiesce();
    void'(stimulus.send_write(0, REG_QUEUE_CONFIG, 43, stimulus.queue_config_data(1, 7, 1, 5)));
    quiesce();
    stimulus.fill_queue(2, 42, 2);
    stimulus.fill_queue(3, 43, 2);
    quiesce();
    for (int i = 0; i < 5; i++)
      void'(stimulus.send_dequeue(4, 7));
    quiesce();

    // frame and byte counts read among back-to-back commands
    stimulus.enable_queue(45, 0, 0, 6);
    quiesce();
    void'(stimulus.send_enqueue(0, 45, 100));
    void'(stimulus.send_read(0, REG_QUEUE_FRAMES, 45));
    void'(stimulus.send_enqueue(0, 45, 200));
    void'(stimulus.send_read(0, REG_QUEUE_BYTES, 45));
    void'(stimulus.send_dequeue(0, 0));
    void'(stimulus.send_read(0, REG_QUEUE_FRAMES, 45));
    void'(stimulus.send_read(0, REG_GROUP_BYTES, 6));
    quiesce();
    drain_all();
    stimulus.read_group_state(2);
    stimulus.read_group_state(3);
    stimulus.read_group_state(6);
    quiesce();
  endtask

  // ===========================================================================
  // Test: held east ports
  // ===========================================================================

  task automatic test_hold();
    int dequeues [CHANNELS];

    for (int c = 0; c < CHANNELS; c++) begin
      for (int k = 0; k < 3; k++)
        stimulus.enable_queue(600 + 3 * c + k, c, 0, 0);
      stimulus.enable_queue(700 + c, c, 3, 10 + c);
    end
    quiesce();
    for (int c = 0; c < CHANNELS; c++)
      for (int k = 0; k < 3; k++)
        stimulus.fill_queue((c + k) % PORTS, 600 + 3 * c + k, 14);
    quiesce();

    // Every port works on its own channel and queues, so the order between
    // ports cannot change a result.
    enter_issue_mode();
    for (int c = 0; c < CHANNELS; c++)
      channel_policy[c] = READY_NEVER;
    response_policy = READY_NEVER;
    east_transfers  = 0;
    for (int i = 0; i < 12; i++)
      void'(stimulus.send_dequeue(0, 0));
    dequeues[0] = 12;
    for (int p = 1; p < PORTS; p++) begin
      for (int i = 0; i < 3; i++) begin
        void'(stimulus.send_dequeue(p, p));
        void'(stimulus.send_enqueue(p, 700 + p));
      end
      dequeues[p] = 3;
    end
    wait_edges(120);
    if (east_transfers != 0)
      fail("east transfer while every ready was low");
    if (channel_valid[0] !== 1'b1)
      fail("chan0_valid low with dequeues waiting");

    response_policy = READY_ALWAYS;
    wait_edges(60);
    channel_transfers[0].delete();
    channel_policy[0] = READY_ALWAYS;
    wait_edges(40);
    if (channel_transfers[0].size() < 9)
      fail($sformatf("channel 0 sent %0d words after release", channel_transfers[0].size()));
    else
      for (int i = 1; i < 9; i++)
        if (channel_transfers[0][i] != channel_transfers[0][i - 1] + 1)
          fail("channel 0 did not send one word per cycle after release");

    // random readiness with traffic on every port
    for (int c = 0; c < CHANNELS; c++)
      channel_policy[c] = READY_RANDOM;
    response_policy = READY_RANDOM;
    for (int i = 0; i < 60; i++)
      for (int p = 0; p < PORTS; p++) begin
        if (stimulus.random_below(2) == 0 && dequeues[p] < 34) begin
          void'(stimulus.send_dequeue(p, p));
          dequeues[p]++;
        end
        else if (p == 0 && stimulus.random_below(3) == 0)
          void'(stimulus.send_read(0, REG_WQ_WEIGHT, 16 * stimulus.random_below(8) + 2 + stimulus.random_below(6)));
        else
          void'(stimulus.send_enqueue(p, 700 + p, 1 + stimulus.random_below(9000)));
      end
    for (int i = 0; i < 400 && !bench_idle(); i++) begin
      wait_edges(20);
      for (int c = 0; c < CHANNELS; c++)
        channel_policy[c] = stimulus.random_below(3) == 0 ? READY_NEVER : READY_RANDOM;
      response_policy = stimulus.random_below(3) == 0 ? READY_NEVER : READY_RANDOM;
    end
    for (int c = 0; c < CHANNELS; c++)
      channel_policy[c] = READY_ALWAYS;
    response_policy = READY_ALWAYS;
    enter_timed_mode();

    for (int c = 0; c < CHANNELS; c++) begin
      void'(stimulus.send_read(0, REG_QUEUE_FRAMES, 700 + c));
      void'(stimulus.send_read(0, REG_GROUP_BYTES, 10 + c));
    end
    quiesce();
    drain_all();
  endtask

  // ===========================================================================
  // Test: reset in mid-traffic
  // ===========================================================================

  task automatic setup_every_group();
    for (int g = 0; g < GROUPS; g++)
      stimulus.enable_queue(900 + g, g % CHANNELS, g % NUM_WQ, g);
    stimulus.configure_group(7, 100, 3000, 20, 0);
    stimulus.configure_group(9, 2, 400, 300, 0);
    stimulus.set_weight(3, 2, 4);
    quiesce();
  endtask

  task automatic traffic_every_group(int rounds);
    for (int i = 0; i < rounds; i++)
      for (int p = 0; p < PORTS; p++) begin
        if (stimulus.random_below(2) == 0)
          void'(stimulus.send_enqueue(p, 900 + stimulus.random_below(GROUPS), stimulus.random_below(4) == 0 ? 50000 : 64 + stimulus.random_below(3000)));
        else
          void'(stimulus.send_dequeue(p, stimulus.random_below(CHANNELS)));
      end
  endtask

  task automatic first_access_after_reset();
    for (int p = 0; p < PORTS; p++)
      stimulus.issue_queue[p].delete();
    void'(stimulus.send_read(0, REG_QUEUE_CONFIG, 907));
    void'(stimulus.send_read(0, REG_GROUP_BYTES, 7));
    void'(stimulus.send_read(0, REG_GROUP_CONFIG, 7, 1));
    void'(stimulus.send_read(0, REG_WQ_WEIGHT, 16 * 3 + 2));
    for (int p = 1; p < PORTS; p++) begin
      case (p % 3)
        0: void'(stimulus.send_enqueue(p, 900 + p));
        1: void'(stimulus.send_dequeue(p, p));
        default: void'(stimulus.send_read(p, REG_QUEUE_FRAMES, 907));
      endcase
      void'(stimulus.send_dequeue(p, (p + 1) % CHANNELS));
    end
  endtask

  task automatic check_after_reset();
    stimulus.read_group_state(7);
    stimulus.read_group_state(9);
    stimulus.read_every_group();
    stimulus.read_queue_state(907);
    void'(stimulus.send_read(0, REG_WQ_WEIGHT, 16 * 3 + 2));
    quiesce();
    for (int c = 0; c < CHANNELS; c++)
      void'(stimulus.send_dequeue(c, c));
    quiesce();

    // traffic on every group and channel, with the random sequence from its seed
    setup_every_group();
    stimulus.configure_group(7, 1, 3000, 60, 0);
    quiesce();
    for (int g = 0; g < GROUPS; g++)
      stimulus.fill_queue(g % PORTS, 900 + g, 2, 2000);
    stimulus.fill_queue(1, 907, 40, 4000);
    quiesce();
    traffic_every_group(30);
    quiesce();
    stimulus.read_every_group();
    drain_all();
    stimulus.read_group_state(7);
    stimulus.read_every_group();
    quiesce();
  endtask

  task automatic test_reset();
    setup_every_group();
    stimulus.fill_queue(1, 907, 4, 50000);
    for (int g = 0; g < GROUPS; g++)
      stimulus.fill_queue(g % PORTS, 900 + g, 3);
    quiesce();
    stimulus.read_group_state(7);
    quiesce();

    // long reset with valid high on every port
    traffic_every_group(80);
    wait_edges(100);
    for (int p = 0; p < PORTS; p++)
      if (stimulus.issue_queue[p].size() == 0)
        fail("bench error: port idle when reset is asserted");
    @(negedge clk);
    rst_n = 1'b0;
    wait_edges(1);
    first_access_after_reset();
    wait_edges(4);
    rst_n = 1'b1;
    wait_open();
    quiesce();
    check_after_reset();

    // one-cycle reset
    stimulus.fill_queue(1, 907, 4, 50000);
    traffic_every_group(80);
    wait_edges(57);
    @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    first_access_after_reset();
    wait_open();
    quiesce();
    check_after_reset();

    // one-cycle reset while weight writes to one work queue commit
    for (int c = 0; c < CHANNELS; c++)
      for (int w = 2; w < NUM_WQ; w++) begin
        for (int i = 0; i < 12; i++)
          stimulus.set_weight(c, w, 3 + i);
        wait_edges(8);
        @(negedge clk);
        rst_n = 1'b0;
        @(negedge clk);
        rst_n = 1'b1;
        for (int p = 0; p < PORTS; p++)
          stimulus.flush_port(p);
        wait_open();
        for (int k = 2; k < NUM_WQ; k++)
          void'(stimulus.send_read(0, REG_WQ_WEIGHT, 16 * c + k));
        quiesce();
      end

    // reset of an idle block with weights set and frames queued
    setup_every_group();
    for (int c = 0; c < CHANNELS; c++)
      for (int w = 2; w < NUM_WQ; w++)
        stimulus.set_weight(c, w, 5 + c);
    for (int g = 0; g < GROUPS; g++)
      stimulus.fill_queue(g % PORTS, 900 + g, 2);
    quiesce();
    wait_edges(20);
    apply_reset(3);
    wait_open();
    for (int c = 0; c < CHANNELS; c++)
      for (int w = 2; w < NUM_WQ; w++)
        void'(stimulus.send_read(0, REG_WQ_WEIGHT, 16 * c + w));
    for (int c = 0; c < CHANNELS; c++)
      void'(stimulus.send_dequeue(c, c));
    quiesce();
    setup_every_group();
    for (int g = 0; g < GROUPS; g++)
      stimulus.fill_queue(g % PORTS, 900 + g, 3);
    quiesce();
    drain_all();
  endtask

  // ===========================================================================
  // Test: dequeue latency without contention
  // ===========================================================================

  task automatic test_latency();
    int ids [$];
    longint least = 0;
    longint most  = 0;

    for (int c = 0; c < CHANNELS; c++)
      for (int k = 0; k < 4; k++)
        stimulus.enable_queue(400 + 4 * c + k, c, k, c);
    quiesce();
    stimulus.fill_queue(0, 400, 20);
    for (int c = 0; c < CHANNELS; c++)
      for (int k = 0; k < 4; k++)
        if (c != 0 || k != 0)
          stimulus.fill_queue((c + k) % PORTS, 400 + 4 * c + k, 1);
    quiesce();

    for (int c = 0; c < CHANNELS; c++) begin
      int count = c == 0 ? 23 : 4;
      for (int i = 0; i < count; i++) begin
        ids.push_back(stimulus.send_dequeue((c + i) % PORTS, c));
        quiesce();
      end
    end
    foreach (ids[i]) begin
      if (!latency_of.exists(ids[i]))
        fail("latency not measured");
      else begin
        if (least == 0 || latency_of[ids[i]] < least)
          least = latency_of[ids[i]];
        if (latency_of[ids[i]] > most)
          most = latency_of[ids[i]];
        if (latency_of[ids[i]] != DEQUEUE_LATENCY)
          fail($sformatf("dequeue latency %0d cycles, specified %0d", latency_of[ids[i]], DEQUEUE_LATENCY));
      end
    end
    $display("NOTE dequeue latency over %0d dequeues: least %0d, most %0d cycles", ids.size(), least, most);
    $display("FIGURE dequeue_latency_cycles %0d", most);
    drain_all();
  endtask

  // ===========================================================================
  // Test: even enqueue and dequeue mix over 256 queues
  // ===========================================================================

  task automatic test_workload();
    int  first;
    int  last;
    real rate;

    for (int q = 0; q < 256; q++)
      stimulus.enable_queue(q, (q >> 2) & 7, q >> 5, q & 31);
    for (int g = 28; g < GROUPS; g++)
      stimulus.configure_group(g, 100, 4000, 16, 5);
    quiesce();
    for (int q = 0; q < 256; q++)
      stimulus.fill_queue(q % PORTS, q, 3, 64 + stimulus.random_below(1455));
    quiesce();

    first = stimulus.next_id;
    for (int i = 0; i < 900; i++)
      for (int p = 0; p < PORTS; p++) begin
        if (stimulus.random_below(2) == 0)
          void'(stimulus.send_enqueue(p, stimulus.random_below(256), 64 + stimulus.random_below(1455)));
        else
          void'(stimulus.send_dequeue(p, stimulus.random_below(CHANNELS)));
      end
    last = stimulus.next_id - 1;
    quiesce();
    rate = stream_rate(first, last, 300);
    $display("FIGURE mix_commands_per_cycle %.3f", rate);
    if (rate < 0.9)
      fail($sformatf("mix ran at %.3f commands per cycle, required 0.9", rate));
    drain_all();
  endtask

  // ===========================================================================
  // Test: stride-4 stream to one queue-descriptor bank
  // ===========================================================================

  task automatic test_bank_stride();
    int  first;
    int  last;
    real rate;

    for (int k = 0; k < 32; k++)
      stimulus.enable_queue(4 * k, k % CHANNELS, 2, 0);
    quiesce();

    first = stimulus.next_id;
    for (int j = 0; j < 160; j++)
      for (int p = 0; p < PORTS; p++)
        void'(stimulus.send_enqueue(p, 4 * ((p + PORTS * j) % 32), 64));
    last = stimulus.next_id - 1;
    quiesce();
    rate = stream_rate(first, last, 100);
    check_rotation(first, last, 100, "stride stream");
    $display("FIGURE bank_stride_commands_per_cycle %.3f", rate);
    drain_all();

    // the other banks, the interleave queues and one lone queue per bank
    for (int b = 1; b < 4; b++)
      for (int k = 0; k < 32; k++)
        stimulus.enable_queue(4 * k + b, k % CHANNELS, k % NUM_WQ, 1 + b);
    for (int j = 0; j < 64; j++)
      stimulus.enable_queue(256 + j, j % CHANNELS, (j / CHANNELS) % NUM_WQ, 6);
    for (int b = 0; b < 4; b++)
      stimulus.enable_queue(lone_queue(b), 2 * b, 0, 7);
    quiesce();
    for (int b = 0; b < 4; b++)
      table_pressure(b);
  endtask

  function automatic int lone_queue(int b);
    return 400 + 4 * b + (b + 1) % 4;
  endfunction

  // Every descriptor is read back only after the table has cycled through
  // more queues than it holds, so stale store words are seen.
  task automatic table_pressure(int b);
    int x = lone_queue(b);

    // stride stream beside a lone queue
    for (int j = 0; j < 48; j++) begin
      for (int p = 1; p < 4; p++)
        void'(stimulus.send_enqueue(p, 4 * ((3 * j + p) % 32) + b, 64 + j));
      case (j % 4)
        0, 1:    void'(stimulus.send_enqueue(0, x, 100 + j));
        2:       void'(stimulus.send_read(0, REG_QUEUE_FRAMES, x));
        default: void'(stimulus.send_enqueue(0, 256 + (j + 16 * b) % 64, 200 + j));
      endcase
      if (j % 6 == 5)
        void'(stimulus.send_dequeue(4, 2 * b));
    end
    quiesce();

    // back-to-back pairs between distinct queues
    for (int j = 0; j < 24; j++) begin
      void'(stimulus.send_enqueue(0, x, 300 + j));
      void'(stimulus.send_enqueue(0, x, 330 + j));
      void'(stimulus.send_enqueue(0, 256 + (3 * j + b) % 64, 360 + j));
      void'(stimulus.send_read(0, REG_QUEUE_BYTES, x));
      if (j % 3 == 0)
        void'(stimulus.send_dequeue(0, 2 * b));
    end
    quiesce();

    // full-rate stride burst, then more distinct queues than the table holds
    for (int j = 0; j < 24; j++)
      for (int p = 0; p < PORTS; p++)
        void'(stimulus.send_enqueue(p, 4 * ((p + PORTS * j + b) % 32) + b, 400 + p));
    for (int j = 0; j < 20; j++) begin
      int y = 256 + (5 * j + 7 * b) % 64;
      stimulus.enable_queue(y, y % CHANNELS, ((y - 256) / CHANNELS) % NUM_WQ, 6);
      void'(stimulus.send_enqueue(1 + j % 7, 256 + (j + 32 + 16 * b) % 64, 500 + j));
    end
    quiesce();

    // read back and dequeue
    for (int k = 0; k < 32; k++) begin
      void'(stimulus.send_read(0, REG_QUEUE_FRAMES, 4 * k + b));
      void'(stimulus.send_read(0, REG_QUEUE_BYTES, 4 * k + b));
    end
    stimulus.read_queue_state(x);
    quiesce();
    drain_all();
  endtask

  // ===========================================================================
  // Test: random commands of every kind
  // ===========================================================================

  task automatic test_random();
    int pool = 48;

    for (int i = 0; i < pool; i++)
      if (stimulus.random_below(5) != 0)
        stimulus.enable_queue(800 + i, stimulus.random_below(CHANNELS), stimulus.random_below(NUM_WQ), stimulus.random_below(8));
    for (int g = 0; g < 8; g++)
      if (stimulus.random_below(2) == 0)
        stimulus.configure_group(g, stimulus.random_below(64), 64 + stimulus.random_below(512), stimulus.random_below(1024), stimulus.random_below(8));
    for (int c = 0; c < CHANNELS; c++)
      for (int w = 2; w < NUM_WQ; w++)
        if (stimulus.random_below(3) == 0)
          stimulus.set_weight(c, w, stimulus.random_below(6));
    quiesce();
    for (int i = 0; i < pool; i++)
      stimulus.fill_queue(i % PORTS, 800 + i, stimulus.random_below(6), 64 + stimulus.random_below(3000));
    quiesce();

    for (int burst = 0; burst < 40; burst++) begin
      for (int i = 0; i < 16; i++)
        for (int p = 0; p < PORTS; p++) begin
          int choice = stimulus.random_below(100);
          if (choice < 45)
            void'(stimulus.send_enqueue(p, stimulus.random_below(12) == 0 ? 850 + stimulus.random_below(100) : 800 + stimulus.random_below(pool),
                               stimulus.random_below(8) == 0 ? stimulus.random_below(65536) : 64 + stimulus.random_below(1500)));
          else if (choice < 88)
            void'(stimulus.send_dequeue(p, stimulus.random_below(CHANNELS)));
          else if (p != 0 && stimulus.random_below(4) != 0)
            continue;
          else if (stimulus.random_below(2) == 0)
            void'(stimulus.send_read(p, stimulus.random_below(10), stimulus.random_below(4) == 0 ? stimulus.random_below(1024) : 800 + stimulus.random_below(pool),
                            stimulus.random_below(4)));
          else begin
            case (stimulus.random_below(4))
              0: void'(stimulus.send_write(p, REG_QUEUE_CONFIG, 800 + stimulus.random_below(pool),
                                  stimulus.queue_config_data(stimulus.random_below(4) != 0, stimulus.random_below(CHANNELS),
                                                    stimulus.random_below(NUM_WQ + 2), stimulus.random_below(8))));
              1: stimulus.configure_group(stimulus.random_below(8), stimulus.random_below(64), stimulus.random_below(600), stimulus.random_below(1024), stimulus.random_below(16));
              2: void'(stimulus.send_write(p, REG_WQ_WEIGHT, stimulus.random_below(140), 48'(stimulus.random_below(5))));
              default: void'(stimulus.send_write(p, stimulus.random_below(16), stimulus.random_below(1024), 48'(stimulus.random_state)));
            endcase
          end
        end
      wait_edges(stimulus.random_below(3) == 0 ? stimulus.random_below(40) : 1);
    end
    quiesce();
    for (int i = 0; i < pool; i++)
      stimulus.read_queue_state(800 + i);
    for (int g = 0; g < 8; g++)
      stimulus.read_group_state(g);
    quiesce();
    drain_all();
    for (int g = 0; g < 8; g++)
      stimulus.read_group_state(g);
    quiesce();
  endtask

  // ===========================================================================
  // Test: two work-queue appends in one cycle
  // ===========================================================================

  // A dequeue granted two cycles after an enqueue into an empty queue
  // returns its queue at the end of its stage 4, in the cycle of the
  // enqueue's commit append, and both write a link behind an old tail. The
  // gap is swept around that point for four layouts of the two old tails.
  task automatic test_double_append();
    int met [4] = '{default: 0};

    for (int layout = 0; layout < 4; layout++) begin
      int listed [3];
      int tails  [2];
      int joiner;
      int channel_listed;
      int channel_joined;

      double_append_layout(layout, listed, tails, joiner, channel_listed, channel_joined);
      for (int k = 0; k < 3; k++)
        stimulus.enable_queue(listed[k], channel_listed, layout, 14);
      if (layout == 0)
        stimulus.enable_queue(joiner, channel_listed, layout, 14);
      else begin
        foreach (tails[k])
          stimulus.enable_queue(tails[k], channel_joined, 0, 15);
        stimulus.enable_queue(joiner, channel_joined, 0, 15);
      end
      quiesce();

      for (int gap = 0; gap < 6; gap++) begin
        int enqueue_id;
        int dequeue_id;

        for (int k = 0; k < 3; k++)
          stimulus.fill_queue(1, listed[k], 3);
        if (layout != 0)
          foreach (tails[k])
            stimulus.fill_queue(1, tails[k], 2);
        quiesce();

        enqueue_id = stimulus.send_enqueue(2, joiner);
        wait_edges(gap);
        dequeue_id = stimulus.send_dequeue(3, channel_listed);
        quiesce();
        if (grant_of.exists(enqueue_id) && grant_of.exists(dequeue_id) && grant_of[dequeue_id] - grant_of[enqueue_id] == 2)
          met[layout]++;
        drain_all();
      end
    end

    $display("NOTE return and commit append in one cycle: %0d, %0d, %0d and %0d rounds for one work queue, one macro, one word and two macros",
             met[0], met[1], met[2], met[3]);
    foreach (met[layout])
      if (met[layout] == 0)
        fail($sformatf("bench error: no round of layout %0d met the return with the commit append", layout));
    double_append_burst();
  endtask

  // Port 2 sends two enqueues into empty queues of channel 2 and then two
  // dequeues, on channel 1 and on channel 2 in turn, so appends and returns
  // meet two by two in one link macro and its writes queue up. Refused
  // configuration reads from port 2 shift the dequeues on channel 2 by a
  // cycle per round, so that a pick reads a link still waiting for the
  // write port.
  task automatic double_append_burst();
    for (int k = 0; k < 6; k++)
      stimulus.enable_queue(460 + k, 1, 0, 14);
    for (int k = 0; k < 18; k++)
      stimulus.enable_queue(470 + k, 2, 0, 15);
    quiesce();

    for (int round = 0; round < 4; round++) begin
      for (int k = 0; k < 6; k++)
        stimulus.fill_queue(1, 460 + k, 4);
      stimulus.fill_queue(1, 470, 1);
      stimulus.fill_queue(1, 471, 1);
      quiesce();
      for (int k = 0; k < 8; k++) begin
        void'(stimulus.send_enqueue(2, 472 + 2 * k));
        void'(stimulus.send_enqueue(2, 473 + 2 * k));
        if (k % 2 == 1)
          for (int i = 0; i < round; i++)
            void'(stimulus.send_read(2, REG_QUEUE_FRAMES, 470));
        for (int i = 0; i < 2; i++)
          void'(stimulus.send_dequeue(2, k % 2 == 0 ? 1 : 2));
      end
      quiesce();
      drain_all();
    end
  endtask

  // Layout 0 appends both queues to one work queue, whose old tails
  // (listed[1] and listed[2]) share a link word. Layouts 1 to 3 append to
  // two work queues, and the old tails listed[1] and tails[0] lie in one
  // link macro, in one link word, and in the two macros.
  task automatic double_append_layout(int layout, output int listed [3], output int tails [2], output int joiner,
                                      output int channel_listed, output int channel_joined);
    channel_listed = 3 + layout;
    channel_joined = (channel_listed + 4) % CHANNELS;
    case (layout)
      0: begin
        listed = '{300, 301, 302};
        tails  = '{0, 0};
        joiner = 299;
      end
      1: begin
        listed = '{320, 321, 322};
        tails  = '{330, 333};
        joiner = 340;
      end
      2: begin
        listed = '{350, 351, 352};
        tails  = '{349, 360};
        joiner = 370;
      end
      default: begin
        listed = '{380, 381, 382};
        tails  = '{900, 901};
        joiner = 902;
      end
    endcase
  endtask

  // ===========================================================================
  // Test: enqueue after a group change and an enable
  // ===========================================================================

  // Port 0 moves a disabled empty queue to another group, enables it and
  // enqueues to it, back to back and with the enqueue later. Group 20 and
  // group 22 are above their maximum threshold, and groups 21 and 23 take
  // every frame, so the decision shows which group judged the enqueue.
  task automatic test_group_change();
    stimulus.enable_queue(16, 1, 0, 20);
    stimulus.enable_queue(17, 1, 0, 21);
    stimulus.enable_queue(18, 1, 0, 22);
    stimulus.configure_group(20, 0, 1, 0, 0);
    stimulus.configure_group(21, 0, 0, 0, 0);
    stimulus.configure_group(22, 0, 1, 0, 0);
    stimulus.configure_group(23, 0, 0, 0, 0);
    quiesce();
    for (int k = 0; k < 3; k++) begin
      stimulus.fill_queue(1, 16 + k, 3, 1000);
      quiesce();
    end
    for (int g = 20; g < 24; g++)
      stimulus.read_group_state(g);
    quiesce();

    for (int gap = 0; gap < 7; gap++) begin
      group_change_round(5 + 32 * gap, 20, 23, gap);
      group_change_round(6 + 32 * gap, 21, 22, gap);
    end
    for (int g = 20; g < 24; g++)
      stimulus.read_group_state(g);
    quiesce();
    group_move_race();
    drain_all();
  endtask

  // A queue is disabled and moved to another group while an enqueue to it
  // is in flight. The enqueue, granted two cycles after the disable and one
  // after the move, is decided as enabled in the old group and commits into
  // the new one, so the new group counts its bytes and moves its own average
  // by its own weight. The groups hold large counts with their averages near
  // zero and have different weights, so every other choice shows in the
  // averages that are read back.
  task automatic group_move_race();
    int disable_id;
    int move_id;
    int enqueue_id;

    stimulus.configure_group(28, 0, 0, 0, 15);
    stimulus.configure_group(29, 0, 0, 0, 15);
    stimulus.enable_queue(1000, 3, 0, 28);
    stimulus.enable_queue(1001, 3, 0, 29);
    stimulus.enable_queue(1002, 3, 0, 28);
    quiesce();
    stimulus.fill_queue(1, 1000, 6, 50000);
    stimulus.fill_queue(1, 1001, 4, 50000);
    quiesce();
    stimulus.configure_group(28, 0, 0, 0, 1);
    stimulus.configure_group(29, 0, 0, 0, 6);
    stimulus.read_group_state(28);
    stimulus.read_group_state(29);
    quiesce();

    disable_id = stimulus.send_write(0, REG_QUEUE_CONFIG, 1002, stimulus.queue_config_data(0, 3, 0, 28));
    move_id    = stimulus.send_write(0, REG_QUEUE_CONFIG, 1002, stimulus.queue_config_data(0, 4, 0, 29));
    enqueue_id = stimulus.send_enqueue(0, 1002, 1000);
    quiesce();
    stimulus.read_group_counts(28);
    stimulus.read_group_counts(29);
    stimulus.read_queue_state(1002);
    quiesce();

    check_spacing(disable_id, move_id, 1, "move after a disable on port 0");
    check_spacing(move_id, enqueue_id, 1, "enqueue after a move on port 0");
    if (grant_of.exists(enqueue_id))
      $display("NOTE queue 1002 disabled in group 28 and moved to group 29, enqueue granted 2 cycles after the disable: %s",
               outcome_of[enqueue_id]);
  endtask

  task automatic group_change_round(int q, int old_group, int new_group, int gap);
    int move_id;
    int enable_id;
    int enqueue_id;

    stimulus.write_queue(q, 0, 2, 0, old_group);
    quiesce();
    move_id   = stimulus.send_write(0, REG_QUEUE_CONFIG, q, stimulus.queue_config_data(0, 2, 0, new_group));
    enable_id = stimulus.send_write(0, REG_QUEUE_CONFIG, q, stimulus.queue_config_data(1, 2, 0, new_group));
    wait_edges(gap);
    enqueue_id = stimulus.send_enqueue(0, q, 500);
    quiesce();
    stimulus.read_group_counts(old_group);
    stimulus.read_group_counts(new_group);
    stimulus.read_queue_state(q);
    quiesce();

    check_spacing(move_id, enable_id, 1, "enable after a group change on port 0");
    if (gap == 0)
      check_spacing(enable_id, enqueue_id, 1, "enqueue after an enable on port 0");
    if (grant_of.exists(enable_id) && grant_of.exists(enqueue_id))
      $display("NOTE queue %0d moved from group %0d to %0d and enabled, enqueue granted %0d cycles after the enable: %s",
               q, old_group, new_group, grant_of[enqueue_id] - grant_of[enable_id], outcome_of[enqueue_id]);
  endtask

  // ===========================================================================
  // Test: one-cycle reset in mid-traffic
  // ===========================================================================

  // rst_n is low at exactly one edge while every port holds commands, and
  // every port keeps a command waiting through the initialization sweep.
  // The last round resets once more in the middle of the sweep.
  task automatic one_cycle_reset();
    @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic test_short_reset();
    for (int round = 0; round < 4; round++) begin
      setup_every_group();
      for (int g = 0; g < GROUPS; g++)
        stimulus.fill_queue(g % PORTS, 900 + g, 2);
      quiesce();
      traffic_every_group(60);
      wait_edges(30 + 11 * round);
      for (int p = 0; p < PORTS; p++)
        if (stimulus.issue_queue[p].size() == 0)
          fail("bench error: port idle when reset is asserted");
      one_cycle_reset();
      first_access_after_reset();
      if (round == 3) begin
        wait_edges(SWEEP_CYCLES / 2);
        one_cycle_reset();
        first_access_after_reset();
      end
      wait_open();
      $display("NOTE one-cycle reset %0d: every port ready %0d edges after rst_n was sampled high", round,
               open_edge - release_edge);
      quiesce();
      check_after_reset();
    end
  endtask

  // ===========================================================================
  // Test: wait after the last frame of a higher work queue
  // ===========================================================================

  // A dequeue takes the last frame of a queue in a higher work queue, and a
  // second dequeue on the channel follows 0 to 6 cycles later, while four
  // queues of a lower work queue hold frames. The second dequeue may wait
  // only while the first one's queue is held, so it is granted by the
  // fourth cycle after the first and at once when it comes later.
  task automatic test_held_queue_wait();
    int most = 0;
    int seen = 0;
    int upper [3] = '{0, 0, 2};
    int lower [3] = '{1, 2, 3};

    for (int layout = 0; layout < 3; layout++) begin
      int c    = 4 + layout;
      int held = 440 + 8 * layout;

      stimulus.enable_queue(held, c, upper[layout], 0);
      for (int k = 1; k <= 4; k++)
        stimulus.enable_queue(held + k, c, lower[layout], 0);
      stimulus.set_weight(c, 2, 4);
      quiesce();

      for (int delay = 0; delay < 7; delay++) begin
        int     first_id;
        int     second_id;
        int     waited;
        int     spacing;
        longint earliest;

        void'(stimulus.send_enqueue(1, held));
        for (int k = 1; k <= 4; k++)
          void'(stimulus.send_enqueue(2, held + k));
        quiesce();
        first_id = stimulus.send_dequeue(3, c);
        wait_edges(delay);
        second_id = stimulus.send_dequeue(4, c);
        quiesce();

        if (!grant_of.exists(first_id) || !grant_of.exists(second_id)) begin
          fail("held-queue wait: grant cycle not known");
          continue;
        end
        // The second dequeue could be granted from the cycle after its
        // transfer, and never in the first one's grant cycle.
        earliest = transfer_of[second_id] + 1;
        if (earliest <= grant_of[first_id])
          earliest = grant_of[first_id] + 1;
        waited  = int'(grant_of[second_id] - earliest);
        spacing = int'(grant_of[second_id] - grant_of[first_id]);
        $display("NOTE held-queue wait, work queue %0d over %0d: second dequeue could be granted %0d cycles after the first, was granted %0d after it, waited %0d",
                 upper[layout], lower[layout], int'(earliest - grant_of[first_id]), spacing, waited);
        if (waited > 0)
          seen++;
        if (waited > most)
          most = waited;
        if (waited > REPICK_DELAY - 1 || (waited > 0 && spacing > REPICK_DELAY))
          fail($sformatf("dequeue after the last frame of work queue %0d granted in cycle %0d, %0d cycles after the first, waited %0d cycles",
                         upper[layout], grant_of[second_id], spacing, waited));
        drain_all();
      end
    end
    $display("NOTE held-queue wait: %0d of 21 second dequeues waited, at most %0d cycles", seen, most);
    $display("FIGURE held_queue_wait_cycles %0d", most);
  endtask

  // ===========================================================================
  // Test: dequeue bursts on few store banks
  // ===========================================================================

  // After a reset queue i takes slot i for its tail, and enqueues that
  // visit the 64 queues in turn put every frame of queue i in store bank
  // i mod 16. Four queues in work queue 0 of channel 5 hold their frames in
  // banks 0, 1, 0 and 1, four on channel 6 all in bank 2 and four on
  // channel 7 all in bank 3. A burst on one of these channels reads its
  // banks in turn at one dequeue per cycle. For bursts on three banks,
  // queues 16 and 48 take the places of 17 and 49 on channel 5, which then
  // reads bank 0 only.
  localparam int STORE_QUEUES = 64;
  localparam int STORE_ROUNDS = 60;
  localparam int FULL_ROUNDS  = 63;
  localparam int BANK_FRAMES  = 4 * FULL_ROUNDS;

  // Six ports send each stream and are granted in turn, so a burst whose
  // length is a multiple of six ends between two rounds of grants, and no
  // dequeue of the next burst is granted inside it. Middle bursts of 72, 90
  // and 108 keep both bank maps in use while the third burst fills the pool
  // and the write buffer.
  localparam int MIDDLE_LENGTHS [6] = '{60, 72, 90, 108, 126, 192};

  function automatic int store_queue(int i);
    return 640 + 4 * (i % 16) + i / 16;
  endfunction

  function automatic int store_channel(int i, bit bank_zero);
    case (i)
      0, 32:         return 5;
      16, 48:        return bank_zero ? 5 : i % 5;
      17, 49:        return bank_zero ? i % 5 : 5;
      2, 18, 34, 50: return 6;
      3, 19, 35, 51: return 7;
      default:       return i % 5;
    endcase
  endfunction

  // Sixty rounds leave 192 slots never used. Sixty-three rounds use all
  // 4,096, with 252 frames and four tails in every bank, so a burst on one
  // bank then releases slots of that bank only and no other slot is free.
  task automatic store_setup(int rounds, bit bank_zero = 0);
    apply_reset(3);
    wait_open();
    for (int i = 0; i < STORE_QUEUES; i++)
      stimulus.enable_queue(store_queue(i), store_channel(i, bank_zero), 0, 12);
    quiesce();
    for (int round = 0; round < rounds; round++)
      for (int i = 0; i < STORE_QUEUES; i++)
        void'(stimulus.send_enqueue(0, store_queue(i), 64));
    quiesce();
  endtask

  // Dequeues on channel c, with an enqueue every mix dequeues (none for 0)
  // from two more ports to queues of other channels whose tails lie in
  // banks 0 and 1, one in each queue-descriptor bank. Their first words
  // go into the two banks that the burst reads.
  task automatic store_burst(int c, int count, int mix, string what, output real rate);
    int first = stimulus.next_id;
    int last;
    int commands = 0;
    int writers [4] = '{1, 16, 33, 48};

    for (int i = 0; i < count; i++) begin
      void'(stimulus.send_dequeue(i % (PORTS - 2), c));
      commands++;
      if (mix > 0 && i % mix == 0) begin
        void'(stimulus.send_enqueue(PORTS - 2 + i % 2, store_queue(writers[(i / mix) % 4]), 64));
        commands++;
      end
    end
    last = stimulus.next_id - 1;
    quiesce();
    rate = stream_rate(first, last, 0);
    $display("NOTE %s: %0d commands at %.3f per cycle", what, commands, rate);
    check_unbroken(first, last, commands, what);
  endtask

  // Dequeues on channel c and then as many on channel d, from the same
  // ports, so that the second burst follows the first without an idle cycle.
  task automatic store_burst_pair(int c, int d, int count, string what, output real rate);
    int first = stimulus.next_id;
    int last;

    for (int i = 0; i < 2 * count; i++)
      void'(stimulus.send_dequeue(i % (PORTS - 2), i < count ? c : d));
    last = stimulus.next_id - 1;
    quiesce();
    rate = stream_rate(first, last, 0);
    $display("NOTE %s: %0d commands at %.3f per cycle", what, 2 * count, rate);
    check_unbroken(first, last, 2 * count, what);
  endtask

  // A whole bank of dequeues on channel 6 (bank 2), then middle dequeues on
  // channel 7 (bank 3) and third on channel 5 (bank 0), from the same ports
  // with no idle cycle. The third burst starts while a bank map can still
  // hold slots of bank 2, and its own nodes find a map only once that one
  // empties.
  task automatic store_burst_three(int middle, int third, string what, output real rate);
    int first = stimulus.next_id;
    int last;
    int total = BANK_FRAMES + middle + third;

    for (int i = 0; i < total; i++) begin
      int c = i < BANK_FRAMES ? 6 : i < BANK_FRAMES + middle ? 7 : 5;
      void'(stimulus.send_dequeue(i % (PORTS - 2), c));
    end
    last = stimulus.next_id - 1;
    quiesce();
    rate = stream_rate(first, last, 0);
    $display("NOTE %s: %0d commands at %.3f per cycle", what, total, rate);
    check_unbroken(first, last, total, what);
  endtask

  task automatic test_store_bursts();
    real rate;
    real worst = 1.0;

    store_setup(STORE_ROUNDS);
    store_burst(5, 128, 0, "dequeue burst on store banks 0 and 1", rate);
    $display("FIGURE store_burst_commands_per_cycle %.3f", rate);
    for (int mix = 1; mix <= 3; mix++)
      store_burst(5, 32, mix, $sformatf("dequeue burst on store banks 0 and 1, one enqueue every %0d dequeues", mix), rate);

    // Every fifth dequeue spills a free-list node of bank 2, which the burst
    // reads in every cycle. The nodes are parked in a bank map instead of the
    // write buffer, so both bursts run at one per cycle.
    store_burst(6, 70, 0, "dequeue burst of 70 on store bank 2", rate);
    store_burst(6, 90, 0, "dequeue burst of 90 on store bank 2", rate);
    drain_all();

    // whole bank from a full store
    store_setup(FULL_ROUNDS);
    store_burst(6, BANK_FRAMES, 0, $sformatf("dequeue burst of %0d on store bank 2 from a full store", BANK_FRAMES), rate);
    $display("FIGURE store_one_bank_commands_per_cycle %.3f", rate);

    // The burst freed exactly its own slots, so one enqueue more than it
    // dequeued must find the store full again.
    for (int i = 0; i <= BANK_FRAMES; i++)
      void'(stimulus.send_enqueue(i % PORTS, store_queue(i % STORE_QUEUES), 64));
    quiesce();
    if (model.slots_used() != SLOTS)
      fail($sformatf("bench error: %0d slots in use after refilling bank 2", model.slots_used()));
    drain_all();

    // two whole banks back to back
    store_setup(FULL_ROUNDS);
    store_burst_pair(6, 7, BANK_FRAMES,
                     $sformatf("dequeue bursts of %0d on store bank 2 and then %0d on bank 3 from a full store",
                               BANK_FRAMES, BANK_FRAMES), rate);
    drain_all();

    // three banks back to back, the middle one in part
    foreach (MIDDLE_LENGTHS[k]) begin
      store_three_banks(MIDDLE_LENGTHS[k], rate);
      if (rate < worst)
        worst = rate;
    end
    $display("FIGURE store_three_bank_commands_per_cycle %.3f", worst);
  endtask

  // Three bursts from a full store, then every released slot back and one
  // enqueue more, which must find no slot. A slot that a bank map loses or
  // hands out twice shows in the refill or in the drain.
  task automatic store_three_banks(int middle, output real rate);
    int released = 2 * BANK_FRAMES + middle;

    store_setup(FULL_ROUNDS, 1);
    store_burst_three(middle, BANK_FRAMES,
                      $sformatf("dequeue bursts of %0d on store bank 2, %0d on bank 3 and %0d on bank 0 from a full store",
                                BANK_FRAMES, middle, BANK_FRAMES), rate);

    // every released slot back, then one NO_SLOT
    for (int i = 0; i <= released; i++)
      void'(stimulus.send_enqueue(i % PORTS, store_queue(i % STORE_QUEUES), 64));
    quiesce();
    if (model.slots_used() != SLOTS)
      fail($sformatf("bench error: %0d slots in use after refilling banks 2, 3 and 0", model.slots_used()));
    drain_all();
  endtask

  // ===========================================================================
  // Test: write buffer at its whole room
  // ===========================================================================

  // A middle burst of 66, the longest below the open window, still runs at
  // one grant per cycle, and the third burst then holds the write buffer at
  // exactly the room that the arbiter allows for many cycles. Its middle
  // burst parks in the second bank map, which hands back two rows per cycle.
  localparam int ROOM_MIDDLE = 66;

  task automatic test_store_room();
    real rate;

    store_three_banks(ROOM_MIDDLE, rate);
  endtask

  // ===========================================================================
  // Test: enqueue bursts from free slots of one bank
  // ===========================================================================

  // A burst on channel 6 releases slots of bank 2 only, and the four queues
  // of bank 2 have their tails there. With the other bank map free, the
  // released slots stay in one map and refill the pool from its drain
  // register, never through the store, so an enqueue burst into bank 2
  // must run unbroken, after a pause and straight after the dequeues.
  localparam int REFILL_BURST       = 100;
  localparam int REFILL_PAUSE       = 100;
  localparam int REFILL_WRITERS [4] = '{2, 18, 34, 50};

  // Dequeue bursts of every length up to REFILL_SHORT, of the longer
  // lengths below and of the whole bank are each followed by the enqueues
  // at once. The spaced lengths and the whole bank are run again with 1 to
  // REFILL_IDLE idle cycles in between, which covers the commits of the
  // dequeues still in flight.
  localparam int REFILL_SHORT       = 64;
  localparam int REFILL_LONG [11]   = '{72, 80, 90, 100, 108, 128, 150, 176, 200, 226, 240};
  localparam int REFILL_SPACED [7]  = '{13, 16, 25, 33, 38, 64, 100};
  localparam int REFILL_IDLE        = 8;

  // Grant index of the first grant of a stream that came more than one
  // cycle after the one before (the stream length when none did), and the
  // longest wait in cycles.
  function automatic void stream_gaps(int first_id, int last_id, output int first_held, output int longest);
    longint grants [$];
    for (int id = first_id; id <= last_id; id++)
      if (grant_of.exists(id))
        grants.push_back(grant_of[id]);
    grants.sort();
    first_held = grants.size();
    longest    = 0;
    for (int i = 1; i < grants.size(); i++) begin
      if (grants[i] != grants[i - 1] + 1 && first_held == grants.size())
        first_held = i;
      if (grants[i] - grants[i - 1] - 1 > longest)
        longest = int'(grants[i] - grants[i - 1] - 1);
    end
  endfunction

  // Longest wait between two grants of a stream, less the idle cycles that
  // were sent ahead of grant index split.
  function automatic int longest_wait(int first_id, int last_id, int split, int idle);
    longint grants [$];
    int     longest = 0;
    for (int id = first_id; id <= last_id; id++)
      if (grant_of.exists(id))
        grants.push_back(grant_of[id]);
    grants.sort();
    if (grants.size() != last_id - first_id + 1)
      fail($sformatf("%0d grants seen of a stream of %0d", grants.size(), last_id - first_id + 1));
    for (int i = 1; i < grants.size(); i++) begin
      int wait_cycles = int'(grants[i] - grants[i - 1] - 1) - (i == split ? idle : 0);
      if (wait_cycles > longest)
        longest = wait_cycles;
    end
    return longest;
  endfunction

  // A dequeue burst on channel 6 and as many enqueues into the queues of
  // bank 2, from a full store, which is full again afterwards. With no idle
  // cycle the enqueues follow on the same ports, which are kept busy. A
  // burst shorter than six is sent from one port per dequeue, so that the
  // first round of grants holds only dequeues, because an enqueue granted
  // ahead of them would find no free slot. With idle cycles one command is
  // sent per cycle, so that every grant follows its send by the same number
  // of cycles, and the enqueues start that many cycles after the last
  // dequeue.
  task automatic refill_after_burst(int length, int idle, inout int writer, output int longest);
    int first = stimulus.next_id;
    int last;
    int port_count = length < PORTS - 2 ? length : PORTS - 2;

    for (int i = 0; i < 2 * length; i++) begin
      if (idle > 0 && i == length)
        wait_edges(idle);
      if (i < length)
        void'(stimulus.send_dequeue(i % port_count, 6));
      else begin
        void'(stimulus.send_enqueue(i % port_count, store_queue(REFILL_WRITERS[writer]), 64));
        writer = (writer + 1) % 4;
      end
      if (idle > 0)
        wait_edges(1);
    end
    last = stimulus.next_id - 1;
    quiesce();
    longest = longest_wait(first, last, length, idle);
    if (model.slots_used() != SLOTS)
      fail($sformatf("bench error: %0d slots in use after %0d dequeues and %0d enqueues on bank 2", model.slots_used(),
                     length, length));
  endtask

  // A dequeue burst on channel 6 and as many enqueues into the queues of
  // bank 2, all from port 1, so that the enqueues follow the last dequeue
  // in the next cycle and meet the pool while a node spilled near the end
  // of the burst is on its way back through a bank map.
  task automatic refill_one_port(int length, inout int writer, output int longest);
    int first = stimulus.next_id;
    int last;

    for (int i = 0; i < length; i++)
      void'(stimulus.send_dequeue(1, 6));
    for (int i = 0; i < length; i++) begin
      void'(stimulus.send_enqueue(1, store_queue(REFILL_WRITERS[writer]), 64));
      writer = (writer + 1) % 4;
    end
    last = stimulus.next_id - 1;
    quiesce();
    longest = longest_wait(first, last, length, 0);
    if (model.slots_used() != SLOTS)
      fail($sformatf("bench error: %0d slots in use after %0d dequeues and %0d enqueues on bank 2 from port 1",
                     model.slots_used(), length, length));
  endtask

  task automatic test_store_refill();
    int  first;
    int  last;
    int  first_held;
    int  longest;
    int  writer = 0;
    int  lengths [$];
    int  idles [$];
    int  spaced = 0;
    int  held = 0;
    int  worst = 0;
    int  worst_length = 0;
    int  worst_idle = 0;
    real rate;

    store_setup(FULL_ROUNDS);
    store_burst(6, REFILL_BURST, 0, $sformatf("dequeue burst of %0d on store bank 2 from a full store", REFILL_BURST), rate);
    wait_edges(REFILL_PAUSE);

    // enqueues after a pause
    first = stimulus.next_id;
    for (int i = 0; i < REFILL_BURST; i++)
      void'(stimulus.send_enqueue(i % PORTS, store_queue(REFILL_WRITERS[i % 4]), 64));
    last = stimulus.next_id - 1;
    quiesce();
    rate = stream_rate(first, last, 0);
    stream_gaps(first, last, first_held, longest);
    $display("NOTE enqueue burst of %0d from free slots of bank 2: first held grant %0d, longest wait %0d cycles",
             REFILL_BURST, first_held, longest);
    $display("FIGURE store_one_bank_enqueue_commands_per_cycle %.3f", rate);
    check_unbroken(first, last, REFILL_BURST, "enqueue burst from free slots of bank 2");

    // sweep cases
    for (int length = 1; length <= REFILL_SHORT; length++) begin
      lengths.push_back(length);
      idles.push_back(0);
    end
    foreach (REFILL_LONG[k]) begin
      lengths.push_back(REFILL_LONG[k]);
      idles.push_back(0);
    end
    foreach (REFILL_SPACED[k])
      for (int idle = 1; idle <= REFILL_IDLE; idle++) begin
        lengths.push_back(REFILL_SPACED[k]);
        idles.push_back(idle);
      end

    // The whole bank comes last. Its burst empties the four queues, which
    // join the work queue again in the order of their enqueue commits, so
    // the writers may no longer follow the scheduler. Whole-bank bursts take
    // 63 frames from every queue in any order.
    for (int idle = 0; idle <= REFILL_IDLE; idle++) begin
      lengths.push_back(BANK_FRAMES);
      idles.push_back(idle);
    end

    // The store is full again after each case, and the writers go on in the
    // order in which the scheduler serves the four queues, so every queue
    // holds 63 frames again.
    foreach (lengths[k]) begin
      if (idles[k] > 0)
        spaced++;
      refill_after_burst(lengths[k], idles[k], writer, longest);
      if (longest > 0) begin
        held++;
        $display("NOTE dequeue burst of %0d on store bank 2, %0d idle cycles and %0d enqueues: longest wait %0d cycles",
                 lengths[k], idles[k], lengths[k], longest);
      end
      if (longest > worst) begin
        worst        = longest;
        worst_length = lengths[k];
        worst_idle   = idles[k];
      end
    end
    $display("NOTE %0d enqueue bursts after dequeue bursts of 1 to %0d on store bank 2, %0d of them after 1 to %0d idle cycles: %0d held a grant",
             lengths.size(), BANK_FRAMES, spaced, REFILL_IDLE, held);
    $display("FIGURE store_refill_wait_cycles %0d", worst);
    if (held > 0)
      fail($sformatf("%0d of %0d enqueue bursts after a dequeue burst on store bank 2 held a grant, at most %0d cycles (burst of %0d, %0d idle cycles)",
                     held, lengths.size(), worst, worst_length, worst_idle));
    drain_all();

    // the lengths without idle cycles again, from one port
    store_setup(FULL_ROUNDS);
    writer = 0;
    held   = 0;
    worst  = 0;
    foreach (lengths[k])
      if (idles[k] == 0 && lengths[k] < BANK_FRAMES) begin
        refill_one_port(lengths[k], writer, longest);
        if (longest > 0) begin
          held++;
          $display("NOTE dequeue burst of %0d on store bank 2 and %0d enqueues from port 1: longest wait %0d cycles",
                   lengths[k], lengths[k], longest);
        end
        if (longest > worst) begin
          worst        = longest;
          worst_length = lengths[k];
        end
      end
    if (held > 0)
      fail($sformatf("%0d enqueue bursts after a dequeue burst on store bank 2 from port 1 held a grant, at most %0d cycles (burst of %0d)",
                     held, worst, worst_length));
    drain_all();
  endtask

  // ===========================================================================
  // Test: enqueue burst from a one-bank free list in the store
  // ===========================================================================

  // Whole-bank bursts on bank 2 and then bank 3 keep both bank maps in use
  // while the map of bank 2 drains, so its nodes go to the store and form
  // a free list of bank 2 only. The enqueues ahead take the pool of 16 and
  // the slots of bank 3, which stay in the other map, at one per cycle. In
  // the measured burst every enqueue writes bank 2 and every fifth reads a
  // node from it. Its rate is an open item and is bounded below at the
  // figure that it reaches.
  localparam int  LIST_AHEAD = BANK_FRAMES + 16;
  localparam real LIST_RATE  = 0.868;

  task automatic test_store_free_list();
    int  writers [4] = '{2, 18, 34, 50};
    int  first;
    int  last;
    int  first_held;
    int  longest;
    real rate;

    store_setup(FULL_ROUNDS);
    store_burst_pair(6, 7, BANK_FRAMES,
                     $sformatf("dequeue bursts of %0d on store bank 2 and then %0d on bank 3 from a full store",
                               BANK_FRAMES, BANK_FRAMES), rate);

    // pool and bank map first
    first = stimulus.next_id;
    for (int i = 0; i < LIST_AHEAD; i++)
      void'(stimulus.send_enqueue(i % PORTS, store_queue(writers[i % 4]), 64));
    last = stimulus.next_id - 1;
    quiesce();
    $display("NOTE %0d enqueues from the slot pool and a bank map of bank 3: %.3f per cycle",
             LIST_AHEAD, stream_rate(first, last, 0));
    check_unbroken(first, last, LIST_AHEAD, "enqueues from the slot pool and a bank map of bank 3");

    // free list of bank 2
    first = stimulus.next_id;
    for (int i = 0; i < REFILL_BURST; i++)
      void'(stimulus.send_enqueue(i % PORTS, store_queue(writers[i % 4]), 64));
    last = stimulus.next_id - 1;
    quiesce();
    rate = stream_rate(first, last, 0);
    stream_gaps(first, last, first_held, longest);
    $display("NOTE enqueue burst of %0d from a free list of bank 2 in the store: first held grant %0d, longest wait %0d cycles",
             REFILL_BURST, first_held, longest);
    $display("FIGURE store_one_bank_list_enqueue_commands_per_cycle %.3f", rate);
    if (rate < LIST_RATE)
      fail($sformatf("enqueue burst from a free list of bank 2 in the store ran at %.3f per cycle, expected at least %.3f",
                     rate, LIST_RATE));
    drain_all();

    foreach (UNEVEN_SECOND[k])
      uneven_bursts(UNEVEN_SECOND[k]);
  endtask

  // A whole-bank burst on bank 2, a shorter burst on bank 3 right behind
  // it, and straight after them enqueues into the queues of bank 2, all
  // from one port. While the map of bank 2 drains with both maps in use,
  // the enqueues still need the pool refilled. They are held to the rate
  // of the one-bank free list at worst.
  localparam int UNEVEN_SECOND [5] = '{24, 56, 88, 100, 116};

  task automatic uneven_bursts(int second);
    int  first;
    int  last;
    int  first_held;
    int  longest;
    real rate;

    store_setup(FULL_ROUNDS);
    for (int i = 0; i < BANK_FRAMES + second; i++)
      void'(stimulus.send_dequeue(1, i < BANK_FRAMES ? 6 : 7));
    first = stimulus.next_id;
    for (int i = 0; i < REFILL_BURST; i++)
      void'(stimulus.send_enqueue(1, store_queue(REFILL_WRITERS[i % 4]), 64));
    last = stimulus.next_id - 1;
    quiesce();
    rate = stream_rate(first, last, 0);
    stream_gaps(first, last, first_held, longest);
    $display("NOTE %0d enqueues after dequeue bursts of %0d on store bank 2 and %0d on bank 3: %.3f per cycle, first held grant %0d, longest wait %0d cycles",
             REFILL_BURST, BANK_FRAMES, second, rate, first_held, longest);
    if (rate < LIST_RATE)
      fail($sformatf("%0d enqueues after dequeue bursts of %0d on store bank 2 and %0d on bank 3 ran at %.3f per cycle, expected at least %.3f",
                     REFILL_BURST, BANK_FRAMES, second, rate, LIST_RATE));
    drain_all();
  endtask

  // ===========================================================================
  // Run
  // ===========================================================================

  // A run may name several tests, separated by commas, which run in turn.
  function automatic void split_names(string text, ref string names [$]);
    int start = 0;
    for (int i = 0; i <= text.len(); i++)
      if (i == text.len() || text[i] == ",") begin
        names.push_back(text.substr(start, i - 1));
        start = i + 1;
      end
  endfunction

  task automatic run_test(string name);
    case (name)
      "basic":           test_basic();
      "back_to_back":    test_back_to_back();
      "scheduling":      test_scheduling();
      "congestion":      test_congestion();
      "slots":           test_slots();
      "configuration":   test_configuration();
      "hold":            test_hold();
      "reset":           test_reset();
      "latency":         test_latency();
      "workload":        test_workload();
      "bank_stride":     test_bank_stride();
      "random":          test_random();
      "double_append":   test_double_append();
      "group_change":    test_group_change();
      "short_reset":     test_short_reset();
      "held_queue_wait": test_held_queue_wait();
      "store_bursts":    test_store_bursts();
      "store_room":      test_store_room();
      "store_refill":    test_store_refill();
      "store_free_list": test_store_free_list();
      default:           fail($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin
    string names [$];

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    model    = new(NUM_WQ);
    stimulus = new(seed);

    start_run();
    split_names(test_name, names);
    foreach (names[i])
      run_test(names[i]);
    quiesce();
    finish_run();
  end

endmodule
