package pea_pkg;

  // array size
  localparam int PES_PER_TILE = 2;
  localparam int TILES = 4;
  localparam int PES = PES_PER_TILE * TILES;

  // word widths
  localparam int SAMPLE_W = 32;
  localparam int ACC_W = 40;
  localparam int SWITCH_W = 2 * ACC_W;
  localparam int ENTRIES = 8;

  // opcodes, bits 31:29
  localparam logic [2:0] OP_NOP = 3'd0;
  localparam logic [2:0] OP_MAC = 3'd1;
  localparam logic [2:0] OP_CLOAD = 3'd2;
  localparam logic [2:0] OP_CSTREAM = 3'd3;

  // feed fields
  localparam int F_READ = 15;
  localparam int F_RELEASE = 14;
  localparam int F_SHIFT = 13;
  localparam int F_STEP = 9;

  // MAC fields
  localparam int F_ENTRY = 0;
  localparam int F_SOURCE = 3;
  localparam int F_SEND = 5;
  localparam int F_EMIT = 7;
  localparam int F_LAST = 8;

  // CLOAD fields
  localparam int F_ADDRESS = 0;
  localparam int F_CLOAD_ENTRY = 8;
  localparam int F_ROWS = 11;

  // accumulator sources
  localparam logic [1:0] SRC_ZERO = 2'd0;
  localparam logic [1:0] SRC_ACC = 2'd1;
  localparam logic [1:0] SRC_SWITCH = 2'd2;
  localparam logic [1:0] SRC_BCAST = 2'd3;

  // switch output loads
  localparam logic [1:0] SEND_HOLD = 2'd0;
  localparam logic [1:0] SEND_SUM = 2'd1;
  localparam logic [1:0] SEND_SAMPLE = 2'd2;

  // receive mux codes
  localparam logic [2:0] RX_NORTH = 3'd0;
  localparam logic [2:0] RX_SOUTH = 3'd1;
  localparam logic [2:0] RX_EAST = 3'd2;
  localparam logic [2:0] RX_WEST = 3'd3;
  localparam logic [2:0] RX_BCAST = 3'd4;

  // configuration word
  localparam int CFG_W = 45;
  localparam int C_MODE = 0;
  localparam int C_DIST = 1;
  localparam int C_TAPS = 2;
  localparam int C_ENABLE = 5;
  localparam int C_EMIT = 13;
  localparam int C_SOURCE = 21;

  // memories
  localparam int BANK_WORDS = 256;
  localparam int BANK_ADDR_W = 8;
  localparam int FIFO_OPS = 8;

endpackage
