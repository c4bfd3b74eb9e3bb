# Scan-input hold step (sourced after the clock tree's timing repair)
#
# Each scan input (SI pin) whose hold slack is below the margin gets one
# BUFx2 delay buffer a round, placed at its pin, for up to ten rounds.
# Returns the number of buffers added. The database and the timer must hold
# the tree and the constraints.

proc scan_input_hold_pins {margin} {
  set pins {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 \
                      -slack_max $margin] {
    set pin [$path_end pin]
    if {[get_property $pin lib_pin_name] eq "SI"} {
      lappend pins $pin
    }
  }
  return $pins
}

proc scan_input_hold {margin} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set count 0
  for {set round 0} {$round < 10} {incr round} {
    set pins [scan_input_hold_pins $margin]
    if {![llength $pins]} {
      break
    }
    foreach pin $pins {
      set iterm [sta::sta_to_db_pin $pin]
      set input [$iterm getNet]
      lassign [[$iterm getInst] getLocation] x y
      set buffer [odb::dbInst_create $block $master scan_hold_$count]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set net [odb::dbNet_create $block scan_hold_net_$count]
      [$buffer findITerm A] connect $input
      [$buffer findITerm Y] connect $net
      $iterm disconnect
      $iterm connect $net
      incr count
    }
    global_connect
    detailed_placement
    estimate_parasitics -placement
  }
  puts "Scan-input hold rounds: $round"
  return $count
}
