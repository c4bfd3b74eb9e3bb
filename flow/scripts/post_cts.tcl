# After the clock tree: port budgets from the built tree, then repair

# Read the constraints again, so that port delays count from the registers'
# mean clock arrival instead of the ideal edge.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_sdc $::env(CONSTRAINTS_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
