// Request accept logic

module accept_logic
  import skew_partitioner_pkg::*;
(
  input  logic                                               clk,
  input  logic                                               rst_n,
  input  logic                                               hold,
  input  logic [LANES-1:0][ROWS*BANKS-1:0]                   request_bank,
  input  logic [ROWS*BANKS-1:0][$clog2(QUEUE_DEPTH+1)-1:0]   queue_free,
  output logic [LANES-1:0]                                   accept
);

  localparam int QUEUES = ROWS * BANKS;

  logic [QUEUES-1:0][LANES:1]        room_at_least;
  logic [QUEUES-1:0][LANES:1]        room_next;
  logic [LANES-1:0][LANES-1:0]       competes;
  logic [LANES-1:0][QUEUES-1:0]      fits;
  logic [LANES-1:0]                  refused;
  logic [LANES-1:0]                  decision;

  function automatic int unsigned count_ones(input logic [LANES-1:0] bits);
    int unsigned total;
    total = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      total = total + bits[lane];
    end
    return total;
  endfunction

  // Lanes counted against each lane
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_competes
    for (genvar other = 0; other < LANES; other++) begin : gen_other
      assign competes[lane][other] = (other != lane);
    end
  end

  // Compare competing requests with the registered room
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    for (genvar queue = 0; queue < QUEUES; queue++) begin : gen_queue
      logic [LANES-1:0] others;
      logic             one_other;
      logic             two_others;
      logic             three_others;

      for (genvar other = 0; other < LANES; other++) begin : gen_other
        assign others[other] = competes[lane][other] & request_bank[other][queue];
      end

      assign one_other = (count_ones(others) >= 1);
      assign two_others = (count_ones(others) >= 2);
      assign three_others = (count_ones(others) >= 3);

      assign fits[lane][queue] = room_at_least[queue][1]
                               & (~one_other | room_at_least[queue][2])
                               & (~two_others | room_at_least[queue][3])
                               & (~three_others | room_at_least[queue][4]);
    end

    assign refused[lane] = |(request_bank[lane] & ~fits[lane]);
  end

  assign decision = ~refused & {LANES{~hold}};

  // Buffer each lane's accept
  // The fairness ECO changes the decision ahead of these buffers. Without
  // them, synthesis folds the decision into the room flags' next state, and
  // the ECO would have to rebuild that logic too.
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_accept
    keep_buffer u_buffer (
      .data_in  (decision[lane]),
      .data_out (accept[lane])
    );
  end

  // Room left after the accepted requests
  // Every accepted request is counted as a new entry, because merges are
  // only known when the push stage is inserted.
  for (genvar queue = 0; queue < QUEUES; queue++) begin : gen_room
    logic [LANES-1:0]     taken;
    logic [LANES:0]       taken_exactly;
    logic [2*LANES:1]     free_at_least;

    for (genvar lane = 0; lane < LANES; lane++) begin : gen_taken
      assign taken[lane] = accept[lane] & request_bank[lane][queue];
    end

    for (genvar count = 0; count <= LANES; count++) begin : gen_count
      assign taken_exactly[count] = (count_ones(taken) == count);
    end

    for (genvar level = 1; level <= 2 * LANES; level++) begin : gen_free
      assign free_at_least[level] = (int'(queue_free[queue]) >= level);
    end

    for (genvar level = 1; level <= LANES; level++) begin : gen_level
      logic [LANES:0] option;
      for (genvar count = 0; count <= LANES; count++) begin : gen_option
        assign option[count] = taken_exactly[count] & free_at_least[level+count];
      end
      assign room_next[queue][level] = |option;
    end
  end

  // Room flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room_at_least <= '0;
    end else begin
      room_at_least <= room_next;
    end
  end

endmodule
