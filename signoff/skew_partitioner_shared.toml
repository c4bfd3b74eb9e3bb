# Skew partitioner top level: modes, views, crossings and allowances of both revisions

# Partition views: those of the routed blocks, or "." for the placed ones
[vars]
views = "views"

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
lef = "build/lane_partition/$views/lane_partition.lef"
gds = "build/lane_partition/final.gds"
lib = { slow = "build/lane_partition/$views/lane_partition_slow.lib", fast = "build/lane_partition/$views/lane_partition_fast.lib", typical = "build/lane_partition/$views/lane_partition_typical.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained by the flow after synthesis"

# Core reset
[[crossing]]
scheme = "synchronizer"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage1"]
modes = ["func"]
reason = "Asserted asynchronously, then asserted and released at core_clk edges through the two-stage synchronizer u_core_reset_sync, whose output every core flop takes as a timed register path. Test mode bypasses it, so this structure holds in the function mode only."

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_input_stage*.out_valid", "u_input_stage*.skid_empty", "u_output_stage*.out_valid", "u_output_stage*.skid_empty"]
modes = ["func"]
reason = "The pin also resets the valid flags of the tuple port stages, so that outL_valid falls at the first core_clk edge and no tuple is taken once inL_ready has fallen with the pin (Skew partitioner interface, 'Tuple ports in and after a core reset'). A flag that samples the fall late is reset one edge later, before the synchronized reset reaches the lanes, and the tuples it holds are discarded either way. The SDC bounds these paths to one core_clk period."

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["shift"]
reason = "Test mode bypasses u_core_reset_sync, so that the pin drives the core reset and the core-in-reset flag directly in scan capture. The SDC bounds its paths to 3 ns in this mode, and to 6 ns (3 ns of its own and the 3 ns output budget) where it reaches a tuple output through logic."

[[crossing]]
scheme = "synchronizer"
from = ["u_core_reset_sync.stage2"]
to = ["u_ahb_slave.u_core_reset_sync.stage1"]
reason = "Core-in-reset flag into the fabric domain through u_ahb_slave.u_core_reset_sync. It is a level that lasts at least 16 core_clk cycles."

# Fabric reset
[[crossing]]
scheme = "synchronizer"
from = ["fabric_rst_n"]
to = ["u_register_bank.u_fabric_reset_sync.stage1"]
reason = "Fabric reset flag into the core through u_register_bank.u_fabric_reset_sync. The fabric domain uses fabric_rst_n directly as a synchronous reset, so only this copy crosses."

# Register requests, fabric to core
[[crossing]]
scheme = "synchronizer"
from = ["u_ahb_slave.request_toggle"]
reason = "Request toggle into the core through u_register_bank.u_request_sync. It flips once per access and not again until the acknowledge has returned."

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.request_address", "u_ahb_slave.request_write", "u_ahb_slave.request_write_data"]
reason = "Held request fields, loaded no later than the edge that flips the request toggle and kept until its acknowledge returns. The core captures them once the toggle has passed u_request_sync and request_seen, at least three core_clk periods later, and the SDC bounds their path to one core_clk period."

# Register responses, core to fabric
[[crossing]]
scheme = "synchronizer"
from = ["u_register_bank.acknowledge_toggle"]
reason = "Acknowledge toggle into the fabric domain through u_ahb_slave.u_acknowledge_sync. It changes once per request."

[[crossing]]
scheme = "qualified"
from = ["u_register_bank.read_data", "u_register_bank.response_executed"]
reason = "Read data and response status, written at the edge that changes the acknowledge toggle and kept until the next request. The slave takes them once the toggle has passed u_acknowledge_sync and acknowledge_seen, at least three fabric_clk periods later, and the SDC bounds their path to one core_clk period."

# Unused bits of the outputs' hot-set index
[[allow]]
what = "constant_output"
names = ["out0_hot_index[4]", "out0_hot_index[5]", "out1_hot_index[4]", "out1_hot_index[5]",
         "out2_hot_index[4]", "out2_hot_index[5]", "out3_hot_index[4]", "out3_hot_index[5]"]
reason = "The hot index names one of the 16 hot-set entries, so bits 5 and 4 are 0; the port is 6 bits wide for a hot set of up to 48 entries (Skew partitioner interface, 'Hot flag and hot index'). The top takes those bits as 0 rather than from the lanes, whose pins are constant without a timing arc (an assertion in the top checks the lanes in simulation)."

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "The AHB-Lite slave starts a transfer on htrans[1] alone (NONSEQ or SEQ against IDLE or BUSY); bit 0, which tells SEQ from NONSEQ, is not needed by a slave with single-cycle responses"
