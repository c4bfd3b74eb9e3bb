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
  logic [LANE_BITS-1:0]                   last_lane;
  logic [KEY_BITS-1:0]                    last_key;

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
  logic [LANES-1:0]                       select_miss;

  // Search stage
  logic [LANES-1:0]                       search_refresh;
  logic [LANES-1:0]                       search_miss;
  logic [LANES-1:0][KEY_BITS-1:0]         search_key;
  logic [LANES-1:0][COUNT_BITS-1:0]       search_estimate;
  logic [LANES-1:0][HOT_INDEX_BITS-1:0]   search_index;
  logic [LANES-1:0]                       search_evicted;
  logic [LANES-1:0]                       search_live;
  logic [LANES-1:0]                       search_lookup;
  logic [LANES-1:0]                       cam_hit;
  logic [LANES-1:0][HOT_INDEX_BITS-1:0]   cam_index;

  // Merge stage
  logic [LANES-1:0]                       merge_refresh;
  logic [LANES-1:0]                       merge_miss;
  logic [LANES-1:0]                       merge_cam_hit;
  logic [LANES-1:0][HOT_INDEX_BITS-1:0]   merge_cam_index;
  logic [LANES-1:0][KEY_BITS-1:0]         merge_key;
  logic [LANES-1:0][COUNT_BITS-1:0]       merge_estimate;
  logic [LANES-1:0][HOT_INDEX_BITS-1:0]   merge_index;
  logic [LANES-1:0]                       merge_evicted;
  logic [LANES-1:0]                       merge_found;
  logic [LANES-1:0]                       merge_joins;
  logic [LANES-1:0]                       combined_active;
  logic [LANES-1:0]                       combined_candidate;
  logic [LANES-1:0][HOT_INDEX_BITS-1:0]   combined_index;
  logic [LANES-1:0]                       dominated;

  // Write stage
  logic [LANES-1:0]                       write_active;
  logic [LANES-1:0]                       write_candidate;
  logic [LANES-1:0][HOT_INDEX_BITS-1:0]   write_slot_index;
  logic [LANES-1:0][KEY_BITS-1:0]         write_key;
  logic [LANES-1:0][COUNT_BITS-1:0]       write_estimate;
  logic [LANES*LANES-1:0]                 write_same_key_as_last;
  logic [LANES*LANES-1:0]                 write_not_below;
  logic [LANES-1:0]                       write_evicted;
  logic [LANES-1:0]                       write_follows;
  logic [LANES-1:0]                       write_joins;
  logic [LANES-1:0]                       write_live;
  logic [LANES-1:0][HOT_INDEX_BITS-1:0]   write_index;
  logic [LANES-1:0]                       write_miss;
  logic [LANE_BITS-1:0]                   grant_pointer;
  logic                                   grant_found;
  logic [LANE_BITS-1:0]                   grant_lane;
  logic [KEY_BITS-1:0]                    replace_key;
  logic [COUNT_BITS-1:0]                  replace_estimate;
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
  logic [LANES-1:0]                       victim_refreshed_by;
  logic [LANES-1:0]                       exceeds_victim;
  logic                                   replace;
  logic [HOT_ENTRIES-1:0]                 replaced_last;
  logic [HOT_ENTRIES-1:0]                 replaced_earlier;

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
  // A miss at or below the least estimate could only refresh an entry that
  // already holds a larger estimate, so it is dropped here.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      select_live[lane] = select_valid[lane] && select_refresh[lane] && !(last_valid && last_index == select_index[lane]);
      select_miss[lane] = select_valid[lane] && !select_live[lane] && select_estimate[lane] > least_estimate;
    end
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      search_refresh <= '0;
      search_miss <= '0;
    end else begin
      search_refresh <= select_live;
      search_miss <= select_miss;
    end
  end

  always_ff @(posedge clk) begin
    search_key <= select_key;
    search_estimate <= select_estimate;
    search_index <= select_index;
  end

  // Treat a refresh whose entry was just replaced as a miss
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      search_evicted[lane] = search_refresh[lane] && last_valid && last_index == search_index[lane];
      search_live[lane] = search_refresh[lane] && !search_evicted[lane];
      search_lookup[lane] = search_miss[lane] || search_evicted[lane];
    end
  end

  // Search every miss key in the table
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      cam_hit[lane] = 1'b0;
      cam_index[lane] = '0;
      for (int entry = 0; entry < HOT_ENTRIES; entry++) begin
        if (entry_valid[entry] && entry_key[entry] == search_key[lane]) begin
          cam_hit[lane] = 1'b1;
          cam_index[lane] = cam_index[lane] | HOT_INDEX_BITS'(entry);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      merge_refresh <= '0;
      merge_miss <= '0;
    end else begin
      merge_refresh <= search_live;
      merge_miss <= search_lookup;
    end
  end

  always_ff @(posedge clk) begin
    merge_cam_hit <= cam_hit;
    merge_cam_index <= cam_index;
    merge_key <= search_key;
    merge_estimate <= search_estimate;
    merge_index <= search_index;
  end

  // Turn misses into refreshes
  // A miss found in the table refreshes its entry. The table missed a key
  // that the replacement at the last edge entered, so a miss of that key
  // joins the new entry.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      merge_evicted[lane] = merge_refresh[lane] && last_valid && last_index == merge_index[lane];
      merge_found[lane] = merge_miss[lane] && merge_cam_hit[lane] && !(last_valid && last_index == merge_cam_index[lane]);
      merge_joins[lane] = merge_miss[lane] && !merge_cam_hit[lane] && last_valid && merge_key[lane] == last_key;

      combined_active[lane] = (merge_refresh[lane] && !merge_evicted[lane]) || merge_found[lane] || merge_joins[lane];
      combined_candidate[lane] = merge_evicted[lane] || (merge_miss[lane] && !merge_found[lane] && !merge_joins[lane]);
      if (merge_joins[lane]) begin
        combined_index[lane] = last_index;
      end else if (merge_found[lane]) begin
        combined_index[lane] = merge_cam_index[lane];
      end else begin
        combined_index[lane] = merge_index[lane];
      end
    end
  end

  // Keep only the largest refresh of each entry
  always_comb begin
    dominated = '0;
    for (int low = 0; low < LANES; low++) begin
      for (int high = 0; high < LANES; high++) begin
        if (high > low && combined_active[low] && combined_active[high] && combined_index[low] == combined_index[high]) begin
          if (merge_estimate[low] >= merge_estimate[high]) begin
            dominated[high] = 1'b1;
          end else begin
            dominated[low] = 1'b1;
          end
        end
      end
    end
  end

  // Compare keys and estimates a stage ahead of the write
  // The write stage's replacement is entered at the next edge, after this
  // stage's keys have passed the table, so each key is compared with every
  // key of the write stage and the winner's result is taken there.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int other = 0; other < LANES; other++) begin
        write_same_key_as_last[lane*LANES+other] <= merge_key[lane] == write_key[other];
        write_not_below[lane*LANES+other] <= merge_estimate[lane] >= merge_estimate[other];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      write_active <= '0;
      write_candidate <= '0;
    end else begin
      write_active <= combined_active & ~dominated;
      write_candidate <= combined_candidate;
    end
  end

  always_ff @(posedge clk) begin
    write_slot_index <= combined_index;
    write_key <= merge_key;
    write_estimate <= merge_estimate;
  end

  // Resolve the write stage against the replacement just written
  // A candidate of the key that was entered at the last edge joins it. When
  // several do, the largest estimate is kept and the others are dropped.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      write_evicted[lane] = write_active[lane] && last_valid && last_index == write_slot_index[lane];
      write_follows[lane] = write_candidate[lane] && last_valid && write_same_key_as_last[lane*LANES+int'(last_lane)];
    end

    for (int lane = 0; lane < LANES; lane++) begin
      write_joins[lane] = write_follows[lane];
      for (int other = 0; other < LANES; other++) begin
        if (other != lane && write_follows[other]) begin
          if (other < lane ? write_not_below[other*LANES+lane] : !write_not_below[lane*LANES+other]) begin
            write_joins[lane] = 1'b0;
          end
        end
      end
      write_live[lane] = (write_active[lane] && !write_evicted[lane]) || write_joins[lane];
      write_index[lane] = write_joins[lane] ? last_index : write_slot_index[lane];
      write_miss[lane] = (write_candidate[lane] && !write_follows[lane]) || write_evicted[lane];
    end
  end

  // Pick one candidate round-robin
  always_comb begin
    grant_found = 1'b0;
    grant_lane = grant_pointer;
    for (int step = 0; step < LANES; step++) begin
      if (!grant_found && write_miss[LANE_BITS'(grant_pointer + LANE_BITS'(step))]) begin
        grant_found = 1'b1;
        grant_lane = LANE_BITS'(grant_pointer + LANE_BITS'(step));
      end
    end
    replace_key = write_key[grant_lane];
    replace_estimate = write_estimate[grant_lane];
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      grant_pointer <= '0;
    end else if (grant_found) begin
      grant_pointer <= LANE_BITS'(grant_lane + 1'b1);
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
  // cycles after each write. An entry replaced in those cycles is never taken again, so two
  // replacements never meet in one entry. A refresh only raises an estimate, so an entry refreshed in
  // those cycles stays a victim, and a refresh of the victim in this cycle raises the estimate that
  // the candidate has to exceed.
  always_comb begin
    least_masked = 1'b0;
    for (int entry = 0; entry < HOT_ENTRIES; entry++) begin
      if ((replaced_last[entry] || replaced_earlier[entry]) && least_index == HOT_INDEX_BITS'(entry)) begin
        least_masked = 1'b1;
      end
    end
    victim_found = free_found || !least_masked;
    victim_index = free_found ? free_index : least_index;
    victim_estimate = free_found ? '0 : least_current;

    for (int lane = 0; lane < LANES; lane++) begin
      victim_refreshed_by[lane] = write_live[lane] && write_index[lane] == victim_index;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      exceeds_victim[lane] = write_estimate[lane] > victim_estimate;
      for (int other = 0; other < LANES; other++) begin
        if (other != lane && victim_refreshed_by[other] && write_not_below[other*LANES+lane]) begin
          exceeds_victim[lane] = 1'b0;
        end
      end
    end
    replace = grant_found && victim_found && exceeds_victim[grant_lane];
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
        entry_estimate[entry] <= replace_estimate;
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
      key_register <= replace_key;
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
    last_lane <= grant_lane;
    last_key <= replace_key;
  end

  // Mask entries replaced while the tree catches up
  always_ff @(posedge clk) begin
    if (flush) begin
      replaced_last <= '0;
      replaced_earlier <= '0;
    end else begin
      replaced_last <= replace_write;
      replaced_earlier <= replaced_last;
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
      cam_write_key <= replace_key;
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
