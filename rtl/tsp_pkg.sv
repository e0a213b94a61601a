// Pontoise-TSP package

`ifndef TSP_LANES
`define TSP_LANES 8
`endif

package tsp_pkg;

  // Build size
  localparam int DEFAULT_LANES = `TSP_LANES;

  // Frame geometry
  localparam int CHANNELS = 32;
  localparam int VALUES = 33;
  localparam int ROWS = 56;
  localparam int SAMPLES_PER_BEAT = 8;
  localparam int ROW_WORDS = 8;

  // Datapath widths
  localparam int SAMPLE_WIDTH = 12;
  localparam int VALUE_WIDTH = 13;
  localparam int TRIG_WIDTH = 6;
  localparam int PRODUCT_WIDTH = 19;
  localparam int ACCUMULATOR_WIDTH = 29;
  localparam int ROUND_SHIFT = 13;
  localparam int SNAPSHOT_WIDTH = ACCUMULATOR_WIDTH - ROUND_SHIFT + 1;
  localparam int FRAME_WIDTH = 16;
  localparam int CODE_WIDTH = 10;
  localparam int COEFFICIENT_WIDTH = 10;
  localparam int PRODUCT_SUM_WIDTH = FRAME_WIDTH + COEFFICIENT_WIDTH + 1;
  localparam int PROJECTION_WIDTH = 18;
  localparam int SUM_WIDTH = 24;
  localparam int PHASE_WIDTH = 16;
  localparam int ROW_WIDTH = 6;
  localparam int TAG_WIDTH = 12;
  localparam int ADDRESS_WIDTH = 9;
  localparam int WORD_WIDTH = 64;
  localparam int REGISTER_WIDTH = 32;

  // Spreading of the closing error
  localparam int RECIPROCAL = 33825;
  localparam int RECIPROCAL_WIDTH = 16;
  localparam int SPREAD_SHIFT = 20;
  localparam int SPREAD_WIDTH = SUM_WIDTH + RECIPROCAL_WIDTH + 5;

  // Packet fields
  localparam int OPCODE_LSB = 92;
  localparam int MEMORY_LSB = 90;
  localparam int ADDRESS_LSB = 80;
  localparam int TAG_LSB = 68;

  typedef enum logic [3:0] {
    OP_BURST_START = 4'd1,
    OP_REGISTER_WRITE = 4'd2,
    OP_REGISTER_READ = 4'd3,
    OP_MEMORY_WRITE = 4'd4,
    OP_MEMORY_READ = 4'd5
  } opcode_t;

  // Memory select field
  localparam logic [1:0] MEM_FRAME_I = 2'd0;
  localparam logic [1:0] MEM_FRAME_Q = 2'd1;
  localparam logic [1:0] MEM_BASELINE = 2'd2;
  localparam logic [1:0] MEM_IMAGE = 2'd3;

  // Register map
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_LANES = 8'h01;
  localparam logic [7:0] REG_CONTROL = 8'h02;
  localparam logic [7:0] REG_BURST_LENGTH = 8'h03;
  localparam logic [7:0] REG_NCO_START = 8'h04;
  localparam logic [7:0] REG_NCO_STEP = 8'h05;
  localparam logic [7:0] REG_STATUS = 8'h06;
  localparam logic [7:0] REG_DROPPED_BEATS = 8'h07;
  localparam logic [7:0] REG_PHASE_CODE = 8'h40;

  // ID register: the block identifier above the revision field. Every
  // signed-off layout takes the next unused revision, and these sources take
  // the one reserved for their next base layout (specification, Revision
  // field). The model's revision file holds the same value, which the
  // testbench reads; a revision step changes the two together.
  localparam logic [23:0] ID_BLOCK = 24'h54_5350;
  localparam int REVISION_WIDTH = 8;
  localparam logic [REVISION_WIDTH-1:0] REVISION = 8'h19;
  localparam logic [10:0] BURST_LENGTH_RESET = 11'd256;
  localparam int MIN_BURST = 64;
  localparam int MAX_BURST = 1024;

  // Status bits
  localparam int STATUS_LENGTH_REJECTED = 0;
  localparam int STATUS_BURST_ABANDONED = 1;
  localparam int STATUS_ROW_REJECTED = 2;
  localparam int STATUS_BAD_PACKET = 3;
  localparam int STATUS_ROW_CLIPPED = 5;
  localparam int STATUS_QUEUE_STALL = 6;

  // Request queue
  localparam int QUEUE_DEPTH = 4;
  localparam int OWED_LIMIT = 4;

  typedef enum logic [1:0] {
    REQUEST_REGISTER_READ = 2'd1,
    REQUEST_MEMORY_WRITE = 2'd2,
    REQUEST_MEMORY_READ = 2'd3
  } request_kind_t;

  typedef struct packed {
    request_kind_t kind;
    logic [1:0] memory;
    logic [ADDRESS_WIDTH-1:0] address;
    logic [TAG_WIDTH-1:0] tag;
    logic [WORD_WIDTH-1:0] data;
  } request_t;

  // Row schedule, in cycles after the snapshot load
  localparam int ROW_LAST_CYCLE = 48;
  localparam int EAST_RESERVED_FIRST = 37;
  localparam int EAST_RESERVED_LAST = 44;

endpackage
