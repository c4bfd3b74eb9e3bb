# Lane partition, clock tree and global route

include flow/lane_partition/config.mk
include flow/backend.mk

# Leaf-level gates on the accept path
export PRE_CTS_TCL = flow/backend/pre_cts_lane.tcl
export ACCEPT_GATES = u_gate_stage* u_gate_request*
export ACCEPT_GATE_CLUSTER = 16
export ACCEPT_GATE_SKEW = u_gate_stage* 22

# Repair after the tree
export POST_CTS_TCL = flow/backend/post_cts_lane.tcl
