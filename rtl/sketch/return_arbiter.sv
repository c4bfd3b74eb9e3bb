// Return port arbiter

module return_arbiter
  import skew_partitioner_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic [BANKS-1:0]                     request,
  input  logic [BANKS-1:0][TAG_BITS-1:0]       request_tag,
  input  logic [BANKS-1:0][COUNT_BITS-1:0]     request_count,
  output logic [BANKS-1:0]                     grant,
  output logic                                 return_valid,
  output logic [TAG_BITS-1:0]                  return_tag,
  output logic [COUNT_BITS-1:0]                return_count
);

  logic [BANKS-1:0]             after_last;
  logic [BANKS-1:0]             masked;
  logic [BANKS-1:0]             candidates;
  logic [TAG_BITS-1:0]          granted_tag;
  logic [COUNT_BITS-1:0]        granted_count;

  // Round robin, starting after the last granted bank
  assign masked = request & after_last;
  assign candidates = (|masked) ? masked : request;
  assign grant = candidates & (~candidates + BANKS'(1));

  always_comb begin
    granted_tag = '0;
    granted_count = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      granted_tag = granted_tag | (request_tag[bank] & {TAG_BITS{grant[bank]}});
      granted_count = granted_count | (request_count[bank] & {COUNT_BITS{grant[bank]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after_last <= '0;
      return_valid <= 1'b0;
    end else begin
      if (|request) begin
        after_last <= ~((grant << 1) - BANKS'(1));
      end
      return_valid <= |request;
    end
  end

  // Return port data
  always_ff @(posedge clk) begin
    return_tag <= granted_tag;
    return_count <= granted_count;
  end

endmodule
