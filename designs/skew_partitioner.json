{
  "top": "skew_partitioner",
  "files": [
    "rtl/lib/skew_partitioner_pkg.sv",
    "rtl/lib/bit_synchronizer.sv",
    "rtl/lib/clock_gate.sv",
    "rtl/lib/keep_buffer.sv",
    "rtl/lib/counter_bank_ram.sv",
    "rtl/lib/reset_synchronizer.sv",
    "rtl/sketch/*.sv",
    "rtl/lane/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.176, "target_ns": 1.176},
    {"port": "fabric_clk", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "fabric_rst_n", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "skew_partitioner_tb",
    "files": ["tb/skew_partitioner_tb_pkg.sv", "tb/ahb_master.sv", "tb/ahb_response_checker.sv", "tb/stream_output_checker.sv", "tb/skew_partitioner_tb.sv"],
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
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/partitioner_model.py",
  "macros": ["fakeregfile_64x64", "lane_partition", "sketch_partition"],
  "platform": "asap7",
  "flow": {"config": "flow/skew_partitioner/config.mk", "sdc": ["constraints/skew_partitioner/func.sdc"]},
  "goal": {"figure": "bench_tuples_per_cycle_zipf", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
