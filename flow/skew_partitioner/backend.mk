# Top level, clock tree to GDS

include flow/skew_partitioner/config.mk
include flow/backend.mk

# Partition views of the globally routed blocks
export ADDITIONAL_LIBS = build/lane_partition/grt_views/lane_partition_slow.lib build/sketch_partition/grt_views/sketch_partition_slow.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) build/lane_partition/grt_views/lane_partition_slow.lib build/sketch_partition/grt_views/sketch_partition_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) build/lane_partition/grt_views/lane_partition_fast.lib build/sketch_partition/grt_views/sketch_partition_fast.lib
export ADDITIONAL_GDS = build/lane_partition/final.gds build/sketch_partition/final.gds

# Partition clock feeds
export PRE_CTS_TCL = flow/backend/pre_cts_top.tcl
export POST_CTS_TCL = flow/backend/post_cts_top.tcl
export PARTITION_LATENCY = build/%LEVEL%/grt_views/%LEVEL%_slow_latency.txt
# Useful skew for the lookup from the lanes and the search key (post_cts_top.tcl)
export TOP_REGISTER_SKEW = u_hot_set_table.select_refresh* 100 u_hot_set_table.search_candidate_key* 100 \
	u_hot_set_table.search_candidate_estimate* 100
# Long clock leaves are split (split_clock_leaves.tcl)
export CLOCK_LEAF_SPAN_UM = 40
