// Lowest-index priority encoder

module lane_priority_encoder #(
  parameter int WIDTH = 16,
  parameter int INDEX_BITS = 4
) (
  input  logic [WIDTH-1:0]      request,
  output logic                  found,
  output logic [INDEX_BITS-1:0] index
);

  logic [WIDTH-1:0] grant;

  assign found = |request;

  // Keep the lowest request
  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      grant[i] = request[i] & ~|(request & ((WIDTH'(1) << i) - WIDTH'(1)));
    end
  end

  // Encode the grant
  always_comb begin
    index = '0;
    for (int i = 0; i < WIDTH; i++) begin
      index = index | (INDEX_BITS'(i) & {INDEX_BITS{grant[i]}});
    end
  end

endmodule
