// Skew partitioner testbench package

package skew_partitioner_tb_pkg;

  // Sizes seen at the ports
  localparam int LANE_COUNT = 4;
  localparam int ROW_COUNT = 3;
  localparam int HASH_WIDTH = 11;
  localparam int SPLITTER_COUNT = 31;
  localparam int BUCKET_COUNT = 32;
  localparam int MAXIMUM_GROUP_WIDTH = 32;
  localparam int COUNTER_MAXIMUM = 65535;

  // Ports are sampled just before each rising edge and driven just after it,
  // so that nothing the bench does shares a time step with a clock edge
  localparam real SAMPLE_LEAD_NS = 0.01;
  localparam real DRIVE_DELAY_NS = 0.05;

  // Register map
  localparam logic [11:0] SPLITTER_ADDRESS = 12'h000;
  localparam logic [11:0] GROUP_WIDTH_ADDRESS = 12'h080;
  localparam logic [11:0] CLEAR_ADDRESS = 12'h084;
  localparam logic [11:0] STATUS_ADDRESS = 12'h088;
  localparam logic [11:0] PARAMETERS_ADDRESS = 12'h08c;
  localparam logic [11:0] HOT_KEY_ADDRESS = 12'h100;
  localparam logic [11:0] HOT_ENTRY_ADDRESS = 12'h104;

  // AHB-Lite codes
  localparam logic [1:0] TRANS_IDLE = 2'b00;
  localparam logic [1:0] TRANS_BUSY = 2'b01;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [1:0] TRANS_SEQ = 2'b11;
  localparam logic [2:0] SIZE_WORD = 3'd2;

  // H3 masks, row r and hash bit j at index r * HASH_WIDTH + j
  localparam logic [31:0] HASH_MASKS [ROW_COUNT * HASH_WIDTH] = '{
    32'h7e702bd3, 32'heaf87963, 32'h309021ad, 32'h174d1eed, 32'h847ae8af, 32'h370a0745,
    32'h7a3806d6, 32'h851cd0e7, 32'h8ba901b9, 32'h26efe80b, 32'ha49567d3,
    32'h625da021, 32'h18758a1d, 32'hd862699e, 32'ha9a50186, 32'h2a316487, 32'h571a0b95,
    32'hd22312d3, 32'hfd7c52ab, 32'h9b05b220, 32'hc6074968, 32'h29be1266,
    32'ha87c27f0, 32'h7aec2104, 32'h3b1c7ee9, 32'hb2c80925, 32'h17e329cd, 32'hd730e1a5,
    32'h0bab2507, 32'h6de1bbfd, 32'hcd5ce40e, 32'h195cbe97, 32'h3aea0377
  };

  typedef struct {
    bit select;
    logic [1:0] trans;
    bit write;
    logic [11:0] address;
    logic [2:0] size;
    logic [31:0] write_data;
    int other_wait_states;
  } ahb_request_t;

  typedef struct {
    bit error;
    logic [31:0] read_data;
    int wait_states;
    int error_cycles;
    bit reset_abort;
    realtime start_time;
    realtime end_time;
  } ahb_response_t;

  typedef struct {
    logic [31:0] key;
    logic [63:0] row_id;
    longint not_before_cycle;
    longint input_cycle;
    int group_width;
    bit lossy;
  } tuple_t;

  typedef struct {
    bit valid;
    logic [31:0] key;
    int estimate;
  } table_entry_t;

  // Counter of one sketch row: bank [2:0], word [8:3], slot [10:9]
  function automatic logic [HASH_WIDTH-1:0] hash_row(int row, logic [31:0] key);
    logic [HASH_WIDTH-1:0] hash;
    for (int bit_index = 0; bit_index < HASH_WIDTH; bit_index++) begin
      hash[bit_index] = ^(key & HASH_MASKS[row * HASH_WIDTH + bit_index]);
    end
    return hash;
  endfunction

  function automatic int bank_of(int row, logic [31:0] key);
    logic [HASH_WIDTH-1:0] hash;
    hash = hash_row(row, key);
    return int'(hash[2:0]);
  endfunction

  // Group width as the register stores it
  function automatic int saturated_width(logic [5:0] value);
    if (value == 0) begin
      return 1;
    end
    if (value > MAXIMUM_GROUP_WIDTH) begin
      return MAXIMUM_GROUP_WIDTH;
    end
    return int'(value);
  endfunction

  function automatic ahb_request_t word_request(bit write, logic [11:0] address, logic [31:0] data);
    ahb_request_t request;
    request.select = 1'b1;
    request.trans = TRANS_NONSEQ;
    request.write = write;
    request.address = address;
    request.size = SIZE_WORD;
    request.write_data = data;
    request.other_wait_states = 0;
    return request;
  endfunction

endpackage
