# Skew partitioner top level
include = ["signoff/skew_partitioner.limits.toml", "signoff/skew_partitioner_shared.toml"]
design = "designs/skew_partitioner.json"
patience = 4

[files]
synth = "build/skew_partitioner/synth.v"
odb = "build/skew_partitioner/final.odb"
gds = "build/skew_partitioner/final.gds"

[[macro]]
name = "sketch_partition"
lef = "build/sketch_partition/$views/sketch_partition.lef"
gds = "build/sketch_partition/final.gds"
lib = { slow = "build/sketch_partition/$views/sketch_partition_slow.lib", fast = "build/sketch_partition/$views/sketch_partition_fast.lib", typical = "build/sketch_partition/$views/sketch_partition_typical.lib" }

