// Indexed word select

module index_select #(
  parameter int ENTRIES = 32,
  parameter int WIDTH = 32,
  parameter int INDEX_BITS = 6
) (
  input  logic [ENTRIES-1:0][WIDTH-1:0] entries,
  input  logic [INDEX_BITS-1:0]         index,
  output logic [WIDTH-1:0]              selected
);

  localparam int LEAVES = 1 << INDEX_BITS;

  // Binary tree in heap order, the root at node 0
  logic [WIDTH-1:0] node [2*LEAVES-1];

  // Leaves beyond the last entry read as zero
  for (genvar leaf = 0; leaf < LEAVES; leaf++) begin : g_leaf
    if (leaf < ENTRIES) begin : g_entry
      assign node[LEAVES-1+leaf] = entries[leaf];
    end else begin : g_empty
      assign node[LEAVES-1+leaf] = '0;
    end
  end

  // Each depth decodes one index bit, most significant at the root
  for (genvar depth = 0; depth < INDEX_BITS; depth++) begin : g_depth
    for (genvar position = 0; position < (1 << depth); position++) begin : g_position
      localparam int PARENT = (1 << depth) - 1 + position;

      assign node[PARENT] = index[INDEX_BITS-1-depth] ? node[2*PARENT+2] : node[2*PARENT+1];
    end
  end

  assign selected = node[0];

endmodule
