// Range bucket count

module lane_bucket_count
  import skew_partitioner_pkg::*;
(
  input  logic [SPLITTERS-1:0]   high_below,
  input  logic [SPLITTERS-1:0]   high_equal,
  input  logic [SPLITTERS-1:0]   low_at_or_below,
  output logic [BUCKET_BITS-1:0] bucket
);

  logic [31:0] at_or_below;
  logic [1:0]  sum2 [16];
  logic [2:0]  sum4 [8];
  logic [3:0]  sum8 [4];
  logic [4:0]  sum16 [2];

  // Finish each compare
  assign at_or_below = {1'b0, high_below | (high_equal & low_at_or_below)};

  // Add in a balanced tree
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      sum2[i] = {1'b0, at_or_below[2*i]} + {1'b0, at_or_below[2*i+1]};
    end
    for (int i = 0; i < 8; i++) begin
      sum4[i] = {1'b0, sum2[2*i]} + {1'b0, sum2[2*i+1]};
    end
    for (int i = 0; i < 4; i++) begin
      sum8[i] = {1'b0, sum4[2*i]} + {1'b0, sum4[2*i+1]};
    end
    for (int i = 0; i < 2; i++) begin
      sum16[i] = {1'b0, sum8[2*i]} + {1'b0, sum8[2*i+1]};
    end
  end

  // At most 31 splitters pass, so five bits hold the count
  assign bucket = sum16[0] + sum16[1];

endmodule
