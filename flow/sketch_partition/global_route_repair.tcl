# Repair at global route (POST_GLOBAL_ROUTE_TCL)
#
# The stock repair is skipped (global_route.tcl) and runs here in two
# rounds. The stock round repairs slew first and timing after it, and the
# hold buffers of the timing repair can break slew again on long nets, so a
# second round with global-route parasitics takes both back before detailed
# routing. The incremental routes between the steps may leave overflow
# (-allow_congestion); the last step routes every net again with the
# flow's congestion iterations (GLOBAL_ROUTE_ARGS) and stops the stage on
# any overflow that is left, as the stock route does. The antenna repair
# then runs again on the new routes.
proc repair_round {} {
  estimate_parasitics -global_routing
  repair_design_helper
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
  repair_timing_helper
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -allow_congestion
}
repair_round
repair_round
log_cmd global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt \
  {*}$::env(GLOBAL_ROUTE_ARGS)
if {![env_var_equals SKIP_ANTENNA_REPAIR 1] && [env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_GRT]} {
  repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT)
  check_placement -verbose
  check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_post_repair.log
}
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
write_guides $::env(RESULTS_DIR)/route.guide
