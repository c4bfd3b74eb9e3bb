// Hot-set minimum tree

module minimum_tree
  import skew_partitioner_pkg::*;
(
  input  logic                                   clk,
  input  logic [HOT_ENTRIES-1:0]                 entry_valid,
  input  logic [HOT_ENTRIES-1:0][COUNT_BITS-1:0] entry_estimate,
  output logic [COUNT_BITS-1:0]                  least_estimate,
  output logic [HOT_INDEX_BITS-1:0]              least_index
);

  // Eight groups of eight leaves cover up to 64 entries
  localparam int GROUPS = 8;
  localparam int LEAVES = 64;

  logic [LEAVES-1:0]                     leaf_present;
  logic [LEAVES-1:0][COUNT_BITS-1:0]     leaf_value;
  logic [31:0]                           level1_present;
  logic [31:0][COUNT_BITS-1:0]           level1_value;
  logic [31:0][HOT_INDEX_BITS-1:0]       level1_index;
  logic [15:0]                           level2_present;
  logic [15:0][COUNT_BITS-1:0]           level2_value;
  logic [15:0][HOT_INDEX_BITS-1:0]       level2_index;
  logic [GROUPS-1:0]                     level3_present;
  logic [GROUPS-1:0][COUNT_BITS-1:0]     level3_value;
  logic [GROUPS-1:0][HOT_INDEX_BITS-1:0] level3_index;
  logic [GROUPS-1:0]                     group_present;
  logic [GROUPS-1:0][COUNT_BITS-1:0]     group_value;
  logic [GROUPS-1:0][HOT_INDEX_BITS-1:0] group_index;
  logic [3:0]                            level4_present;
  logic [3:0][COUNT_BITS-1:0]            level4_value;
  logic [3:0][HOT_INDEX_BITS-1:0]        level4_index;
  logic [1:0]                            level5_present;
  logic [1:0][COUNT_BITS-1:0]            level5_value;
  logic [1:0][HOT_INDEX_BITS-1:0]        level5_index;
  logic                                  root_left;

  // Ties keep the left input, so the lowest index wins
  function automatic logic left_wins(
    input logic                  left_present,
    input logic [COUNT_BITS-1:0] left_value,
    input logic                  right_present,
    input logic [COUNT_BITS-1:0] right_value
  );
    return left_present && (!right_present || left_value <= right_value);
  endfunction

  // Invalid entries count as zero, missing leaves never win
  always_comb begin
    for (int leaf = 0; leaf < LEAVES; leaf++) begin
      if (leaf < HOT_ENTRIES) begin
        leaf_present[leaf] = 1'b1;
        leaf_value[leaf] = entry_valid[leaf] ? entry_estimate[leaf] : '0;
      end else begin
        leaf_present[leaf] = 1'b0;
        leaf_value[leaf] = '0;
      end
    end
  end

  // Reduce each group of eight
  always_comb begin
    for (int node = 0; node < 32; node++) begin
      level1_present[node] = leaf_present[2 * node] || leaf_present[2 * node + 1];
      if (left_wins(leaf_present[2 * node], leaf_value[2 * node], leaf_present[2 * node + 1], leaf_value[2 * node + 1])) begin
        level1_value[node] = leaf_value[2 * node];
        level1_index[node] = HOT_INDEX_BITS'(2 * node);
      end else begin
        level1_value[node] = leaf_value[2 * node + 1];
        level1_index[node] = HOT_INDEX_BITS'(2 * node + 1);
      end
    end

    for (int node = 0; node < 16; node++) begin
      level2_present[node] = level1_present[2 * node] || level1_present[2 * node + 1];
      if (left_wins(level1_present[2 * node], level1_value[2 * node], level1_present[2 * node + 1], level1_value[2 * node + 1])) begin
        level2_value[node] = level1_value[2 * node];
        level2_index[node] = level1_index[2 * node];
      end else begin
        level2_value[node] = level1_value[2 * node + 1];
        level2_index[node] = level1_index[2 * node + 1];
      end
    end

    for (int node = 0; node < GROUPS; node++) begin
      level3_present[node] = level2_present[2 * node] || level2_present[2 * node + 1];
      if (left_wins(level2_present[2 * node], level2_value[2 * node], level2_present[2 * node + 1], level2_value[2 * node + 1])) begin
        level3_value[node] = level2_value[2 * node];
        level3_index[node] = level2_index[2 * node];
      end else begin
        level3_value[node] = level2_value[2 * node + 1];
        level3_index[node] = level2_index[2 * node + 1];
      end
    end
  end

  // Register the group winners
  always_ff @(posedge clk) begin
    group_present <= level3_present;
    group_value <= level3_value;
    group_index <= level3_index;
  end

  // Reduce the group winners
  always_comb begin
    for (int node = 0; node < 4; node++) begin
      level4_present[node] = group_present[2 * node] || group_present[2 * node + 1];
      if (left_wins(group_present[2 * node], group_value[2 * node], group_present[2 * node + 1], group_value[2 * node + 1])) begin
        level4_value[node] = group_value[2 * node];
        level4_index[node] = group_index[2 * node];
      end else begin
        level4_value[node] = group_value[2 * node + 1];
        level4_index[node] = group_index[2 * node + 1];
      end
    end

    for (int node = 0; node < 2; node++) begin
      level5_present[node] = level4_present[2 * node] || level4_present[2 * node + 1];
      if (left_wins(level4_present[2 * node], level4_value[2 * node], level4_present[2 * node + 1], level4_value[2 * node + 1])) begin
        level5_value[node] = level4_value[2 * node];
        level5_index[node] = level4_index[2 * node];
      end else begin
        level5_value[node] = level4_value[2 * node + 1];
        level5_index[node] = level4_index[2 * node + 1];
      end
    end

    root_left = left_wins(level5_present[0], level5_value[0], level5_present[1], level5_value[1]);
  end

  // Register the least entry
  always_ff @(posedge clk) begin
    least_estimate <= root_left ? level5_value[0] : level5_value[1];
    least_index <= root_left ? level5_index[0] : level5_index[1];
  end

endmodule
