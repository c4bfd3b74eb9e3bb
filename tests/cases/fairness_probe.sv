// Sketch accept port probe

`timescale 1ns / 1ps

module fairness_probe;

  skew_partitioner_tb bench ();

  initial begin
    bench.sketch_ports_probed = 1'b1;
  end

  // Copy the sketch's lane ports into the bench in the middle of each cycle
  // The copy is made by assignment, because Verilator evaluates a force of
  // these ports only once, at time 0. Only partition ports are named, so the
  // probe also runs on netlists.
  always @(negedge bench.core_clk) begin
    bench.sketch_request = {bench.dut.u_sketch.lane3_req_bank, bench.dut.u_sketch.lane2_req_bank,
                            bench.dut.u_sketch.lane1_req_bank, bench.dut.u_sketch.lane0_req_bank};
    bench.sketch_accept = {bench.dut.u_sketch.lane3_accept, bench.dut.u_sketch.lane2_accept,
                           bench.dut.u_sketch.lane1_accept, bench.dut.u_sketch.lane0_accept};
  end

endmodule
