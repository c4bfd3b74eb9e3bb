// Lane input skid buffer

module lane_input_buffer
  import skew_partitioner_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic                   in_valid,
  output logic                   in_ready,
  input  logic [KEY_BITS-1:0]    in_key,
  input  logic [ROW_ID_BITS-1:0] in_row_id,
  input  logic                   advance,
  output logic                   head_valid,
  output logic [KEY_BITS-1:0]    head_key,
  output logic [ROW_ID_BITS-1:0] head_row_id
);

  localparam int ENTRY_BITS = KEY_BITS + ROW_ID_BITS;
  localparam int HALF_BITS = ENTRY_BITS / 2;

  logic [1:0]            slot_valid;
  logic                  write_pointer;
  logic                  read_pointer;
  logic                  push;
  logic                  pop;
  logic                  room;
  logic [ENTRY_BITS-1:0] in_entry;
  logic [ENTRY_BITS-1:0] slot_entry [2];
  logic [ENTRY_BITS-1:0] head_entry;

  assign in_entry = {in_row_id, in_key};
  assign push = in_valid & in_ready;
  assign head_valid = slot_valid[read_pointer];
  assign pop = advance & head_valid;

  // Room left after the push, before any pop
  assign room = ~(&slot_valid) & ~(push & (|slot_valid));

  // Track occupancy
  always_ff @(posedge clk) begin
    if (reset) begin
      in_ready <= 1'b0;
      slot_valid <= '0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      in_ready <= advance | room;
      write_pointer <= write_pointer ^ push;
      read_pointer <= read_pointer ^ pop;
      for (int i = 0; i < 2; i++) begin
        slot_valid[i] <= (push & (write_pointer == 1'(i))) | (slot_valid[i] & ~(pop & (read_pointer == 1'(i))));
      end
    end
  end

  // Store entries
  for (genvar i = 0; i < 2; i++) begin : g_slot
    logic                  write_enable;
    logic                  low_clock;
    logic                  high_clock;
    logic [HALF_BITS-1:0]  low_half;
    logic [ENTRY_BITS-HALF_BITS-1:0] high_half;

    assign write_enable = push & (write_pointer == 1'(i));

    clock_gate u_gate_low (
      .clk       (clk),
      .enable    (write_enable),
      .scan_en   (scan_en),
      .gated_clk (low_clock)
    );

    clock_gate u_gate_high (
      .clk       (clk),
      .enable    (write_enable),
      .scan_en   (scan_en),
      .gated_clk (high_clock)
    );

    always_ff @(posedge low_clock) begin
      low_half <= in_entry[HALF_BITS-1:0];
    end

    always_ff @(posedge high_clock) begin
      high_half <= in_entry[ENTRY_BITS-1:HALF_BITS];
    end

    assign slot_entry[i] = {high_half, low_half};
  end

  // Read the head
  assign head_entry = read_pointer ? slot_entry[1] : slot_entry[0];
  assign head_key = head_entry[KEY_BITS-1:0];
  assign head_row_id = head_entry[ENTRY_BITS-1:KEY_BITS];

endmodule
