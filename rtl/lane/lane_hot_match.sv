// Hot-set key match

module lane_hot_match
  import skew_partitioner_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      clear,
  input  logic                      write_valid,
  input  logic [HOT_INDEX_BITS-1:0] write_index,
  input  logic [KEY_BITS-1:0]       write_key,
  input  logic [KEY_BITS-1:0]       lookup_key,
  output logic                      hit,
  output logic [HOT_INDEX_BITS-1:0] hit_index
);

  logic [HOT_ENTRIES-1:0] entry_valid;
  logic [KEY_BITS-1:0]    entry_key [HOT_ENTRIES];
  logic [HOT_ENTRIES-1:0] match;

  // Update valid bits
  always_ff @(posedge clk) begin
    for (int i = 0; i < HOT_ENTRIES; i++) begin
      if (reset || clear) begin
        entry_valid[i] <= 1'b0;
      end else if (write_valid && write_index == HOT_INDEX_BITS'(i)) begin
        entry_valid[i] <= 1'b1;
      end
    end
  end

  // Write keys
  always_ff @(posedge clk) begin
    for (int i = 0; i < HOT_ENTRIES; i++) begin
      if (write_valid && write_index == HOT_INDEX_BITS'(i)) begin
        entry_key[i] <= write_key;
      end
    end
  end

  // Compare every entry
  always_comb begin
    for (int i = 0; i < HOT_ENTRIES; i++) begin
      match[i] = entry_valid[i] & (entry_key[i] == lookup_key);
    end
  end

  // Pick the lowest match
  lane_priority_encoder #(
    .WIDTH      (HOT_ENTRIES),
    .INDEX_BITS (HOT_INDEX_BITS)
  ) u_lowest_match (
    .request (match),
    .found   (hit),
    .index   (hit_index)
  );

endmodule
