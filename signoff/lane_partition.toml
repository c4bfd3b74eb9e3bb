# Lane partition
include = "signoff/lane_partition.limits.toml"
design = "designs/lane_partition.json"
patience = 2

[files]
synth = "build/lane_partition/synth.v"
odb = "build/lane_partition/final.odb"
gds = "build/lane_partition/final.gds"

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

# Port budgets, derived from the loop tables in the specification

[[timing.port]]
name = "req_*"
modes = ["func"]
output_ns = [0.0, 1.006]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "accept"
modes = ["func"]
input_ns = [0.020, 0.900]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "ret_*"
modes = ["func"]
input_ns = [0.020, 0.510]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.020, 0.353]
output_ns = [0.0, 0.353]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.020, 0.345]
output_ns = [0.0, 0.906]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.020, 3.0]
output_pct = [0.0, 30.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# The hot-set index ports are 6 bits wide, for up to 48 entries (interface
# specification, port table); the table holds 16, so the upper two bits are 0.
[[allow]]
what = "constant_output"
names = ["offer_index[4]", "offer_index[5]", "out_hot_index[4]", "out_hot_index[5]"]
reason = "hot-set index ports are 6 bits wide for up to 48 entries and the table holds 16"
