# Sketch partition: modes, views and port budgets of both revisions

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

# Port budgets, derived from the loop tables in the specification

[[timing.port]]
name = "lane*_req_*"
modes = ["func"]
input_ns = [0.0, 0.135]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "lane*_accept"
modes = ["func"]
output_ns = [0.0, 0.441]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "lane*_ret_*"
modes = ["func"]
output_ns = [0.0, 0.741]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.353]
output_ns = [0.0, 0.353]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.345]
output_ns = [0.0, 0.906]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0
