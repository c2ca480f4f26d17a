// ============================================================================
// kauri_qm_pkg.sv : common constants of the frame queue manager
// ============================================================================

// Not every unit uses every constant.
/* verilator lint_off UNUSEDPARAM */
package kauri_qm_pkg;

  // sizes
  localparam int PORTS         = 8;
  localparam int CHANNELS      = 8;
  localparam int QUEUES        = 1024;
  localparam int GROUPS        = 32;
  localparam int SLOTS         = 4096;
  localparam int QUEUE_BITS    = 10;
  localparam int SLOT_BITS     = 12;
  localparam int GROUP_BITS    = 5;
  localparam int WQ_BITS       = 4;
  localparam int FRAME_BITS    = 13;
  localparam int BYTE_BITS     = 28;
  localparam int MAX_WQ        = 12;
  localparam int PORT_BITS     = 3;
  localparam int CHANNEL_BITS  = 3;
  localparam int TAG_BITS      = 8;

  // command word
  localparam int CMD_BITS      = 72;
  localparam int CMD_OP_HI     = 71;
  localparam int CMD_OP_LO     = 70;
  localparam int CMD_QUEUE_HI  = 69;
  localparam int CMD_QUEUE_LO  = 60;
  localparam int CMD_FD_HI     = 59;
  localparam int CMD_FD_LO     = 8;
  localparam int CMD_REG_HI    = 59;
  localparam int CMD_REG_LO    = 56;
  localparam int CMD_WDATA_HI  = 55;
  localparam int CMD_WDATA_LO  = 8;
  localparam int CMD_SELECT_HI = 25;
  localparam int CMD_SELECT_LO = 24;
  localparam int CMD_TAG_HI    = 7;
  localparam int CMD_TAG_LO    = 0;

  // opcodes
  localparam logic [1:0] OP_ENQUEUE    = 2'd0;
  localparam logic [1:0] OP_DEQUEUE    = 2'd1;
  localparam logic [1:0] OP_CFG_WRITE  = 2'd2;
  localparam logic [1:0] OP_CFG_READ   = 2'd3;

  // frame descriptor: 36-bit handle and 16-bit length
  localparam int FD_BITS       = 52;
  localparam int LENGTH_BITS   = 16;

  // channel word
  localparam int CHAN_BITS     = 73;

  // response word
  localparam int RSP_BITS      = 32;
  localparam int RSP_DATA_BITS = 18;

  localparam logic [2:0] KIND_ENQ_ACCEPT  = 3'd0;
  localparam logic [2:0] KIND_ENQ_DISCARD = 3'd1;
  localparam logic [2:0] KIND_DEQ_EMPTY   = 3'd2;
  localparam logic [2:0] KIND_CFG_ACK     = 3'd3;
  localparam logic [2:0] KIND_CFG_DATA    = 3'd4;
  localparam logic [2:0] KIND_CFG_ERROR   = 3'd5;

  // enqueue discard reasons
  localparam logic [2:0] DISCARD_DISABLED  = 3'd1;
  localparam logic [2:0] DISCARD_WRED_MAX  = 3'd2;
  localparam logic [2:0] DISCARD_WRED_DROP = 3'd3;
  localparam logic [2:0] DISCARD_NO_SLOT   = 3'd4;

  // configuration error reasons
  localparam logic [2:0] ERROR_NOT_PORT0   = 3'd1;
  localparam logic [2:0] ERROR_BAD_ADDRESS = 3'd2;
  localparam logic [2:0] ERROR_QUEUE_BUSY  = 3'd3;
  localparam logic [2:0] ERROR_NO_SLOT     = 3'd4;
  localparam logic [2:0] ERROR_BAD_VALUE   = 3'd5;

  // congestion verdicts
  localparam logic [1:0] VERDICT_ACCEPT    = 2'd0;
  localparam logic [1:0] VERDICT_WRED_MAX  = 2'd2;
  localparam logic [1:0] VERDICT_WRED_DROP = 2'd3;

  // command class, decoded at the west port register
  typedef struct packed {
    logic                enqueue;
    logic                dequeue;
    logic                queue_config;
    logic [CHANNELS-1:0] channel;
  } command_class_t;

  // configuration registers
  localparam logic [3:0] REG_QUEUE_CONFIG     = 4'd0;
  localparam logic [3:0] REG_QUEUE_FRAMES     = 4'd1;
  localparam logic [3:0] REG_QUEUE_BYTES      = 4'd2;
  localparam logic [3:0] REG_QUEUE_BYTES_HIGH = 4'd3;
  localparam logic [3:0] REG_GROUP_CONFIG     = 4'd4;
  localparam logic [3:0] REG_GROUP_BYTES      = 4'd5;
  localparam logic [3:0] REG_GROUP_BYTES_HIGH = 4'd6;
  localparam logic [3:0] REG_GROUP_AVERAGE    = 4'd7;
  localparam logic [3:0] REG_WQ_WEIGHT        = 4'd8;
  localparam logic [3:0] REG_LAST             = 4'd8;

  // group configuration word
  localparam int GCFG_BITS      = 46;
  localparam int GCFG_MIN_LO    = 0;
  localparam int GCFG_MAX_LO    = 16;
  localparam int GCFG_SLOPE_LO  = 32;
  localparam int GCFG_WEIGHT_LO = 42;

  // queue descriptor, low 79 bits of a 128-bit row
  localparam int QD_BITS       = 79;
  localparam int QD_ROW_BITS   = 128;

  typedef struct packed {
    logic                    slot_held;
    logic                    enable;
    logic [GROUP_BITS-1:0]   group;
    logic [WQ_BITS-1:0]      wq;
    logic [CHANNEL_BITS-1:0] channel;
    logic [BYTE_BITS-1:0]    bytes;
    logic [FRAME_BITS-1:0]   frames;
    logic [SLOT_BITS-1:0]    tail;
    logic [SLOT_BITS-1:0]    head;
  } queue_descriptor_t;

  // queue descriptor table
  localparam int TABLE_ENTRIES = 16;
  localparam int RECENT_CYCLES = 4;

  // QUEUE_CONFIG data
  localparam int QCFG_ENABLE     = 0;
  localparam int QCFG_CHANNEL_LO = 1;
  localparam int QCFG_WQ_LO      = 4;
  localparam int QCFG_GROUP_LO   = 8;
  localparam int QCFG_SLOT_HELD  = 13;

  // store word
  localparam int WORD_NEXT_LO  = 52;

  // east buffer depths
  localparam int CHAN_DEPTH    = 9;
  localparam int RSP_DEPTH     = 12;
  localparam int CREDIT_BITS   = 4;

  // initialization sweep
  localparam int SWEEP_CYCLES  = 256;

  // random number generator
  localparam logic [15:0] LFSR_SEED = 16'hACE1;

endpackage
/* verilator lint_on UNUSEDPARAM */
