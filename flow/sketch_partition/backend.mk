# Sketch partition, clock tree and global route

include flow/sketch_partition/config.mk
include flow/backend.mk

# Macro clock pins
# The macros are clocked from the leaves of the register tree.
export PRE_CTS_TCL = flow/backend/pre_cts_sketch.tcl
export POST_CTS_TCL = flow/backend/post_cts_sketch.tcl
