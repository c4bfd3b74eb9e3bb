{
  "top": "lane_partition",
  "files": [
    "rtl/lib/skew_partitioner_pkg.sv",
    "rtl/lib/bit_synchronizer.sv",
    "rtl/lib/clock_gate.sv",
    "rtl/lib/counter_bank_ram.sv",
    "rtl/lib/reset_synchronizer.sv",
    "rtl/lane/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "skew_partitioner_tb",
    "files": [
      "rtl/lib/keep_buffer.sv",
      "rtl/sketch/*.sv",
      "rtl/top/*.sv",
      "macros/fakeregfile_64x64.v",
      "tb/skew_partitioner_tb_pkg.sv",
      "tb/ahb_master.sv",
      "tb/ahb_response_checker.sv",
      "tb/stream_output_checker.sv",
      "tb/skew_partitioner_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=uniform",
      "+test=zipf",
      "+test=latency",
      "+test=backpressure",
      "+test=ahb",
      "+test=clear",
      "+test=hotset",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=reset_both",
      "+test=hot_bank",
      "+test=group_width"
    ],
    "instance": "dut.u_lane0"
  },
  "spec": "doc/specification.rst",
  "model": "model/partitioner_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/lane_partition/config.mk",
    "sdc": [
      "constraints/lane_partition/func.sdc"
    ]
  },
  "goal": {
    "figure": "core_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
