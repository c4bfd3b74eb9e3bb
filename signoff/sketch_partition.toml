# Sketch partition
include = ["signoff/sketch_partition.limits.toml", "signoff/sketch_partition_shared.toml"]
design = "designs/sketch_partition.json"
patience = 2

[files]
synth = "build/sketch_partition/synth.v"
odb = "build/sketch_partition/final.odb"
gds = "build/sketch_partition/final.gds"
