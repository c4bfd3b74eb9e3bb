// Skew partitioner top level

module skew_partitioner
  import skew_partitioner_pkg::*;
(
  input  logic        core_clk,
  input  logic        fabric_clk,
  input  logic        core_rst_n,
  input  logic        fabric_rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [18:0] scan_in,
  output logic [18:0] scan_out,
  input  logic        in0_valid,
  output logic        in0_ready,
  input  logic [31:0] in0_key,
  input  logic [63:0] in0_row_id,
  input  logic        in1_valid,
  output logic        in1_ready,
  input  logic [31:0] in1_key,
  input  logic [63:0] in1_row_id,
  input  logic        in2_valid,
  output logic        in2_ready,
  input  logic [31:0] in2_key,
  input  logic [63:0] in2_row_id,
  input  logic        in3_valid,
  output logic        in3_ready,
  input  logic [31:0] in3_key,
  input  logic [63:0] in3_row_id,
  output logic        out0_valid,
  input  logic        out0_ready,
  output logic [31:0] out0_key,
  output logic [63:0] out0_row_id,
  output logic [4:0]  out0_bucket,
  output logic        out0_hot,
  output logic [5:0]  out0_hot_index,
  output logic        out1_valid,
  input  logic        out1_ready,
  output logic [31:0] out1_key,
  output logic [63:0] out1_row_id,
  output logic [4:0]  out1_bucket,
  output logic        out1_hot,
  output logic [5:0]  out1_hot_index,
  output logic        out2_valid,
  input  logic        out2_ready,
  output logic [31:0] out2_key,
  output logic [63:0] out2_row_id,
  output logic [4:0]  out2_bucket,
  output logic        out2_hot,
  output logic [5:0]  out2_hot_index,
  output logic        out3_valid,
  input  logic        out3_ready,
  output logic [31:0] out3_key,
  output logic [63:0] out3_row_id,
  output logic [4:0]  out3_bucket,
  output logic        out3_hot,
  output logic [5:0]  out3_hot_index,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata
);

  localparam int REQUEST_BANK_BITS = ROWS * BANKS;
  localparam int REQUEST_WORD_BITS = ROWS * 6;
  localparam int REQUEST_SLOT_BITS = ROWS * 2;
  localparam int INPUT_BITS = ROW_ID_BITS + KEY_BITS;
  localparam int OUTPUT_BITS = HOT_INDEX_BITS + 1 + BUCKET_BITS + ROW_ID_BITS + KEY_BITS;

  logic                                   core_reset_n;
  logic                                   port_reset_n;

  // Lane tuple streams
  logic [LANES-1:0]                       stage_ready;
  logic [LANES-1:0]                       lane_in_valid;
  logic [LANES-1:0]                       lane_in_ready;
  logic [LANES-1:0][KEY_BITS-1:0]         lane_in_key;
  logic [LANES-1:0][ROW_ID_BITS-1:0]      lane_in_row_id;
  logic [LANES-1:0]                       lane_out_valid;
  logic [LANES-1:0]                       lane_out_ready;
  logic [LANES-1:0][KEY_BITS-1:0]         lane_out_key;
  logic [LANES-1:0][ROW_ID_BITS-1:0]      lane_out_row_id;
  logic [LANES-1:0][BUCKET_BITS-1:0]      lane_out_bucket;
  logic [LANES-1:0]                       lane_out_hot;
  logic [LANES-1:0][HOT_INDEX_BITS-1:0]   lane_out_hot_index;

  // Sketch requests and returns
  logic [LANES-1:0][REQUEST_BANK_BITS-1:0] request_bank;
  logic [LANES-1:0][REQUEST_WORD_BITS-1:0] request_word;
  logic [LANES-1:0][REQUEST_SLOT_BITS-1:0] request_slot;
  logic [LANES-1:0][TAG_BITS-1:0]          request_tag;
  logic [LANES-1:0]                        accept;
  logic [LANES-1:0][ROWS-1:0]              return_valid;
  logic [LANES-1:0][ROWS*TAG_BITS-1:0]     return_tag;
  logic [LANES-1:0][ROWS*COUNT_BITS-1:0]   return_count;

  // Offers and drain flags
  logic [LANES-1:0]                       offer_valid;
  logic [LANES-1:0][KEY_BITS-1:0]         offer_key;
  logic [LANES-1:0][COUNT_BITS-1:0]       offer_estimate;
  logic [LANES-1:0]                       offer_hit;
  logic [LANES-1:0][HOT_INDEX_BITS-1:0]   lane_offer_index;
  logic [LANES-1:0][HOT_INDEX_BITS-1:0]   offer_index;
  logic [LANES-1:0][HOT_INDEX_BITS-1:0]   out_hot_index_kept;
  logic [LANES-1:0]                       lane_drained;

  // Broadcasts to the lanes
  logic                                   cam_write_valid;
  logic [HOT_INDEX_BITS-1:0]              cam_write_index;
  logic [KEY_BITS-1:0]                    cam_write_key;
  logic                                   cam_clear;
  logic [COUNT_BITS-1:0]                  least_estimate;
  logic                                   splitter_write_valid;
  logic [4:0]                             splitter_write_index;
  logic [KEY_BITS-1:0]                    splitter_write_data;
  logic [5:0]                             group_width;
  logic                                   group_width_write;

  // Clear and register crossing
  logic                                   clear_start;
  logic                                   clear_hold;
  logic                                   clear_done;
  logic                                   request_toggle;
  logic [11:0]                            request_address;
  logic                                   request_write;
  logic [31:0]                            request_write_data;
  logic                                   acknowledge_toggle;
  logic                                   core_executed;
  logic [31:0]                            core_read_data;

  // Hot-set table read-back
  logic [HOT_ENTRIES-1:0]                 entry_valid;
  logic [HOT_ENTRIES-1:0][KEY_BITS-1:0]   entry_key;
  logic [HOT_ENTRIES-1:0][COUNT_BITS-1:0] entry_estimate;

  // Core reset
  reset_synchronizer u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n)
  );

  // Reset of the tuple port stages
  // The port stages also take the pin itself, so that inL_ready and
  // outL_valid fall without waiting for the synchronizer. Only these flops
  // and the synchronizer sample the asynchronous pin. Every other core flop
  // takes core_reset_n, which changes at a clock edge.
  assign port_reset_n = core_rst_n && core_reset_n;

  // Hot-set indices from the lanes
  // A lane's offer index and hot index name one of the HOT_ENTRIES entries
  // of its copy of the hot set, so their bits from HOT_SLOT_BITS up are
  // always 0 (checked below in simulation). The top takes those bits as 0
  // rather than from the lanes: in the lanes' views they are constant pins
  // without a timing arc, whose long nets the resizer does not buffer
  // (sign-off slew of 680 ps at SS on the rebuilt top), and in the lookup of
  // the refresh flags they added two gate levels behind the lane boundary.
  localparam int HOT_SLOT_BITS = $clog2(HOT_ENTRIES);

  for (genvar lane = 0; lane < LANES; lane++) begin : g_hot_index
    assign offer_index[lane] = HOT_INDEX_BITS'(lane_offer_index[lane][HOT_SLOT_BITS-1:0]);
    assign out_hot_index_kept[lane] = HOT_INDEX_BITS'(lane_out_hot_index[lane][HOT_SLOT_BITS-1:0]);
  end

`ifndef SYNTHESIS
  // An index names an entry only with a hit (offer_hit) or a hot tuple
  // (out_hot): otherwise it is left over and may hold any value. A gate-level
  // simulation starts every register at a random value, so the checks start
  // once the core reset input has been held low for three cycles, longer
  // than the reset synchronizer.
  logic [1:0] index_reset_cycles = '0;
  logic       index_reset_seen = 1'b0;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      if (index_reset_cycles != 2'd3) begin
        index_reset_cycles <= index_reset_cycles + 2'd1;
      end else begin
        index_reset_seen <= 1'b1;
      end
    end else begin
      index_reset_cycles <= '0;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (index_reset_seen && core_reset_n && offer_valid[lane] && offer_hit[lane]) begin
        assert (lane_offer_index[lane] >> HOT_SLOT_BITS == '0)
          else $error("lane %0d offers index %0d, beyond the hot set", lane, lane_offer_index[lane]);
      end
      if (index_reset_seen && core_reset_n && lane_out_valid[lane] && lane_out_hot[lane]) begin
        assert (lane_out_hot_index[lane] >> HOT_SLOT_BITS == '0)
          else $error("lane %0d returns hot index %0d, beyond the hot set", lane, lane_out_hot_index[lane]);
      end
    end
  end
`endif

  // The top's own chains are stitched by the flow
  assign scan_out[18:16] = '0;

  // Input ready is low while the core is in reset
  assign in0_ready = stage_ready[0] && port_reset_n;
  assign in1_ready = stage_ready[1] && port_reset_n;
  assign in2_ready = stage_ready[2] && port_reset_n;
  assign in3_ready = stage_ready[3] && port_reset_n;

  // Input staging
  tuple_skid_buffer #(
    .WIDTH (INPUT_BITS)
  ) u_input_stage0 (
    .clk       (core_clk),
    .rst_n     (port_reset_n),
    .scan_en   (scan_en),
    .in_valid  (in0_valid),
    .in_ready  (stage_ready[0]),
    .in_data   ({in0_row_id, in0_key}),
    .out_valid (lane_in_valid[0]),
    .out_ready (lane_in_ready[0]),
    .out_data  ({lane_in_row_id[0], lane_in_key[0]})
  );

  tuple_skid_buffer #(
    .WIDTH (INPUT_BITS)
  ) u_input_stage1 (
    .clk       (core_clk),
    .rst_n     (port_reset_n),
    .scan_en   (scan_en),
    .in_valid  (in1_valid),
    .in_ready  (stage_ready[1]),
    .in_data   ({in1_row_id, in1_key}),
    .out_valid (lane_in_valid[1]),
    .out_ready (lane_in_ready[1]),
    .out_data  ({lane_in_row_id[1], lane_in_key[1]})
  );

  tuple_skid_buffer #(
    .WIDTH (INPUT_BITS)
  ) u_input_stage2 (
    .clk       (core_clk),
    .rst_n     (port_reset_n),
    .scan_en   (scan_en),
    .in_valid  (in2_valid),
    .in_ready  (stage_ready[2]),
    .in_data   ({in2_row_id, in2_key}),
    .out_valid (lane_in_valid[2]),
    .out_ready (lane_in_ready[2]),
    .out_data  ({lane_in_row_id[2], lane_in_key[2]})
  );

  tuple_skid_buffer #(
    .WIDTH (INPUT_BITS)
  ) u_input_stage3 (
    .clk       (core_clk),
    .rst_n     (port_reset_n),
    .scan_en   (scan_en),
    .in_valid  (in3_valid),
    .in_ready  (stage_ready[3]),
    .in_data   ({in3_row_id, in3_key}),
    .out_valid (lane_in_valid[3]),
    .out_ready (lane_in_ready[3]),
    .out_data  ({lane_in_row_id[3], lane_in_key[3]})
  );

  // Output staging
  tuple_skid_buffer #(
    .WIDTH (OUTPUT_BITS)
  ) u_output_stage0 (
    .clk       (core_clk),
    .rst_n     (port_reset_n),
    .scan_en   (scan_en),
    .in_valid  (lane_out_valid[0]),
    .in_ready  (lane_out_ready[0]),
    .in_data   ({out_hot_index_kept[0], lane_out_hot[0], lane_out_bucket[0], lane_out_row_id[0], lane_out_key[0]}),
    .out_valid (out0_valid),
    .out_ready (out0_ready),
    .out_data  ({out0_hot_index, out0_hot, out0_bucket, out0_row_id, out0_key})
  );

  tuple_skid_buffer #(
    .WIDTH (OUTPUT_BITS)
  ) u_output_stage1 (
    .clk       (core_clk),
    .rst_n     (port_reset_n),
    .scan_en   (scan_en),
    .in_valid  (lane_out_valid[1]),
    .in_ready  (lane_out_ready[1]),
    .in_data   ({out_hot_index_kept[1], lane_out_hot[1], lane_out_bucket[1], lane_out_row_id[1], lane_out_key[1]}),
    .out_valid (out1_valid),
    .out_ready (out1_ready),
    .out_data  ({out1_hot_index, out1_hot, out1_bucket, out1_row_id, out1_key})
  );

  tuple_skid_buffer #(
    .WIDTH (OUTPUT_BITS)
  ) u_output_stage2 (
    .clk       (core_clk),
    .rst_n     (port_reset_n),
    .scan_en   (scan_en),
    .in_valid  (lane_out_valid[2]),
    .in_ready  (lane_out_ready[2]),
    .in_data   ({out_hot_index_kept[2], lane_out_hot[2], lane_out_bucket[2], lane_out_row_id[2], lane_out_key[2]}),
    .out_valid (out2_valid),
    .out_ready (out2_ready),
    .out_data  ({out2_hot_index, out2_hot, out2_bucket, out2_row_id, out2_key})
  );

  tuple_skid_buffer #(
    .WIDTH (OUTPUT_BITS)
  ) u_output_stage3 (
    .clk       (core_clk),
    .rst_n     (port_reset_n),
    .scan_en   (scan_en),
    .in_valid  (lane_out_valid[3]),
    .in_ready  (lane_out_ready[3]),
    .in_data   ({out_hot_index_kept[3], lane_out_hot[3], lane_out_bucket[3], lane_out_row_id[3], lane_out_key[3]}),
    .out_valid (out3_valid),
    .out_ready (out3_ready),
    .out_data  ({out3_hot_index, out3_hot, out3_bucket, out3_row_id, out3_key})
  );

  // Lane partitions
  lane_partition u_lane0 (
    .core_clk             (core_clk),
    .rst_n                (core_reset_n),
    .scan_en              (scan_en),
    .scan_in              (scan_in[1:0]),
    .scan_out             (scan_out[1:0]),
    .in_valid             (lane_in_valid[0]),
    .in_ready             (lane_in_ready[0]),
    .in_key               (lane_in_key[0]),
    .in_row_id            (lane_in_row_id[0]),
    .out_valid            (lane_out_valid[0]),
    .out_ready            (lane_out_ready[0]),
    .out_key              (lane_out_key[0]),
    .out_row_id           (lane_out_row_id[0]),
    .out_bucket           (lane_out_bucket[0]),
    .out_hot              (lane_out_hot[0]),
    .out_hot_index        (lane_out_hot_index[0]),
    .req_bank             (request_bank[0]),
    .req_word             (request_word[0]),
    .req_slot             (request_slot[0]),
    .req_tag              (request_tag[0]),
    .accept               (accept[0]),
    .ret_valid            (return_valid[0]),
    .ret_tag              (return_tag[0]),
    .ret_count            (return_count[0]),
    .offer_valid          (offer_valid[0]),
    .offer_key            (offer_key[0]),
    .offer_estimate       (offer_estimate[0]),
    .offer_hit            (offer_hit[0]),
    .offer_index          (lane_offer_index[0]),
    .drained              (lane_drained[0]),
    .least_estimate       (least_estimate),
    .cam_write_valid      (cam_write_valid),
    .cam_write_index      (cam_write_index),
    .cam_write_key        (cam_write_key),
    .cam_clear            (cam_clear),
    .splitter_write_valid (splitter_write_valid),
    .splitter_write_index (splitter_write_index),
    .splitter_write_data  (splitter_write_data),
    .group_width          (group_width),
    .group_width_write    (group_width_write)
  );

  lane_partition u_lane1 (
    .core_clk             (core_clk),
    .rst_n                (core_reset_n),
    .scan_en              (scan_en),
    .scan_in              (scan_in[3:2]),
    .scan_out             (scan_out[3:2]),
    .in_valid             (lane_in_valid[1]),
    .in_ready             (lane_in_ready[1]),
    .in_key               (lane_in_key[1]),
    .in_row_id            (lane_in_row_id[1]),
    .out_valid            (lane_out_valid[1]),
    .out_ready            (lane_out_ready[1]),
    .out_key              (lane_out_key[1]),
    .out_row_id           (lane_out_row_id[1]),
    .out_bucket           (lane_out_bucket[1]),
    .out_hot              (lane_out_hot[1]),
    .out_hot_index        (lane_out_hot_index[1]),
    .req_bank             (request_bank[1]),
    .req_word             (request_word[1]),
    .req_slot             (request_slot[1]),
    .req_tag              (request_tag[1]),
    .accept               (accept[1]),
    .ret_valid            (return_valid[1]),
    .ret_tag              (return_tag[1]),
    .ret_count            (return_count[1]),
    .offer_valid          (offer_valid[1]),
    .offer_key            (offer_key[1]),
    .offer_estimate       (offer_estimate[1]),
    .offer_hit            (offer_hit[1]),
    .offer_index          (lane_offer_index[1]),
    .drained              (lane_drained[1]),
    .least_estimate       (least_estimate),
    .cam_write_valid      (cam_write_valid),
    .cam_write_index      (cam_write_index),
    .cam_write_key        (cam_write_key),
    .cam_clear            (cam_clear),
    .splitter_write_valid (splitter_write_valid),
    .splitter_write_index (splitter_write_index),
    .splitter_write_data  (splitter_write_data),
    .group_width          (group_width),
    .group_width_write    (group_width_write)
  );

  lane_partition u_lane2 (
    .core_clk             (core_clk),
    .rst_n                (core_reset_n),
    .scan_en              (scan_en),
    .scan_in              (scan_in[5:4]),
    .scan_out             (scan_out[5:4]),
    .in_valid             (lane_in_valid[2]),
    .in_ready             (lane_in_ready[2]),
    .in_key               (lane_in_key[2]),
    .in_row_id            (lane_in_row_id[2]),
    .out_valid            (lane_out_valid[2]),
    .out_ready            (lane_out_ready[2]),
    .out_key              (lane_out_key[2]),
    .out_row_id           (lane_out_row_id[2]),
    .out_bucket           (lane_out_bucket[2]),
    .out_hot              (lane_out_hot[2]),
    .out_hot_index        (lane_out_hot_index[2]),
    .req_bank             (request_bank[2]),
    .req_word             (request_word[2]),
    .req_slot             (request_slot[2]),
    .req_tag              (request_tag[2]),
    .accept               (accept[2]),
    .ret_valid            (return_valid[2]),
    .ret_tag              (return_tag[2]),
    .ret_count            (return_count[2]),
    .offer_valid          (offer_valid[2]),
    .offer_key            (offer_key[2]),
    .offer_estimate       (offer_estimate[2]),
    .offer_hit            (offer_hit[2]),
    .offer_index          (lane_offer_index[2]),
    .drained              (lane_drained[2]),
    .least_estimate       (least_estimate),
    .cam_write_valid      (cam_write_valid),
    .cam_write_index      (cam_write_index),
    .cam_write_key        (cam_write_key),
    .cam_clear            (cam_clear),
    .splitter_write_valid (splitter_write_valid),
    .splitter_write_index (splitter_write_index),
    .splitter_write_data  (splitter_write_data),
    .group_width          (group_width),
    .group_width_write    (group_width_write)
  );

  lane_partition u_lane3 (
    .core_clk             (core_clk),
    .rst_n                (core_reset_n),
    .scan_en              (scan_en),
    .scan_in              (scan_in[7:6]),
    .scan_out             (scan_out[7:6]),
    .in_valid             (lane_in_valid[3]),
    .in_ready             (lane_in_ready[3]),
    .in_key               (lane_in_key[3]),
    .in_row_id            (lane_in_row_id[3]),
    .out_valid            (lane_out_valid[3]),
    .out_ready            (lane_out_ready[3]),
    .out_key              (lane_out_key[3]),
    .out_row_id           (lane_out_row_id[3]),
    .out_bucket           (lane_out_bucket[3]),
    .out_hot              (lane_out_hot[3]),
    .out_hot_index        (lane_out_hot_index[3]),
    .req_bank             (request_bank[3]),
    .req_word             (request_word[3]),
    .req_slot             (request_slot[3]),
    .req_tag              (request_tag[3]),
    .accept               (accept[3]),
    .ret_valid            (return_valid[3]),
    .ret_tag              (return_tag[3]),
    .ret_count            (return_count[3]),
    .offer_valid          (offer_valid[3]),
    .offer_key            (offer_key[3]),
    .offer_estimate       (offer_estimate[3]),
    .offer_hit            (offer_hit[3]),
    .offer_index          (lane_offer_index[3]),
    .drained              (lane_drained[3]),
    .least_estimate       (least_estimate),
    .cam_write_valid      (cam_write_valid),
    .cam_write_index      (cam_write_index),
    .cam_write_key        (cam_write_key),
    .cam_clear            (cam_clear),
    .splitter_write_valid (splitter_write_valid),
    .splitter_write_index (splitter_write_index),
    .splitter_write_data  (splitter_write_data),
    .group_width          (group_width),
    .group_width_write    (group_width_write)
  );

  // Sketch partition
  sketch_partition u_sketch (
    .core_clk        (core_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:8]),
    .scan_out        (scan_out[15:8]),
    .lane0_req_bank  (request_bank[0]),
    .lane0_req_word  (request_word[0]),
    .lane0_req_slot  (request_slot[0]),
    .lane0_req_tag   (request_tag[0]),
    .lane0_accept    (accept[0]),
    .lane0_ret_valid (return_valid[0]),
    .lane0_ret_tag   (return_tag[0]),
    .lane0_ret_count (return_count[0]),
    .lane1_req_bank  (request_bank[1]),
    .lane1_req_word  (request_word[1]),
    .lane1_req_slot  (request_slot[1]),
    .lane1_req_tag   (request_tag[1]),
    .lane1_accept    (accept[1]),
    .lane1_ret_valid (return_valid[1]),
    .lane1_ret_tag   (return_tag[1]),
    .lane1_ret_count (return_count[1]),
    .lane2_req_bank  (request_bank[2]),
    .lane2_req_word  (request_word[2]),
    .lane2_req_slot  (request_slot[2]),
    .lane2_req_tag   (request_tag[2]),
    .lane2_accept    (accept[2]),
    .lane2_ret_valid (return_valid[2]),
    .lane2_ret_tag   (return_tag[2]),
    .lane2_ret_count (return_count[2]),
    .lane3_req_bank  (request_bank[3]),
    .lane3_req_word  (request_word[3]),
    .lane3_req_slot  (request_slot[3]),
    .lane3_req_tag   (request_tag[3]),
    .lane3_accept    (accept[3]),
    .lane3_ret_valid (return_valid[3]),
    .lane3_ret_tag   (return_tag[3]),
    .lane3_ret_count (return_count[3]),
    .clear_hold      (clear_hold),
    .clear_done      (clear_done)
  );

  // Hot-set table
  hot_set_table u_hot_set_table (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .clear           (clear_start),
    .clear_hold      (clear_hold),
    .offer_valid     (offer_valid),
    .offer_key       (offer_key),
    .offer_estimate  (offer_estimate),
    .offer_hit       (offer_hit),
    .offer_index     (offer_index),
    .cam_write_valid (cam_write_valid),
    .cam_write_index (cam_write_index),
    .cam_write_key   (cam_write_key),
    .least_estimate  (least_estimate),
    .entry_valid     (entry_valid),
    .entry_key       (entry_key),
    .entry_estimate  (entry_estimate)
  );

  // Clear sequence
  clear_sequence u_clear_sequence (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .clear_start  (clear_start),
    .clear_done   (clear_done),
    .lane_drained (lane_drained),
    .clear_hold   (clear_hold),
    .cam_clear    (cam_clear)
  );

  // Core end of the register crossing
  register_bank u_register_bank (
    .clk                  (core_clk),
    .rst_n                (core_reset_n),
    .scan_en              (scan_en),
    .fabric_rst_n         (fabric_rst_n),
    .request_toggle       (request_toggle),
    .request_address      (request_address),
    .request_write        (request_write),
    .request_write_data   (request_write_data),
    .acknowledge_toggle   (acknowledge_toggle),
    .response_executed    (core_executed),
    .read_data            (core_read_data),
    .clear_busy           (clear_hold),
    .clear_start          (clear_start),
    .splitter_write_valid (splitter_write_valid),
    .splitter_write_index (splitter_write_index),
    .splitter_write_data  (splitter_write_data),
    .group_width          (group_width),
    .group_width_write    (group_width_write),
    .entry_valid          (entry_valid),
    .entry_key            (entry_key),
    .entry_estimate       (entry_estimate)
  );

  // AHB-Lite slave in the fabric domain
  ahb_slave u_ahb_slave (
    .clk                (fabric_clk),
    .rst_n              (fabric_rst_n),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hready         (ahb_hready),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hresp          (ahb_hresp),
    .ahb_hrdata         (ahb_hrdata),
    .core_in_reset      (!core_reset_n),
    .acknowledge_toggle (acknowledge_toggle),
    .core_executed      (core_executed),
    .core_read_data     (core_read_data),
    .request_toggle     (request_toggle),
    .request_address    (request_address),
    .request_write      (request_write),
    .request_write_data (request_write_data)
  );

endmodule
