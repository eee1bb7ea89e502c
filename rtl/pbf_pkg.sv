// Widths, encodings and field positions shared by every unit
package pbf_pkg;

  // Sizes
  localparam int unsigned ENGINES = 8;
  localparam int unsigned BANKS = 8;
  localparam int unsigned MACROS = 8;
  localparam int unsigned ROWS = 256;

  // Engine port fields
  localparam int unsigned ADDR_W = 14;
  localparam int unsigned DATA_W = 64;
  localparam int unsigned BE_W = 8;
  localparam int unsigned TAG_W = 8;
  localparam int unsigned OPCODE_W = 4;
  localparam int unsigned STATUS_W = 2;

  // Address split: bank = addr[2:0], row = addr[10:3], macro = addr[13:11]
  localparam int unsigned BANK_W = 3;
  localparam int unsigned ROW_W = 8;
  localparam int unsigned MACRO_W = 3;
  localparam int unsigned WORD_W = ADDR_W - BANK_W;

  // Reorder buffer index, wide enough for the largest ROB_DEPTH of 32
  localparam int unsigned ROB_INDEX_W = 5;
  localparam int unsigned ROB_DEPTH_MIN = 8;
  localparam int unsigned ROB_DEPTH_MAX = 32;

  // Bank queue, as deep as the credit loop
  localparam int unsigned BANK_QUEUE_DEPTH = 4;

  // Opcodes
  localparam logic [OPCODE_W-1:0] OP_READ = 4'd0;
  localparam logic [OPCODE_W-1:0] OP_WRITE = 4'd1;
  localparam logic [OPCODE_W-1:0] OP_FADD = 4'd2;
  localparam logic [OPCODE_W-1:0] OP_SWAP = 4'd3;
  localparam logic [OPCODE_W-1:0] OP_CAS = 4'd4;
  localparam logic [OPCODE_W-1:0] OP_UMIN = 4'd5;
  localparam logic [OPCODE_W-1:0] OP_UMAX = 4'd6;
  localparam logic [OPCODE_W-1:0] OP_SMIN = 4'd7;
  localparam logic [OPCODE_W-1:0] OP_SMAX = 4'd8;

  // Response status
  localparam logic [STATUS_W-1:0] STATUS_OK = 2'd0;
  localparam logic [STATUS_W-1:0] STATUS_CAS_FAIL = 2'd1;
  localparam logic [STATUS_W-1:0] STATUS_ERROR = 2'd2;

  // Request payload on the crossbar: {opcode, word, be, data, rob_index}
  localparam int unsigned REQ_ROB_LSB = 0;
  localparam int unsigned REQ_DATA_LSB = REQ_ROB_LSB + ROB_INDEX_W;
  localparam int unsigned REQ_BE_LSB = REQ_DATA_LSB + DATA_W;
  localparam int unsigned REQ_WORD_LSB = REQ_BE_LSB + BE_W;
  localparam int unsigned REQ_OPCODE_LSB = REQ_WORD_LSB + WORD_W;
  localparam int unsigned REQ_PAYLOAD_W = REQ_OPCODE_LSB + OPCODE_W;

  typedef struct packed {
    logic [OPCODE_W-1:0] opcode;
    logic [WORD_W-1:0] word;
    logic [BE_W-1:0] be;
    logic [DATA_W-1:0] data;
    logic [ROB_INDEX_W-1:0] rob_index;
  } req_payload_t;

  // Response payload on the crossbar: {data, status, rob_index}
  localparam int unsigned RSP_ROB_LSB = 0;
  localparam int unsigned RSP_STATUS_LSB = RSP_ROB_LSB + ROB_INDEX_W;
  localparam int unsigned RSP_DATA_LSB = RSP_STATUS_LSB + STATUS_W;
  localparam int unsigned RSP_PAYLOAD_W = RSP_DATA_LSB + DATA_W;

  typedef struct packed {
    logic [DATA_W-1:0] data;
    logic [STATUS_W-1:0] status;
    logic [ROB_INDEX_W-1:0] rob_index;
  } rsp_payload_t;

  // Ring packet: {ack, error, write, hop, address, data}
  localparam int unsigned RING_DATA_W = 32;
  localparam int unsigned RING_ADDR_W = 4;
  localparam int unsigned RING_HOP_W = 4;
  localparam int unsigned RING_ADDR_LSB = RING_DATA_W;
  localparam int unsigned RING_HOP_LSB = RING_ADDR_LSB + RING_ADDR_W;
  localparam int unsigned RING_WRITE_BIT = RING_HOP_LSB + RING_HOP_W;
  localparam int unsigned RING_ERROR_BIT = RING_WRITE_BIT + 1;
  localparam int unsigned RING_ACK_BIT = RING_ERROR_BIT + 1;
  localparam int unsigned RING_W = RING_ACK_BIT + 1;

  typedef struct packed {
    logic ack;
    logic error;
    logic write;
    logic [RING_HOP_W-1:0] hop;
    logic [RING_ADDR_W-1:0] address;
    logic [RING_DATA_W-1:0] data;
  } ring_packet_t;

  // Ring register numbers
  localparam logic [RING_ADDR_W-1:0] REG_IDENTITY = 4'd0;
  localparam logic [RING_ADDR_W-1:0] REG_LIMIT = 4'd1;
  localparam logic [RING_ADDR_W-1:0] REG_ERRORS = 4'd2;
  localparam logic [RING_ADDR_W-1:0] REG_READS = 4'd3;
  localparam logic [RING_ADDR_W-1:0] REG_WRITES = 4'd4;
  localparam logic [RING_ADDR_W-1:0] REG_ATOMICS = 4'd5;

  localparam logic [15:0] IDENTITY_CODE = 16'h0B0F;

  // Scan chains: one core chain per slice, one for the top, one ring chain
  localparam int unsigned SLICE_SCAN_CHAINS = 2;
  localparam int unsigned SCAN_CHAINS = ENGINES + 2;

  // Pass-through bus
  localparam int unsigned PT_DATA_W = 512;
  localparam int unsigned PT_CTRL_W = 16;

endpackage
