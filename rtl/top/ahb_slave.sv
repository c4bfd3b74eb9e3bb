// AHB-Lite register slave

module ahb_slave
  import skew_partitioner_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  input  logic        core_in_reset,
  input  logic        acknowledge_toggle,
  input  logic        core_executed,
  input  logic [31:0] core_read_data,
  output logic        request_toggle,
  output logic [11:0] request_address,
  output logic        request_write,
  output logic [31:0] request_write_data
);

  typedef enum logic [2:0] {
    IDLE,
    DATA,
    PENDING,
    WAIT_ACKNOWLEDGE,
    DONE,
    ERROR_FIRST,
    ERROR_SECOND
  } state_type;

  localparam logic [11:0] TABLE_END = ADDRESS_HOT_TABLE + 12'(8 * HOT_ENTRIES);

  state_type   state;
  logic        core_reset_seen;
  logic        acknowledge_synchronized;
  logic        acknowledge_seen;
  logic [2:0]  start_count;
  logic        transfer;
  logic        aligned_word;
  logic        is_splitter;
  logic        is_table;
  logic        is_read_write;
  logic        is_write_only;
  logic        is_read_only;
  logic        legal;
  logic        start_allowed;

  // Crossing flags from the core domain
  bit_synchronizer u_core_reset_sync (
    .clk (clk),
    .d   (core_in_reset),
    .q   (core_reset_seen)
  );

  bit_synchronizer u_acknowledge_sync (
    .clk (clk),
    .d   (acknowledge_toggle),
    .q   (acknowledge_synchronized)
  );

  // One more stage gives the held read data and status a further cycle to settle
  always_ff @(posedge clk) begin
    acknowledge_seen <= acknowledge_synchronized;
  end

  // Decode the address phase
  assign transfer = ahb_hsel && ahb_hready && ahb_htrans[1];
  assign aligned_word = ahb_hsize == 3'b010 && ahb_haddr[1:0] == 2'b00;
  assign is_splitter = ahb_haddr < ADDRESS_SPLITTER + 12'(4 * SPLITTERS);
  assign is_table = ahb_haddr >= ADDRESS_HOT_TABLE && ahb_haddr < TABLE_END;
  assign is_read_write = is_splitter || ahb_haddr == ADDRESS_GROUP_WIDTH;
  assign is_write_only = ahb_haddr == ADDRESS_CLEAR;
  assign is_read_only = is_table || ahb_haddr == ADDRESS_STATUS || ahb_haddr == ADDRESS_PARAMETERS;
  assign legal = aligned_word && (is_read_write || (is_write_only && ahb_hwrite) || (is_read_only && !ahb_hwrite));

  // Hold the first request after reset until the core has realigned
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_count <= '0;
    end else if (start_count != 3'd4) begin
      start_count <= start_count + 3'd1;
    end
  end

  assign start_allowed = start_count == 3'd4 && acknowledge_seen == request_toggle;

  // Transfer state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      request_toggle <= 1'b0;
    end else begin
      case (state)
        IDLE, DONE, ERROR_SECOND: begin
          if (!transfer) begin
            state <= IDLE;
          end else if (!legal || core_reset_seen) begin
            state <= ERROR_FIRST;
          end else begin
            state <= DATA;
          end
        end
        DATA, PENDING: begin
          if (core_reset_seen) begin
            state <= ERROR_FIRST;
          end else if (start_allowed) begin
            request_toggle <= !request_toggle;
            state <= WAIT_ACKNOWLEDGE;
          end else begin
            state <= PENDING;
          end
        end
        // A core reset ends the wait by realignment, and the status tells whether the core executed it
        WAIT_ACKNOWLEDGE: begin
          if (acknowledge_seen == request_toggle) begin
            if (core_executed) begin
              state <= DONE;
            end else begin
              state <= ERROR_FIRST;
            end
          end
        end
        ERROR_FIRST: begin
          state <= ERROR_SECOND;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Held request, stable while the toggle is in flight
  always_ff @(posedge clk) begin
    if ((state == IDLE || state == DONE || state == ERROR_SECOND) && transfer) begin
      request_address <= ahb_haddr;
      request_write <= ahb_hwrite;
    end
    if (state == DATA) begin
      request_write_data <= ahb_hwdata;
    end
  end

  // Read data and status are stable once the acknowledge is seen
  always_ff @(posedge clk) begin
    if (state == WAIT_ACKNOWLEDGE && acknowledge_seen == request_toggle && core_executed) begin
      ahb_hrdata <= core_read_data;
    end
  end

  assign ahb_hreadyout = state == IDLE || state == DONE || state == ERROR_SECOND;
  assign ahb_hresp = state == ERROR_FIRST || state == ERROR_SECOND;

endmodule
