// Splitter registers and half-width compares

module lane_range_search
  import skew_partitioner_pkg::*;
(
  input  logic                 clk,
  input  logic                 write_valid,
  input  logic [4:0]           write_index,
  input  logic [KEY_BITS-1:0]  write_data,
  input  logic [KEY_BITS-1:0]  key,
  output logic [SPLITTERS-1:0] high_below,
  output logic [SPLITTERS-1:0] high_equal,
  output logic [SPLITTERS-1:0] low_at_or_below
);

  localparam int HALF_BITS = KEY_BITS / 2;

  logic [KEY_BITS-1:0] splitter [SPLITTERS];

  // Write splitters
  always_ff @(posedge clk) begin
    for (int i = 0; i < SPLITTERS; i++) begin
      if (write_valid && write_index == 5'(i)) begin
        splitter[i] <= write_data;
      end
    end
  end

  // Compare each half of the key
  for (genvar i = 0; i < SPLITTERS; i++) begin : g_compare
    assign high_below[i] = splitter[i][KEY_BITS-1:HALF_BITS] < key[KEY_BITS-1:HALF_BITS];
    assign high_equal[i] = splitter[i][KEY_BITS-1:HALF_BITS] == key[KEY_BITS-1:HALF_BITS];
    assign low_at_or_below[i] = splitter[i][HALF_BITS-1:0] <= key[HALF_BITS-1:0];
  end

endmodule
