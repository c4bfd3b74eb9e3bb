// Estimate collector

module lane_collector
  import skew_partitioner_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       load_valid,
  input  logic [TAG_BITS-1:0]        load_tag,
  input  logic [KEY_BITS-1:0]        load_key,
  input  logic                       load_hit,
  input  logic [HOT_INDEX_BITS-1:0]  load_index,
  input  logic [ROWS-1:0]            return_valid,
  input  logic [ROWS*TAG_BITS-1:0]   return_tag,
  input  logic [ROWS*COUNT_BITS-1:0] return_count,
  input  logic [COUNT_BITS-1:0]      least_estimate,
  output logic [TAGS-1:0]            tag_available,
  output logic                       idle,
  output logic                       offer_valid,
  output logic [KEY_BITS-1:0]        offer_key,
  output logic [COUNT_BITS-1:0]      offer_estimate,
  output logic                       offer_hit,
  output logic [HOT_INDEX_BITS-1:0]  offer_index
);

  logic [TAGS-1:0]           entry_loaded;
  logic [ROWS-1:0]           entry_returned [TAGS];
  logic [KEY_BITS-1:0]       entry_key [TAGS];
  logic [TAGS-1:0]           entry_hit;
  logic [HOT_INDEX_BITS-1:0] entry_index [TAGS];
  logic [COUNT_BITS-1:0]     entry_count [TAGS][ROWS];
  logic [TAGS-1:0]           entry_busy;
  logic [TAGS-1:0]           entry_complete;
  logic [TAG_BITS-1:0]       oldest_tag;
  logic [TAGS-1:0]           oldest_onward;
  logic [TAGS-1:0]           complete_onward;
  logic                      onward_found;
  logic [TAG_BITS-1:0]       onward_tag;
  logic [TAG_BITS-1:0]       wrapped_tag;
  logic                      select_found;
  logic [TAG_BITS-1:0]       select_tag;
  logic [TAGS-1:0]           select_release;
  logic                      selected_valid;
  logic [KEY_BITS-1:0]       selected_key;
  logic                      selected_hit;
  logic [HOT_INDEX_BITS-1:0] selected_index;
  logic [COUNT_BITS-1:0]     selected_count [ROWS];
  logic [COUNT_BITS-1:0]     estimate;
  logic                      qualified;

  // Entry status
  always_comb begin
    for (int e = 0; e < TAGS; e++) begin
      entry_busy[e] = entry_loaded[e] | (|entry_returned[e]);
      entry_complete[e] = entry_loaded[e] & (&entry_returned[e]);
      select_release[e] = select_found & (select_tag == TAG_BITS'(e));
    end
  end

  // An entry released this cycle can take the next request
  assign tag_available = ~entry_busy | select_release;
  assign idle = ~(|entry_busy) & ~selected_valid;

  // Returns may come before the tuple is loaded, so both set their own flags
  always_ff @(posedge clk) begin
    for (int e = 0; e < TAGS; e++) begin
      if (reset || select_release[e]) begin
        entry_loaded[e] <= 1'b0;
        entry_returned[e] <= '0;
      end else begin
        if (load_valid && load_tag == TAG_BITS'(e)) begin
          entry_loaded[e] <= 1'b1;
        end
        for (int r = 0; r < ROWS; r++) begin
          if (return_valid[r] && return_tag[r*TAG_BITS +: TAG_BITS] == TAG_BITS'(e)) begin
            entry_returned[e][r] <= 1'b1;
          end
        end
      end
    end
  end

  // Each row returns a tag once
  // A gate-level simulation starts every register at a random value, so the
  // retimed reset can be high in the first cycle in the lane alone while the
  // sketch holds random returns. The check starts once a reset has held for
  // two cycles. Synthesis reads the unguarded block: yosys numbers its cells
  // in reading order, and a block or name less or more changes the netlist.
`ifndef SYNTHESIS
  logic reset_held = 1'b0;
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_held <= 1'b1;
      reset_seen <= reset_held;
    end else begin
      reset_held <= 1'b0;
      for (int r = 0; r < ROWS; r++) begin
        assert (!(reset_seen && return_valid[r] && entry_returned[return_tag[r*TAG_BITS +: TAG_BITS]][r]))
          else $error("row %0d returned tag %0d twice", r, return_tag[r*TAG_BITS +: TAG_BITS]);
      end
    end
  end
`else
  always_ff @(posedge clk) begin
    if (!reset) begin
      for (int r = 0; r < ROWS; r++) begin
        assert (!(return_valid[r] && entry_returned[return_tag[r*TAG_BITS +: TAG_BITS]][r]))
          else $error("row %0d returned tag %0d twice", r, return_tag[r*TAG_BITS +: TAG_BITS]);
      end
    end
  end
`endif

  // Store tuple fields and counts
  always_ff @(posedge clk) begin
    for (int e = 0; e < TAGS; e++) begin
      if (load_valid && load_tag == TAG_BITS'(e)) begin
        entry_key[e] <= load_key;
        entry_hit[e] <= load_hit;
        entry_index[e] <= load_index;
      end
      for (int r = 0; r < ROWS; r++) begin
        if (return_valid[r] && return_tag[r*TAG_BITS +: TAG_BITS] == TAG_BITS'(e)) begin
          entry_count[e][r] <= return_count[r*COUNT_BITS +: COUNT_BITS];
        end
      end
    end
  end

  // Track the oldest tag, the one after the last loaded
  always_ff @(posedge clk) begin
    if (reset) begin
      oldest_tag <= '0;
    end else if (load_valid) begin
      oldest_tag <= load_tag + TAG_BITS'(1);
    end
  end

  always_comb begin
    for (int e = 0; e < TAGS; e++) begin
      oldest_onward[e] = (TAG_BITS'(e) >= oldest_tag);
    end
  end

  assign complete_onward = entry_complete & oldest_onward;

  // Select the oldest complete tag
  // Tags are issued in order, so the lane waits for the oldest one. Taking the
  // lowest index instead would hold it behind newer tags once the tags wrap.
  lane_priority_encoder #(
    .WIDTH      (TAGS),
    .INDEX_BITS (TAG_BITS)
  ) u_select_onward (
    .request (complete_onward),
    .found   (onward_found),
    .index   (onward_tag)
  );

  lane_priority_encoder #(
    .WIDTH      (TAGS),
    .INDEX_BITS (TAG_BITS)
  ) u_select_wrapped (
    .request (entry_complete),
    .found   (select_found),
    .index   (wrapped_tag)
  );

  assign select_tag = onward_found ? onward_tag : wrapped_tag;

  always_ff @(posedge clk) begin
    if (reset) begin
      selected_valid <= 1'b0;
    end else begin
      selected_valid <= select_found;
    end
  end

  always_ff @(posedge clk) begin
    if (select_found) begin
      selected_key <= entry_key[select_tag];
      selected_hit <= entry_hit[select_tag];
      selected_index <= entry_index[select_tag];
      for (int r = 0; r < ROWS; r++) begin
        selected_count[r] <= entry_count[select_tag][r];
      end
    end
  end

  // Take the least count
  always_comb begin
    if (selected_count[0] <= selected_count[1] && selected_count[0] <= selected_count[2]) begin
      estimate = selected_count[0];
    end else if (selected_count[1] <= selected_count[2]) begin
      estimate = selected_count[1];
    end else begin
      estimate = selected_count[2];
    end
  end

  // Every count above the least estimate is the same test as the minimum above it, without the
  // minimum in the path
  always_comb begin
    qualified = 1'b1;
    for (int r = 0; r < ROWS; r++) begin
      qualified = qualified & (selected_count[r] > least_estimate);
    end
    qualified = qualified | selected_hit;
  end

  // Offer register
  always_ff @(posedge clk) begin
    if (reset) begin
      offer_valid <= 1'b0;
    end else begin
      offer_valid <= selected_valid & qualified;
    end
  end

  always_ff @(posedge clk) begin
    if (selected_valid) begin
      offer_key <= selected_key;
      offer_estimate <= estimate;
      offer_hit <= selected_hit;
      offer_index <= selected_index;
    end
  end

endmodule
