# Hold stragglers after the global route's repair (POST_GLOBAL_ROUTE_TCL)
#
# The stock repair at global route can stop short of the hold margin on a few
# endpoints (RSZ-0064). On the top's eighth build it left two scan inputs of
# the hot-set table's key registers at -23.3 ps (write_candidate_key to
# g_key[*].key_register SI, runs/top_rebuild_6.rst). Each data or scan input
# whose hold slack is under the flow's margin, and whose setup slack is over
# 50 ps (setup_floor_ps), gets a delay buffer at its pin, a round at a time.
# An endpoint without that setup slack is left and listed.

set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
if {$master eq "NULL"} {
  error "BUFx2_ASAP7_75t_R not found"
}
# find_timing_paths takes ps (the SDC's unit); a path end's slack is in seconds
set margin $::env(HOLD_SLACK_MARGIN)
set setup_floor_ps 50
set setup_floor [expr {$setup_floor_ps * 1e-12}]
set buffers 0
set left {}
estimate_parasitics -global_routing
for {set round 0} {$round < 4} {incr round} {
  set short {}
  set left {}
  # Path ends do not outlive the next search: take pins and slacks first
  set found {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 \
                      -endpoint_path_count 1 -slack_max $margin] {
    lappend found [list [$path_end pin] [$path_end slack]]
  }
  foreach entry $found {
    lassign $entry pin hold
    set setup_paths [find_timing_paths -path_delay max -to $pin -group_path_count 1 -endpoint_path_count 1]
    set setup [expr {[llength $setup_paths] ? [[lindex $setup_paths 0] slack] : 1.0}]
    if {$setup > $setup_floor} {
      lappend short $pin
    } else {
      lappend left [list [get_full_name $pin] $hold $setup]
    }
  }
  if {![llength $short]} {
    break
  }
  global_route -start_incremental
  foreach pin $short {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} {
      error "hold straggler [get_full_name $pin] is not a cell pin"
    }
    lassign [[$iterm getInst] getLocation] x y
    set buffer [odb::dbInst_create $block $master hold_straggler_$buffers]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block hold_straggler_net_$buffers]
    [$buffer findITerm A] connect [$iterm getNet]
    [$buffer findITerm Y] connect $net
    $iterm disconnect
    $iterm connect $net
    incr buffers
  }
  global_connect
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}
puts "Hold straggler buffers: $buffers in $round rounds"
foreach entry $left {
  lassign $entry name hold setup
  puts [format "Hold straggler left (setup slack too small): %s hold %.1f ps setup %.1f ps" $name [expr {$hold * 1e12}] [expr {$setup * 1e12}]]
}
report_worst_slack -max
report_worst_slack -min
