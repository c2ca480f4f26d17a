// ============================================================================
// kauri_qm_stimulus.sv : command words and port queues of the testbench
// ============================================================================

package kauri_qm_stimulus_pkg;

  import kauri_qm_model_pkg::*;

  typedef struct {
    int          id;
    logic [71:0] word;
  } issue_t;

  // ===========================================================================
  // Text of commands and results
  // ===========================================================================

  // Static class functions are used because Verilator never inlines a class
  // method, which keeps the generated C++ small.
  class kauri_qm_text;

    static function string command(logic [71:0] word);
      case (command_op(word))
        OP_ENQUEUE:   return $sformatf("ENQ q%0d len %0d tag %0d", word[69:60], word[23:8], word[7:0]);
        OP_DEQUEUE:   return $sformatf("DEQ ch%0d tag %0d", word[62:60], word[7:0]);
        OP_CFG_WRITE: return $sformatf("CFG_WRITE reg %0d index %0d data %h tag %0d", word[59:56], word[69:60], word[55:8], word[7:0]);
        default:      return $sformatf("CFG_READ reg %0d index %0d select %0d tag %0d", word[59:56], word[69:60], word[25:24], word[7:0]);
      endcase
    endfunction

    static function string response(logic [31:0] word);
      string kinds [8] = '{"ENQ_ACCEPT", "ENQ_DISCARD", "DEQ_EMPTY", "CFG_ACK", "CFG_DATA", "CFG_ERROR", "KIND6", "KIND7"};
      return $sformatf("%s port %0d tag %0d data %h", kinds[word[31:29]], word[28:26], word[25:18], word[17:0]);
    endfunction

    static function string channel_word(int c, logic [72:0] word);
      return $sformatf("ch%0d word: port %0d tag %0d q%0d handle %h len %0d", c, word[72:70], word[69:62], word[61:52], word[51:16], word[15:0]);
    endfunction

    static function string result(result_t value);
      if (value.on_channel)
        return channel_word(value.channel, value.channel_word);
      return response(value.response_word);
    endfunction

  endclass

  // ===========================================================================
  // Stimulus
  // ===========================================================================

  class kauri_qm_stimulus;

    issue_t          issue_queue [PORTS][$];
    int              tag_counter [PORTS];
    int              next_id;
    longint unsigned random_state;
    longint unsigned handle_counter;

    function new(int seed);
      random_state   = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'd1000003);
      handle_counter = 64'(seed) << 20;
      next_id        = 0;
      foreach (tag_counter[p])
        tag_counter[p] = 0;
    endfunction

    // -------------------------------------------------------------------------
    // Random numbers
    // -------------------------------------------------------------------------

    function int random_below(int range);
      random_state ^= random_state << 13;
      random_state ^= random_state >> 7;
      random_state ^= random_state << 17;
      if (range <= 0)
        return 0;
      return int'(random_state % longint'(range));
    endfunction

    function logic [35:0] next_handle();
      handle_counter++;
      return {4'(random_below(16)), 32'(handle_counter * 64'd2654435761)};
    endfunction

    // -------------------------------------------------------------------------
    // Command words
    // -------------------------------------------------------------------------

    // Unused fields carry random bits, which the block must ignore.
    function logic [71:0] enqueue_word(int q, logic [35:0] handle, int length);
      return {2'(OP_ENQUEUE), 10'(q), handle, 16'(length), 8'd0};
    endfunction

    function logic [71:0] dequeue_word(int c);
      return {2'(OP_DEQUEUE), 7'(random_below(128)), 3'(c), 20'(random_below(1 << 20)), 32'(random_state), 8'd0};
    endfunction

    function logic [71:0] config_word(bit write, int register_number, int index, logic [47:0] data);
      return {write ? 2'(OP_CFG_WRITE) : 2'(OP_CFG_READ), 10'(index), 4'(register_number), data, 8'd0};
    endfunction

    function logic [47:0] queue_config_data(bit enable, int c, int w, int g);
      return {random_below(2) == 0 ? 35'd0 : 35'(random_below(1 << 30)), 5'(g), 4'(w), 3'(c), enable};
    endfunction

    function logic [47:0] group_config_data(int minimum, int maximum, int slope, int weight);
      return {2'd0, 4'(weight), 10'(slope), 16'(maximum), 16'(minimum)};
    endfunction

    // -------------------------------------------------------------------------
    // Port queues
    // -------------------------------------------------------------------------

    function int send(int port, logic [71:0] word);
      issue_t item;
      word[7:0] = 8'(tag_counter[port]);
      tag_counter[port]++;
      item.id   = next_id;
      item.word = word;
      next_id++;
      issue_queue[port].push_back(item);
      return item.id;
    endfunction

    function int send_enqueue(int port, int q, int length = -1);
      if (length < 0)
        length = 1 + random_below(2047);
      return send(port, enqueue_word(q, next_handle(), length));
    endfunction

    function int send_dequeue(int port, int c);
      return send(port, dequeue_word(c));
    endfunction

    function int send_read(int port, int register_number, int index, int select = 0);
      logic [47:0] data = {16'(random_below(1 << 16)), 32'(random_state)};
      data[17:16] = 2'(select);
      return send(port, config_word(0, register_number, index, data));
    endfunction

    function int send_write(int port, int register_number, int index, logic [47:0] data);
      return send(port, config_word(1, register_number, index, data));
    endfunction

    function void flush_port(int port);
      issue_queue[port].delete();
    endfunction

    function bit ports_empty();
      for (int p = 0; p < PORTS; p++)
        if (issue_queue[p].size() > 0)
          return 0;
      return 1;
    endfunction

    // -------------------------------------------------------------------------
    // Common sequences
    // -------------------------------------------------------------------------

    function void enable_queue(int q, int c, int w, int g);
      void'(send_write(0, REG_QUEUE_CONFIG, q, queue_config_data(1, c, w, g)));
    endfunction

    function void write_queue(int q, bit enable, int c, int w, int g);
      void'(send_write(0, REG_QUEUE_CONFIG, q, queue_config_data(enable, c, w, g)));
    endfunction

    function void configure_group(int g, int minimum, int maximum, int slope, int weight);
      void'(send_write(0, REG_GROUP_CONFIG, g, group_config_data(minimum, maximum, slope, weight)));
    endfunction

    function void set_weight(int c, int w, int value);
      void'(send_write(0, REG_WQ_WEIGHT, 16 * c + w, 48'(value)));
    endfunction

    function void fill_queue(int port, int q, int count, int length = -1);
      for (int i = 0; i < count; i++)
        void'(send_enqueue(port, q, length));
    endfunction

    function void read_queue_state(int q);
      void'(send_read(0, REG_QUEUE_CONFIG, q));
      void'(send_read(0, REG_QUEUE_FRAMES, q));
      void'(send_read(0, REG_QUEUE_BYTES, q));
      void'(send_read(0, REG_QUEUE_BYTES_HIGH, q));
    endfunction

    function void read_group_state(int g);
      for (int select = 0; select < 3; select++)
        void'(send_read(0, REG_GROUP_CONFIG, g, select));
      read_group_counts(g);
    endfunction

    function void read_group_counts(int g);
      void'(send_read(0, REG_GROUP_BYTES, g));
      void'(send_read(0, REG_GROUP_BYTES_HIGH, g));
      void'(send_read(0, REG_GROUP_AVERAGE, g));
    endfunction

    function void read_every_group();
      for (int g = 0; g < GROUPS; g++)
        read_group_counts(g);
    endfunction

  endclass

endpackage
