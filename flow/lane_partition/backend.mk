# Lane partition, clock tree and global route

include flow/lane_partition/config.mk
include flow/backend.mk

# Repair after the tree
export POST_CTS_TCL = flow/backend/post_cts_lane.tcl
