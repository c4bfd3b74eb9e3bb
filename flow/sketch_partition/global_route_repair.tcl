# Second repair round at global route (POST_GLOBAL_ROUTE_TCL)
#
# The stock round repairs slew first and timing after it, and the hold
# buffers of the timing repair can break slew again on long nets. A second
# round with global-route parasitics takes both back before detailed routing.
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
