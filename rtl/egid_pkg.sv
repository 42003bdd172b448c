// egid package

package egid_pkg;

  // ensemble size
  localparam int NUM_TREES = 16;
  localparam int NODES_PER_TREE = 7;
  localparam int LEAVES_PER_TREE = 8;
  localparam int LOAD_WORDS_PER_TREE = 6;

  // load bus addresses of the feature settings
  localparam int SETTING_WINDOW_ADDR = 96;
  localparam int SETTING_CHI2_ADDR = 97;
  localparam int SETTING_HITS_ADDR = 98;

  // feature slots
  localparam int NUM_FEATURES = 16;
  localparam int FEATURE_WIDTH = 12;
  localparam int SCORE_WIDTH = 12;

  // tile pipeline, pair_valid in to score_valid out
  localparam int TILE_LATENCY = 12;

  // event sizes
  localparam int NUM_TILES = 8;
  localparam int MAX_TRACKS = 128;
  localparam int MAX_CLUSTERS = 24;
  localparam int NUM_SLOTS = 4;
  localparam int ORBIT_CROSSINGS = 3564;

  // word types, bits 63:62 of every stream word
  localparam logic [1:0] TYPE_ITEM = 2'b00;
  localparam logic [1:0] TYPE_EVENT_HEADER = 2'b01;
  localparam logic [1:0] TYPE_CONFIG_HEADER = 2'b10;
  localparam logic [1:0] TYPE_CONFIG_DATA = 2'b11;

  // configuration opcodes, bits 61:60 of a configuration header
  localparam logic [1:0] OPCODE_WRITE = 2'b00;
  localparam logic [1:0] OPCODE_LOAD = 2'b01;

  // top partition
  localparam int NUM_COLUMNS = 4;
  localparam int EVENT_INFO_WIDTH = 24;
  localparam int LOAD_WORDS = 128;
  localparam int TIMEOUT_CYCLES = 512;

  // rst_n register stages inside a tile ahead of its own registers
  localparam int TILE_RESET_DEPTH = 1;

endpackage
