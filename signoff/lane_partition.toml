# Lane partition
include = "signoff/lane_partition.limits.toml"
design = "designs/lane_partition.json"
patience = 2

[files]
synth = "build/lane_partition/results/1_synth.v"
odb = "build/lane_partition/results/6_final.odb"
gds = "build/lane_partition/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lane_partition/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lane_partition/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained by the flow after synthesis"
