// Hot-index assertion probe

`timescale 1ns/1ps

module hot_index_probe_tb;

  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;
  logic scan_en = '0;
  logic test_mode = '0;
  logic [18:0] scan_in = '0;
  logic [18:0] scan_out;
  logic in0_valid = '0;
  logic in0_ready;
  logic [31:0] in0_key = '0;
  logic [63:0] in0_row_id = '0;
  logic in1_valid = '0;
  logic in1_ready;
  logic [31:0] in1_key = '0;
  logic [63:0] in1_row_id = '0;
  logic in2_valid = '0;
  logic in2_ready;
  logic [31:0] in2_key = '0;
  logic [63:0] in2_row_id = '0;
  logic in3_valid = '0;
  logic in3_ready;
  logic [31:0] in3_key = '0;
  logic [63:0] in3_row_id = '0;
  logic out0_valid;
  logic out0_ready = 1'b1;
  logic [31:0] out0_key;
  logic [63:0] out0_row_id;
  logic [4:0] out0_bucket;
  logic out0_hot;
  logic [5:0] out0_hot_index;
  logic out1_valid;
  logic out1_ready = 1'b1;
  logic [31:0] out1_key;
  logic [63:0] out1_row_id;
  logic [4:0] out1_bucket;
  logic out1_hot;
  logic [5:0] out1_hot_index;
  logic out2_valid;
  logic out2_ready = 1'b1;
  logic [31:0] out2_key;
  logic [63:0] out2_row_id;
  logic [4:0] out2_bucket;
  logic out2_hot;
  logic [5:0] out2_hot_index;
  logic out3_valid;
  logic out3_ready = 1'b1;
  logic [31:0] out3_key;
  logic [63:0] out3_row_id;
  logic [4:0] out3_bucket;
  logic out3_hot;
  logic [5:0] out3_hot_index;
  logic ahb_hsel = '0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = '0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready = 1'b1;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;

  skew_partitioner u_dut (
    .core_clk (core_clk),
    .fabric_clk (fabric_clk),
    .core_rst_n (core_rst_n),
    .fabric_rst_n (fabric_rst_n),
    .scan_en (scan_en),
    .test_mode (test_mode),
    .scan_in (scan_in),
    .scan_out (scan_out),
    .in0_valid (in0_valid),
    .in0_ready (in0_ready),
    .in0_key (in0_key),
    .in0_row_id (in0_row_id),
    .in1_valid (in1_valid),
    .in1_ready (in1_ready),
    .in1_key (in1_key),
    .in1_row_id (in1_row_id),
    .in2_valid (in2_valid),
    .in2_ready (in2_ready),
    .in2_key (in2_key),
    .in2_row_id (in2_row_id),
    .in3_valid (in3_valid),
    .in3_ready (in3_ready),
    .in3_key (in3_key),
    .in3_row_id (in3_row_id),
    .out0_valid (out0_valid),
    .out0_ready (out0_ready),
    .out0_key (out0_key),
    .out0_row_id (out0_row_id),
    .out0_bucket (out0_bucket),
    .out0_hot (out0_hot),
    .out0_hot_index (out0_hot_index),
    .out1_valid (out1_valid),
    .out1_ready (out1_ready),
    .out1_key (out1_key),
    .out1_row_id (out1_row_id),
    .out1_bucket (out1_bucket),
    .out1_hot (out1_hot),
    .out1_hot_index (out1_hot_index),
    .out2_valid (out2_valid),
    .out2_ready (out2_ready),
    .out2_key (out2_key),
    .out2_row_id (out2_row_id),
    .out2_bucket (out2_bucket),
    .out2_hot (out2_hot),
    .out2_hot_index (out2_hot_index),
    .out3_valid (out3_valid),
    .out3_ready (out3_ready),
    .out3_key (out3_key),
    .out3_row_id (out3_row_id),
    .out3_bucket (out3_bucket),
    .out3_hot (out3_hot),
    .out3_hot_index (out3_hot_index),
    .ahb_hsel (ahb_hsel),
    .ahb_haddr (ahb_haddr),
    .ahb_htrans (ahb_htrans),
    .ahb_hwrite (ahb_hwrite),
    .ahb_hsize (ahb_hsize),
    .ahb_hwdata (ahb_hwdata),
    .ahb_hready (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp (ahb_hresp),
    .ahb_hrdata (ahb_hrdata)
  );

  always #0.588 core_clk = !core_clk;
  always #1.25 fabric_clk = !fabric_clk;

  // Force offers for one cycle each: an index beyond the hot set without a
  // hit (a left-over index, which the check must pass over), then with a hit
  initial begin
    repeat (8) @(posedge core_clk);
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    repeat (8) @(posedge core_clk);
    @(negedge core_clk);
    force u_dut.lane_offer_index = {4{6'd45}};
    force u_dut.offer_valid = 4'b0010;
    force u_dut.offer_hit = 4'b0000;
    @(negedge core_clk);
    force u_dut.lane_offer_index = {4{6'd17}};
    force u_dut.offer_valid = 4'b0001;
    force u_dut.offer_hit = 4'b0001;
    @(negedge core_clk);
    release u_dut.lane_offer_index;
    release u_dut.offer_valid;
    release u_dut.offer_hit;
    repeat (4) @(posedge core_clk);
    $display("hot_index_probe: end of bench");
    $finish;
  end

endmodule
