// Clear sequence

module clear_sequence
  import skew_partitioner_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear_start,
  input  logic             clear_done,
  input  logic [LANES-1:0] lane_drained,
  output logic             clear_hold,
  output logic             cam_clear
);

  logic [1:0] settle_count;

  // Ignore the done flags for the first cycles, since both lag the hold by a register
  always_ff @(posedge clk) begin
    if (!rst_n || clear_start) begin
      clear_hold <= 1'b1;
      cam_clear <= 1'b1;
      settle_count <= '0;
    end else begin
      cam_clear <= 1'b0;
      if (settle_count != 2'd3) begin
        settle_count <= settle_count + 2'd1;
      end else if (clear_done && &lane_drained) begin
        clear_hold <= 1'b0;
      end
    end
  end

endmodule
