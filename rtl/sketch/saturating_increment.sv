// Saturating counter increment

module saturating_increment
  import skew_partitioner_pkg::*;
(
  input  logic [COUNT_BITS-1:0] value,
  input  logic [2:0]            increment,
  output logic [COUNT_BITS-1:0] result
);

  logic [3:0]            low_sum;
  logic                  low_carry;
  logic [COUNT_BITS-1:3] high_ones;
  logic [COUNT_BITS-1:3] high_sum;
  logic                  saturate;

  // Add the increment to the three low bits
  assign low_sum = {1'b0, value[2:0]} + {1'b0, increment};
  assign low_carry = low_sum[3];

  // Carry into each high bit, from ones below it
  assign high_ones[3] = 1'b1;
  for (genvar bit_index = 4; bit_index < COUNT_BITS; bit_index++) begin : gen_high_ones
    assign high_ones[bit_index] = &value[bit_index-1:3];
  end

  assign high_sum = value[COUNT_BITS-1:3] ^ (high_ones & {(COUNT_BITS-3){low_carry}});

  // Hold at the maximum count
  assign saturate = low_carry & (&value[COUNT_BITS-1:3]);
  assign result = {high_sum, low_sum[2:0]} | {COUNT_BITS{saturate}};

endmodule
