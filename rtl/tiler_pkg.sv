// Shared sizes and field layouts of Jimma-Tiler
package tiler_pkg;

  // sizing
  localparam int SETUP_SLOTS = 5;
  localparam int SLOT_BITS = 3;
  localparam int SLOT_HOLD_CYCLES = 3;
  localparam int SLICES = 4;
  localparam int ENTRIES = 1024;
  localparam int BUFFER_DEPTH = 256;

  // depths are 20-bit unsigned, 0 is near
  localparam int DEPTH_BITS = 20;
  localparam logic [DEPTH_BITS-1:0] DEPTH_FAR = 20'hFFFFF;

  // primitive input word
  localparam int PRIM_BITS = 384;
  localparam int SETUP_BITS = 350;
  localparam int EDGE_A_BITS = 22;
  localparam int EDGE_B_BITS = 22;
  localparam int EDGE_C_BITS = 30;
  localparam int EDGE_BITS = EDGE_A_BITS + EDGE_B_BITS + EDGE_C_BITS;
  localparam int PLANE_Z0_BITS = 28;
  localparam int PLANE_DZ_BITS = 22;
  localparam int PLANE_FRACTION_BITS = 4;
  localparam int INDEX_BITS = 16;

  // setup field, bit offsets; edge k starts at k * EDGE_BITS with c, then b, then a
  localparam int SETUP_EDGE_LSB = 0;
  localparam int SETUP_Z0_LSB = 222;
  localparam int SETUP_DZI_LSB = 250;
  localparam int SETUP_DZJ_LSB = 272;
  localparam int SETUP_ZMIN_LSB = 294;
  localparam int SETUP_ZMAX_LSB = 314;
  localparam int SETUP_INDEX_LSB = 334;

  // bin bounds above the setup in the primitive word
  localparam int PRIM_XMIN_LSB = 350;
  localparam int PRIM_XMAX_LSB = 355;
  localparam int PRIM_YMIN_LSB = 360;
  localparam int PRIM_YMAX_LSB = 365;
  localparam int BIN_COORD_BITS = 5;

  // configuration carried in the setup field of a configuration flit
  localparam int CONFIG_THRESHOLD0_LSB = 0;
  localparam int CONFIG_THRESHOLD1_LSB = 16;
  localparam int CONFIG_THRESHOLD2_LSB = 32;
  localparam int CONFIG_WIDTH_LSB = 48;
  localparam int CONFIG_HEIGHT_LSB = 53;
  localparam int THRESHOLD_BITS = 16;

  // chain flit
  typedef struct packed {
    logic valid;
    logic config_flit;
    logic setup_write;
    logic [SLOT_BITS-1:0] slot;
    logic [BIN_COORD_BITS-1:0] window_x;
    logic [BIN_COORD_BITS-1:0] window_y;
    logic [SLICES-1:0] mask;
    logic parity;
    logic end_primitive;
    logic end_pass;
    logic end_batch;
    logic [SETUP_BITS-1:0] setup;
  } flit_t;

  localparam int FLIT_BITS = $bits(flit_t);

  // bin state word
  localparam int LIST_POINTER_BITS = 10;
  localparam int BIN_HEAD_LSB = 0;
  localparam int BIN_EMPTY_LSB = 40;
  localparam int BIN_BOUND_LSB = 44;
  localparam logic [63:0] BIN_STATE_CLEAR = {DEPTH_FAR, 4'hF, 40'h0};

  // entry word
  localparam int FINE_DEPTH_BITS = 6;
  localparam int ENTRY_INDEX_LSB = 0;
  localparam int ENTRY_NEXT_LSB = 16;
  localparam int ENTRY_FINE_LSB = 26;

  // tile stream words
  localparam logic [1:0] WORD_HEADER = 2'b01;
  localparam logic [1:0] WORD_ENTRY = 2'b10;
  localparam logic [1:0] WORD_END_OF_BIN = 2'b11;

  // status lane: parity of the last finished pass
  localparam int STATUS_BITS = 1;

  // register ring
  localparam int RING_BITS = 16;
  localparam int RING_NODE_BITS = 3;
  localparam int RING_REGISTER_BITS = 4;

  // node 0 registers
  localparam logic [3:0] REG_THRESHOLD0 = 4'h0;
  localparam logic [3:0] REG_THRESHOLD1 = 4'h1;
  localparam logic [3:0] REG_THRESHOLD2 = 4'h2;
  localparam logic [3:0] REG_BATCH_SIZE = 4'h3;
  localparam logic [3:0] REG_TOP_STATUS = 4'h4;
  localparam logic [3:0] REG_BATCHES = 4'h5;
  localparam logic [3:0] REG_UPDATES = 4'h6;
  localparam logic [3:0] REG_BINNING_CYCLES = 4'h7;

  // slice node registers
  localparam logic [3:0] REG_ENTRIES = 4'h0;
  localparam logic [3:0] REG_PASSES = 4'h1;
  localparam logic [3:0] REG_SLICE_UPDATES = 4'h2;
  localparam logic [3:0] REG_CULLED = 4'h3;
  localparam logic [3:0] REG_SKIPPED = 4'h4;
  localparam logic [3:0] REG_READOUT_CYCLES = 4'h5;
  localparam logic [3:0] REG_WORDS = 4'h6;

  // configuration after reset
  localparam logic [15:0] DEFAULT_THRESHOLD0 = 16'h4000;
  localparam logic [15:0] DEFAULT_THRESHOLD1 = 16'h8000;
  localparam logic [15:0] DEFAULT_THRESHOLD2 = 16'hC000;
  localparam logic [15:0] DEFAULT_BATCH_SIZE = 16'h03FF;

  // scan
  localparam int SCAN_CHAINS = 17;

endpackage
