# Top level, clock tree to GDS

include flow/skew_partitioner/config.mk
include flow/backend.mk

# Partition views of the routed blocks
# With the globally routed blocks' views the top's tree was balanced to clock
# latencies 7 to 15 ps longer than the routed blocks have, and 53 lane input
# ports missed hold at FF by up to 6.2 ps on the first routed top. The tree
# and all repairs therefore wait for the routed blocks' views.
export ADDITIONAL_LIBS = build/lane_partition/views/lane_partition_slow.lib build/sketch_partition/views/sketch_partition_slow.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) build/lane_partition/views/lane_partition_slow.lib build/sketch_partition/views/sketch_partition_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) build/lane_partition/views/lane_partition_fast.lib build/sketch_partition/views/sketch_partition_fast.lib
export ADDITIONAL_GDS = build/lane_partition/final.gds build/sketch_partition/final.gds

# Partition clock feeds
export PRE_CTS_TCL = flow/backend/pre_cts_top.tcl
export POST_CTS_TCL = flow/backend/post_cts_top.tcl
export PARTITION_LATENCY = build/%LEVEL%/views/%LEVEL%_slow_latency.txt
# Useful skew for the lookup from the lanes and the search key (post_cts_top.tcl)
export TOP_REGISTER_SKEW = u_hot_set_table.select_refresh* 100
# Gated branches of the port registers more than this early are delayed
# (post_cts_top.tcl)
export PORT_GROUP_EARLY_PS = 20
# Other clock gates whose registers are more than this early are delayed
# ahead of the gate (post_cts_top.tcl)
export CLOCK_GATE_EARLY_PS = 10
# The key gates' enables end the table's replacement decision, and a key
# gate clocks its branch about 220 ps ahead of its registers. The key
# registers capture 50 ps late, which their own paths allow: on a trial tree
# the gates' enables missed by up to 19.5 ps, while paths from the key
# registers had 203 ps to spare and hold into them 116 ps (post_cts_top.tcl).
export CLOCK_GATE_SKEW = u_hot_set_table.g_key* 50
# Hold slack that the late search registers' data inputs get after repair
# (post_cts_top.tcl)
export LATE_REGISTER_HOLD_PS = 35
# Long clock leaves are split (split_clock_leaves.tcl)
export CLOCK_LEAF_SPAN_UM = 40

# Timing margins
# A hold margin of 18 ps (flat timing reads hold 4 to 8 ps worse than the
# top's own run) gave 9,340 hold buffers at the tree, against about 6,200 at
# 10 ps. With that, a setup margin of 15 ps and slew and capacitance margins
# of 20% at placement, global routing did not converge in an hour (it took
# back the clock nets' non-default rules one by one, with overflow over the
# sketch and in the north strip; runs/top_rebuild_4.rst). The margins stay
# as in the first routed top.
export HOLD_SLACK_MARGIN = 10
