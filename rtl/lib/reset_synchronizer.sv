// Reset synchronizer

module reset_synchronizer (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;

  // Assert and release at clock edges
  // The output is a synchronous reset, so both of its edges must come from a
  // flop. An asynchronous clear would let each receiving flop take the
  // assertion at its own edge.
  always_ff @(posedge clk) begin
    stage1 <= rst_n_in;
    stage2 <= stage1;
  end

  // In test mode the pin controls reset during capture
  assign rst_n_out = test_mode ? rst_n_in : stage2;

endmodule
