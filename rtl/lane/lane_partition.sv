// Lane partition

module lane_partition
  import skew_partitioner_pkg::*;
(
  input  logic                             core_clk,
  input  logic                             rst_n,
  input  logic                             scan_en,
  input  logic [1:0]                       scan_in,
  output logic [1:0]                       scan_out,
  input  logic                             in_valid,
  output logic                             in_ready,
  input  logic [KEY_BITS-1:0]              in_key,
  input  logic [ROW_ID_BITS-1:0]           in_row_id,
  output logic                             out_valid,
  input  logic                             out_ready,
  output logic [KEY_BITS-1:0]              out_key,
  output logic [ROW_ID_BITS-1:0]           out_row_id,
  output logic [BUCKET_BITS-1:0]           out_bucket,
  output logic                             out_hot,
  output logic [HOT_INDEX_BITS-1:0]        out_hot_index,
  output logic [ROWS*BANKS-1:0]            req_bank,
  output logic [ROWS*$clog2(WORDS)-1:0]    req_word,
  output logic [ROWS*$clog2(SLOTS)-1:0]    req_slot,
  output logic [TAG_BITS-1:0]              req_tag,
  input  logic                             accept,
  input  logic [ROWS-1:0]                  ret_valid,
  input  logic [ROWS*TAG_BITS-1:0]         ret_tag,
  input  logic [ROWS*COUNT_BITS-1:0]       ret_count,
  output logic                             offer_valid,
  output logic [KEY_BITS-1:0]              offer_key,
  output logic [COUNT_BITS-1:0]            offer_estimate,
  output logic                             offer_hit,
  output logic [HOT_INDEX_BITS-1:0]        offer_index,
  output logic                             drained,
  input  logic [COUNT_BITS-1:0]            least_estimate,
  input  logic                             cam_write_valid,
  input  logic [HOT_INDEX_BITS-1:0]        cam_write_index,
  input  logic [KEY_BITS-1:0]              cam_write_key,
  input  logic                             cam_clear,
  input  logic                             splitter_write_valid,
  input  logic [4:0]                       splitter_write_index,
  input  logic [KEY_BITS-1:0]              splitter_write_data,
  input  logic [5:0]                       group_width,
  input  logic                             group_width_write
);

  localparam int BANK_BITS = $clog2(BANKS);
  localparam int WORD_BITS = $clog2(WORDS);
  localparam int SLOT_BITS = $clog2(SLOTS);

  // Decode each row's bank to one-hot
  function automatic logic [ROWS*BANKS-1:0] bank_select(input logic [ROWS*BANK_BITS-1:0] bank);
    logic [ROWS*BANKS-1:0] select;
    select = '0;
    for (int r = 0; r < ROWS; r++) begin
      select[r*BANKS +: BANKS] = BANKS'(1) << bank[r*BANK_BITS +: BANK_BITS];
    end
    return select;
  endfunction

  // The flow stitches the chains
  assign scan_out = '0;

  // Retime reset
  logic reset;

  always_ff @(posedge core_clk) begin
    reset <= ~rst_n;
  end

  // Register broadcasts
  logic                      splitter_valid;
  logic [4:0]                splitter_index;
  logic [KEY_BITS-1:0]       splitter_data;
  logic                      cam_valid;
  logic [HOT_INDEX_BITS-1:0] cam_index;
  logic [KEY_BITS-1:0]       cam_key;
  logic                      cam_clear_all;
  logic [5:0]                width;
  logic                      width_write;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      splitter_valid <= 1'b0;
      cam_valid <= 1'b0;
      cam_clear_all <= 1'b0;
      width_write <= 1'b0;
    end else begin
      splitter_valid <= splitter_write_valid;
      cam_valid <= cam_write_valid;
      cam_clear_all <= cam_clear;
      width_write <= group_width_write;
    end
  end

  always_ff @(posedge core_clk) begin
    splitter_index <= splitter_write_index;
    splitter_data <= splitter_write_data;
    cam_index <= cam_write_index;
    cam_key <= cam_write_key;
    width <= group_width;
  end

  // Pipeline control
  logic                      advance;
  logic                      advance_early;
  logic                      advance_on_accept;
  logic                      request_enable;
  logic                      request_load;
  logic                      output_blocked;
  logic                      stage3_waiting;
  logic                      head_valid;
  logic [KEY_BITS-1:0]       head_key;
  logic [ROW_ID_BITS-1:0]    head_row_id;
  logic                      stage1_valid;
  logic                      stage2_valid;
  logic                      stage3_valid;
  logic                      stage3_requesting;
  logic                      stage3_accepted;
  logic                      stage4_fresh;

  assign output_blocked = out_valid & ~out_ready;
  assign stage3_waiting = stage3_valid & ~stage3_requesting & ~stage3_accepted;
  assign advance_early = reset | (~output_blocked & (~stage3_valid | stage3_accepted));
  assign advance_on_accept = ~output_blocked & stage3_requesting;

  // Accept comes late in the cycle, so it passes one AO21 before the stage clock gates
  assign advance = advance_early | (advance_on_accept & accept);
  assign request_enable = reset | ~stage3_requesting | accept;

  // Input skid buffer
  lane_input_buffer u_input_buffer (
    .clk         (core_clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .in_valid    (in_valid),
    .in_ready    (in_ready),
    .in_key      (in_key),
    .in_row_id   (in_row_id),
    .advance     (advance),
    .head_valid  (head_valid),
    .head_key    (head_key),
    .head_row_id (head_row_id)
  );

  // Stage 1 registers
  logic                   stage1_key_clock;
  logic                   stage1_row_id_clock;
  logic [KEY_BITS-1:0]    stage1_key;
  logic [ROW_ID_BITS-1:0] stage1_row_id;

  clock_gate u_gate_stage1_key (
    .clk       (core_clk),
    .enable    (advance),
    .scan_en   (scan_en),
    .gated_clk (stage1_key_clock)
  );

  clock_gate u_gate_stage1_row_id (
    .clk       (core_clk),
    .enable    (advance),
    .scan_en   (scan_en),
    .gated_clk (stage1_row_id_clock)
  );

  always_ff @(posedge stage1_key_clock) begin
    if (reset) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= head_valid;
    end
  end

  always_ff @(posedge stage1_key_clock) begin
    stage1_key <= head_key;
  end

  always_ff @(posedge stage1_row_id_clock) begin
    stage1_row_id <= head_row_id;
  end

  // Hash each row
  logic [ROWS*HASH_BITS-1:0] stage1_hash;
  logic [ROWS*BANK_BITS-1:0] stage1_bank;
  logic [ROWS*WORD_BITS-1:0] stage1_word;
  logic [ROWS*SLOT_BITS-1:0] stage1_slot;

  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      for (int j = 0; j < HASH_BITS; j++) begin
        stage1_hash[r*HASH_BITS+j] = ^(stage1_key & HASH_MASKS[(r*HASH_BITS+j)*32 +: 32]);
      end
      stage1_bank[r*BANK_BITS +: BANK_BITS] = stage1_hash[r*HASH_BITS +: BANK_BITS];
      stage1_word[r*WORD_BITS +: WORD_BITS] = stage1_hash[r*HASH_BITS+BANK_BITS +: WORD_BITS];
      stage1_slot[r*SLOT_BITS +: SLOT_BITS] = stage1_hash[r*HASH_BITS+BANK_BITS+WORD_BITS +: SLOT_BITS];
    end
  end

  // Compare splitter halves
  logic [SPLITTERS-1:0] stage1_high_below;
  logic [SPLITTERS-1:0] stage1_high_equal;
  logic [SPLITTERS-1:0] stage1_low_at_or_below;

  lane_range_search u_range_search (
    .clk             (core_clk),
    .write_valid     (splitter_valid),
    .write_index     (splitter_index),
    .write_data      (splitter_data),
    .key             (stage1_key),
    .high_below      (stage1_high_below),
    .high_equal      (stage1_high_equal),
    .low_at_or_below (stage1_low_at_or_below)
  );

  // Stage 2 registers
  logic                      stage2_key_clock;
  logic                      stage2_row_id_clock;
  logic                      stage2_word_clock;
  logic                      stage2_compare_clock;
  logic [KEY_BITS-1:0]       stage2_key;
  logic [ROW_ID_BITS-1:0]    stage2_row_id;
  logic [ROWS*BANK_BITS-1:0] stage2_bank;
  logic [ROWS*WORD_BITS-1:0] stage2_word;
  logic [ROWS*SLOT_BITS-1:0] stage2_slot;
  logic [SPLITTERS-1:0]      stage2_high_below;
  logic [SPLITTERS-1:0]      stage2_high_equal;
  logic [SPLITTERS-1:0]      stage2_low_at_or_below;

  clock_gate u_gate_stage2_key (
    .clk       (core_clk),
    .enable    (advance),
    .scan_en   (scan_en),
    .gated_clk (stage2_key_clock)
  );

  clock_gate u_gate_stage2_row_id (
    .clk       (core_clk),
    .enable    (advance),
    .scan_en   (scan_en),
    .gated_clk (stage2_row_id_clock)
  );

  clock_gate u_gate_stage2_word (
    .clk       (core_clk),
    .enable    (advance),
    .scan_en   (scan_en),
    .gated_clk (stage2_word_clock)
  );

  clock_gate u_gate_stage2_compare (
    .clk       (core_clk),
    .enable    (advance),
    .scan_en   (scan_en),
    .gated_clk (stage2_compare_clock)
  );

  always_ff @(posedge stage2_key_clock) begin
    if (reset) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge stage2_key_clock) begin
    stage2_key <= stage1_key;
    stage2_bank <= stage1_bank;
    stage2_slot <= stage1_slot;
  end

  always_ff @(posedge stage2_row_id_clock) begin
    stage2_row_id <= stage1_row_id;
  end

  always_ff @(posedge stage2_word_clock) begin
    stage2_word <= stage1_word;
    stage2_high_below <= stage1_high_below;
  end

  always_ff @(posedge stage2_compare_clock) begin
    stage2_high_equal <= stage1_high_equal;
    stage2_low_at_or_below <= stage1_low_at_or_below;
  end

  // Count the range bucket
  logic [BUCKET_BITS-1:0] stage2_bucket;

  lane_bucket_count u_bucket_count (
    .high_below      (stage2_high_below),
    .high_equal      (stage2_high_equal),
    .low_at_or_below (stage2_low_at_or_below),
    .bucket          (stage2_bucket)
  );

  // Match the hot set
  logic                      stage2_hot;
  logic [HOT_INDEX_BITS-1:0] stage2_hot_index;

  lane_hot_match u_hot_match (
    .clk         (core_clk),
    .reset       (reset),
    .clear       (cam_clear_all),
    .write_valid (cam_valid),
    .write_index (cam_index),
    .write_key   (cam_key),
    .lookup_key  (stage2_key),
    .hit         (stage2_hot),
    .hit_index   (stage2_hot_index)
  );

  // Stage 3 registers
  logic                      stage3_key_clock;
  logic                      stage3_row_id_clock;
  logic [KEY_BITS-1:0]       stage3_key;
  logic [ROW_ID_BITS-1:0]    stage3_row_id;
  logic [ROWS*BANK_BITS-1:0] stage3_bank;
  logic [BUCKET_BITS-1:0]    stage3_bucket;
  logic                      stage3_hot;
  logic [HOT_INDEX_BITS-1:0] stage3_hot_index;
  logic [TAG_BITS-1:0]       stage3_tag;

  clock_gate u_gate_stage3_key (
    .clk       (core_clk),
    .enable    (advance),
    .scan_en   (scan_en),
    .gated_clk (stage3_key_clock)
  );

  clock_gate u_gate_stage3_row_id (
    .clk       (core_clk),
    .enable    (advance),
    .scan_en   (scan_en),
    .gated_clk (stage3_row_id_clock)
  );

  // Issue tags in order, one per tuple that leaves
  always_ff @(posedge stage3_key_clock) begin
    if (reset) begin
      stage3_valid <= 1'b0;
      stage3_tag <= '0;
    end else begin
      stage3_valid <= stage2_valid;
      stage3_tag <= stage3_tag + TAG_BITS'(stage3_valid);
    end
  end

  always_ff @(posedge stage3_key_clock) begin
    stage3_key <= stage2_key;
    stage3_bank <= stage2_bank;
    stage3_bucket <= stage2_bucket;
    stage3_hot <= stage2_hot;
    stage3_hot_index <= stage2_hot_index;
  end

  always_ff @(posedge stage3_row_id_clock) begin
    stage3_row_id <= stage2_row_id;
  end

  assign req_tag = stage3_tag;

  // Request registers
  logic [TAGS-1:0]       tag_available;
  logic [TAG_BITS-1:0]   next_tag;
  logic                  request_clock;
  logic                  requesting_next;
  logic [ROWS*BANKS-1:0] bank_next;

  assign next_tag = stage3_tag + TAG_BITS'(stage3_valid);

  // While enabled, a load is always an advance, so the data needs no accept
  assign request_load = ~output_blocked & ~stage3_waiting;

  always_comb begin
    if (request_load) begin
      requesting_next = stage2_valid & tag_available[next_tag];
      bank_next = {ROWS*BANKS{requesting_next}} & bank_select(stage2_bank);
    end else begin
      requesting_next = stage3_waiting & tag_available[stage3_tag];
      bank_next = {ROWS*BANKS{requesting_next}} & bank_select(stage3_bank);
    end
  end

  clock_gate u_gate_request (
    .clk       (core_clk),
    .enable    (request_enable),
    .scan_en   (scan_en),
    .gated_clk (request_clock)
  );

  always_ff @(posedge request_clock) begin
    if (reset) begin
      stage3_requesting <= 1'b0;
      stage3_accepted <= 1'b0;
      req_bank <= '0;
    end else if (request_load) begin
      stage3_requesting <= requesting_next;
      stage3_accepted <= 1'b0;
      req_bank <= bank_next;
    end else begin
      stage3_requesting <= requesting_next;
      stage3_accepted <= stage3_accepted | stage3_requesting;
      req_bank <= bank_next;
    end
  end

  always_ff @(posedge request_clock) begin
    if (request_load) begin
      req_word <= stage2_word;
      req_slot <= stage2_slot;
    end
  end

  // Spread hot keys over the group
  logic [BUCKET_BITS-1:0] stage3_offset;
  logic [BUCKET_BITS-1:0] stage3_out_bucket;

  lane_offsets u_offsets (
    .clk         (core_clk),
    .reset       (reset),
    .clear_all   (cam_clear_all | width_write),
    .clear_valid (cam_valid),
    .clear_index (cam_index),
    .group_width (width),
    .step_valid  (stage4_fresh & out_hot),
    .step_index  (out_hot_index),
    .read_index  (stage3_hot_index),
    .read_offset (stage3_offset)
  );

  assign stage3_out_bucket = stage3_hot ? stage3_bucket + stage3_offset : stage3_bucket;

  // Output registers
  logic                stage4_key_clock;
  logic                stage4_row_id_clock;
  logic [TAG_BITS-1:0] stage4_tag;

  clock_gate u_gate_stage4_key (
    .clk       (core_clk),
    .enable    (advance),
    .scan_en   (scan_en),
    .gated_clk (stage4_key_clock)
  );

  clock_gate u_gate_stage4_row_id (
    .clk       (core_clk),
    .enable    (advance),
    .scan_en   (scan_en),
    .gated_clk (stage4_row_id_clock)
  );

  always_ff @(posedge core_clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      stage4_fresh <= 1'b0;
    end else begin
      out_valid <= advance ? stage3_valid : output_blocked;
      stage4_fresh <= advance & stage3_valid;
    end
  end

  always_ff @(posedge stage4_key_clock) begin
    out_key <= stage3_key;
    out_bucket <= stage3_out_bucket;
    out_hot <= stage3_hot;
    out_hot_index <= stage3_hot_index;
    stage4_tag <= stage3_tag;
  end

  always_ff @(posedge stage4_row_id_clock) begin
    out_row_id <= stage3_row_id;
  end

  // Collect the counts
  logic collector_idle;

  lane_collector u_collector (
    .clk            (core_clk),
    .reset          (reset),
    .load_valid     (stage4_fresh),
    .load_tag       (stage4_tag),
    .load_key       (out_key),
    .load_hit       (out_hot),
    .load_index     (out_hot_index),
    .return_valid   (ret_valid),
    .return_tag     (ret_tag),
    .return_count   (ret_count),
    .least_estimate (least_estimate),
    .tag_available  (tag_available),
    .idle           (collector_idle),
    .offer_valid    (offer_valid),
    .offer_key      (offer_key),
    .offer_estimate (offer_estimate),
    .offer_hit      (offer_hit),
    .offer_index    (offer_index)
  );

  // An accepted tuple counts as busy until the collector has loaded it
  always_ff @(posedge core_clk) begin
    if (reset) begin
      drained <= 1'b0;
    end else begin
      drained <= collector_idle & ~stage3_accepted & ~stage4_fresh;
    end
  end

endmodule
