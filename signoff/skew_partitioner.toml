# Skew partitioner top level
include = "signoff/skew_partitioner.limits.toml"
design = "designs/skew_partitioner.json"
patience = 4

[files]
synth = "build/skew_partitioner/synth.v"
odb = "build/skew_partitioner/final.odb"
gds = "build/skew_partitioner/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/skew_partitioner/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/skew_partitioner/shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[macro]]
name = "lane_partition"
lef = "build/lane_partition/lane_partition.lef"
gds = "build/lane_partition/final.gds"
lib = { slow = "build/lane_partition/lane_partition_slow.lib", fast = "build/lane_partition/lane_partition_fast.lib", typical = "build/lane_partition/lane_partition_typical.lib" }

[[macro]]
name = "sketch_partition"
lef = "build/sketch_partition/sketch_partition.lef"
gds = "build/sketch_partition/final.gds"
lib = { slow = "build/sketch_partition/sketch_partition_slow.lib", fast = "build/sketch_partition/sketch_partition_fast.lib", typical = "build/sketch_partition/sketch_partition_typical.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained by the flow after synthesis"
