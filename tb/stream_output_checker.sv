// Tuple output stream rules

module stream_output_checker (
  input logic         core_clk,
  input logic         in_reset,
  input logic         enable,
  input logic         valid,
  input logic         ready,
  input logic [107:0] data
);

  int failure_count = 0;

  // Valid and data hold until taken
  held_until_taken: assert property (
    @(posedge core_clk) disable iff (in_reset || !enable)
      valid && !ready |=> valid && $stable(data)
  ) else begin
    failure_count++;
    $error("output valid or data changed before the transfer");
  end

endmodule
