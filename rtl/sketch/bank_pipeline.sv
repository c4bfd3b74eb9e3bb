// Counter bank pipeline

module bank_pipeline
  import skew_partitioner_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,
  input  logic                                   head_valid,
  input  logic [5:0]                             head_word,
  input  logic [LANES-1:0]                       head_lane_valid,
  input  logic [LANES-1:0][1:0]                  head_slot,
  input  logic [LANES-1:0][TAG_BITS-1:0]         head_tag,
  output logic                                   pop,
  input  logic                                   clear_write,
  input  logic [5:0]                             clear_address,
  input  logic [LANES-1:0]                       return_grant,
  output logic [LANES-1:0]                       return_request,
  output logic [LANES-1:0][TAG_BITS-1:0]         return_tag,
  output logic [LANES-1:0][COUNT_BITS-1:0]       return_count,
  output logic                                   busy
);

  localparam int WORD_BITS = SLOTS * COUNT_BITS;

  logic [LANES-1:0]                              credit_ready;
  logic                                          forward_match;
  logic [SLOTS-1:0][2:0]                         slot_increment;

  logic                                          write_valid;
  logic [5:0]                                    write_word;
  logic                                          select_read;
  logic                                          select_forward;
  logic [SLOTS-1:0][2:0]                         increment;
  logic [LANES-1:0]                              lane_valid;
  logic [LANES-1:0][SLOTS-1:0]                   lane_slot;
  logic [LANES-1:0][TAG_BITS-1:0]                lane_tag;

  logic [WORD_BITS-1:0]                          read_data;
  logic [WORD_BITS-1:0]                          forward_data;
  logic [WORD_BITS-1:0]                          base;
  logic [WORD_BITS-1:0]                          result;
  logic [LANES-1:0][COUNT_BITS-1:0]              lane_count;

  logic [LANES-1:0][1:0]                         fill;
  logic [LANES-1:0]                              write_pointer;
  logic [LANES-1:0]                              read_pointer;
  logic [LANES-1:0]                              return_clk;

  // B1: pop when every lane of the head has a return slot
  // A slot freed by this cycle's grant can be reserved in the same cycle.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      credit_ready[lane] = (int'(fill[lane]) + int'(lane_valid[lane]) < 2) | return_grant[lane];
    end
  end

  assign pop = head_valid & (&(~head_lane_valid | credit_ready));

  // B1: forward when B2 writes the word being read
  assign forward_match = write_valid & (write_word == head_word);

  // B1: merged increment per slot
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      int unsigned total;
      total = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        logic counted;
        counted = head_lane_valid[lane] & (head_slot[lane] == 2'(slot));
        total = total + counted;
      end
      slot_increment[slot] = clear_write ? 3'd0 : 3'(total);
    end
  end

  counter_bank_ram u_ram (
    .clk           (clk),
    .read_enable   (head_valid),
    .read_address  (head_word),
    .read_data     (read_data),
    .write_enable  (write_valid),
    .write_address (write_word),
    .write_data    (result)
  );

  // B2 control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      lane_valid <= '0;
    end else begin
      write_valid <= pop | clear_write;
      lane_valid <= head_lane_valid & {LANES{pop}};
    end
  end

  // B2 operands
  // A clear write selects neither source and adds zero, so it writes zero.
  always_ff @(posedge clk) begin
    write_word <= clear_write ? clear_address : head_word;
    select_read <= ~clear_write & ~forward_match;
    select_forward <= ~clear_write & forward_match;
    increment <= slot_increment;
    lane_tag <= head_tag;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane_slot
    for (genvar slot = 0; slot < SLOTS; slot++) begin : gen_slot
      always_ff @(posedge clk) begin
        lane_slot[lane][slot] <= (head_slot[lane] == 2'(slot));
      end
    end
  end

  // B2: read-modify-write
  assign base = (read_data & {WORD_BITS{select_read}}) | (forward_data & {WORD_BITS{select_forward}});

  for (genvar slot = 0; slot < SLOTS; slot++) begin : gen_slot
    saturating_increment u_increment (
      .value     (base[slot*COUNT_BITS +: COUNT_BITS]),
      .increment (increment[slot]),
      .result    (result[slot*COUNT_BITS +: COUNT_BITS])
    );
  end

  always_ff @(posedge clk) begin
    forward_data <= result;
  end

  // B2: count returned to each lane
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane_count
    logic [COUNT_BITS-1:0] selected;

    always_comb begin
      selected = '0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        selected = selected | (result[slot*COUNT_BITS +: COUNT_BITS] & {COUNT_BITS{lane_slot[lane][slot]}});
      end
    end

    assign lane_count[lane] = selected;
  end

  // B3: two return slots per lane
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_return
    clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (lane_valid[lane]),
      .scan_en   (scan_en),
      .gated_clk (return_clk[lane])
    );

    logic [1:0][TAG_BITS-1:0]   held_tag;
    logic [1:0][COUNT_BITS-1:0] held_count;

    always_ff @(posedge return_clk[lane]) begin
      if (lane_valid[lane]) begin
        held_tag[write_pointer[lane]] <= lane_tag[lane];
        held_count[write_pointer[lane]] <= lane_count[lane];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fill[lane] <= '0;
        write_pointer[lane] <= 1'b0;
        read_pointer[lane] <= 1'b0;
      end else begin
        fill[lane] <= fill[lane] + 2'(lane_valid[lane]) - 2'(return_grant[lane]);
        if (lane_valid[lane]) begin
          write_pointer[lane] <= ~write_pointer[lane];
        end
        if (return_grant[lane]) begin
          read_pointer[lane] <= ~read_pointer[lane];
        end
      end
    end

    assign return_request[lane] = (fill[lane] != 2'd0);
    assign return_tag[lane] = held_tag[read_pointer[lane]];
    assign return_count[lane] = held_count[read_pointer[lane]];
  end

  // No return slot is written while full
  // A gate-level simulation starts every register at a random value, so the
  // check starts after a reset. Synthesis reads the unguarded block: yosys
  // numbers its cells in reading order, and a block or name less or more
  // changes the netlist.
`ifndef SYNTHESIS
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_slot_check
    always_ff @(posedge clk) begin
      if (reset_seen && rst_n) begin
        assert (!(lane_valid[lane] && fill[lane] == 2'd2 && !return_grant[lane]))
          else $error("return slot of lane %0d written while full", lane);
      end
    end
  end
`else
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_slot_check
    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (!(lane_valid[lane] && fill[lane] == 2'd2 && !return_grant[lane]))
          else $error("return slot of lane %0d written while full", lane);
      end
    end
  end
`endif

  assign busy = write_valid;

endmodule
