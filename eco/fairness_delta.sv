// Fairness ECO logic

module fairness_delta (
  input  logic        clk,
  input  logic        reset_asserted,
  input  logic        clear_hold_registered_n,
  input  logic        clear_write_n,
  input  logic [95:0] room_at_least_n,
  input  logic [23:0] lane0_req_bank,
  input  logic [23:0] lane1_req_bank,
  input  logic [23:0] lane2_req_bank,
  input  logic [23:0] lane3_req_bank,
  input  logic [3:0]  base_accept,
  output logic [3:0]  accept
);

  localparam int LANES = 4;
  localparam int QUEUES = 24;
  localparam int BANKS = 8;

  logic [LANES-1:0][QUEUES-1:0] request_bank;
  logic [QUEUES-1:0][LANES:1]   room_at_least;
  logic                         hold;
  logic [LANES-1:0]             refused_last;
  logic [LANES-1:0]             requesting;
  logic [2:0]                   waiting_count;
  logic [LANES:1]               waiting_at_least;
  logic [QUEUES-1:0]            room_for_waiting;
  logic [LANES-1:0]             waiting_fits;

  // Restore the polarity of the scan flop outputs
  assign request_bank[0] = lane0_req_bank;
  assign request_bank[1] = lane1_req_bank;
  assign request_bank[2] = lane2_req_bank;
  assign request_bank[3] = lane3_req_bank;
  assign room_at_least = ~room_at_least_n;
  assign hold = ~clear_hold_registered_n | ~clear_write_n | reset_asserted;

  // Count the lanes refused in the previous cycle
  assign waiting_count = 3'(refused_last[0]) + 3'(refused_last[1]) + 3'(refused_last[2]) + 3'(refused_last[3]);
  for (genvar level = 1; level <= LANES; level++) begin : gen_waiting
    assign waiting_at_least[level] = (waiting_count >= 3'(level));
  end

  // Let a waiting lane in when its queues have room for every waiting lane
  for (genvar queue = 0; queue < QUEUES; queue++) begin : gen_room_for_waiting
    assign room_for_waiting[queue] = room_at_least[queue][1]
                                   & (~waiting_at_least[2] | room_at_least[queue][2])
                                   & (~waiting_at_least[3] | room_at_least[queue][3])
                                   & (~waiting_at_least[4] | room_at_least[queue][4]);
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_waiting_fits
    assign waiting_fits[lane] = refused_last[lane] & (&(~request_bank[lane] | room_for_waiting));
  end

  assign accept = base_accept | (waiting_fits & {LANES{~hold}});

  // Record the lanes refused in this cycle
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_requesting
    assign requesting[lane] = |request_bank[lane][BANKS-1:0];
  end

  always_ff @(posedge clk) begin
    if (reset_asserted) begin
      refused_last <= '0;
    end else begin
      refused_last <= requesting & ~accept;
    end
  end

endmodule
