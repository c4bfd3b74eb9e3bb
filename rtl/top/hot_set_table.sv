// Hot-set table

module hot_set_table
  import skew_partitioner_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,
  input  logic                                   clear,
  input  logic                                   clear_hold,
  input  logic [LANES-1:0]                       offer_valid,
  input  logic [LANES-1:0][KEY_BITS-1:0]         offer_key,
  input  logic [LANES-1:0][COUNT_BITS-1:0]       offer_estimate,
  input  logic [LANES-1:0]                       offer_hit,
  input  logic [LANES-1:0][HOT_INDEX_BITS-1:0]   offer_index,
  output logic                                   cam_write_valid,
  output logic [HOT_INDEX_BITS-1:0]              cam_write_index,
  output logic [KEY_BITS-1:0]                    cam_write_key,
  output logic [COUNT_BITS-1:0]                  least_estimate,
  output logic [HOT_ENTRIES-1:0]                 entry_valid,
  output logic [HOT_ENTRIES-1:0][KEY_BITS-1:0]   entry_key,
  output logic [HOT_ENTRIES-1:0][COUNT_BITS-1:0] entry_estimate
);

  localparam int LANE_BITS = $clog2(LANES);

  logic                                   flush;
  logic [HOT_INDEX_BITS-1:0]              least_index;

  // Replacement written at the most recent edge
  logic                                   last_valid;
  logic [HOT_INDEX_BITS-1:0]              last_index;

  // Lookup stage
  logic [HOT_ENTRIES-1:0][KEY_BITS:0]     tagged_key;
  logic [HOT_ENTRIES-1:0][COUNT_BITS-1:0] current_estimate;
  logic [LANES-1:0][KEY_BITS:0]           looked_up_key;
  logic [LANES-1:0]                       lookup_match;

  // Select stage
  logic [LANES-1:0]                       select_valid;
  logic [LANES-1:0]                       select_refresh;
  logic [LANES-1:0][KEY_BITS-1:0]         select_key;
  logic [LANES-1:0][COUNT_BITS-1:0]       select_estimate;
  logic [LANES-1:0][HOT_INDEX_BITS-1:0]   select_index;
  logic [LANES-1:0]                       select_live;
  logic [LANES-1:0]                       select_request;
  logic [LANE_BITS-1:0]                   select_pointer;
  logic                                   grant_found;
  logic [LANE_BITS-1:0]                   grant_lane;

  // Search stage
  logic [LANES-1:0]                       search_slot_active;
  logic [LANES-1:0][HOT_INDEX_BITS-1:0]   search_slot_index;
  logic [LANES-1:0][COUNT_BITS-1:0]       search_slot_estimate;
  logic                                   search_candidate_valid;
  logic [LANE_BITS-1:0]                   search_candidate_lane;
  logic [KEY_BITS-1:0]                    search_candidate_key;
  logic [COUNT_BITS-1:0]                  search_candidate_estimate;
  logic [LANES-1:0]                       search_slot_live;
  logic [HOT_ENTRIES-1:0]                 cam_match;
  logic                                   cam_hit;
  logic [HOT_INDEX_BITS-1:0]              cam_index;

  // Merge stage
  logic [LANES-1:0]                       merge_slot_active;
  logic [LANES-1:0][HOT_INDEX_BITS-1:0]   merge_slot_index;
  logic [LANES-1:0][COUNT_BITS-1:0]       merge_slot_estimate;
  logic                                   merge_candidate_valid;
  logic [LANE_BITS-1:0]                   merge_candidate_lane;
  logic [KEY_BITS-1:0]                    merge_candidate_key;
  logic [COUNT_BITS-1:0]                  merge_candidate_estimate;
  logic                                   merge_cam_hit;
  logic [HOT_INDEX_BITS-1:0]              merge_cam_index;
  logic                                   merge_same_key_as_previous;
  logic                                   merge_same_key_as_earlier;
  logic                                   merge_hit_live;
  logic                                   merge_joins;
  logic                                   merge_refresh;
  logic [HOT_INDEX_BITS-1:0]              merge_refresh_index;
  logic [LANES-1:0]                       combined_active;
  logic [LANES-1:0][HOT_INDEX_BITS-1:0]   combined_index;
  logic [LANES-1:0][COUNT_BITS-1:0]       combined_estimate;
  logic [LANES-1:0]                       dominated;

  // Write stage
  logic [LANES-1:0]                       write_slot_active;
  logic [LANES-1:0][HOT_INDEX_BITS-1:0]   write_slot_index;
  logic [LANES-1:0][COUNT_BITS-1:0]       write_slot_estimate;
  logic                                   write_candidate_valid;
  logic                                   write_candidate_refresh;
  logic [HOT_INDEX_BITS-1:0]              write_candidate_index;
  logic [LANE_BITS-1:0]                   write_candidate_lane;
  logic [KEY_BITS-1:0]                    write_candidate_key;
  logic [COUNT_BITS-1:0]                  write_candidate_estimate;
  logic                                   write_same_key_as_previous;
  logic                                   write_joins;
  logic                                   write_evicted;
  logic                                   write_miss;
  logic [LANES-1:0]                       write_live;
  logic [LANES-1:0][HOT_INDEX_BITS-1:0]   write_index;
  logic [LANES-1:0][COUNT_BITS-1:0]       write_estimate;
  logic [HOT_ENTRIES-1:0]                 refresh_target;
  logic [HOT_ENTRIES-1:0][COUNT_BITS-1:0] refresh_value;
  logic [HOT_ENTRIES-1:0]                 refresh_write;
  logic [HOT_ENTRIES-1:0]                 replace_write;
  logic                                   free_found;
  logic [HOT_INDEX_BITS-1:0]              free_index;
  logic [COUNT_BITS-1:0]                  least_current;
  logic                                   least_masked;
  logic                                   victim_found;
  logic [HOT_INDEX_BITS-1:0]              victim_index;
  logic [COUNT_BITS-1:0]                  victim_estimate;
  logic                                   victim_refreshed;
  logic                                   replace;
  logic [HOT_ENTRIES-1:0]                 written_last;
  logic [HOT_ENTRIES-1:0]                 written_earlier;

  assign flush = !rst_n || clear;

  // Look up each offer's entry by index
  always_comb begin
    for (int entry = 0; entry < HOT_ENTRIES; entry++) begin
      tagged_key[entry] = {entry_valid[entry], entry_key[entry]};
      current_estimate[entry] = entry_valid[entry] ? entry_estimate[entry] : '0;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lookup
    index_select #(
      .ENTRIES    (HOT_ENTRIES),
      .WIDTH      (KEY_BITS + 1),
      .INDEX_BITS (HOT_INDEX_BITS)
    ) u_lookup_select (
      .entries  (tagged_key),
      .index    (offer_index[lane]),
      .selected (looked_up_key[lane])
    );

    // Out-of-range leaves read as invalid
    assign lookup_match[lane] = looked_up_key[lane] == {1'b1, offer_key[lane]};
  end

  // Capture offers, discarded while a clear holds
  always_ff @(posedge clk) begin
    if (flush) begin
      select_valid <= '0;
    end else begin
      select_valid <= offer_valid & {LANES{!clear_hold}};
    end
  end

  always_ff @(posedge clk) begin
    select_refresh <= offer_hit & lookup_match;
    select_key <= offer_key;
    select_estimate <= offer_estimate;
    select_index <= offer_index;
  end

  // Split offers into refreshes and qualifying misses
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      select_live[lane] = select_valid[lane] && select_refresh[lane] && !(last_valid && last_index == select_index[lane]);
      select_request[lane] = select_valid[lane] && !select_live[lane] && select_estimate[lane] > least_estimate;
    end
  end

  // Pick one miss round-robin
  always_comb begin
    grant_found = 1'b0;
    grant_lane = select_pointer;
    for (int step = 0; step < LANES; step++) begin
      if (!grant_found && select_request[LANE_BITS'(select_pointer + LANE_BITS'(step))]) begin
        grant_found = 1'b1;
        grant_lane = LANE_BITS'(select_pointer + LANE_BITS'(step));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      select_pointer <= '0;
      search_slot_active <= '0;
      search_candidate_valid <= 1'b0;
    end else begin
      if (grant_found) begin
        select_pointer <= LANE_BITS'(grant_lane + 1'b1);
      end
      search_slot_active <= select_live;
      search_candidate_valid <= grant_found;
    end
  end

  always_ff @(posedge clk) begin
    search_slot_index <= select_index;
    search_slot_estimate <= select_estimate;
    search_candidate_lane <= grant_lane;
    search_candidate_key <= select_key[grant_lane];
    search_candidate_estimate <= select_estimate[grant_lane];
  end

  // Search the candidate key in the table
  always_comb begin
    cam_index = '0;
    for (int entry = 0; entry < HOT_ENTRIES; entry++) begin
      cam_match[entry] = entry_valid[entry] && entry_key[entry] == search_candidate_key;
      if (cam_match[entry]) begin
        cam_index = cam_index | HOT_INDEX_BITS'(entry);
      end
    end
    cam_hit = |cam_match;
  end

  // Drop refreshes whose entry was just replaced
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      search_slot_live[lane] = search_slot_active[lane] && !(last_valid && last_index == search_slot_index[lane]);
    end
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      merge_slot_active <= '0;
      merge_candidate_valid <= 1'b0;
    end else begin
      merge_slot_active <= search_slot_live;
      merge_candidate_valid <= search_candidate_valid;
    end
  end

  // The two replacements still ahead are compared by key
  always_ff @(posedge clk) begin
    merge_slot_index <= search_slot_index;
    merge_slot_estimate <= search_slot_estimate;
    merge_candidate_lane <= search_candidate_lane;
    merge_candidate_key <= search_candidate_key;
    merge_candidate_estimate <= search_candidate_estimate;
    merge_cam_hit <= cam_hit;
    merge_cam_index <= cam_index;
    merge_same_key_as_previous <= merge_candidate_valid && merge_candidate_key == search_candidate_key;
    merge_same_key_as_earlier <= write_candidate_valid && write_candidate_key == search_candidate_key;
  end

  // Turn a candidate found in the table into a refresh
  always_comb begin
    merge_hit_live = merge_candidate_valid && merge_cam_hit && !(last_valid && last_index == merge_cam_index);
    merge_joins = merge_candidate_valid && !merge_cam_hit && merge_same_key_as_earlier && last_valid;
    merge_refresh = merge_hit_live || merge_joins;
    merge_refresh_index = merge_joins ? last_index : merge_cam_index;

    for (int lane = 0; lane < LANES; lane++) begin
      combined_active[lane] = merge_slot_active[lane] && !(last_valid && last_index == merge_slot_index[lane]);
      combined_index[lane] = merge_slot_index[lane];
      combined_estimate[lane] = merge_slot_estimate[lane];
      if (merge_refresh && merge_candidate_lane == LANE_BITS'(lane)) begin
        combined_active[lane] = 1'b1;
        combined_index[lane] = merge_refresh_index;
        combined_estimate[lane] = merge_candidate_estimate;
      end
    end
  end

  // Keep only the largest refresh of each entry
  always_comb begin
    dominated = '0;
    for (int low = 0; low < LANES; low++) begin
      for (int high = 0; high < LANES; high++) begin
        if (high > low && combined_active[low] && combined_active[high] && combined_index[low] == combined_index[high]) begin
          if (combined_estimate[low] >= combined_estimate[high]) begin
            dominated[high] = 1'b1;
          end else begin
            dominated[low] = 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      write_slot_active <= '0;
      write_candidate_valid <= 1'b0;
    end else begin
      write_slot_active <= combined_active & ~dominated;
      write_candidate_valid <= merge_candidate_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_slot_index <= combined_index;
    write_slot_estimate <= combined_estimate;
    write_candidate_refresh <= merge_refresh;
    write_candidate_index <= merge_refresh_index;
    write_candidate_lane <= merge_candidate_lane;
    write_candidate_key <= merge_candidate_key;
    write_candidate_estimate <= merge_candidate_estimate;
    write_same_key_as_previous <= merge_same_key_as_previous;
  end

  // Resolve the candidate against the replacement just written
  always_comb begin
    write_joins = write_candidate_valid && !write_candidate_refresh && write_same_key_as_previous && last_valid;
    write_evicted = write_candidate_valid && write_candidate_refresh && last_valid && last_index == write_candidate_index;
    write_miss = (write_candidate_valid && !write_candidate_refresh && !write_joins) || write_evicted;

    for (int lane = 0; lane < LANES; lane++) begin
      write_live[lane] = write_slot_active[lane] && !(last_valid && last_index == write_slot_index[lane]);
      write_index[lane] = write_slot_index[lane];
      write_estimate[lane] = write_slot_estimate[lane];
      if (write_joins && write_candidate_lane == LANE_BITS'(lane)) begin
        write_live[lane] = 1'b1;
        write_index[lane] = last_index;
        write_estimate[lane] = write_candidate_estimate;
      end
    end
  end

  // Gather the refresh of each entry
  always_comb begin
    for (int entry = 0; entry < HOT_ENTRIES; entry++) begin
      refresh_target[entry] = 1'b0;
      refresh_value[entry] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (write_live[lane] && write_index[lane] == HOT_INDEX_BITS'(entry)) begin
          refresh_target[entry] = 1'b1;
          refresh_value[entry] = refresh_value[entry] | write_estimate[lane];
        end
      end
      refresh_write[entry] = refresh_target[entry] && refresh_value[entry] > entry_estimate[entry];
    end
  end

  // Find the first empty entry
  always_comb begin
    free_found = 1'b0;
    free_index = '0;
    for (int entry = 0; entry < HOT_ENTRIES; entry++) begin
      if (!free_found && !entry_valid[entry]) begin
        free_found = 1'b1;
        free_index = HOT_INDEX_BITS'(entry);
      end
    end
  end

  // Current estimate of the least entry
  index_select #(
    .ENTRIES    (HOT_ENTRIES),
    .WIDTH      (COUNT_BITS),
    .INDEX_BITS (HOT_INDEX_BITS)
  ) u_victim_select (
    .entries  (current_estimate),
    .index    (least_index),
    .selected (least_current)
  );

  // Choose the victim and decide the replacement
  // Take the first empty entry ahead of the tree, because the tree names a stale least entry for two
  // cycles after each write. A replaced entry is valid from the next edge, so the search never repeats it.
  always_comb begin
    least_masked = 1'b0;
    for (int entry = 0; entry < HOT_ENTRIES; entry++) begin
      if ((written_last[entry] || written_earlier[entry]) && least_index == HOT_INDEX_BITS'(entry)) begin
        least_masked = 1'b1;
      end
    end
    victim_found = free_found || !least_masked;
    victim_index = free_found ? free_index : least_index;
    victim_estimate = free_found ? '0 : least_current;

    victim_refreshed = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (write_live[lane] && write_index[lane] == victim_index) begin
        victim_refreshed = 1'b1;
      end
    end
    replace = write_miss && victim_found && !victim_refreshed && write_candidate_estimate > victim_estimate;
    for (int entry = 0; entry < HOT_ENTRIES; entry++) begin
      replace_write[entry] = replace && victim_index == HOT_INDEX_BITS'(entry);
    end
  end

  // Entry state
  always_ff @(posedge clk) begin
    if (flush) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= entry_valid | replace_write;
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < HOT_ENTRIES; entry++) begin
      if (replace_write[entry]) begin
        entry_estimate[entry] <= write_candidate_estimate;
      end else if (refresh_write[entry]) begin
        entry_estimate[entry] <= refresh_value[entry];
      end
    end
  end

  // Keys change only on replacement
  for (genvar entry = 0; entry < HOT_ENTRIES; entry++) begin : g_key
    logic                key_clock;
    logic [KEY_BITS-1:0] key_register;

    clock_gate u_key_gate (
      .clk       (clk),
      .enable    (replace_write[entry]),
      .scan_en   (scan_en),
      .gated_clk (key_clock)
    );

    always_ff @(posedge key_clock) begin
      key_register <= write_candidate_key;
    end

    assign entry_key[entry] = key_register;
  end

  // Replacement history for refresh checks
  always_ff @(posedge clk) begin
    if (flush) begin
      last_valid <= 1'b0;
    end else begin
      last_valid <= replace;
    end
  end

  always_ff @(posedge clk) begin
    last_index <= victim_index;
  end

  // Mask entries written while the tree catches up
  always_ff @(posedge clk) begin
    if (flush) begin
      written_last <= '0;
      written_earlier <= '0;
    end else begin
      written_last <= replace_write | refresh_write;
      written_earlier <= written_last;
    end
  end

  // Broadcast exactly the entry write of the same edge
  always_ff @(posedge clk) begin
    if (flush) begin
      cam_write_valid <= 1'b0;
    end else begin
      cam_write_valid <= |replace_write;
    end
  end

  always_ff @(posedge clk) begin
    if (|replace_write) begin
      cam_write_index <= victim_index;
      cam_write_key <= write_candidate_key;
    end
  end

  // Every broadcast names an entry that holds its key
  // A gate-level simulation starts every register at a random value, so the
  // check starts after a reset. Synthesis reads the unguarded block: yosys
  // numbers its cells in reading order, and a block or name less or more
  // changes the netlist.
`ifndef SYNTHESIS
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < HOT_ENTRIES; entry++) begin
      if (reset_seen && rst_n && cam_write_valid && cam_write_index == HOT_INDEX_BITS'(entry)) begin
        assert (entry_valid[entry] && entry_key[entry] == cam_write_key)
          else $error("broadcast of entry %0d disagrees with the table", entry);
      end
    end
  end
`else
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < HOT_ENTRIES; entry++) begin
      if (rst_n && cam_write_valid && cam_write_index == HOT_INDEX_BITS'(entry)) begin
        assert (entry_valid[entry] && entry_key[entry] == cam_write_key)
          else $error("broadcast of entry %0d disagrees with the table", entry);
      end
    end
  end
`endif

  // Least entry, two cycles behind the table
  minimum_tree u_minimum_tree (
    .clk            (clk),
    .entry_valid    (entry_valid),
    .entry_estimate (entry_estimate),
    .least_estimate (least_estimate),
    .least_index    (least_index)
  );

endmodule
