# Sketch partition, clock tree and global route

include flow/sketch_partition/config.mk
include flow/backend.mk

# Macro clock pins
# The macros are clocked from the leaves of the register tree.
export PRE_CTS_TCL = flow/backend/pre_cts_sketch.tcl
export POST_CTS_TCL = flow/backend/post_cts_sketch.tcl

# Clock leaves and macro hold margin (post_cts_sketch.tcl)
export CLOCK_LEAF_SPAN_UM = 40
# Leaves that arrive this much (ps) before the median register are delayed
# (balance_clock_leaves.tcl)
export CLOCK_LEAF_EARLY_PS = 10
export MACRO_HOLD_UNCERTAINTY = 41
# A copy of the leaf buffer for the macro clock pins of each leaf (1) or
# the macro pins on the leaf itself (0)
export MACRO_CLOCK_DRIVERS = 1
# Scan inputs below this hold slack (ps) after the tree's repair get a delay
# buffer each. At 20 ps a trial added 6,811 buffers in ten rounds and did
# not converge; at the repair's own margin it takes the pins that repair
# left short (RSZ-0064): 19 buffers in two rounds on the trial without
# macro clock drivers.
export SCAN_HOLD_MARGIN = 10

# Repair margins
# Run "sketch_partition_final" left 176 pins over the 320 ps slew limit
# after detailed routing, and setup and output misses of a few ps that the
# timing ECO, which only swaps threshold voltages, could not take back. The
# repairs after the tree and at global route keep these margins, and keep the
# buffers that they insert.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export SETUP_SLACK_MARGIN = 20
export SKIP_BUFFER_REMOVAL = 1

# A second round of repair at global route (global_route_repair.tcl)
export POST_GLOBAL_ROUTE_TCL = flow/sketch_partition/global_route_repair.tcl
