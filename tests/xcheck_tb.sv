// Four-state reset check of the top level

`timescale 1ns/1ps

module xcheck_tb;

  localparam real CORE_HALF = 0.588;
  localparam real FABRIC_HALF = 1.25;
  localparam int LANE_COUNT = 4;
  localparam int SEQUENCE_DEPTH = 8192;
  localparam int TUPLES_AFTER_SPLITTERS = 200;
  localparam int CORE_CYCLE_LIMIT = 20000;
  localparam int ERROR_REPORT_LIMIT = 10;

  logic        core_clk = 1'b0;
  logic        fabric_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        fabric_rst_n = 1'b0;
  logic [18:0] scan_out;

  logic [LANE_COUNT-1:0] in_valid = '0;
  logic [LANE_COUNT-1:0] in_ready;
  logic [31:0]           in_key [LANE_COUNT];
  logic [63:0]           in_row_id [LANE_COUNT];
  logic [LANE_COUNT-1:0] out_valid;
  logic [LANE_COUNT-1:0] out_ready = '1;
  logic [31:0]           out_key [LANE_COUNT];
  logic [63:0]           out_row_id [LANE_COUNT];
  logic [4:0]            out_bucket [LANE_COUNT];
  logic [LANE_COUNT-1:0] out_hot;
  logic [5:0]            out_hot_index [LANE_COUNT];

  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = '0;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;

  // Checker state
  logic        checking = 1'b0;
  logic        core_released = 1'b0;
  int          x_errors = 0;
  int          data_errors = 0;
  int          core_cycles = 0;
  int          sent [LANE_COUNT];
  int          received [LANE_COUNT];
  int          bucket_known_from [LANE_COUNT];
  int          known_buckets = 0;
  int          hot_outputs = 0;
  logic [31:0] sent_key [LANE_COUNT][SEQUENCE_DEPTH];

  always #(CORE_HALF) core_clk = !core_clk;
  always #(FABRIC_HALF) fabric_clk = !fabric_clk;

  skew_partitioner u_dut (
    .core_clk       (core_clk),
    .fabric_clk     (fabric_clk),
    .core_rst_n     (core_rst_n),
    .fabric_rst_n   (fabric_rst_n),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (19'd0),
    .scan_out       (scan_out),
    .in0_valid      (in_valid[0]),
    .in0_ready      (in_ready[0]),
    .in0_key        (in_key[0]),
    .in0_row_id     (in_row_id[0]),
    .in1_valid      (in_valid[1]),
    .in1_ready      (in_ready[1]),
    .in1_key        (in_key[1]),
    .in1_row_id     (in_row_id[1]),
    .in2_valid      (in_valid[2]),
    .in2_ready      (in_ready[2]),
    .in2_key        (in_key[2]),
    .in2_row_id     (in_row_id[2]),
    .in3_valid      (in_valid[3]),
    .in3_ready      (in_ready[3]),
    .in3_key        (in_key[3]),
    .in3_row_id     (in_row_id[3]),
    .out0_valid     (out_valid[0]),
    .out0_ready     (out_ready[0]),
    .out0_key       (out_key[0]),
    .out0_row_id    (out_row_id[0]),
    .out0_bucket    (out_bucket[0]),
    .out0_hot       (out_hot[0]),
    .out0_hot_index (out_hot_index[0]),
    .out1_valid     (out_valid[1]),
    .out1_ready     (out_ready[1]),
    .out1_key       (out_key[1]),
    .out1_row_id    (out_row_id[1]),
    .out1_bucket    (out_bucket[1]),
    .out1_hot       (out_hot[1]),
    .out1_hot_index (out_hot_index[1]),
    .out2_valid     (out_valid[2]),
    .out2_ready     (out_ready[2]),
    .out2_key       (out_key[2]),
    .out2_row_id    (out_row_id[2]),
    .out2_bucket    (out_bucket[2]),
    .out2_hot       (out_hot[2]),
    .out2_hot_index (out_hot_index[2]),
    .out3_valid     (out_valid[3]),
    .out3_ready     (out_ready[3]),
    .out3_key       (out_key[3]),
    .out3_row_id    (out_row_id[3]),
    .out3_bucket    (out_bucket[3]),
    .out3_hot       (out_hot[3]),
    .out3_hot_index (out_hot_index[3]),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hreadyout),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (ahb_hrdata)
  );

  // Report one unknown value
  task automatic report_unknown(input string name, input int lane);
    x_errors++;
    if (x_errors <= ERROR_REPORT_LIMIT)
      $display("xcheck: FAIL %t: %s of lane %0d is unknown", $realtime, name, lane);
  endtask

  // Check core controls mid-cycle
  always @(negedge core_clk) begin
    if (checking) begin
      for (int lane = 0; lane < LANE_COUNT; lane++) begin
        if ($isunknown(in_ready[lane]))
          report_unknown("in_ready", lane);
        if ($isunknown(out_valid[lane]))
          report_unknown("out_valid", lane);
        if (out_valid[lane] === 1'b1 && $isunknown(out_hot[lane]))
          report_unknown("out_hot", lane);
        if (out_valid[lane] === 1'b1 && out_hot[lane] === 1'b1 && $isunknown(out_hot_index[lane]))
          report_unknown("out_hot_index", lane);
      end
    end
  end

  // Check AHB-Lite response mid-cycle
  always @(negedge fabric_clk) begin
    if (checking) begin
      if ($isunknown(ahb_hreadyout))
        report_unknown("ahb_hreadyout", 0);
      if ($isunknown(ahb_hresp))
        report_unknown("ahb_hresp", 0);
    end
  end

  // Offer tuples and score outputs
  always @(posedge core_clk) begin
    core_cycles <= core_cycles + 1;
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      if (core_released && in_valid[lane] && in_ready[lane] === 1'b1) begin
        sent_key[lane][sent[lane] % SEQUENCE_DEPTH] = in_key[lane];
        sent[lane] = sent[lane] + 1;
        in_key[lane] <= $urandom_range(63, 0);
        in_row_id[lane] <= {32'(lane), 32'(sent[lane])};
      end
      if (out_valid[lane] === 1'b1 && out_ready[lane]) begin
        if (out_key[lane] !== sent_key[lane][received[lane] % SEQUENCE_DEPTH]) begin
          data_errors++;
          if (data_errors <= ERROR_REPORT_LIMIT)
            $display("xcheck: FAIL %t: lane %0d output %0d has key %h, expected %h", $realtime, lane,
                     received[lane], out_key[lane], sent_key[lane][received[lane] % SEQUENCE_DEPTH]);
        end
        if (received[lane] >= bucket_known_from[lane]) begin
          if ($isunknown(out_bucket[lane]))
            report_unknown("out_bucket", lane);
          else
            known_buckets++;
        end
        if (out_hot[lane] === 1'b1)
          hot_outputs++;
        received[lane] = received[lane] + 1;
      end
    end
  end

  // One AHB-Lite access, retried after an ERROR response
  task automatic ahb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    logic done;
    int   errors;

    done = 1'b0;
    errors = 0;
    while (!done) begin
      @(negedge fabric_clk);
      ahb_hsel = 1'b1;
      ahb_htrans = 2'b10;
      ahb_hwrite = write;
      ahb_haddr = address;
      do @(posedge fabric_clk); while (ahb_hreadyout !== 1'b1);
      @(negedge fabric_clk);
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      ahb_hwdata = data;
      do @(posedge fabric_clk); while (ahb_hreadyout !== 1'b1);
      read_data = ahb_hrdata;
      if (ahb_hresp === 1'b0) begin
        done = 1'b1;
      end else begin
        errors++;
        if (errors > 20)
          $display("xcheck: FAIL access to %h ends with ERROR %0d times", address, errors);
        if (errors > 20)
          $finish;
      end
    end
    if (errors > 0)
      $display("xcheck: access to %h ended with ERROR %0d times during the core reset, then OKAY", address, errors);
  endtask

  // Watchdog
  initial begin
    #(CORE_CYCLE_LIMIT * 2 * CORE_HALF);
    $display("xcheck: FAIL end not reached within %0d core cycles (outputs %0d %0d %0d %0d)", CORE_CYCLE_LIMIT,
             received[0], received[1], received[2], received[3]);
    $finish;
  end

  // Resets
  initial begin
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      sent[lane] = 0;
      received[lane] = 0;
      bucket_known_from[lane] = SEQUENCE_DEPTH * 1000;
      in_key[lane] = $urandom_range(63, 0);
      in_row_id[lane] = {32'(lane), 32'd0};
    end
    $timeformat(-9, 1, " ns", 0);
    $display("xcheck: both resets asserted");

    // Minimum lengths first, then the checks start
    fork
      repeat (16) @(posedge core_clk);
      repeat (6) @(posedge fabric_clk);
    join
    checking = 1'b1;
    $display("xcheck: checking control outputs from %t", $realtime);
  end

  initial begin
    repeat (8) @(posedge fabric_clk);
    fabric_rst_n <= 1'b1;
    $display("xcheck: fabric reset released at %t", $realtime);
  end

  initial begin
    repeat (24) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_released = 1'b1;
    in_valid = '1;
    $display("xcheck: core reset released at %t, tuples offered from the next edge", $realtime);
  end

  // Program the splitters, then wait for the clear
  initial begin
    logic [31:0] read_data;

    wait (fabric_rst_n === 1'b1);
    for (int index = 0; index < 31; index++)
      ahb_access(1'b1, 12'(4 * index), 32'(2 * index + 2), read_data);
    ahb_access(1'b1, 12'h080, 32'd4, read_data);
    $display("xcheck: splitters and group width written at %t", $realtime);

    repeat (4) @(posedge core_clk);
    for (int lane = 0; lane < LANE_COUNT; lane++)
      bucket_known_from[lane] = sent[lane];

    do begin
      ahb_access(1'b0, 12'h088, 32'd0, read_data);
      if ($isunknown(read_data[0])) begin
        $display("xcheck: FAIL STATUS reads %h", read_data);
        $finish;
      end
    end while (read_data[0] !== 1'b0);
    $display("xcheck: STATUS shows the clear finished at %t (core cycle %0d)", $realtime, core_cycles);

    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      while (received[lane] < bucket_known_from[lane] + TUPLES_AFTER_SPLITTERS)
        @(posedge core_clk);
    end
    $display("xcheck: tuples passed per lane: %0d %0d %0d %0d, %0d outputs with a checked bucket, %0d hot",
             received[0], received[1], received[2], received[3], known_buckets, hot_outputs);

    if (x_errors > 0 || data_errors > 0) begin
      $display("xcheck: FAIL %0d unknown control outputs, %0d wrong keys", x_errors, data_errors);
    end else begin
      $display("xcheck: PASS after %0d core cycles", core_cycles);
    end
    $finish;
  end

endmodule
