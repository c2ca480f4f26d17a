// ============================================================================
// kauri_qm_model.sv : reference model of the command semantics
// ============================================================================

package kauri_qm_model_pkg;

  // ---------------------------------------------------------------------------
  // Sizes and codes
  // ---------------------------------------------------------------------------

  localparam int PORTS    = 8;
  localparam int CHANNELS = 8;
  localparam int QUEUES   = 1024;
  localparam int GROUPS   = 32;
  localparam int SLOTS    = 4096;
  localparam int WQ_CODES = 16;

  // opcodes
  localparam int OP_ENQUEUE   = 0;
  localparam int OP_DEQUEUE   = 1;
  localparam int OP_CFG_WRITE = 2;
  localparam int OP_CFG_READ  = 3;

  // response kinds
  localparam int KIND_ENQ_ACCEPT  = 0;
  localparam int KIND_ENQ_DISCARD = 1;
  localparam int KIND_DEQ_EMPTY   = 2;
  localparam int KIND_CFG_ACK     = 3;
  localparam int KIND_CFG_DATA    = 4;
  localparam int KIND_CFG_ERROR   = 5;

  // enqueue discard reasons
  localparam int DISCARD_DISABLED  = 1;
  localparam int DISCARD_WRED_MAX  = 2;
  localparam int DISCARD_WRED_DROP = 3;
  localparam int DISCARD_NO_SLOT   = 4;

  // configuration error reasons
  localparam int ERROR_NOT_PORT0   = 1;
  localparam int ERROR_BAD_ADDRESS = 2;
  localparam int ERROR_QUEUE_BUSY  = 3;
  localparam int ERROR_NO_SLOT     = 4;
  localparam int ERROR_BAD_VALUE   = 5;

  // registers
  localparam int REG_QUEUE_CONFIG     = 0;
  localparam int REG_QUEUE_FRAMES     = 1;
  localparam int REG_QUEUE_BYTES      = 2;
  localparam int REG_QUEUE_BYTES_HIGH = 3;
  localparam int REG_GROUP_CONFIG     = 4;
  localparam int REG_GROUP_BYTES      = 5;
  localparam int REG_GROUP_BYTES_HIGH = 6;
  localparam int REG_GROUP_AVERAGE    = 7;
  localparam int REG_WQ_WEIGHT        = 8;

  // visibility windows, in grant cycles
  localparam int COMMIT_DELAY  = 5;
  localparam int REPICK_DELAY  = 4;
  localparam int AVERAGE_LAG   = 3;
  localparam int CONFIG_LAG    = 4;

  localparam logic [15:0] LFSR_SEED = 16'hACE1;

  // ---------------------------------------------------------------------------
  // Records
  // ---------------------------------------------------------------------------

  typedef struct {
    logic [35:0] handle;
    logic [15:0] length;
    longint      visible;
  } frame_t;

  typedef struct {
    int     queue;
    longint time_appended;
  } entry_t;

  typedef struct {
    longint time_applied;
    bit     is_return;
    int     queue;
  } list_event_t;

  typedef struct {
    longint grant;
    int     queue;
    int     channel;
    int     work_queue;
  } holder_t;

  typedef struct {
    longint grant;
    bit     enable_before;
    int     group_before;
  } config_change_t;

  typedef struct {
    longint grant;
    longint average_before;
  } average_change_t;

  typedef struct {
    longint effective;
    int     channel;
    int     work_queue;
    int     value;
  } weight_change_t;

  typedef struct {
    bit          on_channel;
    int          channel;
    logic [72:0] channel_word;
    logic [31:0] response_word;
    string       violation;
  } result_t;

  // ---------------------------------------------------------------------------
  // Command fields
  // ---------------------------------------------------------------------------

  function automatic int command_op(logic [71:0] command);
    return int'(command[71:70]);
  endfunction

  function automatic int command_queue(logic [71:0] command);
    return int'(command[69:60]);
  endfunction

  function automatic int command_channel(logic [71:0] command);
    return int'(command[62:60]);
  endfunction

  function automatic int command_register(logic [71:0] command);
    return int'(command[59:56]);
  endfunction

  function automatic int command_tag(logic [71:0] command);
    return int'(command[7:0]);
  endfunction

  function automatic logic [15:0] lfsr_step(logic [15:0] value);
    return {value[14:0], value[15] ^ value[13] ^ value[12] ^ value[10]};
  endfunction

  function automatic logic [31:0] response_word(int kind, int port, int tag, logic [17:0] data);
    return {3'(kind), 3'(port), 8'(tag), data};
  endfunction

  // ===========================================================================
  // Model
  // ===========================================================================

  class kauri_qm_model;

    int work_queue_count;

    // frame queues
    bit              enable     [QUEUES];
    int              channel    [QUEUES];
    int              work_queue [QUEUES];
    int              group      [QUEUES];
    bit              slot_held  [QUEUES];
    longint          bytes      [QUEUES];
    frame_t          frames     [QUEUES][$];
    config_change_t  config_log [QUEUES][$];
    int              slots_in_use;

    // congestion groups
    int              minimum     [GROUPS];
    int              maximum     [GROUPS];
    int              slope       [GROUPS];
    int              weight      [GROUPS];
    longint          count       [GROUPS];
    longint          average     [GROUPS];
    average_change_t average_log [GROUPS][$];
    logic [15:0]     lfsr;

    // schedulers
    int              wq_weight       [CHANNELS][WQ_CODES];
    int              schedule_weight [CHANNELS][WQ_CODES];
    weight_change_t  weight_log      [$];
    entry_t          lists           [CHANNELS][WQ_CODES][$];
    bit              in_list         [QUEUES];
    bit              returning       [QUEUES];
    list_event_t     list_events     [$];
    holder_t         holders         [$];
    int              current         [CHANNELS];
    int              credit          [CHANNELS];

    // statistics
    int              enqueues_accepted;
    int              frames_delivered;

    function new(int work_queues = 8);
      work_queue_count = work_queues;
      reset();
    endfunction

    // -------------------------------------------------------------------------
    // Reset
    // -------------------------------------------------------------------------

    function void reset();
      for (int q = 0; q < QUEUES; q++) begin
        enable[q]     = 0;
        channel[q]    = 0;
        work_queue[q] = 0;
        group[q]      = 0;
        slot_held[q]  = 0;
        bytes[q]      = 0;
        frames[q].delete();
        config_log[q].delete();
        in_list[q]    = 0;
        returning[q]  = 0;
      end
      slots_in_use = 0;

      for (int g = 0; g < GROUPS; g++) begin
        minimum[g] = 0;
        maximum[g] = 0;
        slope[g]   = 0;
        weight[g]  = 0;
        count[g]   = 0;
        average[g] = 0;
        average_log[g].delete();
      end
      lfsr = LFSR_SEED;

      for (int c = 0; c < CHANNELS; c++) begin
        for (int w = 0; w < WQ_CODES; w++) begin
          wq_weight[c][w]       = 1;
          schedule_weight[c][w] = 1;
          lists[c][w].delete();
        end
        current[c] = 2;
        credit[c]  = 1;
      end
      weight_log.delete();
      list_events.delete();
      holders.delete();

      enqueues_accepted = 0;
      frames_delivered  = 0;
    endfunction

    // -------------------------------------------------------------------------
    // State queries
    // -------------------------------------------------------------------------

    function int frames_held(int q);
      return frames[q].size();
    endfunction

    function longint queue_bytes(int q);
      return bytes[q];
    endfunction

    function longint group_bytes(int g);
      return count[g];
    endfunction

    function longint group_average(int g);
      return average[g];
    endfunction

    function int slots_used();
      return slots_in_use;
    endfunction

    function int channel_frames(int c);
      int total = 0;
      for (int q = 0; q < QUEUES; q++)
        if (channel[q] == c)
          total += frames[q].size();
      return total;
    endfunction

    function int total_frames();
      int total = 0;
      for (int q = 0; q < QUEUES; q++)
        total += frames[q].size();
      return total;
    endfunction

    // -------------------------------------------------------------------------
    // Dispatch in grant order
    // -------------------------------------------------------------------------

    // The observed queue is the frame queue that the block gave for a
    // dequeue, or -1. It only settles the order of a return and a join that
    // reach one work queue in the same cycle, which the specification leaves
    // open.
    function result_t execute(logic [71:0] command, int port, longint grant, int observed_queue = -1);
      advance(grant);
      case (command_op(command))
        OP_ENQUEUE:   return enqueue(command, port, grant);
        OP_DEQUEUE:   return dequeue(command, port, grant, observed_queue);
        OP_CFG_WRITE: return configure(command, port, grant, 1);
        default:      return configure(command, port, grant, 0);
      endcase
    endfunction

    // -------------------------------------------------------------------------
    // Scheduler timeline
    // -------------------------------------------------------------------------

    // Appends take effect at the end of their cycle, so a pick in cycle t
    // sees every append made up to cycle t - 1. A join and a return made in
    // one cycle are applied join first.
    function void advance(longint grant);
      while (list_events.size() > 0 && list_events[0].time_applied < grant) begin
        list_event_t item = list_events.pop_front();
        int q = item.queue;
        entry_t entry;
        entry.queue         = q;
        entry.time_appended = item.time_applied;
        if (item.is_return) begin
          returning[q] = 0;
          in_list[q]   = 1;
          lists[channel[q]][work_queue[q]].push_back(entry);
        end
        else if (!in_list[q] && !returning[q] && frames[q].size() > 0) begin
          in_list[q] = 1;
          lists[channel[q]][work_queue[q]].push_back(entry);
        end
      end

      while (weight_log.size() > 0 && weight_log[0].effective <= grant) begin
        weight_change_t change = weight_log.pop_front();
        schedule_weight[change.channel][change.work_queue] = change.value;
      end

      while (holders.size() > 0 && holders[0].grant + REPICK_DELAY <= grant)
        void'(holders.pop_front());
    endfunction

    function void add_list_event(longint time_applied, bit is_return, int q);
      list_event_t item;
      int position = list_events.size();
      item.time_applied = time_applied;
      item.is_return    = is_return;
      item.queue        = q;
      for (int i = 0; i < list_events.size(); i++) begin
        if (list_events[i].time_applied > time_applied ||
            (list_events[i].time_applied == time_applied && !is_return && list_events[i].is_return)) begin
          position = i;
          break;
        end
      end
      list_events.insert(position, item);
    endfunction

    function int visible_frames(int q, longint at_time);
      int total = 0;
      for (int i = 0; i < frames[q].size(); i++)
        if (frames[q][i].visible <= at_time)
          total++;
      return total;
    endfunction

    // 2: the list holds a frame queue; 1: only frame queues that are picked
    // and hold a further committed frame, so a dequeue must wait; 0: idle
    function int activity(int c, int w, longint grant);
      if (lists[c][w].size() > 0)
        return 2;
      foreach (holders[i])
        if (holders[i].channel == c && holders[i].work_queue == w &&
            visible_frames(holders[i].queue, grant) > 0)
          return 1;
      return 0;
    endfunction

    function int effective_weight(int c, int w);
      return schedule_weight[c][w] == 0 ? 1 : schedule_weight[c][w];
    endfunction

    // -------------------------------------------------------------------------
    // Dequeue
    // -------------------------------------------------------------------------

    function result_t dequeue(logic [71:0] command, int port, longint grant, int observed_queue);
      result_t result;
      int c      = command_channel(command);
      int tag    = command_tag(command);
      int chosen = -1;
      bit weighted = 0;
      int q;
      frame_t frame;
      entry_t head;

      result.on_channel = 0;
      result.channel    = c;
      result.violation  = "";

      // strict priority
      for (int w = 0; w < 2 && w < work_queue_count; w++) begin
        if (activity(c, w, grant) != 0) begin
          chosen = w;
          break;
        end
      end

      // weighted round-robin
      if (chosen < 0 && work_queue_count > 2) begin
        weighted = 1;
        if (activity(c, current[c], grant) != 0)
          chosen = current[c];
        else begin
          for (int step = 1; step < work_queue_count - 2; step++) begin
            int w = 2 + (current[c] - 2 + step) % (work_queue_count - 2);
            if (activity(c, w, grant) != 0) begin
              current[c] = w;
              credit[c]  = effective_weight(c, w);
              chosen     = w;
              break;
            end
          end
        end
      end

      if (chosen < 0) begin
        result.response_word = response_word(KIND_DEQ_EMPTY, port, tag, 18'(c));
        return result;
      end

      if (lists[c][chosen].size() == 0) begin
        result.violation = $sformatf("dequeue on channel %0d granted in cycle %0d while work queue %0d waits for a picked frame queue",
                                     c, grant, chosen);
        result.response_word = response_word(KIND_DEQ_EMPTY, port, tag, 18'(c));
        return result;
      end

      // join and return in one cycle: order left open
      if (observed_queue >= 0 && lists[c][chosen].size() > 1 &&
          lists[c][chosen][0].queue != observed_queue &&
          lists[c][chosen][1].queue == observed_queue &&
          lists[c][chosen][0].time_appended == lists[c][chosen][1].time_appended) begin
        entry_t first = lists[c][chosen][0];
        lists[c][chosen][0] = lists[c][chosen][1];
        lists[c][chosen][1] = first;
      end

      head = lists[c][chosen].pop_front();
      q = head.queue;
      in_list[q] = 0;

      if (weighted) begin
        credit[c]--;
        if (credit[c] <= 0) begin
          current[c] = 2 + (current[c] - 2 + 1) % (work_queue_count - 2);
          credit[c]  = effective_weight(c, current[c]);
        end
      end

      if (frames[q].size() == 0 || frames[q][0].visible > grant) begin
        result.violation = $sformatf("model picked frame queue %0d without a committed frame", q);
        result.response_word = response_word(KIND_DEQ_EMPTY, port, tag, 18'(c));
        return result;
      end

      frame = frames[q].pop_front();

      // return decision
      if (visible_frames(q, grant + REPICK_DELAY) > 0) begin
        returning[q] = 1;
        add_list_event(grant + REPICK_DELAY - 1, 1, q);
      end
      begin
        holder_t holder;
        holder.grant      = grant;
        holder.queue      = q;
        holder.channel    = c;
        holder.work_queue = chosen;
        holders.push_back(holder);
      end

      // commit
      bytes[q]        -= frame.length;
      count[group[q]] -= frame.length;
      slots_in_use--;
      frames_delivered++;

      result.on_channel   = 1;
      result.channel_word = {3'(port), 8'(tag), 10'(q), frame.handle, frame.length};
      return result;
    endfunction

    // -------------------------------------------------------------------------
    // Enqueue
    // -------------------------------------------------------------------------

    function void view_of(int q, longint grant, output bit enable_view, output int group_view);
      enable_view = enable[q];
      group_view  = group[q];
      for (int i = config_log[q].size() - 1; i >= 0; i--) begin
        if (config_log[q][i].grant + CONFIG_LAG <= grant)
          break;
        enable_view = config_log[q][i].enable_before;
        group_view  = config_log[q][i].group_before;
      end
    endfunction

    function longint decision_average(int g, longint grant);
      longint value = average[g];
      for (int i = average_log[g].size() - 1; i >= 0; i--) begin
        if (average_log[g][i].grant + AVERAGE_LAG <= grant)
          break;
        value = average_log[g][i].average_before;
      end
      return value;
    endfunction

    function result_t enqueue(logic [71:0] command, int port, longint grant);
      result_t result;
      int          q      = command_queue(command);
      int          tag    = command_tag(command);
      logic [35:0] handle = command[59:24];
      logic [15:0] length = command[23:8];
      logic [15:0] random = lfsr;
      bit          enable_view;
      int          g;
      int          reason = 0;
      longint      scaled;
      longint      difference;

      result.on_channel = 0;
      result.channel    = 0;
      result.violation  = "";
      lfsr = lfsr_step(lfsr);

      view_of(q, grant, enable_view, g);

      if (!enable_view) begin
        result.response_word = response_word(KIND_ENQ_DISCARD, port, tag, {3'(DISCARD_DISABLED), 5'd0, 10'(q)});
        return result;
      end

      // congestion decision
      scaled = decision_average(g, grant) >> 6;
      if (scaled > 65535)
        scaled = 65535;
      if (maximum[g] == 0)
        reason = 0;
      else if (scaled >= maximum[g])
        reason = DISCARD_WRED_MAX;
      else if (scaled < minimum[g])
        reason = 0;
      else if ((scaled - minimum[g]) * slope[g] > longint'(random))
        reason = DISCARD_WRED_DROP;
      if (reason == 0 && slots_in_use >= SLOTS)
        reason = DISCARD_NO_SLOT;

      // Average at commit, of the group that holds the queue then. A group
      // move that commits after this enqueue's view makes it another group
      // than the one decided in.
      begin
        average_change_t change;
        int              held = group[q];
        change.grant          = grant;
        change.average_before = average[held];
        average_log[held].push_back(change);
        if (average_log[held].size() > 4)
          void'(average_log[held].pop_front());
        difference    = count[held] - average[held];
        average[held] = average[held] + (difference >>> weight[held]);
      end

      if (reason != 0) begin
        result.response_word = response_word(KIND_ENQ_DISCARD, port, tag, {3'(reason), 5'd0, 10'(q)});
        return result;
      end

      begin
        frame_t frame;
        frame.handle  = handle;
        frame.length  = length;
        frame.visible = grant + COMMIT_DELAY + 1;
        frames[q].push_back(frame);
      end
      bytes[q]        += length;
      count[group[q]] += length;
      slots_in_use++;
      enqueues_accepted++;
      add_list_event(grant + COMMIT_DELAY, 0, q);

      result.response_word = response_word(KIND_ENQ_ACCEPT, port, tag, 18'(q));
      return result;
    endfunction

    // -------------------------------------------------------------------------
    // Configuration
    // -------------------------------------------------------------------------

    function bit address_valid(int register_number, int index, bit write, int select);
      case (register_number)
        REG_QUEUE_CONFIG:     return 1;
        REG_QUEUE_FRAMES,
        REG_QUEUE_BYTES,
        REG_QUEUE_BYTES_HIGH: return !write;
        REG_GROUP_CONFIG:     return index < GROUPS && (write || select != 3);
        REG_GROUP_BYTES,
        REG_GROUP_BYTES_HIGH,
        REG_GROUP_AVERAGE:    return !write && index < GROUPS;
        REG_WQ_WEIGHT:        return index < 16 * CHANNELS && index % 16 >= 2 && index % 16 < work_queue_count;
        default:              return 0;
      endcase
    endfunction

    function result_t configure(logic [71:0] command, int port, longint grant, bit write);
      result_t result;
      int          register_number = command_register(command);
      int          index    = command_queue(command);
      int          tag      = command_tag(command);
      logic [47:0] data     = command[55:8];
      int          select   = int'(command[25:24]);
      logic [17:0] read_data = 0;
      int          reason   = 0;

      result.on_channel = 0;
      result.channel    = 0;
      result.violation  = "";

      if (port != 0)
        reason = ERROR_NOT_PORT0;
      else if (!address_valid(register_number, index, write, select))
        reason = ERROR_BAD_ADDRESS;
      else if (write) begin
        case (register_number)
          REG_QUEUE_CONFIG:
            reason = write_queue_config(index, data, grant);
          REG_GROUP_CONFIG: begin
            minimum[index] = int'(data[15:0]);
            maximum[index] = int'(data[31:16]);
            slope[index]   = int'(data[41:32]);
            weight[index]  = int'(data[45:42]);
          end
          default: begin
            weight_change_t change;
            change.effective  = grant + COMMIT_DELAY + 1;
            change.channel    = index / 16;
            change.work_queue = index % 16;
            change.value      = int'(data[7:0]);
            wq_weight[change.channel][change.work_queue] = change.value;
            weight_log.push_back(change);
          end
        endcase
      end
      else begin
        case (register_number)
          REG_QUEUE_CONFIG:
            read_data = {4'd0, slot_held[index], 5'(group[index]), 4'(work_queue[index]), 3'(channel[index]), enable[index]};
          REG_QUEUE_FRAMES:
            read_data = 18'(frames[index].size());
          REG_QUEUE_BYTES:
            read_data = bytes[index][17:0];
          REG_QUEUE_BYTES_HIGH:
            read_data = 18'(bytes[index][27:18]);
          REG_GROUP_CONFIG:
            case (select)
              0:       read_data = 18'(minimum[index]);
              1:       read_data = 18'(maximum[index]);
              default: read_data = 18'({4'(weight[index]), 10'(slope[index])});
            endcase
          REG_GROUP_BYTES:
            read_data = count[index][17:0];
          REG_GROUP_BYTES_HIGH:
            read_data = 18'(count[index][27:18]);
          REG_GROUP_AVERAGE:
            read_data = average[index][27:10];
          default:
            read_data = 18'(wq_weight[index / 16][index % 16]);
        endcase
      end

      if (reason != 0)
        result.response_word = response_word(KIND_CFG_ERROR, port, tag, {3'(reason), 1'b0, 4'(register_number), 10'(index)});
      else if (write)
        result.response_word = response_word(KIND_CFG_ACK, port, tag, {4'd0, 4'(register_number), 10'(index)});
      else
        result.response_word = response_word(KIND_CFG_DATA, port, tag, read_data);
      return result;
    endfunction

    // The checks are made in the order of the specification's list: busy,
    // then work queue range, then slot.
    function int write_queue_config(int q, logic [47:0] data, longint grant);
      bit new_enable     = data[0];
      int new_channel    = int'(data[3:1]);
      int new_work_queue = int'(data[7:4]);
      int new_group      = int'(data[12:8]);
      bit change = new_channel != channel[q] || new_work_queue != work_queue[q] || new_group != group[q];
      config_change_t record;

      if (change && (enable[q] || frames[q].size() > 0))
        return ERROR_QUEUE_BUSY;
      if (new_work_queue >= work_queue_count)
        return ERROR_BAD_VALUE;
      if (new_enable && !slot_held[q] && slots_in_use >= SLOTS)
        return ERROR_NO_SLOT;

      record.grant         = grant;
      record.enable_before = enable[q];
      record.group_before  = group[q];
      config_log[q].push_back(record);
      if (config_log[q].size() > 4)
        void'(config_log[q].pop_front());

      if (new_enable && !slot_held[q]) begin
        slot_held[q] = 1;
        slots_in_use++;
      end
      enable[q]     = new_enable;
      channel[q]    = new_channel;
      work_queue[q] = new_work_queue;
      group[q]      = new_group;
      return 0;
    endfunction

  endclass

endpackage
