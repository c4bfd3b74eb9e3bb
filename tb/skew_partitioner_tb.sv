// Skew partitioner testbench

`timescale 1ns / 1ps

module skew_partitioner_tb;

  import skew_partitioner_tb_pkg::*;

  localparam int ENTRIES = skew_partitioner_pkg::HOT_ENTRIES;
  localparam int QUEUE_DEPTH = skew_partitioner_pkg::QUEUE_DEPTH;
  localparam real FABRIC_PERIOD_NS = 2.5;
  localparam int EXPECTED_LATENCY = 7;
  localparam int RESET_EXIT_LIMIT = 100;
  localparam int ZIPF_KEYS = 1 << 20;
  localparam int TABLE_SETTLE_CYCLES = 100;
  localparam int MINIMUM_WAIT_STATES = 2;
  localparam int MAXIMUM_WAIT_STATES = 12;
  localparam int FABRIC_RESET_EXTRA_WAIT_STATES = 4;
  localparam int CORE_RESET_FLAG_CYCLES = 8;
  localparam int PROBE_SPACING = 16;
  localparam int SHARED_ROUNDS = 11;
  localparam int SHARED_GROUP_CYCLES = 12;

  // Key sources of a lane
  localparam int KEY_NONE = 0;
  localparam int KEY_UNIFORM = 1;
  localparam int KEY_ZIPF = 2;
  localparam int KEY_MIXED = 3;
  localparam int KEY_MIXED_SMALL = 4;
  localparam int KEY_AVOID_BANKS = 5;

  // Start-up reset orders
  localparam int START_BOTH = 0;
  localparam int START_CORE_THEN_FABRIC = 1;
  localparam int START_FABRIC_THEN_CORE = 2;

  typedef struct {
    logic [31:0] key;
    bit hot;
    int index;
    int bucket;
    int range;
    longint input_cycle;
    longint output_cycle;
  } output_record_t;

  // Loop bounds kept in variables, so that loops stay loops in the compiled bench
  int entry_total = ENTRIES;
  int lane_total = LANE_COUNT;
  int row_total = ROW_COUNT;
  int bank_total = 8;
  int word_total = 64;
  int stream_length = 24;
  int splitter_total = SPLITTER_COUNT;

  // Run settings
  string test_name = "uniform";
  string revision = "base";
  int unsigned seed = 1;
  real core_period_ns = 1.176;
  int error_count = 0;
  longint watchdog_cycles = 60000;

  // Clocks and resets
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_strobe = 1'b0;
  logic fabric_strobe = 1'b0;
  realtime core_rise_time = 0.0;
  logic core_rst_n = 1'b1;
  logic fabric_rst_n = 1'b1;

  // Tuple ports
  logic [3:0]       in_valid = '0;
  logic [3:0]       in_ready;
  logic [3:0][31:0] in_key = '0;
  logic [3:0][63:0] in_row_id = '0;
  logic [3:0]       out_valid;
  logic [3:0]       out_ready = '0;
  logic [3:0][31:0] out_key;
  logic [3:0][63:0] out_row_id;
  logic [3:0][4:0]  out_bucket;
  logic [3:0]       out_hot;
  logic [3:0][5:0]  out_hot_index;

  // AHB-Lite
  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;

  // Scan held off, synchronizer bypass only where a run asks for it
  logic scan_en = 1'b0;
  logic [18:0] scan_in = '0;
  logic test_mode = 1'b0;
  logic [18:0] scan_out;

  // Clock generation
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 1.176;
    end
    forever begin
      #(core_period_ns / 2.0 - SAMPLE_LEAD_NS);
      core_strobe = 1'b1;
      #(SAMPLE_LEAD_NS);
      core_strobe = 1'b0;
      core_clk = 1'b1;
      core_rise_time = $realtime;
      #(core_period_ns / 2.0);
      core_clk = 1'b0;
    end
  end

  initial begin
    #0.731;
    forever begin
      #(FABRIC_PERIOD_NS / 2.0 - SAMPLE_LEAD_NS);
      fabric_strobe = 1'b1;
      #(SAMPLE_LEAD_NS);
      fabric_strobe = 1'b0;
      fabric_clk = 1'b1;
      #(FABRIC_PERIOD_NS / 2.0);
      fabric_clk = 1'b0;
    end
  end

  // Asynchronous changes keep away from the sampling window before a core edge
  task automatic avoid_core_edge();
    if (core_rise_time + core_period_ns - $realtime < 2.0 * SAMPLE_LEAD_NS) begin
      #(3.0 * SAMPLE_LEAD_NS);
    end
    if ($realtime - core_rise_time < SAMPLE_LEAD_NS) begin
      #(SAMPLE_LEAD_NS);
    end
  endtask

  // Design under test
  skew_partitioner dut (
    .core_clk         (core_clk),
    .fabric_clk       (fabric_clk),
    .core_rst_n       (core_rst_n),
    .fabric_rst_n     (fabric_rst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .in0_valid        (in_valid[0]),
    .in0_ready        (in_ready[0]),
    .in0_key          (in_key[0]),
    .in0_row_id       (in_row_id[0]),
    .out0_valid       (out_valid[0]),
    .out0_ready       (out_ready[0]),
    .out0_key         (out_key[0]),
    .out0_row_id      (out_row_id[0]),
    .out0_bucket      (out_bucket[0]),
    .out0_hot         (out_hot[0]),
    .out0_hot_index   (out_hot_index[0]),
    .in1_valid        (in_valid[1]),
    .in1_ready        (in_ready[1]),
    .in1_key          (in_key[1]),
    .in1_row_id       (in_row_id[1]),
    .out1_valid       (out_valid[1]),
    .out1_ready       (out_ready[1]),
    .out1_key         (out_key[1]),
    .out1_row_id      (out_row_id[1]),
    .out1_bucket      (out_bucket[1]),
    .out1_hot         (out_hot[1]),
    .out1_hot_index   (out_hot_index[1]),
    .in2_valid        (in_valid[2]),
    .in2_ready        (in_ready[2]),
    .in2_key          (in_key[2]),
    .in2_row_id       (in_row_id[2]),
    .out2_valid       (out_valid[2]),
    .out2_ready       (out_ready[2]),
    .out2_key         (out_key[2]),
    .out2_row_id      (out_row_id[2]),
    .out2_bucket      (out_bucket[2]),
    .out2_hot         (out_hot[2]),
    .out2_hot_index   (out_hot_index[2]),
    .in3_valid        (in_valid[3]),
    .in3_ready        (in_ready[3]),
    .in3_key          (in_key[3]),
    .in3_row_id       (in_row_id[3]),
    .out3_valid       (out_valid[3]),
    .out3_ready       (out_ready[3]),
    .out3_key         (out_key[3]),
    .out3_row_id      (out_row_id[3]),
    .out3_bucket      (out_bucket[3]),
    .out3_hot         (out_hot[3]),
    .out3_hot_index   (out_hot_index[3]),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .ahb_hrdata       (ahb_hrdata)
  );

  // Bus master
  ahb_master u_ahb (
    .fabric_clk   (fabric_clk),
    .fabric_strobe (fabric_strobe),
    .fabric_rst_n (fabric_rst_n),
    .hsel         (ahb_hsel),
    .haddr        (ahb_haddr),
    .htrans       (ahb_htrans),
    .hwrite       (ahb_hwrite),
    .hsize        (ahb_hsize),
    .hwdata       (ahb_hwdata),
    .hready       (ahb_hready),
    .hreadyout    (ahb_hreadyout),
    .hresp        (ahb_hresp),
    .hrdata       (ahb_hrdata)
  );

  // Port protocol checks
  logic ahb_checks_enabled = 1'b0;
  logic stream_checks_enabled = 1'b0;

  ahb_response_checker u_ahb_checker (
    .fabric_clk   (fabric_strobe),
    .fabric_rst_n (fabric_rst_n),
    .enable       (ahb_checks_enabled),
    .hsel         (ahb_hsel),
    .htrans       (ahb_htrans),
    .hready       (ahb_hready),
    .hreadyout    (ahb_hreadyout),
    .hresp        (ahb_hresp)
  );

  // Model of the core reset synchronizer
  logic [1:0] core_reset_stages = 2'b00;
  logic core_in_reset;
  int core_reset_edges = 0;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_reset_stages <= 2'b00;
    end else begin
      core_reset_stages <= {core_reset_stages[0], 1'b1};
    end
  end

  assign core_in_reset = test_mode ? !core_rst_n : !core_reset_stages[1];


  for (genvar lane = 0; lane < LANE_COUNT; lane++) begin : g_output_checker
    stream_output_checker u_checker (
      .core_clk (core_strobe),
      .in_reset (core_in_reset || !core_rst_n),
      .enable   (stream_checks_enabled),
      .valid    (out_valid[lane]),
      .ready    (out_ready[lane]),
      .data     ({out_key[lane], out_row_id[lane], out_bucket[lane], out_hot[lane], out_hot_index[lane]})
    );
  end

  // Cycle count
  longint core_cycle = 0;

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
  end

  // Reference state
  logic [31:0] splitter_model [SPLITTER_COUNT];
  logic [SPLITTER_COUNT-1:0] splitter_written = '0;
  int group_width_model = 1;
  int round_robin_next [LANE_COUNT][ENTRIES];
  bit round_robin_known [LANE_COUNT][ENTRIES];
  logic [31:0] round_robin_key [LANE_COUNT][ENTRIES];
  bit round_robin_key_valid [LANE_COUNT][ENTRIES];
  bit restart_allowed = 1'b0;
  bit splitter_under_test = 1'b0;
  int clear_count = 0;

  // Hot-set table knowledge
  table_entry_t snapshot [ENTRIES];
  bit snapshot_valid = 1'b0;
  int snapshot_clear_count = -1;
  bit strict_table = 1'b0;
  longint strict_from_cycle = 0;
  int strict_index_of [logic [31:0]];

  // Traffic control
  bit random_inputs = 1'b0;
  bit tracking = 1'b0;
  bit outputs_checked = 1'b0;
  bit traffic_on = 1'b0;
  int key_mode [LANE_COUNT];
  int valid_percent [LANE_COUNT];
  int ready_percent [LANE_COUNT];
  int hot_percent = 50;
  int withdraw_percent = 0;
  logic [31:0] hot_keys [$];
  int avoid_bank [ROW_COUNT];
  tuple_t directed [LANE_COUNT][$];
  tuple_t pending [LANE_COUNT];
  bit pending_valid [LANE_COUNT];
  bit pending_directed [LANE_COUNT];
  tuple_t expected [LANE_COUNT][$];
  longint row_sequence = 0;

  // Counter values the sketch must hold, exact since the last idle clear
  int sketch_count [ROW_COUNT][1 << HASH_WIDTH];
  bit sketch_exact = 1'b0;
  int probe_estimate [logic [31:0]];

  // Results
  longint accepted_count [LANE_COUNT];
  longint delivered_count [LANE_COUNT];
  longint hot_delivered = 0;
  longint lost_in_reset = 0;
  longint round_robin_restarts = 0;
  bit measuring = 1'b0;
  longint window_transfers = 0;
  bit record_outputs = 1'b0;
  output_record_t records [logic [63:0]];
  int key_accepted [logic [31:0]];
  bit watch_key_valid = 1'b0;
  logic [31:0] watch_key;
  int watch_index = -1;
  bit reset_exit_watch = 1'b0;
  bit reset_exit_armed = 1'b0;
  realtime core_reset_assert_time = -1.0e9;
  realtime core_reset_release_time = -1.0e9;
  bit fabric_reset_recent = 1'b0;
  longint core_release_cycle = 0;
  longint clear_quiet_from = 0;
  longint clear_quiet_to = 0;

  // Zipf-1.0 inverse CDF, scaled to 2^32
  longint unsigned zipf_bound [];

  initial begin
    for (int lane = 0; lane < lane_total; lane++) begin
      key_mode[lane] = KEY_NONE;
      valid_percent[lane] = 100;
      ready_percent[lane] = 100;
      pending_valid[lane] = 1'b0;
      pending_directed[lane] = 1'b0;
      accepted_count[lane] = 0;
      delivered_count[lane] = 0;
    end
    for (int row = 0; row < ROW_COUNT; row++) begin
      avoid_bank[row] = -1;
    end
    reset_round_robin(1'b1);
  end

  // ---------------------------------------------------------------------------
  // Reporting

  function automatic void fail(string message);
    error_count++;
    $error("%s", message);
  endfunction

  function automatic int total_errors();
    int total;
    total = error_count + u_ahb.error_count + u_ahb_checker.failure_count;
    for (int lane = 0; lane < lane_total; lane++) begin
      total += stream_failures(lane);
    end
    return total;
  endfunction

  function automatic int stream_failures(int lane);
    case (lane)
      0: return g_output_checker[0].u_checker.failure_count;
      1: return g_output_checker[1].u_checker.failure_count;
      2: return g_output_checker[2].u_checker.failure_count;
      default: return g_output_checker[3].u_checker.failure_count;
    endcase
  endfunction

  task automatic finish_run();
    longint accepted;
    longint delivered;
    accepted = 0;
    delivered = 0;
    for (int lane = 0; lane < lane_total; lane++) begin
      accepted += accepted_count[lane];
      delivered += delivered_count[lane];
    end
    $display("[%0t] %s: %0d tuples in, %0d out, %0d hot, %0d lost in core reset, %0d offset restarts",
             $time, test_name, accepted, delivered, hot_delivered, lost_in_reset, round_robin_restarts);
    if (total_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%s: %0d errors", test_name, total_errors());
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Finish from one place
  bit finish_requested = 1'b0;

  initial begin
    wait (finish_requested);
    finish_run();
  end

  task automatic stop_run();
    finish_requested = 1'b1;
    wait (1'b0);
  endtask

  // Watchdog
  initial begin
    #1;
    forever begin
      @(posedge core_clk);
      if (core_cycle > watchdog_cycles) begin
        fail($sformatf("watchdog: %s still running after %0d core cycles", test_name, core_cycle));
        stop_run();
      end
    end
  end

  // Bus trace on request
  bit trace_bus = 1'b0;
  bit trace_lane = 1'b0;

  always @(posedge fabric_strobe) begin
    if (trace_bus) begin
      $display("[%0t] bus: core_rst_n %0d fabric_rst_n %0d hsel %0d htrans %0d haddr %03h hwrite %0d hsize %0d hready %0d | hreadyout %0d hresp %0d hrdata %08h",
               $time, core_rst_n, fabric_rst_n, ahb_hsel, ahb_htrans, ahb_haddr, ahb_hwrite, ahb_hsize, ahb_hready,
               ahb_hreadyout, ahb_hresp, ahb_hrdata);
    end
  end

  // Lane 0 trace on request
  always @(posedge core_strobe) begin
    if (trace_lane) begin
      $display("[%0t] lane 0: rst %0d in %0d/%0d %08h | out %0d/%0d %08h %016h", $time, core_rst_n, in_valid[0], in_ready[0],
               in_key[0], out_valid[0], out_ready[0], out_key[0], out_row_id[0]);
    end
  end

  // Port trace on request
  // Lines go to the log, because the bench writes no files.
  bit trace_ports = 1'b0;

  initial begin
    string header;
    trace_ports = $test$plusargs("trace_ports");
    if (trace_ports) begin
      header = "TRACE cycle core_clk fabric_clk core_rst_n fabric_rst_n scan_en test_mode scan_in scan_out";
      for (int lane = 0; lane < lane_total; lane++) begin
        header = {header, $sformatf(" in%0d_valid in%0d_ready in%0d_key in%0d_row_id", lane, lane, lane, lane)};
        header = {header, $sformatf(" out%0d_valid out%0d_ready out%0d_key out%0d_row_id", lane, lane, lane, lane)};
        header = {header, $sformatf(" out%0d_bucket out%0d_hot out%0d_hot_index", lane, lane, lane)};
      end
      header = {header, " ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hwdata ahb_hready"};
      header = {header, " ahb_hreadyout ahb_hresp ahb_hrdata"};
      $display("%s", header);
    end
  end

  function automatic void trace_cycle();
    string line;
    line = $sformatf("TRACE %0d %h %h %h %h %h %h %h %h", core_cycle, core_clk, fabric_clk, core_rst_n, fabric_rst_n,
                     scan_en, test_mode, scan_in, scan_out);
    for (int lane = 0; lane < lane_total; lane++) begin
      line = {line, $sformatf(" %h %h %h %h", in_valid[lane], in_ready[lane], in_key[lane], in_row_id[lane])};
      line = {line, $sformatf(" %h %h %h %h", out_valid[lane], out_ready[lane], out_key[lane], out_row_id[lane])};
      line = {line, $sformatf(" %h %h %h", out_bucket[lane], out_hot[lane], out_hot_index[lane])};
    end
    line = {line, $sformatf(" %h %h %h %h %h %h %h", ahb_hsel, ahb_haddr, ahb_htrans, ahb_hwrite, ahb_hsize, ahb_hwdata,
                            ahb_hready)};
    line = {line, $sformatf(" %h %h %h", ahb_hreadyout, ahb_hresp, ahb_hrdata)};
    $display("%s", line);
  endfunction

  // Progress
  always @(posedge core_clk) begin
    if (tracking && core_cycle % 2000 == 0 && core_cycle > 0) begin
      $display("[%0t] cycle %0d: in %0d/%0d/%0d/%0d out %0d/%0d/%0d/%0d", $time, core_cycle,
               accepted_count[0], accepted_count[1], accepted_count[2], accepted_count[3],
               delivered_count[0], delivered_count[1], delivered_count[2], delivered_count[3]);
    end
  end

  // ---------------------------------------------------------------------------
  // Reference functions

  function automatic int range_bucket(logic [31:0] key);
    int count;
    count = 0;
    for (int index = 0; index < splitter_total; index++) begin
      if (splitter_model[index] <= key) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic void count_in_sketch(logic [31:0] key);
    int counter;
    for (int row = 0; row < ROW_COUNT; row++) begin
      counter = int'(hash_row(row, key));
      if (sketch_count[row][counter] < COUNTER_MAXIMUM) begin
        sketch_count[row][counter]++;
      end
    end
  endfunction

  function automatic void zero_sketch();
    for (int row = 0; row < ROW_COUNT; row++) begin
      for (int counter = 0; counter < (1 << HASH_WIDTH); counter++) begin
        sketch_count[row][counter] = 0;
      end
    end
    sketch_exact = 1'b1;
  endfunction

  // Least of the key's three counters
  function automatic int sketch_estimate(logic [31:0] key);
    int least;
    least = COUNTER_MAXIMUM;
    for (int row = 0; row < ROW_COUNT; row++) begin
      if (sketch_count[row][int'(hash_row(row, key))] < least) begin
        least = sketch_count[row][int'(hash_row(row, key))];
      end
    end
    return least;
  endfunction

  function automatic void reset_round_robin(bit known);
    for (int lane = 0; lane < lane_total; lane++) begin
      for (int index = 0; index < entry_total; index++) begin
        round_robin_next[lane][index] = 0;
        round_robin_known[lane][index] = known;
      end
    end
  endfunction

  function automatic void forget_round_robin_keys();
    for (int lane = 0; lane < lane_total; lane++) begin
      for (int index = 0; index < entry_total; index++) begin
        round_robin_key_valid[lane][index] = 1'b0;
      end
    end
  endfunction

  function automatic bit tuples_in_flight();
    for (int lane = 0; lane < lane_total; lane++) begin
      if (expected[lane].size() > 0 || pending_valid[lane] || directed[lane].size() > 0) begin
        return 1'b1;
      end
    end
    return traffic_on;
  endfunction

  // A clear empties the table and every offset
  function automatic void note_clear();
    bit busy;
    busy = tuples_in_flight();
    if (busy) begin
      sketch_exact = 1'b0;
    end else begin
      zero_sketch();
    end
    reset_round_robin(!busy);
    forget_round_robin_keys();
    clear_count++;
    snapshot_valid = 1'b0;
    strict_table = 1'b0;
    watch_index = -1;
  endfunction

  // Model update for a completed transfer
  function automatic void apply_write(ahb_request_t request, ahb_response_t response);
    int index;
    if (!request.select || !request.trans[1] || !request.write || response.error || response.reset_abort) begin
      return;
    end
    if (request.size != SIZE_WORD || request.address[1:0] != 2'b00) begin
      return;
    end
    if (request.address < 12'h07c) begin
      index = int'(request.address >> 2);
      splitter_model[index] = request.write_data;
      splitter_written[index] = 1'b1;
    end else if (request.address == GROUP_WIDTH_ADDRESS) begin
      group_width_model = saturated_width(request.write_data[5:0]);
      reset_round_robin(!tuples_in_flight());
    end else if (request.address == CLEAR_ADDRESS && request.write_data[0]) begin
      note_clear();
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Key sources

  function automatic logic [31:0] zipf_key();
    longint unsigned draw;
    int low;
    int high;
    int middle;
    draw = longint'($urandom);
    low = 0;
    high = ZIPF_KEYS - 1;
    while (low < high) begin
      middle = (low + high) / 2;
      if (zipf_bound[middle] > draw) begin
        high = middle;
      end else begin
        low = middle + 1;
      end
    end
    return 32'(low);
  endfunction

  function automatic logic [31:0] avoiding_key();
    logic [31:0] key;
    bit clash;
    do begin
      key = $urandom & 32'h000f_ffff;
      clash = 1'b0;
      for (int row = 0; row < ROW_COUNT; row++) begin
        if (bank_of(row, key) == avoid_bank[row]) begin
          clash = 1'b1;
        end
      end
    end while (clash);
    return key;
  endfunction

  function automatic logic [31:0] random_key(int lane);
    case (key_mode[lane])
      KEY_UNIFORM: return $urandom & 32'h000f_ffff;
      KEY_ZIPF: return zipf_key();
      KEY_MIXED: begin
        if ($urandom_range(99, 0) < hot_percent && hot_keys.size() > 0) begin
          return hot_keys[$urandom_range(hot_keys.size() - 1, 0)];
        end
        return $urandom;
      end
      KEY_MIXED_SMALL: begin
        if ($urandom_range(99, 0) < hot_percent && hot_keys.size() > 0) begin
          return hot_keys[$urandom_range(hot_keys.size() - 1, 0)];
        end
        return $urandom & 32'h000f_ffff;
      end
      default: return avoiding_key();
    endcase
  endfunction

  function automatic logic [63:0] new_row_id(int lane);
    row_sequence++;
    return {8'(lane), 24'($urandom), 32'(row_sequence)};
  endfunction

  // Build the Zipf-1.0 table over the whole key universe
  task automatic build_zipf_table();
    real total;
    real running;
    total = 0.0;
    for (int key = 0; key < ZIPF_KEYS; key++) begin
      total += 1.0 / real'(key + 1);
    end
    zipf_bound = new[ZIPF_KEYS];
    running = 0.0;
    for (int key = 0; key < ZIPF_KEYS; key++) begin
      running += 1.0 / real'(key + 1);
      zipf_bound[key] = longint'(running / total * 4294967296.0);
    end
    zipf_bound[ZIPF_KEYS - 1] = 64'd4294967296;
    $display("[%0t] Zipf-1.0 table over %0d keys, P(key 0) = %0.4f", $time, ZIPF_KEYS, 1.0 / total);
  endtask

  // ---------------------------------------------------------------------------
  // Lanes: drive, follow and check every tuple

  initial begin
    forever begin
      @(posedge core_strobe);

      // Trace ahead of the checks, so that a failing cycle is still printed
      if (trace_ports) begin
        trace_cycle();
      end
      for (int lane = 0; lane < lane_total; lane++) begin
        monitor_lane(lane);
      end
      core_reset_edges = core_in_reset ? core_reset_edges + 1 : 0;
      @(posedge core_clk);
      #(DRIVE_DELAY_NS);
      for (int lane = 0; lane < lane_total; lane++) begin
        drive_lane(lane);
      end
    end
  end

  task automatic monitor_lane(int lane);
    tuple_t tuple;
    if (!tracking) begin
      return;
    end

    // No input transfer while the core is in reset
    if (core_in_reset && in_ready[lane]) begin
      fail($sformatf("lane %0d: in_ready high while the synchronized core reset is asserted", lane));
    end

    // Input transfer
    if (in_valid[lane] && in_ready[lane] && pending_valid[lane]) begin
      tuple = pending[lane];
      tuple.input_cycle = core_cycle;
      tuple.group_width = group_width_model;
      tuple.lossy = 1'b0;
      expected[lane].push_back(tuple);
      pending_valid[lane] = 1'b0;
      accepted_count[lane]++;
      count_in_sketch(tuple.key);
      if (probe_estimate.exists(tuple.key)) begin
        probe_estimate[tuple.key] = sketch_estimate(tuple.key);
      end
      if (record_outputs) begin
        if (key_accepted.exists(tuple.key)) begin
          key_accepted[tuple.key]++;
        end else begin
          key_accepted[tuple.key] = 1;
        end
      end
    end

    // Outputs idle from the first edge in core reset; undelivered tuples are gone
    if (core_reset_edges >= 1) begin
      if (out_valid[lane]) begin
        fail($sformatf("lane %0d: out_valid high after the first edge of core reset", lane));
      end
      while (expected[lane].size() > 0 && expected[lane][0].lossy) begin
        void'(expected[lane].pop_front());
        lost_in_reset++;
      end
    end

    // Output transfer
    if (out_valid[lane] && out_ready[lane]) begin
      if (outputs_checked) begin
        check_output(lane);
      end
    end
  endtask

  task automatic drive_lane(int lane);
    if (random_inputs) begin
      in_valid[lane] <= 1'($urandom);
      in_key[lane] <= $urandom;
      in_row_id[lane] <= {$urandom, $urandom};
      out_ready[lane] <= 1'($urandom);
      return;
    end
    out_ready[lane] <= $urandom_range(99, 0) < ready_percent[lane];

    // Valid and data usually hold until taken; the source may also withdraw a tuple
    if (pending_valid[lane] && in_valid[lane]) begin
      if (pending_directed[lane] || $urandom_range(99, 0) >= withdraw_percent) begin
        return;
      end
      pending_valid[lane] = 1'b0;
    end

    // Next tuple
    if (!pending_valid[lane] && tracking) begin
      if (directed[lane].size() > 0) begin
        pending[lane] = directed[lane].pop_front();
        pending_valid[lane] = 1'b1;
        pending_directed[lane] = 1'b1;
      end else if (traffic_on && key_mode[lane] != KEY_NONE) begin
        pending[lane].key = random_key(lane);
        pending[lane].row_id = new_row_id(lane);
        pending[lane].not_before_cycle = 0;
        pending_valid[lane] = 1'b1;
        pending_directed[lane] = 1'b0;
      end
    end

    if (pending_valid[lane] && core_cycle + 1 >= pending[lane].not_before_cycle
        && $urandom_range(99, 0) < valid_percent[lane]) begin
      in_valid[lane] <= 1'b1;
      in_key[lane] <= pending[lane].key;
      in_row_id[lane] <= pending[lane].row_id;
    end else begin
      in_valid[lane] <= 1'b0;
      in_key[lane] <= $urandom;
      in_row_id[lane] <= {$urandom, $urandom};
    end
  endtask

  task automatic check_output(int lane);
    tuple_t tuple;
    int match;

    delivered_count[lane]++;
    if (measuring) begin
      window_transfers++;
    end

    // Tuples taken before a core reset may be lost, never repeated
    match = -1;
    for (int position = 0; position < expected[lane].size() && expected[lane][position].lossy; position++) begin
      if (expected[lane][position].row_id == out_row_id[lane] && expected[lane][position].key == out_key[lane]) begin
        match = position;
        break;
      end
    end
    if (match < 0) begin
      while (expected[lane].size() > 0 && expected[lane][0].lossy) begin
        void'(expected[lane].pop_front());
        lost_in_reset++;
      end
    end else begin
      repeat (match) begin
        void'(expected[lane].pop_front());
        lost_in_reset++;
      end
    end

    if (expected[lane].size() == 0) begin
      fail($sformatf("lane %0d: unexpected output key %08h row %016h", lane, out_key[lane], out_row_id[lane]));
      return;
    end
    tuple = expected[lane].pop_front();
    if (tuple.key != out_key[lane] || tuple.row_id != out_row_id[lane]) begin
      fail($sformatf("lane %0d: output key %08h row %016h, expected key %08h row %016h (lost, repeated or reordered)",
                     lane, out_key[lane], out_row_id[lane], tuple.key, tuple.row_id));
      return;
    end

    // Reset exit bound
    if (reset_exit_watch && !tuple.lossy) begin
      reset_exit_watch = 1'b0;
      if (core_cycle - core_release_cycle > RESET_EXIT_LIMIT) begin
        fail($sformatf("first output %0d cycles after core reset release, limit %0d",
                       core_cycle - core_release_cycle, RESET_EXIT_LIMIT));
      end
    end

    check_tags(lane, tuple);
  endtask

  task automatic check_tags(int lane, tuple_t tuple);
    int range;
    int bucket;
    int index;
    int offset;
    int required;
    bit key_changed;
    bit range_known;
    output_record_t record;

    range = range_bucket(tuple.key);
    range_known = &splitter_written && !splitter_under_test;
    bucket = int'(out_bucket[lane]);
    index = int'(out_hot_index[lane]);
    offset = (bucket - range) & (BUCKET_COUNT - 1);
    if (out_hot[lane]) begin
      hot_delivered++;
    end

    if (record_outputs) begin
      record.key = tuple.key;
      record.hot = out_hot[lane];
      record.index = index;
      record.bucket = bucket;
      record.range = range;
      record.input_cycle = tuple.input_cycle;
      record.output_cycle = core_cycle;
      records[tuple.row_id] = record;
    end

    // Range bucket of a key that is not hot
    if (!out_hot[lane]) begin
      if (range_known && bucket != range) begin
        fail($sformatf("lane %0d: key %08h bucket %0d, expected range bucket %0d", lane, tuple.key, bucket, range));
      end
    end else begin
      if (index >= ENTRIES) begin
        fail($sformatf("lane %0d: key %08h hot_index %0d not below %0d", lane, tuple.key, index, ENTRIES));
        return;
      end
      if (range_known && offset >= tuple.group_width) begin
        fail($sformatf("lane %0d: hot key %08h bucket %0d is range %0d plus %0d, group width %0d",
                       lane, tuple.key, bucket, range, offset, tuple.group_width));
      end

      // Round-robin order for each lane and entry
      if (range_known && !tuple.lossy) begin
        key_changed = !round_robin_key_valid[lane][index] || round_robin_key[lane][index] != tuple.key;
        if (round_robin_known[lane][index]) begin
          required = round_robin_next[lane][index];
          if (!restart_allowed && key_changed && round_robin_key_valid[lane][index]) begin
            required = 0;
          end
          if (offset != required) begin
            if (offset == 0 && restart_allowed) begin
              round_robin_restarts++;
            end else begin
              fail($sformatf("lane %0d: hot key %08h index %0d took offset %0d, expected %0d (width %0d)",
                             lane, tuple.key, index, offset, required, tuple.group_width));
            end
          end
        end
        round_robin_next[lane][index] = offset + 1 >= tuple.group_width ? 0 : offset + 1;
        round_robin_known[lane][index] = 1'b1;
        round_robin_key[lane][index] = tuple.key;
        round_robin_key_valid[lane][index] = 1'b1;
      end
    end

    // Tags against the table read back while it holds still
    if (strict_table && tuple.input_cycle >= strict_from_cycle) begin
      if (strict_index_of.exists(tuple.key)) begin
        if (!out_hot[lane] || index != strict_index_of[tuple.key]) begin
          fail($sformatf("lane %0d: key %08h in table entry %0d, tagged hot %0d index %0d",
                         lane, tuple.key, strict_index_of[tuple.key], out_hot[lane], index));
        end
      end else if (out_hot[lane]) begin
        fail($sformatf("lane %0d: key %08h not in the table, tagged hot index %0d", lane, tuple.key, index));
      end
    end

    // A key larger than every other stays hot at one index
    if (watch_key_valid && tuple.key == watch_key) begin
      if (out_hot[lane]) begin
        if (watch_index < 0) begin
          watch_index = index;
        end else if (index != watch_index) begin
          fail($sformatf("lane %0d: key %08h moved from entry %0d to %0d", lane, tuple.key, watch_index, index));
        end
      end else if (watch_index >= 0) begin
        fail($sformatf("lane %0d: key %08h no longer hot after entry %0d", lane, tuple.key, watch_index));
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sequencing steps

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_fabric(int cycles);
    repeat (cycles) @(posedge fabric_clk);
  endtask

  function automatic logic [63:0] send(int lane, logic [31:0] key, longint not_before);
    tuple_t tuple;
    tuple.key = key;
    tuple.row_id = new_row_id(lane);
    tuple.not_before_cycle = not_before;
    tuple.input_cycle = 0;
    tuple.group_width = 0;
    tuple.lossy = 1'b0;
    directed[lane].push_back(tuple);
    return tuple.row_id;
  endfunction

  function automatic void set_traffic(int mode, int valid, int ready);
    for (int lane = 0; lane < lane_total; lane++) begin
      key_mode[lane] = mode;
      valid_percent[lane] = valid;
      ready_percent[lane] = ready;
    end
  endfunction

  // Stop traffic and wait until every tuple is out and its offer is done
  task automatic do_drain(string what);
    longint start;
    traffic_on = 1'b0;
    start = core_cycle;
    for (int lane = 0; lane < lane_total; lane++) begin
      ready_percent[lane] = 100;
      valid_percent[lane] = 100;
    end
    while (tuples_in_flight()) begin
      @(posedge core_clk);
      if (core_cycle - start > 4000) begin
        fail($sformatf("%s: tuples still in flight after 4000 cycles (%0d/%0d/%0d/%0d waiting)", what,
                       expected[0].size(), expected[1].size(), expected[2].size(), expected[3].size()));
        stop_run();
      end
    end
    wait_core(TABLE_SETTLE_CYCLES);
  endtask

  // Lossy entries left after the last output are the ones reset dropped
  function automatic void forget_lossy();
    for (int lane = 0; lane < lane_total; lane++) begin
      while (expected[lane].size() > 0 && expected[lane][0].lossy) begin
        void'(expected[lane].pop_front());
        lost_in_reset++;
      end
    end
  endfunction

  task automatic wait_for_output(logic [63:0] row_id, string what);
    longint start;
    start = core_cycle;
    while (!records.exists(row_id)) begin
      @(posedge core_clk);
      if (core_cycle - start > 2000) begin
        fail($sformatf("%s: tuple %016h never came out", what, row_id));
        return;
      end
    end
  endtask

  // Keys whose counters are their own in every row
  bit counter_taken [ROW_COUNT][1 << HASH_WIDTH];

  function automatic void forget_counters();
    for (int row = 0; row < ROW_COUNT; row++) begin
      for (int counter = 0; counter < (1 << HASH_WIDTH); counter++) begin
        counter_taken[row][counter] = 1'b0;
      end
    end
  endfunction

  function automatic bit counters_free(logic [31:0] key);
    for (int row = 0; row < ROW_COUNT; row++) begin
      if (counter_taken[row][hash_row(row, key)]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic void take_counters(logic [31:0] key);
    for (int row = 0; row < ROW_COUNT; row++) begin
      counter_taken[row][hash_row(row, key)] = 1'b1;
    end
  endfunction

  function automatic logic [31:0] unique_key(bit narrow);
    logic [31:0] key;
    do begin
      key = narrow ? ($urandom & 32'h000f_ffff) : $urandom;
    end while (!counters_free(key));
    take_counters(key);
    return key;
  endfunction

  // Unique key whose row 0 counter lies in the given bank
  function automatic logic [31:0] unique_key_in_bank(int bank);
    logic [31:0] key;
    do begin
      key = $urandom;
    end while (bank_of(0, key) != bank || !counters_free(key));
    take_counters(key);
    return key;
  endfunction

  // Unique key on other banks than a given key in every row, so that the two never share a queue
  function automatic logic [31:0] unique_key_apart(logic [31:0] other);
    logic [31:0] key;
    bit clash;
    do begin
      key = $urandom;
      clash = !counters_free(key);
      for (int row = 0; row < ROW_COUNT; row++) begin
        if (bank_of(row, key) == bank_of(row, other)) begin
          clash = 1'b1;
        end
      end
    end while (clash);
    take_counters(key);
    return key;
  endfunction

  // ---------------------------------------------------------------------------
  // Register access

  // Accesses the register map allows
  function automatic bit legal_request(ahb_request_t request);
    if (request.size != SIZE_WORD || request.address[1:0] != 2'b00) begin
      return 1'b0;
    end
    if (request.address < 12'h07c || request.address == GROUP_WIDTH_ADDRESS) begin
      return 1'b1;
    end
    if (request.address == CLEAR_ADDRESS) begin
      return request.write;
    end
    if (request.address == STATUS_ADDRESS || request.address == PARAMETERS_ADDRESS) begin
      return !request.write;
    end
    if (request.address >= HOT_KEY_ADDRESS && request.address < HOT_KEY_ADDRESS + 12'(8 * ENTRIES)) begin
      return !request.write;
    end
    return 1'b0;
  endfunction

  // Response rules of every completed transfer
  function automatic void check_response(ahb_request_t request, ahb_response_t response);
    realtime flag_fall;
    realtime release_time;
    int limit;
    if (!request.select || !request.trans[1] || response.reset_abort) begin
      return;
    end
    limit = MAXIMUM_WAIT_STATES + (fabric_reset_recent ? FABRIC_RESET_EXTRA_WAIT_STATES : 0);
    release_time = core_rst_n ? core_reset_release_time : response.end_time + 1.0;
    flag_fall = release_time + (CORE_RESET_FLAG_CYCLES + 1) * FABRIC_PERIOD_NS;
    if (!legal_request(request)) begin
      if (!response.error) begin
        fail($sformatf("%s of 0x%03h size %0d gave OKAY, the register map refuses it",
                       request.write ? "write" : "read", request.address, request.size));
      end
    end else if (response.error) begin
      // ERROR only for an access that meets a core reset or its synchronized flag
      if (!(core_reset_assert_time <= response.end_time && response.start_time <= flag_fall)) begin
        fail($sformatf("legal %s of 0x%03h ended with ERROR away from any core reset",
                       request.write ? "write" : "read", request.address));
      end
    end else begin
      if (response.wait_states < MINIMUM_WAIT_STATES || response.wait_states > limit) begin
        fail($sformatf("legal access to 0x%03h took %0d wait states, expected %0d to %0d", request.address,
                       response.wait_states, MINIMUM_WAIT_STATES, limit));
      end
      // Started while the core-reset flag was surely up
      // An access already pending when the flag rises may end OKAY, because
      // the core executed it; the read-back checks hold its effect.
      if (response.start_time <= release_time
          && response.start_time >= core_reset_assert_time + 3 * FABRIC_PERIOD_NS) begin
        fail($sformatf("access to 0x%03h started during a core reset ended with OKAY", request.address));
      end
    end
    if (response.error && response.error_cycles != 2) begin
      fail($sformatf("ERROR response to 0x%03h lasted %0d cycles, expected 2", request.address,
                     response.error_cycles));
    end
    fabric_reset_recent = 1'b0;
  endfunction

  // One process runs every bus access, so that the master's code is built once
  ahb_request_t server_requests [$];
  ahb_response_t server_responses [$];
  bit server_start_now = 1'b0;
  bit server_pending = 1'b0;

  initial begin
    forever begin
      wait (server_pending);
      u_ahb.run(server_requests, server_responses, server_start_now);
      for (int index = 0; index < server_requests.size(); index++) begin
        check_response(server_requests[index], server_responses[index]);
        apply_write(server_requests[index], server_responses[index]);
      end
      server_pending = 1'b0;
    end
  end

  task automatic ahb_execute(ahb_request_t requests[$], output ahb_response_t responses[$], input bit start_now);
    while (server_pending) begin
      wait (!server_pending);
    end
    server_requests = requests;
    server_start_now = start_now;
    server_pending = 1'b1;
    wait (!server_pending);
    responses = server_responses;
  endtask

  task automatic ahb_access(ahb_request_t request, output ahb_response_t response, input bit start_now);
    ahb_request_t requests[$];
    ahb_response_t responses[$];
    requests.push_back(request);
    ahb_execute(requests, responses, start_now);
    response = responses[0];
  endtask

  task automatic ahb_batch(ahb_request_t requests[$], output ahb_response_t responses[$]);
    ahb_execute(requests, responses, 1'b0);
  endtask

  task automatic register_write(logic [11:0] address, logic [31:0] data);
    ahb_response_t response;
    ahb_access(word_request(1'b1, address, data), response, 1'b0);
    if (response.error || response.reset_abort) begin
      fail($sformatf("write of %08h to 0x%03h ended with ERROR", data, address));
    end
  endtask

  task automatic register_read(logic [11:0] address, output logic [31:0] data);
    ahb_response_t response;
    ahb_access(word_request(1'b0, address, '0), response, 1'b0);
    data = response.read_data;
    if (response.error || response.reset_abort) begin
      fail($sformatf("read of 0x%03h ended with ERROR", address));
    end
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] data;
    register_read(address, data);
    if ((data & mask) !== (value & mask)) begin
      fail($sformatf("%s: 0x%03h read %08h, expected %08h under mask %08h", what, address, data, value, mask));
    end
  endtask

  task automatic set_group_width(logic [31:0] value);
    register_write(GROUP_WIDTH_ADDRESS, value);
  endtask

  // Write the splitters back to back
  task automatic write_splitters(logic [31:0] values [SPLITTER_COUNT]);
    ahb_request_t requests[$];
    ahb_response_t responses[$];
    for (int index = 0; index < splitter_total; index++) begin
      requests.push_back(word_request(1'b1, SPLITTER_ADDRESS + 12'(4 * index), values[index]));
    end
    ahb_batch(requests, responses);
    foreach (responses[index]) begin
      if (responses[index].error) begin
        fail($sformatf("splitter %0d write ended with ERROR", index));
      end
    end
  endtask

  task automatic check_splitters(string what);
    ahb_request_t requests[$];
    ahb_response_t responses[$];
    for (int index = 0; index < splitter_total; index++) begin
      requests.push_back(word_request(1'b0, SPLITTER_ADDRESS + 12'(4 * index), '0));
    end
    ahb_batch(requests, responses);
    foreach (responses[index]) begin
      if (responses[index].error || responses[index].read_data !== splitter_model[index]) begin
        fail($sformatf("%s: splitter %0d read %08h error %0d, expected %08h", what, index,
                       responses[index].read_data, responses[index].error, splitter_model[index]));
      end
    end
  endtask

  // Sorted splitters spread over [0, span)
  task automatic program_sorted_splitters(longint span);
    logic [31:0] values [SPLITTER_COUNT];
    longint step;
    step = span / 32;
    for (int index = 0; index < splitter_total; index++) begin
      values[index] = 32'(step * (index + 1) + longint'($urandom_range(32'(step / 4), 0)) - step / 8);
    end
    write_splitters(values);
  endtask

  // Poll STATUS until the clear is done; ERROR is retried while the core is in reset
  task automatic wait_clear_done(string what);
    ahb_response_t response;
    longint start;
    start = core_cycle;
    forever begin
      ahb_access(word_request(1'b0, STATUS_ADDRESS, '0), response, 1'b0);
      if (!response.error && !response.reset_abort && response.read_data[0] == 1'b0) begin
        break;
      end
      if (!response.error && !response.reset_abort) begin
        clear_quiet_to = core_cycle;
      end
      if (core_cycle - start > 6000) begin
        fail($sformatf("%s: clear still busy after 6000 cycles", what));
        return;
      end
    end
  endtask

  task automatic start_clear(string what, bit expect_busy);
    ahb_response_t response;
    register_write(CLEAR_ADDRESS, 32'h0000_0001 | ($urandom & 32'hffff_fffe));
    clear_quiet_from = core_cycle;
    clear_quiet_to = core_cycle;
    if (expect_busy) begin
      ahb_access(word_request(1'b0, STATUS_ADDRESS, '0), response, 1'b0);
      if (response.error || response.read_data[0] != 1'b1) begin
        fail($sformatf("%s: STATUS read %08h error %0d right after CLEAR, expected busy", what,
                       response.read_data, response.error));
      end else begin
        clear_quiet_to = core_cycle;
      end
    end
  endtask

  // Read the whole table back to back and hold it to its earlier reading
  // With traffic stopped the key and estimate words match, so each entry is
  // also held to the counts the sketch must have.
  task automatic do_read_table(string what, bit stable);
    ahb_request_t requests[$];
    ahb_response_t responses[$];
    table_entry_t entry;
    bit compare;
    logic [31:0] status_word;
    for (int index = 0; index < entry_total; index++) begin
      requests.push_back(word_request(1'b0, HOT_KEY_ADDRESS + 12'(8 * index), '0));
      requests.push_back(word_request(1'b0, HOT_ENTRY_ADDRESS + 12'(8 * index), '0));
    end
    ahb_batch(requests, responses);
    compare = snapshot_valid && snapshot_clear_count == clear_count;
    for (int index = 0; index < entry_total; index++) begin
      if (responses[2 * index].error || responses[2 * index + 1].error) begin
        fail($sformatf("%s: table entry %0d read ended with ERROR", what, index));
      end
      status_word = responses[2 * index + 1].read_data;
      entry.key = responses[2 * index].read_data;
      entry.valid = status_word[31];
      entry.estimate = int'(status_word[15:0]);
      if (status_word[30:16] != 0) begin
        fail($sformatf("%s: HOT_ENTRY[%0d] reads %08h, bits 30 to 16 must read 0", what, index, status_word));
      end

      // Estimates never fall and entries never empty between clears
      if (compare && snapshot[index].valid) begin
        if (!entry.valid) begin
          fail($sformatf("%s: table entry %0d became empty without a clear", what, index));
        end else if (entry.estimate < snapshot[index].estimate) begin
          fail($sformatf("%s: table entry %0d estimate fell from %0d to %0d", what, index,
                         snapshot[index].estimate, entry.estimate));
        end
      end
      if (entry.valid && entry.estimate == 0) begin
        fail($sformatf("%s: table entry %0d valid with estimate 0", what, index));
      end

      // No estimate above the least of the key's counters
      if (stable && entry.valid && entry.estimate > sketch_estimate(entry.key)) begin
        fail($sformatf("%s: table entry %0d key %08h estimate %0d, above the least of its counters %0d%s", what,
                       index, entry.key, entry.estimate, sketch_estimate(entry.key),
                       sketch_exact ? "" : " (counting since an earlier clear)"));
      end
      snapshot[index] = entry;
    end
    snapshot_valid = 1'b1;
    snapshot_clear_count = clear_count;
    if (stable) begin
      check_table_distinct(what);
    end
  endtask

  // Distinct keys when nothing moves
  function automatic void check_table_distinct(string what);
    for (int first = 0; first < entry_total; first++) begin
      for (int second = first + 1; second < entry_total; second++) begin
        if (snapshot[first].valid && snapshot[second].valid && snapshot[first].key == snapshot[second].key) begin
          fail($sformatf("%s: key %08h in table entries %0d and %0d", what, snapshot[first].key, first, second));
        end
      end
    end
  endfunction

  function automatic void print_table(string what);
    for (int index = 0; index < entry_total; index++) begin
      $display("[%0t] %s: entry %0d valid %0d key %08h estimate %0d", $time, what, index, snapshot[index].valid,
               snapshot[index].key, snapshot[index].estimate);
    end
  endfunction

  function automatic int table_count_valid();
    int count;
    count = 0;
    for (int index = 0; index < entry_total; index++) begin
      count += snapshot[index].valid;
    end
    return count;
  endfunction

  function automatic int table_find(logic [31:0] key);
    for (int index = 0; index < entry_total; index++) begin
      if (snapshot[index].valid && snapshot[index].key == key) begin
        return index;
      end
    end
    return -1;
  endfunction

  // Every entry holds exactly the expected key and estimate
  task automatic expect_table(logic [31:0] keys [ENTRIES], int estimates [ENTRIES], string what);
    read_table(what, 1'b1);
    for (int index = 0; index < entry_total; index++) begin
      if (!snapshot[index].valid || snapshot[index].key != keys[index] || snapshot[index].estimate != estimates[index]) begin
        fail($sformatf("%s: entry %0d valid %0d key %08h estimate %0d, expected key %08h estimate %0d", what, index,
                       snapshot[index].valid, snapshot[index].key, snapshot[index].estimate, keys[index],
                       estimates[index]));
      end
    end
  endtask

  // Key held with exactly the least of its counters
  function automatic void expect_exact(logic [31:0] key, string what);
    int index;
    index = table_find(key);
    if (index < 0) begin
      fail($sformatf("%s: key %08h not in the table", what, key));
    end else if (snapshot[index].estimate != sketch_estimate(key)) begin
      fail($sformatf("%s: key %08h estimate %0d, least of its counters %0d", what, key, snapshot[index].estimate,
                     sketch_estimate(key)));
    end
  endfunction

  // Tag checks against the last reading for tuples sent from now on
  function automatic void begin_strict();
    strict_index_of.delete();
    for (int index = 0; index < entry_total; index++) begin
      if (snapshot[index].valid) begin
        strict_index_of[snapshot[index].key] = index;
      end
    end
    strict_from_cycle = core_cycle + 1;
    strict_table = 1'b1;
  endfunction

  // Send every table key and a few others once, all with exact tag checks
  task automatic do_probe_table(string what);
    longint start;
    int lane;
    table_entry_t probed [ENTRIES];
    do_drain(what);
    do_read_table(what, 1'b1);
    check_table_distinct(what);
    begin_strict();

    // Space the table keys so that each one's counts include exactly the tuples before it
    start = core_cycle + 2;
    lane = 0;
    probe_estimate.delete();
    for (int index = 0; index < entry_total; index++) begin
      if (snapshot[index].valid) begin
        void'(send(lane, snapshot[index].key, start));
        probe_estimate[snapshot[index].key] = -1;
        lane = (lane + 1) % LANE_COUNT;
        start += PROBE_SPACING;
      end
    end
    for (int count = 0; count < 8; count++) begin
      void'(send(count % LANE_COUNT, $urandom | 32'h8000_0000, start + PROBE_SPACING));
    end
    do_drain(what);
    strict_table = 1'b0;

    // A single further tuple refreshes its entry to exactly the least of its counters
    probed = snapshot;
    do_read_table(what, 1'b1);
    for (int index = 0; index < entry_total; index++) begin
      if (sketch_exact && probed[index].valid && snapshot[index].valid && snapshot[index].key == probed[index].key
          && snapshot[index].estimate != probe_estimate[snapshot[index].key]) begin
        fail($sformatf("%s: entry %0d key %08h estimate %0d after one more tuple, least of its counters %0d", what,
                       index, snapshot[index].key, snapshot[index].estimate, probe_estimate[snapshot[index].key]));
      end
    end
    probe_estimate.delete();
    $display("[%0t] %s: table holds %0d keys, each tagged as read back", $time, what, table_count_valid());
  endtask

  // ---------------------------------------------------------------------------
  // Resets

  // One process runs the long tasks, so that their code is built once
  localparam int SERVICE_DRAIN = 0;
  localparam int SERVICE_READ_TABLE = 1;
  localparam int SERVICE_PROBE_TABLE = 2;

  int service_command = 0;
  string service_what = "";
  bit service_stable = 1'b0;
  bit service_pending = 1'b0;

  initial begin
    forever begin
      wait (service_pending);
      case (service_command)
        SERVICE_DRAIN: do_drain(service_what);
        SERVICE_READ_TABLE: do_read_table(service_what, service_stable);
        default: do_probe_table(service_what);
      endcase
      service_pending = 1'b0;
    end
  end

  task automatic call_service(int command, string what, bit stable);
    while (service_pending) begin
      wait (!service_pending);
    end
    service_command = command;
    service_what = what;
    service_stable = stable;
    service_pending = 1'b1;
    wait (!service_pending);
  endtask

  task automatic drain(string what);
    call_service(SERVICE_DRAIN, what, 1'b0);
  endtask

  task automatic read_table(string what, bit stable);
    call_service(SERVICE_READ_TABLE, what, stable);
  endtask

  task automatic probe_table(string what);
    call_service(SERVICE_PROBE_TABLE, what, 1'b0);
  endtask

  function automatic real core_reset_ns();
    real length;
    length = 16.0 * core_period_ns;
    if (6.0 * FABRIC_PERIOD_NS > length) begin
      length = 6.0 * FABRIC_PERIOD_NS;
    end
    return length + 0.001;
  endfunction

  function automatic int fabric_reset_cycles();
    real length;
    length = 4.0 * FABRIC_PERIOD_NS;
    if (8.0 * core_period_ns > length) begin
      length = 8.0 * core_period_ns;
    end
    return int'($ceil(length / FABRIC_PERIOD_NS));
  endfunction

  // What a core reset does to the reference
  function automatic void note_core_reset();
    for (int lane = 0; lane < lane_total; lane++) begin
      foreach (expected[lane][position]) begin
        expected[lane][position].lossy = 1'b1;
      end
    end
    group_width_model = 1;
    reset_round_robin(1'b1);
    forget_round_robin_keys();
    clear_count++;
    snapshot_valid = 1'b0;
    strict_table = 1'b0;
    watch_index = -1;
    zero_sketch();
  endfunction

  task automatic assert_core_reset();
    avoid_core_edge();
    core_rst_n = 1'b0;
    core_reset_assert_time = $realtime;
    if (!tracking) begin
      random_inputs = 1'b0;
      in_valid = '0;
      tracking = 1'b1;
      stream_checks_enabled = 1'b1;
    end
    note_core_reset();
  endtask

  task automatic release_core_reset();
    avoid_core_edge();
    core_rst_n = 1'b1;
    core_reset_release_time = $realtime;
    core_release_cycle = core_cycle;
    reset_exit_watch = reset_exit_armed;
    reset_exit_armed = 1'b0;
    outputs_checked = 1'b1;
  endtask

  // Core reset of minimum length, asserted at any point in a cycle
  task automatic core_reset_pulse();
    assert_core_reset();
    #(core_reset_ns());
    release_core_reset();
  endtask

  // Fabric reset of minimum length, both edges just after fabric_clk rises
  task automatic fabric_reset_pulse();
    @(posedge fabric_clk);
    #(DRIVE_DELAY_NS);
    fabric_rst_n = 1'b0;
    repeat (fabric_reset_cycles()) @(posedge fabric_clk);
    #(DRIVE_DELAY_NS);
    fabric_rst_n = 1'b1;
    ahb_checks_enabled = 1'b1;
    fabric_reset_recent = 1'b1;
  endtask

  // Both resets over the longer minimum
  task automatic both_reset_pulse();
    int cycles;
    cycles = fabric_reset_cycles();
    if ($ceil(core_reset_ns() / FABRIC_PERIOD_NS) > cycles) begin
      cycles = int'($ceil(core_reset_ns() / FABRIC_PERIOD_NS));
    end
    @(posedge fabric_clk);
    #(DRIVE_DELAY_NS);
    fabric_rst_n = 1'b0;
    assert_core_reset();
    repeat (cycles) @(posedge fabric_clk);
    #(DRIVE_DELAY_NS);
    fabric_rst_n = 1'b1;
    release_core_reset();
    ahb_checks_enabled = 1'b1;
    fabric_reset_recent = 1'b1;
  endtask

  // Random inputs, then the start-up resets, then wait for the clear after reset
  task automatic bring_up(int order);
    random_inputs = 1'b1;
    fork
      u_ahb.drive_random(12);
      wait_core(24);
    join
    wait_core($urandom_range(5, 0));
    #($urandom_range(999, 0) * core_period_ns / 1000.0);
    case (order)
      START_CORE_THEN_FABRIC: begin
        core_reset_pulse();
        wait_fabric(6);
        fabric_reset_pulse();
      end
      START_FABRIC_THEN_CORE: begin
        fabric_reset_pulse();
        wait_fabric(3);
        core_reset_pulse();
      end
      default: both_reset_pulse();
    endcase
    $display("[%0t] %s: reset done, waiting for the clear after reset", $time, test_name);
    wait_clear_done("clear after reset");
    expect_register(GROUP_WIDTH_ADDRESS, 32'hffff_ffff, 32'd1, "group width after reset");
    forget_lossy();
  endtask

  // Random traffic with tag checks, then drain
  task automatic run_traffic(int cycles, string what);
    traffic_on = 1'b1;
    wait_core(cycles);
    drain(what);
  endtask

  // ---------------------------------------------------------------------------
  // Sustained workloads

  task automatic test_workload(bit zipf);
    string name;
    longint window_cycles;
    longint start_cycle;
    real rate;
    name = zipf ? "zipf" : "uniform";
    watchdog_cycles = 40000;
    if (zipf) begin
      build_zipf_table();
    end
    bring_up(START_BOTH);
    program_sorted_splitters(longint'(ZIPF_KEYS));
    set_group_width(8);
    restart_allowed = 1'b1;
    set_traffic(zipf ? KEY_ZIPF : KEY_UNIFORM, 100, 100);
    traffic_on = 1'b1;
    $display("[%0t] %s: four lanes offered every cycle, warm-up 2000 cycles", $time, name);
    wait_core(2000);

    // Measured window with table readings alongside
    window_cycles = 20000;
    window_transfers = 0;
    start_cycle = core_cycle;
    measuring = 1'b1;
    fork
      wait_core(int'(window_cycles));
      begin
        repeat (3) begin
          wait_core(2500);
          read_table({name, " table reading"}, 1'b0);
        end
      end
    join
    measuring = 1'b0;
    rate = real'(window_transfers) / real'(core_cycle - start_cycle);
    $display("[%0t] %s: %0d output transfers in %0d cycles", $time, name, window_transfers, core_cycle - start_cycle);
    $display("FIGURE tuples_per_cycle_%s %0.3f", name, rate);
    if (rate < 3.6) begin
      $display("note: %s throughput %0.3f is below the specification's 3.6", name, rate);
    end
    probe_table({name, " end"});
  endtask

  // ---------------------------------------------------------------------------
  // Latency without contention

  task automatic test_latency();
    logic [63:0] row_id;
    int latency;
    int worst;
    logic [31:0] key;
    watchdog_cycles = 12000;
    record_outputs = 1'b1;
    bring_up(START_BOTH);
    program_sorted_splitters(64'h1_0000_0000);
    set_group_width(4);
    set_traffic(KEY_NONE, 100, 100);
    worst = 0;
    key = $urandom;
    for (int round = 0; round < 4; round++) begin
      for (int lane = 0; lane < lane_total; lane++) begin
        row_id = send(lane, round == 3 ? key : $urandom, core_cycle + 2);
        wait_for_output(row_id, "latency");
        latency = int'(records[row_id].output_cycle - records[row_id].input_cycle);
        $display("[%0t] latency: lane %0d tuple %0d: %0d cycles, hot %0d", $time, lane, round, latency,
                 records[row_id].hot);
        if (latency != EXPECTED_LATENCY) begin
          fail($sformatf("lane %0d: latency %0d cycles, the specification gives %0d", lane, latency, EXPECTED_LATENCY));
        end
        if (latency > worst) begin
          worst = latency;
        end
        wait_core(30);
      end
    end
    $display("FIGURE latency_cycles %0d", worst);
  endtask

  // ---------------------------------------------------------------------------
  // Random backpressure and gaps

  task automatic test_backpressure();
    watchdog_cycles = 30000;
    bring_up(START_BOTH);
    program_sorted_splitters(64'h1_0000_0000);
    restart_allowed = 1'b1;
    for (int count = 0; count < 24; count++) begin
      hot_keys.push_back($urandom);
    end
    hot_percent = 50;
    withdraw_percent = 10;
    for (int phase = 0; phase < 4; phase++) begin
      set_group_width($urandom_range(32, 1));
      for (int lane = 0; lane < lane_total; lane++) begin
        key_mode[lane] = KEY_MIXED;
        valid_percent[lane] = $urandom_range(100, 20);
        ready_percent[lane] = phase == 3 ? 5 : $urandom_range(100, 10);
      end
      $display("[%0t] backpressure phase %0d: width %0d, valid %0d/%0d/%0d/%0d %%, ready %0d/%0d/%0d/%0d %%",
               $time, phase, group_width_model, valid_percent[0], valid_percent[1], valid_percent[2],
               valid_percent[3], ready_percent[0], ready_percent[1], ready_percent[2], ready_percent[3]);
      traffic_on = 1'b1;
      fork
        wait_core(2000);
        begin
          wait_core(800);
          read_table("backpressure table reading", 1'b0);
        end
      join
      drain("backpressure");
    end
    probe_table("backpressure end");
  endtask

  // ---------------------------------------------------------------------------
  // Register interface

  task automatic expect_error(ahb_request_t request, string what);
    ahb_response_t response;
    ahb_access(request, response, 1'b0);
    if (!response.error) begin
      fail($sformatf("%s: %s of 0x%03h size %0d trans %0d gave OKAY, expected ERROR", what,
                     request.write ? "write" : "read", request.address, request.size, request.trans));
    end
    if (response.error_cycles != 2) begin
      fail($sformatf("%s: ERROR response lasted %0d cycles, expected 2", what, response.error_cycles));
    end
  endtask

  task automatic test_ahb();
    ahb_request_t request;
    ahb_request_t requests[$];
    ahb_response_t response;
    ahb_response_t responses[$];
    logic [31:0] values [SPLITTER_COUNT];
    logic [31:0] data;
    logic [31:0] key;
    logic [63:0] row_id;
    int index;
    watchdog_cycles = 40000;
    record_outputs = 1'b1;
    bring_up(START_BOTH);

    // Read-only registers
    expect_register(PARAMETERS_ADDRESS, 32'hffff_ffff, 32'(ENTRIES) | (32'(QUEUE_DEPTH) << 8), "PARAMETERS");
    expect_register(STATUS_ADDRESS, 32'hffff_ffff, 32'h0, "STATUS idle");
    read_table("table after reset", 1'b1);
    if (table_count_valid() != 0) begin
      fail("table not empty after the clear after reset");
    end

    // Non-monotonic splitters, written back to back and read back
    $display("[%0t] ahb: splitters", $time);
    for (int round = 0; round < 2; round++) begin
      for (int position = 0; position < splitter_total; position++) begin
        values[position] = $urandom;
      end
      values[0] = 32'h0000_0000;
      values[1] = 32'hffff_ffff;
      write_splitters(values);
      check_splitters("splitters back to back");
    end

    // Buckets with that set, keys on and next to the splitters
    for (int position = 0; position < 12; position++) begin
      index = $urandom_range(SPLITTER_COUNT - 1, 0);
      void'(send(position % LANE_COUNT, splitter_model[index], 0));
      void'(send((position + 1) % LANE_COUNT, splitter_model[index] - 1, 0));
      void'(send((position + 2) % LANE_COUNT, splitter_model[index] + 1, 0));
    end
    void'(send(0, 32'h0, 0));
    void'(send(1, 32'hffff_ffff, 0));
    drain("splitter buckets");

    // Group width: every value of the field, saturated
    $display("[%0t] ahb: group widths", $time);
    for (int value = 0; value < 64; value++) begin
      set_group_width({$urandom & 32'hffff_ffc0} | 32'(value));
      expect_register(GROUP_WIDTH_ADDRESS, 32'hffff_ffff, 32'(saturated_width(6'(value))), "group width");
    end

    // Hot key and round robin over a saturated width
    key = $urandom;
    for (int count = 0; count < 3; count++) begin
      void'(send(count, key, 0));
    end
    drain("hot key");
    read_table("table with one key", 1'b1);
    if (table_find(key) < 0 || snapshot[table_find(key)].estimate != 3) begin
      fail($sformatf("key %08h sent 3 times alone: table entry %0d estimate %0d, expected estimate 3",
                     key, table_find(key), table_find(key) < 0 ? 0 : snapshot[table_find(key)].estimate));
    end
    foreach (values[position]) begin
      values[position] = 32'(position) << 27;
    end
    write_splitters(values);
    foreach (key_accepted[k]) key_accepted.delete(k);
    for (int width = 0; width < 64; width += 21) begin
      set_group_width(width);
      begin_strict();
      for (int count = 0; count < 34; count++) begin
        void'(send(0, key, 0));
      end
      drain("round robin");
      strict_table = 1'b0;
    end

    // CLEAR with bit 0 low does nothing
    register_write(CLEAR_ADDRESS, 32'hffff_fffe);
    expect_register(STATUS_ADDRESS, 32'hffff_ffff, 32'h0, "STATUS after CLEAR with bit 0 low");
    read_table("table after CLEAR with bit 0 low", 1'b1);
    if (table_find(key) < 0) begin
      fail("CLEAR with bit 0 low emptied the table");
    end

    // CLEAR with bit 0 high
    start_clear("clear", 1'b1);
    wait_clear_done("clear");
    read_table("table after clear", 1'b1);
    if (table_count_valid() != 0) begin
      fail("table not empty after clear");
    end
    row_id = send(2, key, 0);
    drain("after clear");
    if (records[row_id].hot) begin
      fail("key hot right after the clear");
    end

    // Every table register, read back
    for (int count = 0; count < ENTRIES + 8; count++) begin
      void'(send(0, $urandom, 0));
    end
    drain("fill table");
    read_table("table read-back", 1'b1);
    check_table_distinct("table read-back");
    if (table_count_valid() != ENTRIES) begin
      fail($sformatf("table holds %0d keys after %0d distinct keys, expected %0d", table_count_valid(),
                     ENTRIES + 8, ENTRIES));
    end

    // ERROR responses, none of which may change a register
    $display("[%0t] ahb: error responses", $time);
    data = splitter_model[5];
    for (int size = 0; size < 8; size++) begin
      if (size == 2) begin
        continue;
      end
      request = word_request(1'b1, SPLITTER_ADDRESS + 12'(4 * 5), ~data);
      request.size = 3'(size);
      expect_error(request, "write of wrong size");
      request.write = 1'b0;
      expect_error(request, "read of wrong size");
    end
    for (int offset = 1; offset < 4; offset++) begin
      expect_error(word_request(1'b1, SPLITTER_ADDRESS + 12'(4 * 5 + offset), ~data), "unaligned write");
      expect_error(word_request(1'b0, GROUP_WIDTH_ADDRESS + 12'(offset), '0), "unaligned read");
    end
    expect_error(word_request(1'b0, 12'h07c, '0), "unmapped read");
    expect_error(word_request(1'b1, 12'h07c, '0), "unmapped write");
    for (int address = 12'h090; address < 12'h100; address += 4) begin
      expect_error(word_request(1'(address >> 2), 12'(address), '0), "unmapped");
    end
    expect_error(word_request(1'b0, HOT_KEY_ADDRESS + 12'(8 * ENTRIES), '0), "table index above the entries");
    expect_error(word_request(1'b0, HOT_ENTRY_ADDRESS + 12'(8 * ENTRIES), '0), "table index above the entries");
    expect_error(word_request(1'b0, 12'hffc, '0), "unmapped read");
    for (int count = 0; count < 8; count++) begin
      expect_error(word_request(1'($urandom), HOT_KEY_ADDRESS + 12'(8 * ENTRIES) +
                                 12'($urandom_range(12'hefc - 8 * ENTRIES, 0) & 12'hffc), '0), "unmapped");
    end
    expect_error(word_request(1'b1, STATUS_ADDRESS, 32'h1), "write to STATUS");
    expect_error(word_request(1'b1, PARAMETERS_ADDRESS, 32'h0), "write to PARAMETERS");
    index = $urandom_range(ENTRIES - 1, 0);
    expect_error(word_request(1'b1, HOT_KEY_ADDRESS + 12'(8 * index), 32'h0), "write to HOT_KEY");
    expect_error(word_request(1'b1, HOT_ENTRY_ADDRESS + 12'(8 * index), 32'h0), "write to HOT_ENTRY");
    expect_error(word_request(1'b0, CLEAR_ADDRESS, 32'h0), "read of CLEAR");
    check_splitters("after refused writes");
    expect_register(STATUS_ADDRESS, 32'hffff_ffff, 32'h0, "STATUS after refused writes");

    // IDLE and BUSY: zero-wait OKAY and no effect
    requests = {};
    request = word_request(1'b1, SPLITTER_ADDRESS + 12'(4 * 7), ~splitter_model[7]);
    request.trans = TRANS_IDLE;
    requests.push_back(request);
    request.trans = TRANS_BUSY;
    requests.push_back(request);
    request.select = 1'b0;
    request.trans = TRANS_NONSEQ;
    request.other_wait_states = 3;
    requests.push_back(request);
    request = word_request(1'b0, SPLITTER_ADDRESS + 12'(4 * 7), '0);
    requests.push_back(request);
    ahb_batch(requests, responses);
    for (int position = 0; position < 2; position++) begin
      if (responses[position].error || responses[position].wait_states != 0) begin
        fail($sformatf("IDLE or BUSY transfer: error %0d after %0d wait states, expected zero-wait OKAY",
                       responses[position].error, responses[position].wait_states));
      end
    end
    if (responses[3].error || responses[3].read_data !== splitter_model[7]) begin
      fail($sformatf("IDLE, BUSY or unselected write took effect: splitter 7 reads %08h, expected %08h",
                     responses[3].read_data, splitter_model[7]));
    end

    // Back to back: write then read of one register, errors between legal transfers
    $display("[%0t] ahb: back-to-back transfers", $time);
    requests = {};
    requests.push_back(word_request(1'b1, SPLITTER_ADDRESS + 12'(4 * 3), 32'h1234_5678));
    requests.push_back(word_request(1'b0, SPLITTER_ADDRESS + 12'(4 * 3), '0));
    requests.push_back(word_request(1'b1, SPLITTER_ADDRESS + 12'(4 * 4), 32'h9abc_def0));
    request = word_request(1'b1, SPLITTER_ADDRESS + 12'(4 * 4), 32'h0bad_0bad);
    request.size = 3'd1;
    requests.push_back(request);
    request = word_request(1'b0, SPLITTER_ADDRESS + 12'(4 * 4), '0);
    request.trans = TRANS_SEQ;
    requests.push_back(request);
    requests.push_back(word_request(1'b1, STATUS_ADDRESS, 32'h1));
    requests.push_back(word_request(1'b1, GROUP_WIDTH_ADDRESS, 32'd5));
    requests.push_back(word_request(1'b0, GROUP_WIDTH_ADDRESS, '0));
    ahb_batch(requests, responses);
    if (responses[1].error || responses[1].read_data !== 32'h1234_5678) begin
      fail($sformatf("read right after a write of one register returned %08h error %0d", responses[1].read_data,
                     responses[1].error));
    end
    if (!responses[3].error || !responses[5].error) begin
      fail("an illegal transfer between legal ones gave OKAY");
    end
    if (responses[4].error || responses[4].read_data !== 32'h9abc_def0) begin
      fail($sformatf("SEQ read after a refused write returned %08h error %0d", responses[4].read_data,
                     responses[4].error));
    end
    if (responses[7].error || responses[7].read_data[5:0] != 6'd5) begin
      fail($sformatf("group width read after a write returned %08h", responses[7].read_data));
    end
    for (int position = 0; position < 8; position++) begin
      if (position != 3 && position != 5 && responses[position].error) begin
        fail($sformatf("back-to-back transfer %0d ended with ERROR", position));
      end
    end
    check_splitters("after back-to-back transfers");

    // Reads of every register
    expect_register(GROUP_WIDTH_ADDRESS, 32'hffff_ffff, 32'd5, "group width");
    expect_register(STATUS_ADDRESS, 32'hffff_ffff, 32'h0, "STATUS");
    read_table("final read-back", 1'b1);
    probe_table("ahb end");
  endtask

  // ---------------------------------------------------------------------------
  // Clear during traffic

  // Tuples that pass the CAM stage during a clear are not hot
  function automatic void check_quiet(string what);
    int checked;
    checked = 0;
    foreach (records[row_id]) begin
      if (records[row_id].input_cycle >= clear_quiet_from && records[row_id].input_cycle + 4 <= clear_quiet_to) begin
        checked++;
        if (records[row_id].hot) begin
          fail($sformatf("%s: key %08h taken during the clear tagged hot", what, records[row_id].key));
        end
      end
    end
    $display("[%0t] %s: %0d tuples taken during the clear, none hot", $time, what, checked);
  endfunction

  task automatic test_clear();
    logic [31:0] heavy;
    logic [31:0] stale [$];
    int heavy_index;
    int heavy_estimate;
    longint heavy_after;
    longint clear_cycle;
    logic [63:0] row_id;
    watchdog_cycles = 30000;
    record_outputs = 1'b1;
    bring_up(START_BOTH);
    program_sorted_splitters(64'h1_0000_0000);
    set_group_width(8);
    restart_allowed = 1'b1;

    // One key far above the rest
    heavy = $urandom;
    hot_keys = {heavy, heavy, heavy, $urandom, $urandom};
    hot_percent = 30;
    set_traffic(KEY_MIXED, 100, 90);
    run_traffic(1500, "before clear");
    read_table("before clear", 1'b1);
    heavy_index = table_find(heavy);
    if (heavy_index < 0) begin
      fail($sformatf("key %08h sent %0d times is not in the table", heavy, key_accepted[heavy]));
      heavy_estimate = 0;
    end else begin
      heavy_estimate = snapshot[heavy_index].estimate;
      $display("[%0t] clear: key %08h in entry %0d with estimate %0d", $time, heavy, heavy_index, heavy_estimate);
    end

    // Clear in the middle of traffic that no longer carries that key
    hot_keys = {$urandom, $urandom, $urandom};
    set_traffic(KEY_MIXED, 100, 80);
    traffic_on = 1'b1;
    wait_core(300);
    heavy_after = key_accepted[heavy];
    clear_cycle = core_cycle;
    start_clear("clear during traffic", 1'b1);
    wait_clear_done("clear during traffic");
    check_quiet("clear during traffic");
    $display("[%0t] clear: done %0d cycles after the write began", $time, core_cycle - clear_cycle);
    wait_core(600);
    drain("after clear");
    read_table("after clear during traffic", 1'b1);
    check_table_distinct("after clear during traffic");
    heavy_index = table_find(heavy);
    if (heavy_index >= 0 && snapshot[heavy_index].estimate > key_accepted[heavy] - heavy_after + 64) begin
      fail($sformatf("key %08h still has estimate %0d after the clear, only %0d sent since",
                     heavy, snapshot[heavy_index].estimate, key_accepted[heavy] - heavy_after));
    end

    // Keys held before the clear, except at entry 0
    stale = {};
    for (int index = 1; index < entry_total; index++) begin
      if (snapshot[index].valid && snapshot[index].key != heavy) begin
        stale.push_back(snapshot[index].key);
      end
    end

    // Two clears with no traffic: empty and every counter zero when STATUS says done
    start_clear("idle clear", 1'b1);
    register_write(CLEAR_ADDRESS, 32'h0000_0001);
    wait_clear_done("idle clear");
    read_table("after idle clear", 1'b1);
    if (table_count_valid() != 0) begin
      fail($sformatf("table holds %0d keys right after an idle clear", table_count_valid()));
    end
    row_id = send(0, heavy, 0);
    drain("heavy key after clear");
    if (records[row_id].hot) begin
      fail("key hot right after the clear");
    end
    read_table("one key after idle clear", 1'b1);
    heavy_index = table_find(heavy);
    if (heavy_index < 0 || snapshot[heavy_index].estimate != 1 || table_count_valid() != 1) begin
      fail($sformatf("one tuple after the clear: entry %0d, %0d keys in the table, expected one key of estimate 1",
                     heavy_index, table_count_valid()));
    end

    // Rule: a clear empties every lane's copy, and a later write makes only its own entry valid
    begin_strict();
    for (int lane = 0; lane < lane_total; lane++) begin
      void'(send(lane, heavy, 0));
    end
    foreach (stale[position]) begin
      void'(send(0, stale[position], 0));
    end
    drain("keys held before the clear");
    strict_table = 1'b0;
    $display("[%0t] clear: %0d keys held before the clear are not hot", $time, stale.size());

    // Clear with tuples stopped inside the pipeline
    for (int lane = 0; lane < lane_total; lane++) begin
      for (int count = 0; count < 12; count++) begin
        void'(send(lane, $urandom, 0));
      end
    end
    wait_core(4);
    start_clear("clear with tuples inside", 1'b0);
    wait_clear_done("clear with tuples inside");
    drain("clear with tuples inside");
    read_table("after clear with tuples inside", 1'b1);
    check_table_distinct("after clear with tuples inside");

    // Traffic again after the clears
    hot_keys = {heavy, $urandom};
    set_traffic(KEY_MIXED, 90, 90);
    run_traffic(1000, "after clears");
    probe_table("clear end");
  endtask

  // ---------------------------------------------------------------------------
  // Hot-set table races

  task automatic test_hotset();
    logic [31:0] fillers [$];
    logic [31:0] first_key;
    logic [31:0] second_key;
    logic [31:0] keys [$];
    logic [63:0] first_row;
    logic [63:0] second_row;
    longint start;
    int victim;
    int index;
    watchdog_cycles = 30000;
    record_outputs = 1'b1;
    bring_up(START_BOTH);
    program_sorted_splitters(64'h1_0000_0000);
    set_group_width(4);
    forget_counters();

    // Fill the table: 31 keys ten times, one key twice
    $display("[%0t] hotset: filling the table", $time);
    for (int count = 0; count < ENTRIES - 1; count++) begin
      fillers.push_back(unique_key(1'b0));
    end
    first_key = unique_key(1'b0);
    second_key = unique_key(1'b0);
    foreach (fillers[position]) begin
      repeat (10) void'(send(0, fillers[position], 0));
    end
    repeat (2) void'(send(0, first_key, 0));
    drain("fill");
    read_table("filled table", 1'b1);
    check_table_distinct("filled table");
    foreach (fillers[position]) begin
      index = table_find(fillers[position]);
      if (index < 0 || snapshot[index].estimate != 10) begin
        fail($sformatf("key %08h sent 10 times: entry %0d estimate %0d, expected 10", fillers[position], index,
                       index < 0 ? 0 : snapshot[index].estimate));
      end
    end
    victim = table_find(first_key);
    if (victim < 0 || snapshot[victim].estimate != 2) begin
      fail($sformatf("key %08h sent twice: entry %0d, expected estimate 2", first_key, victim));
      return;
    end

    // Second key reaches the least estimate, not above it
    repeat (2) void'(send(1, second_key, 0));
    drain("second key twice");
    read_table("second key twice", 1'b1);
    if (table_find(second_key) >= 0) begin
      fail("a key whose estimate equals the least entry's replaced it");
    end

    // Replace the least entry while a hit on it is in flight
    $display("[%0t] hotset: replacement during a refresh of entry %0d", $time, victim);
    start = core_cycle + 3;
    second_row = send(1, second_key, start);
    first_row = send(0, first_key, start + 1);
    drain("replacement during refresh");
    if (records[second_row].input_cycle + 1 != records[first_row].input_cycle) begin
      fail("the two tuples did not enter on consecutive cycles");
    end
    if (!records[first_row].hot || records[first_row].index != victim) begin
      fail($sformatf("key %08h in flight: hot %0d index %0d, expected hot at %0d", first_key,
                     records[first_row].hot, records[first_row].index, victim));
    end
    if (records[second_row].hot) begin
      fail("replacing key tagged hot before it was in the table");
    end
    read_table("after replacement", 1'b1);
    if (!snapshot[victim].valid || snapshot[victim].key != second_key || snapshot[victim].estimate != 3) begin
      fail($sformatf("entry %0d holds %08h estimate %0d, expected %08h estimate 3", victim, snapshot[victim].key,
                     snapshot[victim].estimate, second_key));
    end
    if (table_find(first_key) >= 0) begin
      fail("the replaced key came back through its late refresh");
    end

    // Both keys again: tags from the table
    begin_strict();
    second_row = send(2, second_key, 0);
    drain("replacing key again");
    first_row = send(3, first_key, 0);
    drain("replaced key again");
    strict_table = 1'b0;
    read_table("after both keys again", 1'b1);
    if (snapshot[victim].key != second_key || snapshot[victim].estimate != 4 || table_find(first_key) >= 0) begin
      fail($sformatf("entry %0d holds %08h estimate %0d, expected %08h estimate 4", victim, snapshot[victim].key,
                     snapshot[victim].estimate, second_key));
    end

    // Empty table, four new keys a cycle
    $display("[%0t] hotset: replacements on consecutive cycles", $time);
    start_clear("hotset clear", 1'b1);
    wait_clear_done("hotset clear");
    read_table("after clear", 1'b1);
    if (table_count_valid() != 0) begin
      fail("table not empty after clear");
    end
    forget_counters();
    start = core_cycle + 4;
    for (int cycle = 0; cycle < 40; cycle++) begin
      for (int lane = 0; lane < lane_total; lane++) begin
        keys.push_back(unique_key(1'b0));
        void'(send(lane, keys[$], start + cycle));
      end
    end
    drain("consecutive replacements");
    read_table("after consecutive replacements", 1'b1);
    check_table_distinct("after consecutive replacements");
    if (table_count_valid() != ENTRIES) begin
      fail($sformatf("only %0d of %0d entries valid after 160 new keys on consecutive cycles", table_count_valid(),
                     ENTRIES));
    end
    for (int entry = 0; entry < entry_total; entry++) begin
      if (snapshot[entry].valid && snapshot[entry].estimate != 1) begin
        fail($sformatf("entry %0d estimate %0d, each key was sent once", entry, snapshot[entry].estimate));
      end
      if (snapshot[entry].valid && !(snapshot[entry].key inside {keys})) begin
        fail($sformatf("entry %0d holds %08h, never sent", entry, snapshot[entry].key));
      end
    end

    // One new key from two lanes in one cycle
    first_key = unique_key(1'b0);
    start = core_cycle + 3;
    void'(send(0, first_key, start));
    void'(send(1, first_key, start));
    drain("one key twice in one cycle");
    read_table("one key twice in one cycle", 1'b1);
    check_table_distinct("one key twice in one cycle");
    index = table_find(first_key);
    if (index < 0 || snapshot[index].estimate != 2) begin
      fail($sformatf("key %08h from two lanes in one cycle: entry %0d, expected estimate 2", first_key, index));
    end

    // One new key from two lanes on consecutive cycles
    second_key = unique_key(1'b0);
    void'(send(2, second_key, 0));
    drain("key once");
    start = core_cycle + 3;
    void'(send(0, second_key, start));
    void'(send(1, second_key, start + 1));
    drain("one key on consecutive cycles");
    read_table("one key on consecutive cycles", 1'b1);
    check_table_distinct("one key on consecutive cycles");
    index = table_find(second_key);
    if (index < 0 || snapshot[index].estimate != 3) begin
      fail($sformatf("key %08h from two lanes on consecutive cycles: entry %0d, expected estimate 3", second_key,
                     index));
    end
    probe_table("hotset end");

    // Two new keys from two lanes on the same cycles: one is dropped in the first
    // cycle, but the second tuples leave only one candidate, so both get in
    start_clear("two keys clear", 1'b1);
    wait_clear_done("two keys clear");
    first_key = unique_key(1'b0);
    second_key = unique_key(1'b0);
    start = core_cycle + 3;
    for (int count = 0; count < 3; count++) begin
      void'(send(0, first_key, start + count));
      void'(send(1, second_key, start + count));
    end
    drain("two new keys on the same cycles");
    read_table("two new keys on the same cycles", 1'b1);
    if (table_count_valid() != 2 || table_find(first_key) < 0 || table_find(second_key) < 0) begin
      fail($sformatf("keys %08h and %08h from two lanes on the same cycles: entries %0d and %0d, %0d keys in the table",
                     first_key, second_key, table_find(first_key), table_find(second_key), table_count_valid()));
      print_table("two new keys on the same cycles");
    end
    begin_strict();
    void'(send(2, first_key, 0));
    void'(send(3, second_key, 0));
    drain("two new keys again");
    strict_table = 1'b0;
    probe_table("two new keys end");
    least_replacement();

    // Random traffic over few keys
    restart_allowed = 1'b1;
    hot_keys = {};
    for (int count = 0; count < 40; count++) begin
      hot_keys.push_back($urandom);
    end
    hot_percent = 90;
    set_traffic(KEY_MIXED, 100, 100);
    fork
      run_traffic(2000, "hotset traffic");
      repeat (2) begin
        wait_core(700);
        read_table("hotset traffic reading", 1'b0);
      end
    join
    probe_table("hotset traffic end");
  endtask

  // Replacement of the least entry of a full table
  // Rule: a replacement takes the entry with the least estimate, and an entry
  // written within the minimum tree's latency is not taken again.
  task automatic least_replacement();
    logic [31:0] keys [ENTRIES];
    int estimates [ENTRIES];
    logic [31:0] first_key;
    logic [31:0] second_key;
    longint start;
    int least;
    int largest;
    int raise;
    start_clear("least replacement clear", 1'b1);
    wait_clear_done("least replacement clear");
    forget_counters();
    $display("[%0t] hotset: full table with falling estimates, the least replaced in turn", $time);

    // Fill in entry order, then raise each entry to its estimate
    start = core_cycle + 4;
    for (int index = 0; index < entry_total; index++) begin
      keys[index] = unique_key(1'b0);
      estimates[index] = 5 + 2 * (entry_total - 1 - index);
      void'(send(index % LANE_COUNT, keys[index], start + 4 * index));
    end
    drain("table fill in order");
    for (int index = 0; index < entry_total; index++) begin
      for (int count = 1; count < estimates[index]; count++) begin
        void'(send((index + count) % LANE_COUNT, keys[index], 0));
      end
    end
    drain("falling estimates");
    expect_table(keys, estimates, "falling estimates");
    largest = estimates[0];

    // Each round: one key a step above the least, a larger one a cycle later
    for (int round = 0; round < entry_total; round++) begin
      least = entry_total - 1 - round;
      first_key = unique_key(1'b0);
      second_key = unique_key_apart(first_key);

      // Up to the least estimate, no offer qualifies
      for (int count = 0; count < estimates[least]; count++) begin
        void'(send(1, first_key, 0));
        void'(send(2, second_key, 0));
      end
      start = core_cycle + estimates[least] + 16;
      void'(send(1, first_key, start));
      void'(send(2, second_key, start + 1));
      void'(send(3, second_key, start + 1));

      // Lift the new key above every entry, so that the next entry is the least
      raise = largest - estimates[least];
      for (int count = 0; count < raise; count++) begin
        void'(send(count % LANE_COUNT, first_key, start + 24));
      end
      drain("least replacement");
      keys[least] = first_key;
      largest++;
      estimates[least] = largest;
      expect_table(keys, estimates, $sformatf("replacement of least entry %0d", least));
      if (table_find(second_key) >= 0) begin
        fail($sformatf("key %08h offered one cycle after the replacement of entry %0d took entry %0d", second_key,
                       least, table_find(second_key)));
      end
    end

    // Rule: a tuple that uses an offset in the cycle in which its entry is
    // cleared keeps the old offset, and the next tuple of that entry uses 0
    // Lane 0 sends the least entry's key every cycle while a new key replaces it.
    // The stream starts two cycles after the new key, so that its refreshes never
    // tie the least entry with the next one before the replacement.
    restart_allowed = 1'b1;
    set_group_width(32);
    least = 0;
    for (int index = 1; index < entry_total; index++) begin
      if (estimates[index] < estimates[least]) begin
        least = index;
      end
    end
    first_key = keys[least];
    second_key = unique_key_apart(first_key);
    $display("[%0t] hotset: entry %0d replaced while lane 0 sends its key every cycle", $time, least);
    for (int count = 0; count < estimates[least]; count++) begin
      void'(send(1 + count % 3, second_key, 0));
    end
    start = core_cycle + estimates[least] + 16;
    for (int lane = 1; lane < lane_total; lane++) begin
      void'(send(lane, second_key, start));
    end
    for (int count = 0; count < 40; count++) begin
      void'(send(0, first_key, start + 2 + count));
    end
    for (int count = 0; count < 4; count++) begin
      void'(send(0, second_key, start + 60));
    end
    drain("replacement during a hot stream");
    read_table("replacement during a hot stream", 1'b1);
    if (table_find(second_key) != least) begin
      fail($sformatf("key %08h above the least entry %0d is in entry %0d", second_key, least, table_find(second_key)));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Refresh of a key just entered

  // Key A enters on one lane, then A again and a new key B follow on two other
  // lanes a few cycles later. A's second offer meets the table just after A was
  // entered, so it tests the refresh of a key that the table has only just
  // taken, next to a candidate that needs the replacement.
  typedef struct {
    logic [31:0] first_key;
    logic [31:0] second_key;
    int first_lane;
    int again_lane;
    int second_lane;
    int spacing;
    bit second_checked;
    logic [63:0] first_row;
    logic [63:0] again_row;
    logic [63:0] second_row;
  } refresh_case_t;

  localparam int REFRESH_CASE_CYCLES = 24;
  localparam int REFRESH_BATCH = 8;
  localparam int REFRESH_FULL_BATCH = 6;

  function automatic string entry_text(logic [31:0] key);
    int index;
    index = table_find(key);
    if (index < 0) begin
      return "not in the table";
    end
    return $sformatf("entry %0d estimate %0d", index, snapshot[index].estimate);
  endfunction

  // Every entry taken by its own key at estimate 2, one new key a cycle
  task automatic fill_table_twice(string what);
    logic [31:0] fillers [ENTRIES];
    longint start;
    int index;
    for (int round = 0; round < 2; round++) begin
      start = core_cycle + 4;
      for (int position = 0; position < entry_total; position++) begin
        if (round == 0) begin
          fillers[position] = unique_key(1'b0);
        end
        void'(send(position % LANE_COUNT, fillers[position], start + position));
      end
      drain(what);
    end
    read_table(what, 1'b1);
    for (int position = 0; position < entry_total; position++) begin
      index = table_find(fillers[position]);
      if (index < 0 || snapshot[index].estimate != 2) begin
        fail($sformatf("%s: key %08h sent twice, one new key a cycle: %s, expected estimate 2", what,
                       fillers[position], entry_text(fillers[position])));
      end
    end
  endtask

  // One batch of cases after a clear, the table empty or full of keys at estimate 2
  task automatic refresh_batch(refresh_case_t cases [$], bit full, output int failures);
    string what;
    string table_name;
    longint start;
    longint first_cycle;
    int first_index;
    int estimate;
    bit first_right;
    bit second_right;
    refresh_case_t one;
    table_name = full ? "full table" : "empty table";
    what = {"table_refresh ", table_name};
    failures = 0;
    start_clear({what, " clear"}, 1'b1);
    wait_clear_done({what, " clear"});

    // Full table: A and B counted up to the least estimate, so that no offer of theirs qualifies yet
    if (full) begin
      fill_table_twice({what, " fill"});
      foreach (cases[position]) begin
        repeat (2) void'(send(cases[position].first_lane, cases[position].first_key, 0));
        repeat (2) void'(send(cases[position].second_lane, cases[position].second_key, 0));
      end
      drain({what, " counts below the least entry"});
    end

    // A, then A and B together, each case well apart from the next
    start = core_cycle + 8;
    foreach (cases[position]) begin
      first_cycle = start + REFRESH_CASE_CYCLES * position;
      cases[position].first_row = send(cases[position].first_lane, cases[position].first_key, first_cycle);
      cases[position].again_row = send(cases[position].again_lane, cases[position].first_key,
                                       first_cycle + cases[position].spacing);
      cases[position].second_row = send(cases[position].second_lane, cases[position].second_key,
                                        first_cycle + cases[position].spacing);
    end
    drain(what);
    read_table(what, 1'b1);

    // A at its full estimate, B in an entry of its own
    foreach (cases[position]) begin
      one = cases[position];
      if (records[one.again_row].input_cycle - records[one.first_row].input_cycle != one.spacing
          || records[one.second_row].input_cycle != records[one.again_row].input_cycle) begin
        failures++;
        fail($sformatf("%s, spacing %0d: tuples entered on cycles %0d, %0d and %0d, planned %0d apart", what,
                       one.spacing, records[one.first_row].input_cycle, records[one.again_row].input_cycle,
                       records[one.second_row].input_cycle, one.spacing));
        continue;
      end
      first_index = table_find(one.first_key);
      estimate = sketch_estimate(one.first_key);
      first_right = first_index >= 0 && snapshot[first_index].estimate == estimate;
      second_right = !one.second_checked || (table_find(one.second_key) >= 0
                                              && snapshot[table_find(one.second_key)].estimate
                                                 == sketch_estimate(one.second_key));
      if (!first_right || !second_right) begin
        failures++;
        fail({$sformatf("%s, spacing %0d: A on lane %0d, then A on lane %0d and B on lane %0d: ", what, one.spacing,
                        one.first_lane, one.again_lane, one.second_lane),
              $sformatf("A %08h %s, B %08h %s; expected A at estimate %0d", one.first_key, entry_text(one.first_key),
                        one.second_key, entry_text(one.second_key), estimate),
              one.second_checked ? $sformatf(" and B at estimate %0d", sketch_estimate(one.second_key)) : ""});
      end
    end
  endtask

  task automatic table_refresh();
    refresh_case_t cases [$];
    refresh_case_t batch [$];
    refresh_case_t one;
    int failures;
    int total;
    int lost;
    watchdog_cycles = core_cycle + 30000;
    record_outputs = 1'b1;
    restart_allowed = 1'b0;
    program_sorted_splitters(64'h1_0000_0000);
    set_group_width(4);
    forget_counters();

    // Empty table: every spacing and every pair of lanes for the second A and B
    // The first A goes on the second A's lane for odd spacings and on B's lane for even ones.
    for (int spacing = 1; spacing <= 6; spacing++) begin
      for (int again = 0; again < lane_total; again++) begin
        for (int second = 0; second < lane_total; second++) begin
          if (second == again) begin
            continue;
          end
          one.first_key = unique_key(1'b0);
          one.second_key = unique_key(1'b0);
          one.spacing = spacing;
          one.again_lane = again;
          one.second_lane = second;
          one.first_lane = spacing % 2 == 1 ? again : second;
          one.second_checked = 1'b1;
          cases.push_back(one);
        end
      end
    end
    $display("[%0t] table_refresh: %0d cases on an empty table, %0d at a time", $time, cases.size(), REFRESH_BATCH);
    total = cases.size();
    lost = 0;
    while (cases.size() > 0) begin
      batch = {};
      while (cases.size() > 0 && batch.size() < REFRESH_BATCH) begin
        batch.push_back(cases.pop_front());
      end
      refresh_batch(batch, 1'b0, failures);
      lost += failures;
      $display("[%0t] table_refresh: spacings %0d to %0d done, %0d of %0d cases so far lost an offer", $time,
               batch[0].spacing, batch[batch.size() - 1].spacing, lost, total - cases.size());
    end
    $display("[%0t] table_refresh: empty table, %0d of %0d cases lost an offer", $time, lost, total);

    // Full table: A replaces the least entry, then A and B follow
    // B is checked from 3 cycles on. Closer to A's replacement the minimum tree
    // may still name A's entry, and B is then dropped by rule.
    for (int spacing = 1; spacing <= 6; spacing++) begin
      for (int pattern = 0; pattern < 2; pattern++) begin
        one.first_key = unique_key(1'b0);
        one.second_key = unique_key(1'b0);
        one.spacing = spacing;
        one.first_lane = pattern == 0 ? 0 : 2;
        one.again_lane = pattern == 0 ? 0 : 3;
        one.second_lane = pattern == 0 ? 1 : 2;
        one.second_checked = spacing >= 3;
        cases.push_back(one);
      end
    end
    $display("[%0t] table_refresh: %0d cases on a full table, %0d at a time", $time, cases.size(), REFRESH_FULL_BATCH);
    total = cases.size();
    lost = 0;
    while (cases.size() > 0) begin
      batch = {};
      while (cases.size() > 0 && batch.size() < REFRESH_FULL_BATCH) begin
        batch.push_back(cases.pop_front());
      end
      refresh_batch(batch, 1'b1, failures);
      lost += failures;
    end
    $display("[%0t] table_refresh: full table, %0d of %0d cases lost an offer", $time, lost, total);
  endtask

  task automatic test_table_refresh();
    bring_up(START_BOTH);
    table_refresh();
  endtask

  // ---------------------------------------------------------------------------
  // Least entry under constant refresh

  localparam int LEAST_OTHER_ESTIMATE = 120;
  localparam int LEAST_KEY_ESTIMATE = 8;
  localparam int SHARING_KEYS_PER_ROW = 4;
  localparam int LEAST_STREAM_CYCLES = 64;

  // Key on the given key's counter in one row and on counters of its own in the others
  function automatic logic [31:0] key_sharing_counter(int row, logic [31:0] key);
    logic [31:0] candidate;
    bit clash;
    do begin
      candidate = $urandom;
      clash = hash_row(row, candidate) != hash_row(row, key);
      for (int other = 0; other < row_total && !clash; other++) begin
        if (other != row && counter_taken[other][hash_row(other, candidate)]) begin
          clash = 1'b1;
        end
      end
    end while (clash);
    for (int other = 0; other < row_total; other++) begin
      if (other != row) begin
        counter_taken[other][hash_row(other, candidate)] = 1'b1;
      end
    end
    return candidate;
  endfunction

  // Full table whose least entry is refreshed every period cycles while a new
  // key above it is offered every cycle
  // The new key's counters are raised by keys that share one counter each with
  // it. Each of those is sent only as often as the least key, so its own
  // counters keep its estimate at the least and none of its offers qualifies.
  task automatic least_under_refresh(int period);
    logic [31:0] keys [ENTRIES];
    int estimates [ENTRIES];
    logic [31:0] least_key;
    logic [31:0] new_key;
    logic [31:0] sharing;
    string what;
    longint start;
    int least;
    int index;
    int first_offer;
    what = $sformatf("least_replace, least key every %0d cycles", period);
    start_clear({what, " clear"}, 1'b1);
    wait_clear_done({what, " clear"});
    forget_counters();

    // Fill in entry order, the least key last
    start = core_cycle + 4;
    for (int position = 0; position < entry_total; position++) begin
      keys[position] = unique_key(1'b0);
      estimates[position] = position < entry_total - 1 ? LEAST_OTHER_ESTIMATE : LEAST_KEY_ESTIMATE;
      void'(send(position % LANE_COUNT, keys[position], start + position));
    end
    drain({what, " fill"});
    for (int position = 0; position < entry_total; position++) begin
      for (int count = 1; count < estimates[position]; count++) begin
        void'(send((position + count) % LANE_COUNT, keys[position], 0));
      end
    end
    drain({what, " estimates"});
    expect_table(keys, estimates, {what, " table"});
    least = entry_total - 1;
    least_key = keys[least];

    // New key's counters above the least estimate, without offers of its own
    new_key = unique_key(1'b0);
    for (int row = 0; row < row_total; row++) begin
      for (int count = 0; count < SHARING_KEYS_PER_ROW; count++) begin
        sharing = key_sharing_counter(row, new_key);
        repeat (LEAST_KEY_ESTIMATE) void'(send(2 + count % 2, sharing, 0));
      end
    end
    drain({what, " shared counters"});
    expect_table(keys, estimates, {what, " shared counters"});
    first_offer = sketch_estimate(new_key) + 1;
    $display("[%0t] %s: entry %0d holds %08h at %0d, new key %08h offers %0d first", $time, what, least, least_key,
             LEAST_KEY_ESTIMATE, new_key, first_offer);

    // Least key on lane 0, new key on lane 1 every cycle
    start = core_cycle + 4;
    for (int cycle = 0; cycle < LEAST_STREAM_CYCLES; cycle++) begin
      void'(send(1, new_key, start + cycle));
      if (cycle % period == 0) begin
        void'(send(0, least_key, start + cycle));
      end
    end
    drain({what, " stream"});
    read_table({what, " stream"}, 1'b1);

    // New key in the least entry, every other entry as it was
    index = table_find(new_key);
    if (index != least) begin
      fail({$sformatf("%s: new key %08h offered %0d times from estimate %0d up, %s; entry %0d holds %08h at %0d. ",
                      what, new_key, LEAST_STREAM_CYCLES, first_offer, entry_text(new_key), least, snapshot[least].key,
                      snapshot[least].estimate),
            $sformatf("Expected the new key in entry %0d, whose key %08h stayed below it (%0d to %0d)", least, least_key,
                      LEAST_KEY_ESTIMATE + 1, sketch_estimate(least_key))});
    end else if (snapshot[index].estimate != sketch_estimate(new_key)) begin
      fail($sformatf("%s: new key %08h in entry %0d at estimate %0d, least of its counters %0d", what, new_key, index,
                     snapshot[index].estimate, sketch_estimate(new_key)));
    end
    if (table_find(least_key) >= 0) begin
      fail($sformatf("%s: key %08h, below the new key at every offer, is still in %s", what, least_key,
                     entry_text(least_key)));
    end
    for (int position = 0; position < least; position++) begin
      if (!snapshot[position].valid || snapshot[position].key != keys[position]
          || snapshot[position].estimate != estimates[position]) begin
        fail($sformatf("%s: entry %0d holds %08h at %0d, expected %08h at %0d", what, position, snapshot[position].key,
                       snapshot[position].estimate, keys[position], estimates[position]));
      end
    end
    $display("[%0t] %s: entry %0d holds %08h at %0d", $time, what, least, snapshot[least].key,
             snapshot[least].estimate);
  endtask

  task automatic least_replace();
    watchdog_cycles = core_cycle + 30000;
    record_outputs = 1'b1;
    program_sorted_splitters(64'h1_0000_0000);
    set_group_width(4);

    // Tuples of the least key tagged before the replacement reaches the lanes
    // still use its entry, whose offsets the replacement clears
    restart_allowed = 1'b1;
    least_under_refresh(1);
    least_under_refresh(2);
    least_under_refresh(4);
  endtask

  task automatic test_least_replace();
    bring_up(START_BOTH);
    least_replace();
  endtask

  // ---------------------------------------------------------------------------
  // One bank hit every cycle

  task automatic test_hot_bank();
    logic [31:0] key;
    longint start;
    longint sent;
    int index;
    watchdog_cycles = 150000;
    record_outputs = 1'b1;
    bring_up(START_BOTH);
    program_sorted_splitters(longint'(ZIPF_KEYS));
    set_group_width(4);
    key = $urandom & 32'h000f_ffff;
    for (int row = 0; row < ROW_COUNT; row++) begin
      avoid_bank[row] = bank_of(row, key);
    end
    $display("[%0t] hot_bank: key %08h on banks %0d/%0d/%0d from lane 0 every cycle", $time, key,
             avoid_bank[0], avoid_bank[1], avoid_bank[2]);
    restart_allowed = 1'b1;
    watch_key = key;
    watch_key_valid = 1'b1;
    watch_index = -1;

    // Lane 0 on one bank per row, lanes 1 to 3 on the others
    key_mode[0] = KEY_NONE;
    for (int lane = 1; lane < lane_total; lane++) begin
      key_mode[lane] = KEY_AVOID_BANKS;
    end
    for (int count = 0; count < 3000; count++) begin
      void'(send(0, key, 0));
    end
    start = core_cycle;
    traffic_on = 1'b1;
    while (directed[0].size() > 0 || pending_valid[0]) begin
      @(posedge core_clk);
    end
    $display("[%0t] hot_bank: 3000 tuples into lane 0 in %0d cycles", $time, core_cycle - start);

    // Lane 0 also on other banks
    for (int count = 0; count < 600; count++) begin
      repeat (3) void'(send(0, key, 0));
      void'(send(0, avoiding_key(), 0));
    end
    while (directed[0].size() > 0 || pending_valid[0]) begin
      @(posedge core_clk);
    end
    drain("hot bank");
    sent = key_accepted[key];
    read_table("hot bank", 1'b1);
    index = table_find(key);
    if (index < 0 || snapshot[index].estimate != sent) begin
      fail($sformatf("key %08h sent %0d times: entry %0d estimate %0d", key, sent, index,
                     index < 0 ? 0 : snapshot[index].estimate));
    end else begin
      $display("[%0t] hot_bank: entry %0d estimate %0d equals the %0d tuples sent", $time, index,
               snapshot[index].estimate, sent);
    end
    watch_key_valid = 1'b0;
    merged_increments();
    queue_room();
    return_rotation();
    merge_order();
    shared_entry_room();
    high_counts();
    probe_table("hot bank end");
  endtask

  // Rule: requests to one word from different lanes share an entry, and every
  // counter rises by exactly the number of its requests
  // Keys cover every bank and slot of every row, and each key is sent by two,
  // three and four lanes in one cycle.
  task automatic merged_increments();
    bit covered [ROW_COUNT][32];
    logic [31:0] keys [$];
    logic [31:0] batch [$];
    logic [31:0] key;
    logic [HASH_WIDTH-1:0] hash;
    int missing;
    bit useful;
    longint start;
    forget_counters();
    missing = ROW_COUNT * 32;
    for (int row = 0; row < ROW_COUNT; row++) begin
      for (int place = 0; place < 32; place++) begin
        covered[row][place] = 1'b0;
      end
    end
    while (missing > 0) begin
      key = $urandom;
      useful = 1'b0;
      for (int row = 0; row < ROW_COUNT; row++) begin
        hash = hash_row(row, key);
        if (!covered[row][{hash[10:9], hash[2:0]}]) begin
          useful = 1'b1;
        end
      end
      if (useful && counters_free(key)) begin
        take_counters(key);
        keys.push_back(key);
        for (int row = 0; row < ROW_COUNT; row++) begin
          hash = hash_row(row, key);
          if (!covered[row][{hash[10:9], hash[2:0]}]) begin
            covered[row][{hash[10:9], hash[2:0]}] = 1'b1;
            missing--;
          end
        end
      end
    end
    $display("[%0t] hot_bank: %0d keys cover every bank and slot, merged by two to four lanes", $time, keys.size());

    // Batches that fit the table, each after an idle clear
    while (keys.size() > 0) begin
      batch = {};
      while (keys.size() > 0 && batch.size() < ENTRIES) begin
        batch.push_back(keys.pop_front());
      end
      start_clear("merged increments clear", 1'b1);
      wait_clear_done("merged increments clear");
      start = core_cycle + 4;
      foreach (batch[position]) begin
        void'(send(position % LANE_COUNT, batch[position], start + 3 * position));
      end
      start += 3 * batch.size() + 8;
      foreach (batch[position]) begin
        void'(send(0, batch[position], start));
        void'(send(1, batch[position], start));
        void'(send(1, batch[position], start + 1));
        void'(send(2, batch[position], start + 1));
        void'(send(3, batch[position], start + 1));
        for (int lane = 0; lane < lane_total; lane++) begin
          void'(send(lane, batch[position], start + 2));
        end
        start += 4;
      end
      drain("merged increments");
      read_table("merged increments", 1'b1);
      foreach (batch[position]) begin
        expect_exact(batch[position], "merged increments");
      end
    end
  endtask

  // Keys of one scenario: each lands on a given bank of a row, on a word not
  // yet used there, and on banks of the other rows that no other key uses
  bit scenario_word_used [64];
  bit scenario_bank_used [ROW_COUNT][8];

  function automatic void start_scenario();
    for (int word = 0; word < word_total; word++) begin
      scenario_word_used[word] = 1'b0;
    end
    for (int row = 0; row < row_total; row++) begin
      for (int bank = 0; bank < bank_total; bank++) begin
        scenario_bank_used[row][bank] = 1'b0;
      end
    end
  endfunction

  function automatic logic [31:0] scenario_key(int row, int bank);
    logic [31:0] key;
    logic [HASH_WIDTH-1:0] hash;
    bit clash;
    do begin
      key = $urandom;
      hash = hash_row(row, key);
      clash = int'(hash[2:0]) != bank || scenario_word_used[hash[8:3]];
      for (int other = 0; other < row_total && !clash; other++) begin
        if (other != row && scenario_bank_used[other][bank_of(other, key)]) begin
          clash = 1'b1;
        end
      end
    end while (clash);
    scenario_word_used[hash[8:3]] = 1'b1;
    for (int other = 0; other < row_total; other++) begin
      if (other != row) begin
        scenario_bank_used[other][bank_of(other, key)] = 1'b1;
      end
    end
    return key;
  endfunction

  // Random set of lanes of the given size
  function automatic logic [3:0] random_lanes(int count);
    logic [3:0] lanes;
    lanes = '0;
    while ($countones(lanes) < count) begin
      lanes[$urandom_range(LANE_COUNT - 1, 0)] = 1'b1;
    end
    return lanes;
  endfunction

  // Wait until every directed tuple has entered
  task automatic wait_sent();
    while (directed[0].size() > 0 || directed[1].size() > 0 || directed[2].size() > 0 || directed[3].size() > 0) begin
      wait_core(100);
    end
  endtask

  // Tuples sent in groups, each on a planned cycle after its group's first
  typedef struct {
    logic [63:0] row_id;
    int group;
    int offset;
    bit held;
  } timed_tuple_t;

  timed_tuple_t timed_tuples [$];
  string timed_group_note [int];

  function automatic void send_timed(int lane, logic [31:0] key, longint first_cycle, int group, int offset, bit held);
    timed_tuple_t tuple;
    tuple.row_id = send(lane, key, first_cycle + offset);
    tuple.group = group;
    tuple.offset = offset;
    tuple.held = held;
    timed_tuples.push_back(tuple);
  endfunction

  // Each tuple entered on its planned cycle and took the uncontended latency,
  // unless it was to be held, and the held tuples of a group left together
  function automatic void check_timed(string what);
    longint first_input [int];
    int held_latency [int];
    output_record_t record;
    timed_tuple_t tuple;
    int latency;
    int failures;
    string message;
    failures = 0;
    foreach (timed_tuples[position]) begin
      tuple = timed_tuples[position];
      message = "";
      if (!records.exists(tuple.row_id)) begin
        message = $sformatf("%s: group %0d tuple %016h never came out", what, tuple.group, tuple.row_id);
      end else begin
        record = records[tuple.row_id];
        latency = int'(record.output_cycle - record.input_cycle);
        if (!first_input.exists(tuple.group)) begin
          first_input[tuple.group] = record.input_cycle - tuple.offset;
        end
        if (record.input_cycle != first_input[tuple.group] + tuple.offset) begin
          message = $sformatf("%s: group %0d key %08h entered %0d cycles after the group's first, planned %0d", what,
                              tuple.group, record.key, record.input_cycle - first_input[tuple.group], tuple.offset);
        end else if (!tuple.held && latency != EXPECTED_LATENCY) begin
          message = $sformatf("%s: group %0d key %08h took %0d cycles, its requests fit and nothing else stalls it (%0d)",
                              what, tuple.group, record.key, latency, EXPECTED_LATENCY);
        end else if (tuple.held && latency <= EXPECTED_LATENCY) begin
          message = $sformatf("%s: group %0d key %08h took %0d cycles, accepted while its queue lacked room", what,
                              tuple.group, record.key, latency);
        end else if (tuple.held && held_latency.exists(tuple.group) && held_latency[tuple.group] != latency) begin
          message = $sformatf("%s: group %0d key %08h took %0d cycles, another held lane of its queue took %0d", what,
                              tuple.group, record.key, latency, held_latency[tuple.group]);
        end
        if (tuple.held) begin
          held_latency[tuple.group] = latency;
        end
      end
      if (message != "" && timed_group_note.exists(tuple.group)) begin
        message = {message, " (", timed_group_note[tuple.group], ")"};
      end
      if (message != "") begin
        failures++;
        if (failures <= 10) begin
          fail(message);
        end else begin
          error_count++;
        end
      end
    end
    $display("[%0t] %s: %0d tuples in %0d groups, %0d off their planned cycles", $time, what, timed_tuples.size(),
             first_input.size(), failures);
    timed_tuples = {};
    timed_group_note.delete();
  endfunction

  // Rule: lanes whose requests all fit a queue are accepted together, and
  // lanes that would overfill it hold until it has room for all of them
  // On each queue, lanes A enter in one cycle and lanes B in the next, all on
  // that queue and on separate banks of the other rows. B fits when A and B
  // together are no more than the queue depth, and otherwise waits.
  task automatic queue_room();
    logic [3:0] first;
    logic [3:0] second;
    longint start;
    int group;
    int count;
    group = 0;
    start = core_cycle + 4;
    for (int row = 0; row < row_total; row++) begin
      for (int bank = 0; bank < bank_total; bank++) begin
        for (int lanes = 1; lanes < (1 << lane_total); lanes++) begin
          for (int held = 0; held < 2; held++) begin
            second = 4'(lanes);
            count = QUEUE_DEPTH + held - $countones(second);
            if (count < 1 || count > LANE_COUNT) begin
              continue;
            end
            first = random_lanes(count);
            start_scenario();
            for (int lane = 0; lane < lane_total; lane++) begin
              if (first[lane]) begin
                send_timed(lane, scenario_key(row, bank), start, group, 0, 1'b0);
              end
            end
            for (int lane = 0; lane < lane_total; lane++) begin
              if (second[lane]) begin
                send_timed(lane, scenario_key(row, bank), start, group, 1, held != 0);
              end
            end
            group++;
            start += 12;
          end
        end
      end
    end
    $display("[%0t] hot_bank: %0d groups of two cycles on one queue, %0d entries deep", $time, group, QUEUE_DEPTH);
    wait_sent();
    drain("queue room");
    check_timed("queue room");
  endtask

  // Rule: each row's returns to a lane are served round robin over the banks,
  // so a bank that returns every cycle never holds back another bank's return
  // One lane sends a key on one bank of a row every cycle, with a single key
  // on another bank of that row in the middle, once with the single bank above
  // the other and once below. The other lanes fill the single bank's queue
  // just ahead of it, so its return meets the stream's returns. It is still
  // served within a few cycles, its tag completes long before the lane issues
  // it again, and no tuple waits.
  task automatic return_rotation();
    logic [31:0] single;
    logic [31:0] stream;
    int single_bank;
    int stream_bank;
    longint start;
    int group;
    group = 0;
    start = core_cycle + 4;
    for (int row = 0; row < row_total; row++) begin
      for (int lane = 0; lane < lane_total; lane++) begin
        for (int above = 0; above < 2; above++) begin
          if (above != 0) begin
            stream_bank = $urandom_range(6, 0);
            single_bank = $urandom_range(7, stream_bank + 1);
          end else begin
            single_bank = $urandom_range(6, 0);
            stream_bank = $urandom_range(7, single_bank + 1);
          end
          start_scenario();
          single = scenario_key(row, single_bank);
          stream = scenario_key(row, stream_bank);
          for (int count = 0; count < 8; count++) begin
            send_timed(lane, stream, start, group, count, 1'b0);
          end
          for (int other = 0; other < lane_total; other++) begin
            if (other != lane) begin
              send_timed(other, scenario_key(row, single_bank), start, group, 7, 1'b0);
            end
          end
          send_timed(lane, single, start, group, 8, 1'b0);
          for (int count = 9; count < 9 + stream_length; count++) begin
            send_timed(lane, stream, start, group, count, 1'b0);
          end
          group++;
          start += 56;
        end
      end
    end
    $display("[%0t] hot_bank: %0d streams of one bank around a queued return of another", $time, group);
    wait_sent();
    drain("return rotation");
    check_timed("return rotation");
  endtask

  // Rule: a request merges only into the newest entry of its word, and only
  // when that entry holds no request of its lane, so each request is counted
  // once
  // Two entries of other words go ahead, so that the key's older entry is
  // still queued when one lane has started a newer one and another lane
  // follows. Then the first lane starts an entry and both lanes follow it.
  // A request taken into two entries returns its tag twice, which the lanes'
  // collectors report.
  task automatic merge_order();
    logic [31:0] key;
    int others [2];
    int count;
    longint start;
    int group;
    group = 0;
    start = core_cycle + 4;
    for (int row = 0; row < row_total; row++) begin
      for (int bank = 0; bank < bank_total; bank++) begin
        for (int first = 0; first < lane_total; first++) begin
          for (int second = first + 1; second < lane_total; second++) begin
            count = 0;
            for (int lane = 0; lane < lane_total; lane++) begin
              if (lane != first && lane != second) begin
                others[count] = lane;
                count++;
              end
            end
            start_scenario();
            key = scenario_key(row, bank);
            send_timed(others[0], scenario_key(row, bank), start, group, 0, 1'b0);
            send_timed(others[1], scenario_key(row, bank), start, group, 0, 1'b0);
            send_timed(first, key, start, group, 1, 1'b0);
            send_timed(first, key, start, group, 2, 1'b0);
            send_timed(second, key, start, group, 3, 1'b0);
            send_timed(first, key, start, group, 5, 1'b0);
            send_timed(first, key, start, group, 6, 1'b0);
            send_timed(second, key, start, group, 6, 1'b0);
            group++;
            start += 14;
          end
        end
      end
    end
    $display("[%0t] hot_bank: %0d same-word sequences behind two other entries", $time, group);
    wait_sent();
    drain("merge order");
    check_timed("merge order");
  endtask

  function automatic int lowest_lane(logic [3:0] lanes);
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      if (lanes[lane]) begin
        return lane;
      end
    end
    return -1;
  endfunction

  function automatic int highest_lane(logic [3:0] lanes);
    for (int lane = LANE_COUNT - 1; lane >= 0; lane--) begin
      if (lanes[lane]) begin
        return lane;
      end
    end
    return -1;
  endfunction

  // Rule: a request to a word that another lane's queued entry holds shares
  // that entry and takes no room
  // Two entries of other words go ahead of the key's entry, lane 3 starts an
  // entry of another word after it, and two other lanes then send the key,
  // which reaches the queue as the key's entry leaves it. All four lanes
  // follow, and they fit at once only when neither request of the key took an
  // entry. Each queue gets ten such groups, which place the key's entry at
  // each of the five queue positions with each lane sharing it, and one
  // control group in which the lane that started the entry sends the key
  // again. That request takes an entry of its own, so the four lanes wait.
  task automatic shared_entry_room();
    logic [3:0] pairs [5] = '{4'b0011, 4'b0101, 4'b1001, 4'b0110, 4'b1010};
    logic [31:0] key;
    logic [3:0] lanes;
    logic [3:0] sharers;
    longint start;
    int group;
    int creator;
    bit control;
    group = 0;
    start = core_cycle + 4;
    for (int row = 0; row < row_total; row++) begin
      for (int bank = 0; bank < bank_total; bank++) begin
        for (int round = 0; round < SHARED_ROUNDS; round++) begin
          control = round == SHARED_ROUNDS - 1;
          sharers = round < 5 ? pairs[round] : ~pairs[round % 5];
          do begin
            creator = $urandom_range(LANE_COUNT - 1, 0);
          end while (sharers[creator]);
          start_scenario();

          // Send two other words, the key, and another word on lane 3
          lanes = random_lanes(2);
          for (int lane = 0; lane < lane_total; lane++) begin
            if (lanes[lane]) begin
              send_timed(lane, scenario_key(row, bank), start, group, 0, 1'b0);
            end
          end
          key = scenario_key(row, bank);
          send_timed(creator, key, start, group, 1, 1'b0);
          send_timed(3, scenario_key(row, bank), start, group, 2, 1'b0);

          // Send the key again from two other lanes, or from its own lane in the control
          if (control) begin
            send_timed(creator, key, start, group, 3, 1'b0);
          end else begin
            for (int lane = 0; lane < lane_total; lane++) begin
              if (sharers[lane]) begin
                send_timed(lane, key, start, group, 3, 1'b0);
              end
            end
          end

          // Send four lanes that fit only beside a shared entry
          for (int lane = 0; lane < lane_total; lane++) begin
            send_timed(lane, scenario_key(row, bank), start, group, 5, control);
          end
          if (control) begin
            timed_group_note[group] = $sformatf("row %0d bank %0d: key %08h again from lane %0d %s", row, bank, key,
                                                creator, "takes a second entry, so the four lanes after it wait");
          end else begin
            timed_group_note[group] = $sformatf("row %0d bank %0d: key %08h from lanes %0d and %0d %s %0d, %s", row,
                                                bank, key, lowest_lane(sharers), highest_lane(sharers),
                                                "shares the entry of lane", creator, "so the four lanes after it fit");
          end
          group++;
          start += SHARED_GROUP_CYCLES;
        end
      end
    end
    $display("[%0t] hot_bank: %0d groups in which two lanes share a queued entry, and %0d controls", $time,
             group - row_total * bank_total, row_total * bank_total);
    wait_sent();
    drain("shared entry room");
    check_timed("shared entry room");
  endtask

  task automatic test_shared_entry_room();
    watchdog_cycles = 20000;
    record_outputs = 1'b1;
    bring_up(START_BOTH);
    program_sorted_splitters(longint'(ZIPF_KEYS));
    set_group_width(4);
    shared_entry_room();
  endtask

  // Rule: counters saturate at 65535, and every count returns to its lane
  // Lane 3 alone sends one key per bank of row 0 past 8192, so that each of
  // those estimates comes only from lane 3, while lanes 0 to 2 saturate another key.
  task automatic high_counts();
    logic [31:0] keys [8];
    logic [31:0] saturated;
    int rounds;
    int per_lane;
    start_clear("high counts clear", 1'b1);
    wait_clear_done("high counts clear");
    forget_counters();
    record_outputs = 1'b0;
    saturated = unique_key(1'b0);
    for (int bank = 0; bank < 8; bank++) begin
      keys[bank] = unique_key_in_bank(bank);
    end
    rounds = 8200;
    per_lane = (COUNTER_MAXIMUM + 3 * 40) / 3;
    $display("[%0t] hot_bank: lane 3 sends 8 keys %0d times each, lanes 0 to 2 send key %08h %0d times each", $time,
             rounds, saturated, per_lane);
    for (int round = 0; round < rounds; round++) begin
      for (int bank = 0; bank < 8; bank++) begin
        void'(send(3, keys[bank], 0));
      end
    end
    for (int lane = 0; lane < 3; lane++) begin
      for (int count = 0; count < per_lane; count++) begin
        void'(send(lane, saturated, 0));
      end
    end
    while (directed[0].size() > 0 || directed[1].size() > 0 || directed[2].size() > 0 || directed[3].size() > 0) begin
      wait_core(100);
    end
    drain("high counts");
    read_table("high counts", 1'b1);
    for (int bank = 0; bank < 8; bank++) begin
      expect_exact(keys[bank], $sformatf("lane 3 key on row 0 bank %0d", bank));
    end
    expect_exact(saturated, "saturated key");
    if (sketch_estimate(saturated) != COUNTER_MAXIMUM) begin
      fail($sformatf("saturated key reached only %0d in the model", sketch_estimate(saturated)));
    end
    $display("[%0t] hot_bank: lane 3 keys at %0d, saturated key at %0d", $time, rounds, sketch_estimate(saturated));
    record_outputs = 1'b1;
  endtask

  // ---------------------------------------------------------------------------
  // Width change in the middle of a round-robin sequence

  task automatic test_group_width();
    logic [31:0] first_key;
    logic [31:0] second_key;
    logic [63:0] row_id;
    watchdog_cycles = 20000;
    record_outputs = 1'b1;
    bring_up(START_BOTH);
    program_sorted_splitters(64'h1_0000_0000);
    set_group_width(16);
    forget_counters();
    first_key = unique_key(1'b0);
    second_key = unique_key(1'b0);
    repeat (3) void'(send(0, first_key, 0));
    repeat (3) void'(send(0, second_key, 0));
    drain("two keys");
    read_table("two keys", 1'b1);
    if (table_find(first_key) < 0 || table_find(second_key) < 0) begin
      fail($sformatf("keys %08h and %08h sent three times alone: entries %0d and %0d", first_key, second_key,
                     table_find(first_key), table_find(second_key)));
      print_table("two keys");
    end
    begin_strict();

    // Seven of one key, interleaved with another, then four on lane 1
    for (int count = 0; count < 7; count++) begin
      void'(send(0, first_key, 0));
      if (count % 2 == 0) begin
        void'(send(0, second_key, 0));
      end
      void'(send(1, first_key, 0));
    end
    drain("width 16");

    // Narrower group in mid-sequence: offsets restart at 0
    set_group_width(4);
    begin_strict();
    row_id = send(0, first_key, 0);
    for (int count = 0; count < 9; count++) begin
      void'(send(0, first_key, 0));
      void'(send(2, second_key, 0));
    end
    drain("width 4");
    if (records[row_id].bucket != records[row_id].range) begin
      fail($sformatf("first hot tuple after the width change took offset %0d, expected 0",
                     (records[row_id].bucket - records[row_id].range) & 31));
    end

    // Same width written again also restarts the sequence
    void'(send(0, first_key, 0));
    drain("before rewrite");
    set_group_width(4);
    begin_strict();
    row_id = send(0, first_key, 0);
    drain("after rewrite");

    // Wider group again, then width 1
    set_group_width(32);
    begin_strict();
    for (int count = 0; count < 40; count++) begin
      void'(send(count % LANE_COUNT, first_key, 0));
    end
    drain("width 32");
    set_group_width(1);
    begin_strict();
    for (int count = 0; count < 8; count++) begin
      void'(send(count % LANE_COUNT, second_key, 0));
    end
    drain("width 1");
    strict_table = 1'b0;
    probe_table("group width end");
  endtask

  // ---------------------------------------------------------------------------
  // Resets

  // Start a write, then reset the core in the given fabric cycle of it
  task automatic core_reset_in_transfer(int cycle, logic [31:0] value);
    ahb_response_t response;
    logic [31:0] old_value;
    logic [31:0] data;
    ahb_response_t read_back;
    old_value = splitter_model[30];
    fork
      ahb_access(word_request(1'b1, SPLITTER_ADDRESS + 12'(4 * 30), value), response, 1'b0);
      begin
        wait_fabric(cycle + 1);
        #($urandom_range(2400, 100) / 1000.0);
        core_reset_pulse();
      end
    join
    wait_clear_done("reset in transfer");
    ahb_access(word_request(1'b0, SPLITTER_ADDRESS + 12'(4 * 30), '0), read_back, 1'b0);
    data = response.error ? old_value : value;
    if (read_back.error || read_back.read_data !== data) begin
      fail($sformatf("core reset in cycle %0d of a write of %08h: response %s, splitter reads %08h, expected %08h",
                     cycle, value, response.error ? "ERROR" : "OKAY", read_back.read_data, data));
    end
    $display("[%0t] core reset in cycle %0d of a write: %s", $time, cycle, response.error ? "ERROR" : "OKAY");
    splitter_model[30] = data;
  endtask

  // Rule: a legal access that starts while the core-in-reset flag is high ends
  // at once with the two-cycle ERROR response. The flag is surely high from
  // three fabric cycles after the reset pin falls until the pin rises.
  task automatic access_during_core_reset();
    ahb_response_t response;
    assert_core_reset();
    wait_fabric(4);
    ahb_access(word_request(1'b0, STATUS_ADDRESS, '0), response, 1'b0);
    if (!response.error || response.wait_states != 1 || response.error_cycles != 2) begin
      fail($sformatf("read during a core reset: error %0d after %0d wait states and %0d ERROR cycles, expected ERROR at once",
                     response.error, response.wait_states, response.error_cycles));
    end
    while ($realtime < core_reset_assert_time + core_reset_ns()) begin
      @(posedge core_clk);
    end
    release_core_reset();
    wait_clear_done("after a read during core reset");
    $display("[%0t] read during core reset: ERROR after %0d wait state", $time, response.wait_states);
  endtask

  // Access in the first fabric cycle after the core reset is released
  task automatic access_after_core_reset();
    ahb_response_t response;
    ahb_response_t read_back;
    logic [31:0] value;
    logic [31:0] old_value;
    longint start;
    old_value = splitter_model[30];
    value = $urandom | 32'h8000_0000;
    assert_core_reset();
    #(core_reset_ns());
    release_core_reset();
    ahb_access(word_request(1'b1, SPLITTER_ADDRESS + 12'(4 * 30), value), response, 1'b1);
    $display("[%0t] access in the first cycle after core reset: %s", $time, response.error ? "ERROR" : "OKAY");

    // An ERROR write never lands, an OKAY one does
    while ($realtime < core_reset_release_time + CORE_RESET_FLAG_CYCLES * FABRIC_PERIOD_NS) begin
      @(posedge fabric_clk);
    end
    ahb_access(word_request(1'b0, SPLITTER_ADDRESS + 12'(4 * 30), '0), read_back, 1'b0);
    if (read_back.error || read_back.read_data !== (response.error ? old_value : value)) begin
      fail($sformatf("write in the first cycle after core reset (%s): splitter reads %08h error %0d",
                     response.error ? "ERROR" : "OKAY", read_back.read_data, read_back.error));
    end
    wait_clear_done("after core reset");
    register_write(SPLITTER_ADDRESS + 12'(4 * 30), value ^ 32'h0f0f_0f0f);
    expect_register(SPLITTER_ADDRESS + 12'(4 * 30), 32'hffff_ffff, value ^ 32'h0f0f_0f0f, "after core reset");
  endtask

  // Access in the first fabric cycle after the fabric reset: must be taken
  task automatic access_after_fabric_reset(bit both);
    ahb_response_t response;
    ahb_response_t read_back;
    logic [31:0] value;
    logic [31:0] old_value;
    longint start;
    old_value = splitter_model[30];
    value = $urandom | 32'h8000_0000;
    if (both) begin
      both_reset_pulse();
    end else begin
      fabric_reset_pulse();
    end
    ahb_access(word_request(1'b1, SPLITTER_ADDRESS + 12'(4 * 30), value), response, 1'b1);
    $display("[%0t] access in the first cycle after %s reset: %s", $time, both ? "both" : "fabric",
             response.error ? "ERROR" : "OKAY");
    if (!both && response.error) begin
      fail("write in the first cycle after fabric reset ended with ERROR");
    end
    while (both && $realtime < core_reset_release_time + CORE_RESET_FLAG_CYCLES * FABRIC_PERIOD_NS) begin
      @(posedge fabric_clk);
    end
    ahb_access(word_request(1'b0, SPLITTER_ADDRESS + 12'(4 * 30), '0), read_back, 1'b0);
    if (read_back.error || read_back.read_data !== (response.error ? old_value : value)) begin
      fail($sformatf("write in the first cycle after %s reset (%s): splitter reads %08h error %0d",
                     both ? "both" : "fabric", response.error ? "ERROR" : "OKAY", read_back.read_data,
                     read_back.error));
    end
    if (both) begin
      wait_clear_done("after both resets");
    end
    wait_fabric(20);
    expect_register(SPLITTER_ADDRESS + 12'(4 * 30), 32'hffff_ffff, splitter_model[30], "later read-back");
  endtask

  // Fabric reset in the given cycle of a write: its outcome is free, and the
  // write in the first cycle after the reset must be taken
  task automatic fabric_reset_in_transfer(int cycle);
    ahb_response_t response;
    ahb_response_t second;
    logic [31:0] value;
    logic [31:0] data;
    value = $urandom | 32'h8000_0000;
    fork
      ahb_access(word_request(1'b1, SPLITTER_ADDRESS + 12'(4 * 30), value), response, 1'b0);
      begin
        wait_fabric(cycle);
        fabric_reset_pulse();
      end
    join
    value = value ^ 32'h5555_5555;
    ahb_access(word_request(1'b1, SPLITTER_ADDRESS + 12'(4 * 30), value), second, 1'b1);
    if (second.error || second.reset_abort) begin
      fail($sformatf("write in the first cycle after a fabric reset in cycle %0d of a transfer was refused", cycle));
    end
    wait_fabric(16);
    register_read(SPLITTER_ADDRESS + 12'(4 * 30), data);
    if (data !== value) begin
      fail($sformatf("fabric reset in cycle %0d of a write: splitter later reads %08h, expected %08h", cycle, data,
                     value));
    end
    splitter_model[30] = value;
  endtask

  // Reset traffic keys stay below 2^20 and splitter 30 sits above them, so it is free for
  // register checks while tuples flow
  task automatic reset_setup(int width);
    program_sorted_splitters(longint'(ZIPF_KEYS));
    register_write(SPLITTER_ADDRESS + 12'(4 * 30), 32'h8000_0000);
    set_group_width(width);
    restart_allowed = 1'b1;
    hot_keys = {};
    for (int count = 0; count < 12; count++) begin
      hot_keys.push_back($urandom & 32'h000f_ffff);
    end
    hot_percent = 40;
  endtask

  // Core reset with traffic running
  task automatic core_reset_in_traffic(int valid, int ready, string what);
    set_traffic(KEY_MIXED_SMALL, valid, ready);
    traffic_on = 1'b1;
    wait_core($urandom_range(600, 300));
    #($urandom_range(999, 1) * core_period_ns / 1000.0);
    reset_exit_armed = valid == 100 && ready == 100;
    core_reset_pulse();
    $display("[%0t] %s: core reset in traffic", $time, what);
    wait_core(300);
    if (reset_exit_watch) begin
      fail("no output within 300 cycles of core reset release");
      reset_exit_watch = 1'b0;
    end
    drain(what);
    forget_lossy();
    read_table(what, 1'b1);
    expect_register(GROUP_WIDTH_ADDRESS, 32'hffff_ffff, 32'd1, "group width after core reset");
  endtask

  task automatic test_reset_core();
    watchdog_cycles = 40000;
    record_outputs = 1'b1;
    bring_up(START_FABRIC_THEN_CORE);
    reset_setup(6);
    core_reset_in_traffic(100, 100, "reset_core full rate");
    set_group_width(6);
    core_reset_in_traffic(70, 60, "reset_core with gaps");
    set_group_width(3);
    core_reset_in_traffic(100, 30, "reset_core with backpressure");
    check_splitters("after core resets");

    // Register access during and right after a core reset
    access_during_core_reset();
    access_after_core_reset();

    // Core reset in each fabric cycle of a write
    for (int cycle = 0; cycle < 10; cycle++) begin
      core_reset_in_transfer(cycle, $urandom | 32'h8000_0000);
    end
    check_splitters("after resets in transfers");

    // Rule: with test_mode high and scan_en low the synchronizers are bypassed,
    // so the core reset follows its pin and the core runs while the pin is high
    $display("[%0t] reset_core: test mode with scan_en low", $time);
    test_mode = 1'b1;
    set_group_width(3);
    set_traffic(KEY_MIXED_SMALL, 100, 100);
    run_traffic(300, "test mode");
    core_reset_in_traffic(100, 100, "reset_core in test mode");
    test_mode = 1'b0;
    set_traffic(KEY_MIXED_SMALL, 100, 100);
    run_traffic(800, "reset_core after");
    probe_table("reset_core end");
  endtask

  task automatic test_reset_fabric();
    longint old_value;
    watchdog_cycles = 40000;
    record_outputs = 1'b1;
    bring_up(START_CORE_THEN_FABRIC);
    reset_setup(5);

    // Fabric reset alone while tuples flow: none lost, core settings kept
    set_traffic(KEY_MIXED_SMALL, 100, 100);
    traffic_on = 1'b1;
    wait_core(500);
    old_value = delivered_count[0];
    access_after_fabric_reset(1'b0);
    if (delivered_count[0] == old_value) begin
      fail("tuples stopped during a fabric reset");
    end
    expect_register(GROUP_WIDTH_ADDRESS, 32'hffff_ffff, 32'd5, "group width after fabric reset");

    // Fabric reset in each cycle of a write
    for (int cycle = 0; cycle < 9; cycle++) begin
      fabric_reset_in_transfer(cycle);
    end
    wait_core(200);
    drain("reset_fabric");
    check_splitters("after fabric resets");
    expect_register(GROUP_WIDTH_ADDRESS, 32'hffff_ffff, 32'd5, "group width after fabric resets");
    probe_table("reset_fabric end");
  endtask

  task automatic test_reset_both();
    watchdog_cycles = 40000;
    record_outputs = 1'b1;
    bring_up(START_BOTH);
    reset_setup(7);

    // Both resets in traffic
    for (int round = 0; round < 2; round++) begin
      set_traffic(KEY_MIXED_SMALL, 100, round == 0 ? 100 : 50);
      traffic_on = 1'b1;
      wait_core($urandom_range(600, 300));
      reset_exit_armed = round == 0;
      access_after_fabric_reset(1'b1);
      wait_core(200);
      if (reset_exit_watch) begin
        fail("no output within 300 cycles of reset release");
        reset_exit_watch = 1'b0;
      end
      drain("reset_both");
      forget_lossy();
      expect_register(GROUP_WIDTH_ADDRESS, 32'hffff_ffff, 32'd1, "group width after both resets");
      set_group_width(7);
    end

    // Random inputs again, then both resets
    tracking = 1'b0;
    outputs_checked = 1'b0;
    stream_checks_enabled = 1'b0;
    ahb_checks_enabled = 1'b0;
    for (int lane = 0; lane < lane_total; lane++) begin
      expected[lane] = {};
      pending_valid[lane] = 1'b0;
    end
    bring_up(START_BOTH);
    check_splitters("after random inputs");
    set_traffic(KEY_MIXED_SMALL, 100, 100);
    run_traffic(800, "reset_both after");
    probe_table("reset_both end");
  endtask

  // ---------------------------------------------------------------------------
  // Lanes contending for one full queue

  // Rule: a lane is accepted when each of its queues has room for every lane
  // requesting it. In the ECO revision a lane refused in the previous cycle is
  // also accepted when each of its queues has room for every lane refused in
  // the previous cycle. A lane is refused when it requests and its accept is
  // low. The rule is checked at the sketch partition's lane ports, which the
  // probe top fairness_probe copies into sketch_request and sketch_accept.
  // The bench follows each queue's room from the accepts that it sees. This
  // holds only while every bank takes one entry per cycle and no request
  // merges, so each lane sends its own words to the shared queue and uses
  // banks of its own in rows 1 and 2.

  localparam int QUEUE_COUNT = ROW_COUNT * 8;
  localparam int FAIR_BANK = 5;
  localparam int FAIR_KEYS = 32;
  localparam int FAIR_TUPLES = 600;
  localparam int FAIR_GAP = 14;

  logic [LANE_COUNT-1:0][QUEUE_COUNT-1:0] sketch_request = '0;
  logic [LANE_COUNT-1:0] sketch_accept = '0;
  bit sketch_ports_probed = 1'b0;

  bit accept_checks_enabled = 1'b0;
  bit eco_revision = 1'b0;
  int room_model [QUEUE_COUNT];
  int occupancy_model [QUEUE_COUNT];
  int insert_model [QUEUE_COUNT];
  bit refused_before [LANE_COUNT];
  int refusal_run [LANE_COUNT];
  int longest_refusal [LANE_COUNT];
  longint accept_cycles = 0;
  longint accept_mismatches = 0;
  longint waiting_first = 0;

  function automatic void start_accept_checks();
    for (int queue = 0; queue < QUEUE_COUNT; queue++) begin
      room_model[queue] = QUEUE_DEPTH;
      occupancy_model[queue] = 0;
      insert_model[queue] = 0;
    end
    for (int lane = 0; lane < lane_total; lane++) begin
      refused_before[lane] = 1'b0;
      refusal_run[lane] = 0;
      longest_refusal[lane] = 0;
    end
    accept_cycles = 0;
    accept_mismatches = 0;
    waiting_first = 0;
    eco_revision = revision == "eco";
    accept_checks_enabled = 1'b1;
  endfunction

  function automatic string lane_queues_text(int lane);
    string text;
    text = "";
    for (int queue = 0; queue < QUEUE_COUNT; queue++) begin
      if (sketch_request[lane][queue]) begin
        text = {text, $sformatf(" queue %0d room %0d", queue, room_model[queue])};
      end
    end
    return text;
  endfunction

  // Expected accepts of one cycle, then the room that they leave
  function automatic void check_accepts();
    int demand [QUEUE_COUNT];
    int taken [QUEUE_COUNT];
    bit requesting [LANE_COUNT];
    bit expected;
    bit fits_all;
    bit fits_waiting;
    bit went_first;
    int waiting;
    int pop;
    string state;

    // Count requests and waiting lanes
    waiting = 0;
    for (int queue = 0; queue < QUEUE_COUNT; queue++) begin
      demand[queue] = 0;
      taken[queue] = 0;
    end
    for (int lane = 0; lane < lane_total; lane++) begin
      requesting[lane] = |sketch_request[lane];
      waiting += int'(refused_before[lane]);
      for (int queue = 0; queue < QUEUE_COUNT; queue++) begin
        demand[queue] += int'(sketch_request[lane][queue]);
      end
    end

    // Hold each accept to the revision's rule
    for (int lane = 0; lane < lane_total; lane++) begin
      expected = 1'b1;
      if (requesting[lane]) begin
        fits_all = 1'b1;
        fits_waiting = refused_before[lane];
        for (int queue = 0; queue < QUEUE_COUNT; queue++) begin
          if (sketch_request[lane][queue] && room_model[queue] < demand[queue]) begin
            fits_all = 1'b0;
          end
          if (sketch_request[lane][queue] && room_model[queue] < waiting) begin
            fits_waiting = 1'b0;
          end
        end
        expected = fits_all || (eco_revision && fits_waiting);
      end
      if (sketch_accept[lane] != expected) begin
        accept_mismatches++;
        state = "not waiting";
        if (refused_before[lane]) begin
          state = "waiting";
        end
        if (accept_mismatches <= 10) begin
          fail($sformatf("lane %0d: accept %0d, the %s rule gives %0d (%0d lanes waiting, this lane %s;%s)", lane,
                         sketch_accept[lane], revision, expected, waiting, state, lane_queues_text(lane)));
        end else begin
          error_count++;
        end
      end
    end

    // Count the cycles in which a waiting lane goes ahead of a lane on one of its queues
    went_first = 1'b0;
    for (int lane = 0; lane < lane_total; lane++) begin
      for (int other = 0; other < lane_total; other++) begin
        if (refused_before[lane] && sketch_accept[lane] && requesting[lane] && !refused_before[other]
            && !sketch_accept[other] && |(sketch_request[lane] & sketch_request[other])) begin
          went_first = 1'b1;
        end
      end
    end
    if (went_first) begin
      waiting_first++;
    end

    // Room after this cycle's inserts, one pop per queue that holds an entry, and the accepts
    for (int lane = 0; lane < lane_total; lane++) begin
      for (int queue = 0; queue < QUEUE_COUNT; queue++) begin
        taken[queue] += int'(sketch_accept[lane] && sketch_request[lane][queue]);
      end
    end
    for (int queue = 0; queue < QUEUE_COUNT; queue++) begin
      pop = occupancy_model[queue] > 0 ? 1 : 0;
      occupancy_model[queue] += insert_model[queue] - pop;
      room_model[queue] = QUEUE_DEPTH - occupancy_model[queue] - taken[queue];
      insert_model[queue] = taken[queue];
      if (room_model[queue] < 0) begin
        fail($sformatf("queue %0d: %0d requests accepted with room for %0d", queue, taken[queue],
                       room_model[queue] + taken[queue]));
      end
    end

    // Record the refused lanes
    for (int lane = 0; lane < lane_total; lane++) begin
      refused_before[lane] = requesting[lane] && !sketch_accept[lane];
      refusal_run[lane] = refused_before[lane] ? refusal_run[lane] + 1 : 0;
      if (refusal_run[lane] > longest_refusal[lane]) begin
        longest_refusal[lane] = refusal_run[lane];
      end
    end
    accept_cycles++;
  endfunction

  always @(posedge core_strobe) begin
    if (accept_checks_enabled) begin
      check_accepts();
    end
  end

  // Key on the shared bank of row 0 and on the lane's own banks of rows 1 and 2
  // Word bits 1 and 0 equal the lane, so no two lanes share a word.
  function automatic logic [31:0] contending_key(int lane);
    logic [31:0] key;
    logic [HASH_WIDTH-1:0] hash;
    do begin
      key = $urandom;
      hash = hash_row(0, key);
    end while (int'(hash[2:0]) != FAIR_BANK || int'(hash[4:3]) != lane || bank_of(1, key) != 2 * lane
               || bank_of(2, key) != 2 * lane + 1);
    return key;
  endfunction

  task automatic test_fairness();
    logic [31:0] keys [LANE_COUNT][FAIR_KEYS];
    longint start;
    longint cursor;
    int count;
    int burst;
    watchdog_cycles = 30000;
    record_outputs = 1'b1;
    if (!sketch_ports_probed) begin
      fail("fairness: the sketch's lane ports are not connected, run it under the probe top fairness_probe");
      return;
    end
    bring_up(START_BOTH);
    program_sorted_splitters(longint'(ZIPF_KEYS));
    set_group_width(4);
    restart_allowed = 1'b1;

    // Send every lane's tuples to row 0 bank FAIR_BANK in bursts of one to four
    // The lanes fall idle between bursts, so lanes that start requesting meet
    // lanes that wait for the full queue.
    start = core_cycle + 8;
    for (int lane = 0; lane < lane_total; lane++) begin
      for (int position = 0; position < FAIR_KEYS; position++) begin
        keys[lane][position] = contending_key(lane);
      end
      cursor = start + longint'($urandom_range(FAIR_GAP, 0));
      count = 0;
      while (count < FAIR_TUPLES) begin
        burst = $urandom_range(4, 1);
        for (int position = 0; position < burst && count < FAIR_TUPLES; position++) begin
          void'(send(lane, keys[lane][$urandom_range(FAIR_KEYS - 1, 0)], cursor + position));
          count++;
        end
        cursor += burst + longint'($urandom_range(FAIR_GAP, 2));
      end
    end
    $display("[%0t] fairness: %0d tuples a lane in bursts on row 0 bank %0d, %s rule", $time, FAIR_TUPLES, FAIR_BANK,
             revision);
    start_accept_checks();
    wait_sent();
    drain("fairness");
    accept_checks_enabled = 1'b0;

    // Report
    $display("[%0t] fairness: %0d cycles checked against the %s rule, %0d accepts differ from it", $time,
             accept_cycles, revision, accept_mismatches);
    $display("[%0t] fairness: a waiting lane went ahead of another lane in %0d cycles", $time, waiting_first);
    $display("[%0t] fairness: longest run of refusals %0d/%0d/%0d/%0d cycles on lanes 0 to 3", $time,
             longest_refusal[0], longest_refusal[1], longest_refusal[2], longest_refusal[3]);
    if (eco_revision && waiting_first == 0) begin
      fail("fairness: no waiting lane went ahead of another, so the run did not reach the ECO rule");
    end
  endtask

  // ---------------------------------------------------------------------------
  // Core reset skew in a splitter write

  // The core reset reaches the partitions over nets of different delay. The
  // probe top reset_splitter_probe delays the top's reset net into the register
  // bank and lanes 0, 1 and 3 by reset_skew_ns, and leaves lane 2 on the
  // undelayed net, so that lane 2 can take a reset an edge before the register
  // bank does. The bench reaches no net inside the design, because netlists
  // keep no such names, so the test fails when it runs without the probe.

  localparam logic [31:0] SPLITTER_BEFORE = 32'h1111_1111;
  localparam logic [31:0] SPLITTER_AFTER = 32'h2222_2222;
  localparam logic [31:0] SPLITTER_PROBE = 32'h1a00_0000;
  localparam int SPLITTER_UNDER_TEST = 5;
  localparam int SKEW_STEPS_PER_CYCLE = 10;
  localparam int SKEW_SWEEP_FROM_CYCLE = 2;
  localparam int SKEW_SWEEP_CYCLES = 7;

  // Skew read by the probe top, which sets the flag at time 0
  real reset_skew_ns = 0.0;
  bit reset_skew_probe = 1'b0;

  // Splitter value that a lane's bucket for the probe key shows
  function automatic logic [31:0] lane_splitter(int bucket);
    if (bucket == 1) begin
      return SPLITTER_BEFORE;
    end
    if (bucket == 0) begin
      return SPLITTER_AFTER;
    end
    return 32'hxxxx_xxxx;
  endfunction

  // Rule: a splitter write reaches all four lanes in the same cycle, and a
  // write that meets a core reset ends with OKAY and keeps its effect only when
  // the core executed it
  // The core reset falls the given time after the first core edge that follows
  // the write's address phase. Every lane's bucket for a key between the old and
  // the new value shows which value it uses.
  task automatic reset_in_splitter_write(real offset, inout int okay_writes, inout int refused_writes);
    ahb_response_t response;
    logic [31:0] read_back;
    logic [31:0] expected_value;
    logic [31:0] used [LANE_COUNT];
    logic [63:0] rows [LANE_COUNT];
    logic [11:0] address;
    string lanes_text;
    string outcome;
    bit agree;
    address = SPLITTER_ADDRESS + 12'(4 * SPLITTER_UNDER_TEST);
    fork
      ahb_access(word_request(1'b1, address, SPLITTER_AFTER), response, 1'b0);
      begin
        do begin
          @(posedge fabric_strobe);
        end while (!(ahb_hsel && ahb_htrans[1] && ahb_hready && ahb_haddr == address));
        @(posedge core_clk);
        #(offset);
        core_reset_pulse();
      end
    join
    wait_clear_done("reset in a splitter write");

    // Register and every lane
    register_read(address, read_back);
    for (int lane = 0; lane < lane_total; lane++) begin
      rows[lane] = send(lane, SPLITTER_PROBE, 0);
    end
    lanes_text = "";
    for (int lane = 0; lane < lane_total; lane++) begin
      wait_for_output(rows[lane], "splitter probe");
      used[lane] = records.exists(rows[lane]) ? lane_splitter(records[rows[lane]].bucket) : 32'hxxxx_xxxx;
      lanes_text = {lanes_text, $sformatf(" %08h", used[lane])};
    end
    expected_value = response.error ? SPLITTER_BEFORE : SPLITTER_AFTER;
    agree = read_back === expected_value;
    for (int lane = 0; lane < lane_total; lane++) begin
      agree &= used[lane] === expected_value;
    end
    if (response.error) begin
      outcome = "ERROR";
      refused_writes++;
    end else begin
      outcome = "OKAY";
      okay_writes++;
    end
    if (!agree) begin
      fail({$sformatf("reset_splitter: core reset %0.2f cycles after the write was taken, skew %0.2f cycles: %s, ",
                      offset / core_period_ns, reset_skew_ns / core_period_ns, outcome),
            $sformatf("SPLITTER[%0d] reads %08h, lanes 0 to 3 use%s; expected %08h everywhere", SPLITTER_UNDER_TEST,
                      read_back, lanes_text, expected_value)});
    end else begin
      $display("[%0t] reset_splitter: core reset %0.2f cycles after the write was taken: %s, every lane uses %08h",
               $time, offset / core_period_ns, outcome, expected_value);
    end

    // Old value back in the register and every lane
    if (!agree || read_back !== SPLITTER_BEFORE) begin
      register_write(address, SPLITTER_BEFORE);
    end
  endtask

  task automatic test_reset_splitter();
    logic [31:0] values [SPLITTER_COUNT];
    real skews [2];
    int okay_writes;
    int refused_writes;
    watchdog_cycles = 60000;
    record_outputs = 1'b1;

    // Refuse to run without a skew
    if (!reset_skew_probe) begin
      fail({"reset_splitter: no core reset skew can be applied, because this build lacks the probe top ",
            "reset_splitter_probe that delays the partitions' reset inputs; run scripts/reset_splitter_probe.sh"});
      return;
    end
    bring_up(START_BOTH);

    // Every splitter above the probe key but the one under test
    foreach (values[index]) begin
      values[index] = 32'hffff_ffff;
    end
    values[SPLITTER_UNDER_TEST] = SPLITTER_BEFORE;
    write_splitters(values);
    check_splitters("reset_splitter");

    // Buckets are judged against the register and the response below, not against the model
    splitter_under_test = 1'b1;

    skews = '{0.5, 0.8};
    foreach (skews[position]) begin
      reset_skew_ns = skews[position] * core_period_ns;
      okay_writes = 0;
      refused_writes = 0;
      $display("[%0t] reset_splitter: lanes 0, 1 and 3 and the register bank see the core reset %0.2f cycles late",
               $time, skews[position]);
      for (int step = 0; step < SKEW_SWEEP_CYCLES * SKEW_STEPS_PER_CYCLE; step++) begin
        reset_in_splitter_write((SKEW_SWEEP_FROM_CYCLE + real'(step) / SKEW_STEPS_PER_CYCLE) * core_period_ns,
                                okay_writes, refused_writes);
      end
      reset_skew_ns = 0.0;

      // The sweep must cross the write's execution
      if (okay_writes == 0 || refused_writes == 0) begin
        fail($sformatf("reset_splitter: the sweep never crossed the write's execution (%0d OKAY, %0d ERROR)",
                       okay_writes, refused_writes));
      end
      $display("[%0t] reset_splitter: skew %0.2f cycles, %0d writes ended OKAY and %0d ERROR", $time, skews[position],
               okay_writes, refused_writes);
    end
    splitter_under_test = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Run selection

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("revision=%s", revision));
    trace_bus = $test$plusargs("trace_bus");
    trace_lane = $test$plusargs("trace_lane");
    void'($urandom(seed));
    $timeformat(-9, 1, " ns", 10);
    for (int index = 0; index < splitter_total; index++) begin
      splitter_model[index] = '0;
    end
    forget_counters();
    #0.1;
    $display("[%0t] %s: seed %0d, core_clk %0.3f ns, fabric_clk %0.3f ns, %0d hot-set entries", $time,
             test_name, seed, core_period_ns, FABRIC_PERIOD_NS, ENTRIES);
    if (revision != "base") begin
      $display("[%0t] %s: revision %s", $time, test_name, revision);
    end
    if (revision != "base" && revision != "eco") begin
      fail($sformatf("unknown revision %s, expected base or eco", revision));
    end
    case (test_name)
      "uniform": test_workload(1'b0);
      "zipf": test_workload(1'b1);
      "latency": test_latency();
      "backpressure": test_backpressure();
      "ahb": test_ahb();
      "clear": test_clear();

      // Sign-off takes at most twelve runs, so the hot-set run also carries the
      // table's refresh and least-entry cases, which stay selectable alone.
      "hotset": begin
        test_hotset();
        table_refresh();
        least_replace();
      end
      "reset_core": test_reset_core();
      "reset_fabric": test_reset_fabric();
      "reset_both": test_reset_both();
      "hot_bank": test_hot_bank();
      "group_width": test_group_width();
      "shared_entry_room": test_shared_entry_room();
      "table_refresh": test_table_refresh();
      "least_replace": test_least_replace();
      "reset_splitter": test_reset_splitter();
      "fairness": test_fairness();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    drain("end of run");
    forget_lossy();
    stop_run();
  end

endmodule
