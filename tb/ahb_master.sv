// AHB-Lite master for the testbench

module ahb_master
  import skew_partitioner_tb_pkg::*;
(
  input  logic        fabric_clk,
  input  logic        fabric_strobe,
  input  logic        fabric_rst_n,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata
);

  localparam int TIMEOUT_CYCLES = 400;

  logic data_phase_selected = 1'b0;
  logic default_ready = 1'b1;
  logic random_mode = 1'b0;
  logic random_ready = 1'b1;
  int error_count = 0;

  // Bus ready from the slave that owns the data phase
  assign hready = random_mode ? random_ready : (data_phase_selected ? hreadyout : default_ready);

  initial begin
    hsel = 1'b0;
    haddr = '0;
    htrans = TRANS_IDLE;
    hwrite = 1'b0;
    hsize = SIZE_WORD;
    hwdata = '0;
  end

  // Drive an address phase
  task automatic drive_address(bit present, ahb_request_t request);
    if (present) begin
      hsel <= request.select;
      haddr <= request.address;
      htrans <= request.trans;
      hwrite <= request.write;
      hsize <= request.size;
    end else begin
      hsel <= 1'b0;
      haddr <= 12'($urandom);
      htrans <= TRANS_IDLE;
      hwrite <= 1'($urandom);
      hsize <= SIZE_WORD;
    end
  endtask

  // Drive random values on every signal for a number of cycles
  task automatic drive_random(int cycles);
    random_mode = 1'b1;
    repeat (cycles) begin
      @(posedge fabric_clk);
      #(DRIVE_DELAY_NS);
      hsel <= 1'($urandom);
      haddr <= 12'($urandom);
      htrans <= 2'($urandom);
      hwrite <= 1'($urandom);
      hsize <= 3'($urandom);
      hwdata <= $urandom;
      random_ready <= 1'($urandom);
    end
    @(posedge fabric_clk);
    #(DRIVE_DELAY_NS);
    drive_address(1'b0, word_request(1'b0, '0, '0));
    data_phase_selected <= 1'b0;
    default_ready <= 1'b1;
    random_ready <= 1'b1;
    random_mode = 1'b0;
  endtask

  // Run transfers back to back, one response for each request
  // With start_now set, the first address phase is driven at once; the
  // caller must be just past a rising edge.
  task automatic run(input ahb_request_t requests[$], output ahb_response_t responses[$], input bit start_now);
    int next_index;
    bit address_present;
    bit data_active;
    ahb_request_t data_request;
    ahb_response_t response;
    int other_wait_left;
    bit bus_ready;
    bit reset_seen;
    bit response_seen;
    logic [31:0] read_data_seen;

    responses = {};
    next_index = 0;
    data_active = 1'b0;
    other_wait_left = 0;
    response = '{default: 0};
    if (!start_now) begin
      @(posedge fabric_clk);
      #(DRIVE_DELAY_NS);
    end

    // First address phase
    address_present = requests.size() > 0;
    if (address_present) begin
      drive_address(1'b1, requests[0]);
    end

    while (address_present || data_active) begin
      @(posedge fabric_strobe);
      bus_ready = hready;
      reset_seen = !fabric_rst_n;
      response_seen = hresp;
      read_data_seen = hrdata;
      @(posedge fabric_clk);
      #(DRIVE_DELAY_NS);

      // Reset ends every transfer
      if (reset_seen) begin
        if (data_active) begin
          response.reset_abort = 1'b1;
          responses.push_back(response);
        end
        if (address_present) begin
          for (int index = next_index; index < requests.size(); index++) begin
            response = '{default: 0};
            response.reset_abort = 1'b1;
            responses.push_back(response);
          end
        end
        drive_address(1'b0, word_request(1'b0, '0, '0));
        data_phase_selected <= 1'b0;
        default_ready <= 1'b1;
        return;
      end

      // Data phase progress
      if (data_active && data_request.select && response_seen) begin
        response.error_cycles++;
      end
      if (data_active && !bus_ready) begin
        response.wait_states++;
        if (response.wait_states > TIMEOUT_CYCLES) begin
          $error("AHB transfer at 0x%03h hung for %0d cycles", data_request.address, response.wait_states);
          error_count++;
          drive_address(1'b0, word_request(1'b0, '0, '0));
          data_phase_selected <= 1'b0;
          return;
        end
      end
      if (!data_active || data_request.select) begin
        default_ready <= 1'b1;
      end else if (!bus_ready) begin
        other_wait_left--;
        default_ready <= other_wait_left <= 0;
      end

      // Completion and next address phase
      if (bus_ready) begin
        if (data_active) begin
          response.error = data_request.select ? response_seen : 1'b0;
          response.read_data = read_data_seen;
          response.end_time = $realtime;
          responses.push_back(response);
        end
        data_active = address_present;
        if (data_active) begin
          data_request = requests[next_index];
          next_index++;
          response = '{default: 0};
          response.start_time = $realtime;
          data_phase_selected <= data_request.select;
          hwdata <= data_request.write ? data_request.write_data : $urandom;
          other_wait_left = data_request.other_wait_states;
          default_ready <= data_request.select || other_wait_left == 0;
        end else begin
          data_phase_selected <= 1'b0;
          default_ready <= 1'b1;
        end
        address_present = next_index < requests.size();
        drive_address(address_present, address_present ? requests[next_index] : word_request(1'b0, '0, '0));
      end
    end
  endtask

endmodule
