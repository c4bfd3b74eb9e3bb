{
  "top": "sketch_partition",
  "files": [
    "build/eco/rtl/lib/skew_partitioner_pkg.sv",
    "build/eco/rtl/lib/bit_synchronizer.sv",
    "build/eco/rtl/lib/clock_gate.sv",
    "build/eco/rtl/lib/keep_buffer.sv",
    "build/eco/rtl/lib/counter_bank_ram.sv",
    "build/eco/rtl/lib/reset_synchronizer.sv",
    "build/eco/rtl/sketch/*.sv"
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
      "build/eco/rtl/lane/*.sv",
      "build/eco/rtl/top/*.sv",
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
      "+test=uniform +revision=eco",
      "+test=zipf +revision=eco",
      "+test=latency +revision=eco",
      "+test=backpressure +revision=eco",
      "+test=ahb +revision=eco",
      "+test=clear +revision=eco",
      "+test=hotset +revision=eco",
      "+test=reset_core +revision=eco",
      "+test=reset_fabric +revision=eco",
      "+test=reset_both +revision=eco",
      "+test=hot_bank +revision=eco",
      "+test=group_width +revision=eco"
    ],
    "instance": "dut.u_sketch"
  },
  "spec": "doc/specification.rst",
  "model": "model/partitioner_model.py",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sketch_partition/config.mk",
    "sdc": [
      "constraints/sketch_partition/func.sdc"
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
