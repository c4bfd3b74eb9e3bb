// Core-side register bank

module register_bank
  import skew_partitioner_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,
  input  logic                                   fabric_rst_n,
  input  logic                                   request_toggle,
  input  logic [11:0]                            request_address,
  input  logic                                   request_write,
  input  logic [31:0]                            request_write_data,
  output logic                                   acknowledge_toggle,
  output logic                                   response_executed,
  output logic [31:0]                            read_data,
  input  logic                                   clear_busy,
  output logic                                   clear_start,
  output logic                                   splitter_write_valid,
  output logic [4:0]                             splitter_write_index,
  output logic [KEY_BITS-1:0]                    splitter_write_data,
  output logic [5:0]                             group_width,
  output logic                                   group_width_write,
  input  logic [HOT_ENTRIES-1:0]                 entry_valid,
  input  logic [HOT_ENTRIES-1:0][KEY_BITS-1:0]   entry_key,
  input  logic [HOT_ENTRIES-1:0][COUNT_BITS-1:0] entry_estimate
);

  logic                                   request_synchronized;
  logic                                   request_seen;
  logic                                   request_follower;
  logic                                   fabric_reset_released;
  logic                                   realign;
  logic                                   command_valid;
  logic                                   command_execute;
  logic [11:0]                            command_address;
  logic                                   command_write;
  logic [31:0]                            command_data;
  logic [11:0]                            table_offset;
  logic [HOT_INDEX_BITS-1:0]              table_index;
  logic                                   is_splitter;
  logic                                   is_table;
  logic                                   splitter_write;
  logic                                   group_write;
  logic [5:0]                             group_width_next;
  logic [31:0]                            read_value;
  logic [SPLITTERS-1:0][KEY_BITS-1:0]     splitter;
  logic [KEY_BITS-1:0]                    splitter_read;
  logic [HOT_ENTRIES-1:0][KEY_BITS+COUNT_BITS:0] table_word;
  logic [KEY_BITS+COUNT_BITS:0]           table_read;

  // Crossing flags from the fabric domain
  bit_synchronizer u_request_sync (
    .clk (clk),
    .d   (request_toggle),
    .q   (request_synchronized)
  );

  bit_synchronizer u_fabric_reset_sync (
    .clk (clk),
    .d   (fabric_rst_n),
    .q   (fabric_reset_released)
  );

  // One more stage, so a fabric reset is always seen before the toggle it clears
  always_ff @(posedge clk) begin
    request_seen <= request_synchronized;
  end

  // Follow the toggle without executing while either domain is in reset
  assign realign = !rst_n || !fabric_reset_released;
  assign command_execute = command_valid && !realign;

  always_ff @(posedge clk) begin
    if (realign) begin
      request_follower <= request_seen;
      acknowledge_toggle <= request_seen;
      command_valid <= 1'b0;
    end else begin
      request_follower <= request_seen;
      command_valid <= request_seen != request_follower;
      if (command_valid) begin
        acknowledge_toggle <= request_follower;
      end
    end
  end

  // Response status, held with the acknowledge
  // Not reset. It changes only at an edge that changes the acknowledge, by executing the access or by
  // realigning over it, so it is stable whenever the acknowledge is.
  always_ff @(posedge clk) begin
    if (command_execute) begin
      response_executed <= 1'b1;
    end else if (realign && acknowledge_toggle != request_seen) begin
      response_executed <= 1'b0;
    end
  end

  // Capture the held request when its toggle arrives
  always_ff @(posedge clk) begin
    if (request_seen != request_follower) begin
      command_address <= request_address;
      command_write <= request_write;
      command_data <= request_write_data;
    end
  end

  // Decode the command
  assign table_offset = command_address - ADDRESS_HOT_TABLE;
  assign table_index = table_offset[HOT_INDEX_BITS+2:3];
  assign is_splitter = command_address < ADDRESS_SPLITTER + 12'(4 * SPLITTERS);
  assign is_table = command_address >= ADDRESS_HOT_TABLE;
  assign splitter_write = command_execute && command_write && is_splitter;
  assign group_write = command_execute && command_write && command_address == ADDRESS_GROUP_WIDTH;

  // Start a clear without the core reset term
  // Both users of clear_start, the hot-set table and the clear sequence, take
  // the core reset in the same branch, so the term changes nothing there. Left
  // in, it put the reset synchronizer's output through the realignment and the
  // command decode in front of the table's flush, and that path missed setup
  // by 340 ps at placement.
  assign clear_start = command_valid && fabric_reset_released && command_write && command_address == ADDRESS_CLEAR
                       && command_data[0];

  // Saturate the group width to 1..32
  always_comb begin
    if (command_data[5:0] == 6'd0) begin
      group_width_next = 6'd1;
    end else if (command_data[5:0] > 6'd32) begin
      group_width_next = 6'd32;
    end else begin
      group_width_next = command_data[5:0];
    end
  end

  // Splitter master copy
  for (genvar index = 0; index < SPLITTERS; index++) begin : g_splitter
    logic                splitter_clock;
    logic [KEY_BITS-1:0] splitter_register;

    clock_gate u_splitter_gate (
      .clk       (clk),
      .enable    (splitter_write && command_address[6:2] == 5'(index)),
      .scan_en   (scan_en),
      .gated_clk (splitter_clock)
    );

    always_ff @(posedge splitter_clock) begin
      splitter_register <= command_data;
    end

    assign splitter[index] = splitter_register;
  end

  // Broadcast writes to the lanes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      splitter_write_valid <= 1'b0;
      group_width <= 6'd1;
      group_width_write <= 1'b0;
    end else begin
      splitter_write_valid <= splitter_write;
      group_width_write <= group_write;
      if (group_write) begin
        group_width <= group_width_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (splitter_write) begin
      splitter_write_index <= command_address[6:2];
      splitter_write_data <= command_data;
    end
  end

  // Select the read word
  always_comb begin
    for (int entry = 0; entry < HOT_ENTRIES; entry++) begin
      table_word[entry] = {entry_valid[entry], entry_estimate[entry], entry_key[entry]};
    end
  end

  index_select #(
    .ENTRIES    (SPLITTERS),
    .WIDTH      (KEY_BITS),
    .INDEX_BITS (5)
  ) u_splitter_select (
    .entries  (splitter),
    .index    (command_address[6:2]),
    .selected (splitter_read)
  );

  index_select #(
    .ENTRIES    (HOT_ENTRIES),
    .WIDTH      (KEY_BITS + COUNT_BITS + 1),
    .INDEX_BITS (HOT_INDEX_BITS)
  ) u_table_select (
    .entries  (table_word),
    .index    (table_index),
    .selected (table_read)
  );

  // Invalid entries read as zero
  always_comb begin
    read_value = '0;
    if (is_splitter) begin
      read_value = splitter_read;
    end else if (is_table) begin
      if (!table_read[KEY_BITS+COUNT_BITS]) begin
        read_value = '0;
      end else if (table_offset[2]) begin
        read_value = {1'b1, 15'd0, table_read[KEY_BITS+COUNT_BITS-1:KEY_BITS]};
      end else begin
        read_value = table_read[KEY_BITS-1:0];
      end
    end else begin
      case (command_address)
        ADDRESS_GROUP_WIDTH: read_value = {26'd0, group_width};
        ADDRESS_STATUS:      read_value = {31'd0, clear_busy};
        ADDRESS_PARAMETERS:  read_value = {20'd0, 4'(QUEUE_DEPTH), 8'(HOT_ENTRIES)};
        default:             read_value = '0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (command_execute && !command_write) begin
      read_data <= read_value;
    end
  end

endmodule
