# Skew partitioner top level, fairness ECO revision
include = ["signoff/skew_partitioner.limits.toml", "signoff/skew_partitioner_shared.toml"]
design = "designs/skew_partitioner_eco.json"
patience = 4

[files]
synth = "build/skew_partitioner/synth.v"
odb = "build/skew_partitioner/final.odb"
gds = "build/skew_partitioner_eco/final.gds"

# The top is frozen: only the sketch's view and layout change under it
[frozen]
start = "build/skew_partitioner/final.odb"
keep = ["ports", "netlist", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8"]
reason = "The ECO changes the sketch partition only."

[[macro]]
name = "sketch_partition"
lef = "build/sketch_partition_eco/views/sketch_partition.lef"
gds = "build/sketch_partition_eco/final.gds"
lib = { slow = "build/sketch_partition_eco/views/sketch_partition_slow.lib", fast = "build/sketch_partition_eco/views/sketch_partition_fast.lib", typical = "build/sketch_partition_eco/views/sketch_partition_typical.lib" }

