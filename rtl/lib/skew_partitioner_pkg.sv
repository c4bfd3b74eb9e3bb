// Skew partitioner package

package skew_partitioner_pkg;

  // Sizes
  localparam int HOT_ENTRIES = 16;
  localparam int HOT_INDEX_BITS = 6;
  localparam int QUEUE_DEPTH = 5;
  localparam int LANES = 4;
  localparam int ROWS = 3;
  localparam int BANKS = 8;
  localparam int WORDS = 64;
  localparam int SLOTS = 4;
  localparam int SPLITTERS = 31;
  localparam int TAGS = 16;
  localparam int TAG_BITS = 4;
  localparam int COUNT_BITS = 16;
  localparam int KEY_BITS = 32;
  localparam int ROW_ID_BITS = 64;
  localparam int BUCKET_BITS = 5;
  localparam int HASH_BITS = 11;

  // H3 masks, row-major with bit 0 lowest
  // Mask of row r, hash bit j is HASH_MASKS[(r * HASH_BITS + j) * 32 +: 32].
  localparam logic [ROWS*HASH_BITS*32-1:0] HASH_MASKS = {
    32'h3aea0377, 32'h195cbe97, 32'hcd5ce40e, 32'h6de1bbfd, 32'h0bab2507, 32'hd730e1a5,
    32'h17e329cd, 32'hb2c80925, 32'h3b1c7ee9, 32'h7aec2104, 32'ha87c27f0, 32'h29be1266,
    32'hc6074968, 32'h9b05b220, 32'hfd7c52ab, 32'hd22312d3, 32'h571a0b95, 32'h2a316487,
    32'ha9a50186, 32'hd862699e, 32'h18758a1d, 32'h625da021, 32'ha49567d3, 32'h26efe80b,
    32'h8ba901b9, 32'h851cd0e7, 32'h7a3806d6, 32'h370a0745, 32'h847ae8af, 32'h174d1eed,
    32'h309021ad, 32'heaf87963, 32'h7e702bd3
  };

  // Register map
  localparam logic [11:0] ADDRESS_SPLITTER = 12'h000;
  localparam logic [11:0] ADDRESS_GROUP_WIDTH = 12'h080;
  localparam logic [11:0] ADDRESS_CLEAR = 12'h084;
  localparam logic [11:0] ADDRESS_STATUS = 12'h088;
  localparam logic [11:0] ADDRESS_PARAMETERS = 12'h08c;
  localparam logic [11:0] ADDRESS_HOT_TABLE = 12'h100;

endpackage
