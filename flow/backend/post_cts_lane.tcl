# Constraints against the tree, then repair

# Read the constraints again, so that port delays count from the registers'
# mean clock arrival instead of the ideal edge.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_sdc $::env(CONSTRAINTS_SDC)
estimate_parasitics -placement

# Allow hold buffers up to 40% of the instances. The broadcast inputs and the
# scan paths between gated branches need about 3,200, above the default 20%.
repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose
