// Hot bucket round-robin offsets

module lane_offsets
  import skew_partitioner_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      clear_all,
  input  logic                      clear_valid,
  input  logic [HOT_INDEX_BITS-1:0] clear_index,
  input  logic [5:0]                group_width,
  input  logic                      step_valid,
  input  logic [HOT_INDEX_BITS-1:0] step_index,
  input  logic [HOT_INDEX_BITS-1:0] read_index,
  output logic [BUCKET_BITS-1:0]    read_offset
);

  logic [BUCKET_BITS-1:0] offset [HOT_ENTRIES];
  logic                   cancel;
  logic [5:0]             step_width;
  logic                   step;
  logic [BUCKET_BITS-1:0] step_current;
  logic [BUCKET_BITS:0]   step_sum;
  logic [BUCKET_BITS-1:0] stepped;
  logic [BUCKET_BITS-1:0] read_current;

  // A tuple steps its entry's offset one cycle after it leaves the request stage, which keeps the
  // late accept off these flops. The step must act as if taken in the cycle the tuple left, so it
  // wraps at that cycle's width, and a clear in that cycle drops it.
  always_ff @(posedge clk) begin
    cancel <= clear_all | (clear_valid & (clear_index == read_index));
    step_width <= group_width;
  end

  assign step = step_valid & ~cancel;

  // Select the stepped and the read entry
  always_comb begin
    step_current = '0;
    read_current = '0;
    for (int i = 0; i < HOT_ENTRIES; i++) begin
      step_current = step_current | (offset[i] & {BUCKET_BITS{step_index == HOT_INDEX_BITS'(i)}});
      read_current = read_current | (offset[i] & {BUCKET_BITS{read_index == HOT_INDEX_BITS'(i)}});
    end
  end

  // Wrap at the group width
  assign step_sum = {1'b0, step_current} + 1'b1;
  assign stepped = (step_sum >= step_width) ? '0 : step_sum[BUCKET_BITS-1:0];

  // Forward the pending step
  assign read_offset = (step && step_index == read_index) ? stepped : read_current;

  // Update offsets
  always_ff @(posedge clk) begin
    for (int i = 0; i < HOT_ENTRIES; i++) begin
      if (reset || clear_all || (clear_valid && clear_index == HOT_INDEX_BITS'(i))) begin
        offset[i] <= '0;
      end else if (step && step_index == HOT_INDEX_BITS'(i)) begin
        offset[i] <= stepped;
      end
    end
  end

endmodule
