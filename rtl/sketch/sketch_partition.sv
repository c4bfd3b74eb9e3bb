// Count-min sketch partition

module sketch_partition
  import skew_partitioner_pkg::*;
(
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  input  logic [23:0] lane0_req_bank,
  input  logic [17:0] lane0_req_word,
  input  logic [5:0]  lane0_req_slot,
  input  logic [3:0]  lane0_req_tag,
  output logic        lane0_accept,
  output logic [2:0]  lane0_ret_valid,
  output logic [11:0] lane0_ret_tag,
  output logic [47:0] lane0_ret_count,

  input  logic [23:0] lane1_req_bank,
  input  logic [17:0] lane1_req_word,
  input  logic [5:0]  lane1_req_slot,
  input  logic [3:0]  lane1_req_tag,
  output logic        lane1_accept,
  output logic [2:0]  lane1_ret_valid,
  output logic [11:0] lane1_ret_tag,
  output logic [47:0] lane1_ret_count,

  input  logic [23:0] lane2_req_bank,
  input  logic [17:0] lane2_req_word,
  input  logic [5:0]  lane2_req_slot,
  input  logic [3:0]  lane2_req_tag,
  output logic        lane2_accept,
  output logic [2:0]  lane2_ret_valid,
  output logic [11:0] lane2_ret_tag,
  output logic [47:0] lane2_ret_count,

  input  logic [23:0] lane3_req_bank,
  input  logic [17:0] lane3_req_word,
  input  logic [5:0]  lane3_req_slot,
  input  logic [3:0]  lane3_req_tag,
  output logic        lane3_accept,
  output logic [2:0]  lane3_ret_valid,
  output logic [11:0] lane3_ret_tag,
  output logic [47:0] lane3_ret_count,

  input  logic        clear_hold,
  output logic        clear_done
);

  localparam int QUEUES = ROWS * BANKS;
  localparam int FREE_BITS = $clog2(QUEUE_DEPTH + 1);

  logic                                          reset_n;
  logic                                          hold;
  logic                                          clear_write;
  logic [5:0]                                    clear_address;
  logic                                          sketch_empty;

  logic [LANES-1:0][QUEUES-1:0]                  request_bank;
  logic [LANES-1:0][ROWS-1:0][5:0]               request_word;
  logic [LANES-1:0][ROWS-1:0][1:0]               request_slot;
  logic [LANES-1:0][TAG_BITS-1:0]                request_tag;
  logic [LANES-1:0]                              accept;
  logic                                          clear_hold_registered;
  logic [QUEUES-1:0][FREE_BITS-1:0]              queue_free;

  logic [LANES-1:0]                              push_valid;
  logic [LANES-1:0][QUEUES-1:0]                  push_bank;
  logic [LANES-1:0][ROWS-1:0][5:0]               push_word;
  logic [LANES-1:0][ROWS-1:0][1:0]               push_slot;
  logic [LANES-1:0][TAG_BITS-1:0]                push_tag;
  logic [ROWS-1:0][LANES-1:0][LANES-1:0]         push_same_word;

  logic [QUEUES-1:0]                             queue_empty;
  logic [QUEUES-1:0]                             bank_busy;
  logic [ROWS-1:0][LANES-1:0][BANKS-1:0]         return_request;
  logic [ROWS-1:0][LANES-1:0][BANKS-1:0]         return_grant;
  logic [ROWS-1:0][LANES-1:0][BANKS-1:0][TAG_BITS-1:0]   return_tag;
  logic [ROWS-1:0][LANES-1:0][BANKS-1:0][COUNT_BITS-1:0] return_count;
  logic [ROWS-1:0][LANES-1:0]                    port_valid;
  logic [ROWS-1:0][LANES-1:0][TAG_BITS-1:0]      port_tag;
  logic [ROWS-1:0][LANES-1:0][COUNT_BITS-1:0]    port_count;

  assign scan_out = '0;

  // Retime the reset
  always_ff @(posedge core_clk) begin
    reset_n <= rst_n;
  end

  // Gather lane requests
  assign request_bank[0] = lane0_req_bank;
  assign request_bank[1] = lane1_req_bank;
  assign request_bank[2] = lane2_req_bank;
  assign request_bank[3] = lane3_req_bank;
  assign request_word[0] = lane0_req_word;
  assign request_word[1] = lane1_req_word;
  assign request_word[2] = lane2_req_word;
  assign request_word[3] = lane3_req_word;
  assign request_slot[0] = lane0_req_slot;
  assign request_slot[1] = lane1_req_slot;
  assign request_slot[2] = lane2_req_slot;
  assign request_slot[3] = lane3_req_slot;
  assign request_tag[0] = lane0_req_tag;
  assign request_tag[1] = lane1_req_tag;
  assign request_tag[2] = lane2_req_tag;
  assign request_tag[3] = lane3_req_tag;

  // Register the clear hold
  // The hold arrives from a top flop across the channel, so it is taken into
  // a flop here to keep it off the accept loop.
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      clear_hold_registered <= 1'b1;
    end else begin
      clear_hold_registered <= clear_hold;
    end
  end

  // Accept
  assign hold = clear_hold_registered | clear_write | ~reset_n;

  accept_logic u_accept_logic (
    .clk          (core_clk),
    .rst_n        (reset_n),
    .hold         (hold),
    .request_bank (request_bank),
    .queue_free   (queue_free),
    .accept       (accept)
  );

  assign lane0_accept = accept[0];
  assign lane1_accept = accept[1];
  assign lane2_accept = accept[2];
  assign lane3_accept = accept[3];

  // Push stage
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      push_valid <= '0;
    end else begin
      push_valid <= accept;
    end
  end

  always_ff @(posedge core_clk) begin
    push_bank <= request_bank;
    push_word <= request_word;
    push_slot <= request_slot;
    push_tag <= request_tag;
  end

  // Compare request words of each row ahead of the insert
  for (genvar row = 0; row < ROWS; row++) begin : gen_same_row
    for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
      for (genvar earlier = 0; earlier < LANES; earlier++) begin : gen_earlier
        always_ff @(posedge core_clk) begin
          push_same_word[row][lane][earlier] <= (earlier < lane) && (request_word[lane][row] == request_word[earlier][row]);
        end
      end
    end
  end

  // Queues and bank pipelines
  for (genvar row = 0; row < ROWS; row++) begin : gen_row
    for (genvar bank = 0; bank < BANKS; bank++) begin : gen_bank
      localparam int QUEUE = row * BANKS + bank;

      logic [LANES-1:0]                  queue_push;
      logic [LANES-1:0][5:0]             queue_word;
      logic [LANES-1:0][1:0]             queue_slot;
      logic                              pop;
      logic                              head_valid;
      logic [5:0]                        head_word;
      logic [LANES-1:0]                  head_lane_valid;
      logic [LANES-1:0][1:0]             head_slot;
      logic [LANES-1:0][TAG_BITS-1:0]    head_tag;
      logic [LANES-1:0]                  grant;
      logic [LANES-1:0]                  request;
      logic [LANES-1:0][TAG_BITS-1:0]    tag;
      logic [LANES-1:0][COUNT_BITS-1:0]  count;

      for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
        assign queue_push[lane] = push_valid[lane] & push_bank[lane][QUEUE];
        assign queue_word[lane] = push_word[lane][row];
        assign queue_slot[lane] = push_slot[lane][row];
        assign grant[lane] = return_grant[row][lane][bank];
        assign return_request[row][lane][bank] = request[lane];
        assign return_tag[row][lane][bank] = tag[lane];
        assign return_count[row][lane][bank] = count[lane];
      end

      request_queue u_queue (
        .clk             (core_clk),
        .rst_n           (reset_n),
        .scan_en         (scan_en),
        .push_valid      (queue_push),
        .push_word       (queue_word),
        .push_slot       (queue_slot),
        .push_tag        (push_tag),
        .push_same_word  (push_same_word[row]),
        .pop             (pop),
        .head_valid      (head_valid),
        .head_word       (head_word),
        .head_lane_valid (head_lane_valid),
        .head_slot       (head_slot),
        .head_tag        (head_tag),
        .free_entries    (queue_free[QUEUE]),
        .empty           (queue_empty[QUEUE])
      );

      bank_pipeline u_bank (
        .clk             (core_clk),
        .rst_n           (reset_n),
        .scan_en         (scan_en),
        .head_valid      (head_valid),
        .head_word       (head_word),
        .head_lane_valid (head_lane_valid),
        .head_slot       (head_slot),
        .head_tag        (head_tag),
        .pop             (pop),
        .clear_write     (clear_write),
        .clear_address   (clear_address),
        .return_grant    (grant),
        .return_request  (request),
        .return_tag      (tag),
        .return_count    (count),
        .busy            (bank_busy[QUEUE])
      );
    end
  end

  // Return arbiters
  for (genvar row = 0; row < ROWS; row++) begin : gen_return_row
    for (genvar lane = 0; lane < LANES; lane++) begin : gen_return_lane
      return_arbiter u_arbiter (
        .clk           (core_clk),
        .rst_n         (reset_n),
        .request       (return_request[row][lane]),
        .request_tag   (return_tag[row][lane]),
        .request_count (return_count[row][lane]),
        .grant         (return_grant[row][lane]),
        .return_valid  (port_valid[row][lane]),
        .return_tag    (port_tag[row][lane]),
        .return_count  (port_count[row][lane])
      );
    end
  end

  // Return ports
  for (genvar row = 0; row < ROWS; row++) begin : gen_port
    assign lane0_ret_valid[row] = port_valid[row][0];
    assign lane1_ret_valid[row] = port_valid[row][1];
    assign lane2_ret_valid[row] = port_valid[row][2];
    assign lane3_ret_valid[row] = port_valid[row][3];
    assign lane0_ret_tag[row*TAG_BITS +: TAG_BITS] = port_tag[row][0];
    assign lane1_ret_tag[row*TAG_BITS +: TAG_BITS] = port_tag[row][1];
    assign lane2_ret_tag[row*TAG_BITS +: TAG_BITS] = port_tag[row][2];
    assign lane3_ret_tag[row*TAG_BITS +: TAG_BITS] = port_tag[row][3];
    assign lane0_ret_count[row*COUNT_BITS +: COUNT_BITS] = port_count[row][0];
    assign lane1_ret_count[row*COUNT_BITS +: COUNT_BITS] = port_count[row][1];
    assign lane2_ret_count[row*COUNT_BITS +: COUNT_BITS] = port_count[row][2];
    assign lane3_ret_count[row*COUNT_BITS +: COUNT_BITS] = port_count[row][3];
  end

  // Clear
  assign sketch_empty = ~(|push_valid) & (&queue_empty) & ~(|bank_busy);

  clear_control u_clear_control (
    .clk           (core_clk),
    .rst_n         (reset_n),
    .clear_hold    (clear_hold_registered),
    .sketch_empty  (sketch_empty),
    .clear_write   (clear_write),
    .clear_address (clear_address),
    .clear_done    (clear_done)
  );

endmodule
