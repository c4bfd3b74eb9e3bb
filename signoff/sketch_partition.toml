# Sketch partition
include = "signoff/sketch_partition.limits.toml"
design = "designs/sketch_partition.json"
patience = 2

[files]
synth = "build/sketch_partition/results/1_synth.v"
odb = "build/sketch_partition/results/6_final.odb"
gds = "build/sketch_partition/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sketch_partition/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sketch_partition/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained by the flow after synthesis"

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]
