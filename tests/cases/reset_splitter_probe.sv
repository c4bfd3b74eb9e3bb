// Core reset skew probe

`timescale 1ns / 1ps

module reset_splitter_probe;

  skew_partitioner_tb bench ();

  logic skewed_core_reset_n;
  int late_resets = 0;
  int early_resets = 0;

  // Delayed copy of the reset net
  // The copy takes the net's value at the end of the delay, so that a change
  // missed while the delay runs is still followed. At a skew of 0 it follows
  // at once, so the force below can hold from time 0.
  always @(bench.dut.core_reset_n) begin
    if (bench.reset_skew_ns > 0.0) begin
      #(bench.reset_skew_ns);
    end
    skewed_core_reset_n = bench.dut.core_reset_n;
  end

  // Skewed partitions on the copy for the whole run
  initial begin
    bench.reset_skew_probe = 1'b1;
    skewed_core_reset_n = bench.dut.core_reset_n;
    force bench.dut.u_register_bank.rst_n = skewed_core_reset_n;
    force bench.dut.u_lane0.rst_n = skewed_core_reset_n;
    force bench.dut.u_lane1.rst_n = skewed_core_reset_n;
    force bench.dut.u_lane3.rst_n = skewed_core_reset_n;
  end

  // Check that the force splits the net
  // Halfway through the delay lane 2 must be in reset and the skewed
  // partitions not yet. A simulator that merged the port nets would force
  // lane 2 as well and leave the test without a skew.
  always @(negedge bench.dut.core_reset_n) begin
    if (bench.reset_skew_ns > 0.0) begin
      #(bench.reset_skew_ns / 2.0);
      if (bench.dut.u_lane2.rst_n === 1'b0 && bench.dut.u_register_bank.rst_n === 1'b1
          && bench.dut.u_lane0.rst_n === 1'b1 && bench.dut.u_lane1.rst_n === 1'b1
          && bench.dut.u_lane3.rst_n === 1'b1) begin
        late_resets++;
      end else begin
        early_resets++;
      end
    end
  end

  // Report the skewed resets
  final begin
    $display("reset_splitter_probe: %0d core resets reached the skewed partitions late, %0d did not", late_resets,
             early_resets);
  end

endmodule
