# Partition clock feeds, then repair

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Free the lanes' broadcast buffers
# They stand FIRM in the north channel from before global placement. Repair
# may size one up, and a firm cell then overlaps its neighbour, which the
# legalizer may not move (DPL-0033 on broadcast_buffer_3_46).
foreach instance [$block getInsts] {
  if {[string match broadcast_buffer_* [$instance getName]] && [$instance getPlacementStatus] eq "FIRM"} {
    $instance setPlacementStatus PLACED
  }
}

# Move each cell at lane height to the channel of its pins
# Placement leaves cells in the channels beside the lanes whose pins at lane
# height lie in another channel or side strip, so that their nets must cross
# a lane, where the top has no horizontal track (input buffers of scan_in[0]
# and [1] in the channel west of lane 2 for pins on lane 3's east edge, on
# the top's fifth build). Each such cell moves to the channel or strip
# nearest to those pins in sum of distances, a partition pin counting ten
# times, since it cannot move. A cell whose pins lie in several channels
# goes to the channel under the sketch. Two passes let a chain follow its
# first cell.
proc move_cells_to_pin_channels {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set lanes {}
  foreach instance [$block getInsts] {
    if {[[$instance getMaster] getName] eq "lane_partition"} {
      set box [$instance getBBox]
      lappend lanes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set lanes [lsort -integer -index 0 $lanes]
  lassign [lindex $lanes 0] x0 bottom x1 top
  set sketch_box [[$block findInst u_sketch] getBBox]
  set under_y [expr {($top + [$sketch_box yMin]) / 2}]
  set channels {}
  set west [$core xMin]
  foreach lane $lanes {
    lappend channels [list $west [lindex $lane 0]]
    set west [lindex $lane 2]
  }
  lappend channels [list $west [$core xMax]]

  set moved 0
  for {set pass 0} {$pass < 2} {incr pass} {
    foreach instance [$block getInsts] {
      if {[$instance isFixed] || [[$instance getMaster] isBlock] || [[$instance getMaster] getType] ne "CORE"} {
        continue
      }
      set box [$instance getBBox]
      set cx [expr {([$box xMin] + [$box xMax]) / 2}]
      set cy [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$cy <= $bottom || $cy >= $top} {
        continue
      }
      set xs {}
      foreach iterm [$instance getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        foreach other [$net getITerms] {
          if {[$other getInst] eq $instance} {
            continue
          }
          set pin [$other getBBox]
          set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
          if {$py > $bottom && $py < $top} {
            set weight [expr {[[[$other getInst] getMaster] isBlock] ? 10 : 1}]
            lappend xs [list [expr {([$pin xMin] + [$pin xMax]) / 2}] $weight]
          }
        }
      }
      if {![llength $xs]} {
        continue
      }
      # Channels of the pins, and the nearest in sum of distances
      set used {}
      set target {}
      set total 0.0
      set weights 0
      foreach entry $xs {
        lassign $entry x weight
        set nearest {}
        foreach channel $channels {
          set distance [expr {abs($x - ([lindex $channel 0] + [lindex $channel 1]) / 2)}]
          if {$nearest eq {} || $distance < $nearest_distance} {
            set nearest $channel
            set nearest_distance $distance
          }
        }
        dict set used $nearest 1
        set total [expr {$total + $weight * $x}]
        incr weights $weight
      }
      foreach channel $channels {
        lassign $channel west east
        set centre [expr {($west + $east) / 2}]
        set cost 0
        foreach entry $xs {
          lassign $entry x weight
          set cost [expr {$cost + $weight * abs($x - $centre)}]
        }
        if {$target eq {} || $cost < $best} {
          set target $channel
          set best $cost
        }
      }
      set width [[$instance getMaster] getWidth]
      if {[dict size $used] > 1} {
        # Pins in several channels: the cell goes to the channel under the
        # sketch, and each net reaches it up its own channel
        $instance setLocation [expr {int($total / $weights) - $width / 2}] [expr {int($under_y)}]
        incr moved
        continue
      }
      lassign $target west east
      if {$cx >= $west && $cx <= $east} {
        continue
      }
      $instance setLocation [expr {($west + $east - $width) / 2}] [$box yMin]
      incr moved
    }
  }
  return $moved
}

# Read the constraints against the tree
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_sdc $::env(CONSTRAINTS_SDC)
estimate_parasitics -placement

# Split long clock leaves
# The stock tree left south-strip leaves of up to 135 um: the minimum
# tree's least_estimate[0] was clocked at 677 ps behind 60 ps of leaf wire
# and 180 ps of slew, its neighbours at 613 ps (make build before the
# split, placement parasitics at SS).
source flow/backend/split_clock_leaves.tcl
puts "Clock leaves split: [split_clock_leaves $::env(CLOCK_LEAF_SPAN_UM)]"
global_connect
puts "Cells moved to the channels of their pins: [move_cells_to_pin_channels]"
detailed_placement
estimate_parasitics -placement

# Mean arrival over the top's own core clock registers
proc top_register_mean {} {
  set arrivals {}
  foreach pin [all_registers -clock [get_clocks core_clk] -edge_triggered -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {$master in {lane_partition sketch_partition}} {
      continue
    }
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  if {[llength $arrivals] == 0} {
    error "no register of the top on core_clk"
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

proc pin_arrival {name} {
  return [get_property [get_pins $name] arrival_max_rise]
}

# Add one clock buffer on a net and return its output net
proc add_clock_buffer {name master x y input} {
  set block [ord::get_db_block]
  set instance [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $instance setLocation $x $y
  $instance setPlacementStatus PLACED
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$instance findITerm A] connect $input
  [$instance findITerm Y] connect $output
  return $output
}

# Move every load of a net onto another net, except the named instances
proc move_loads {from to keep} {
  foreach iterm [$from getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getInst] getName] in $keep} {
      continue
    }
    $iterm disconnect
    $iterm connect $to
  }
}

# Block insertion delays at the slow corner
set latency {}
foreach master {lane_partition sketch_partition} {
  set file [open [string map [list %LEVEL% $master] $::env(PARTITION_LATENCY)]]
  dict set latency $master [lindex [gets $file] 1]
  close $file
  puts [format "Insertion delay of %s: %.1f ps" $master [dict get $latency $master]]
}

# Place the feed root next to the clock port
set port [$block findBTerm core_clk]
set port_net [$port getNet]
set box [$port getBBox]
set core [$block getCoreArea]
set root_x [expr {max([$core xMin], min([$core xMax] - 2 * $dbu, ([$box xMin] + [$box xMax]) / 2))}]
set root_y [expr {max([$core yMin], min([$core yMax] - 2 * $dbu, ([$box yMin] + [$box yMax]) / 2))}]
set feed_root [add_clock_buffer clock_feed_root BUFx12_ASAP7_75t_L $root_x $root_y $port_net]

# Lay a repeated clock wire along waypoints and return its last net
# A repeater stands at least every so many um, and at the last waypoint.
proc add_repeated_path {name net points {spacing_um 45}} {
  set spacing [expr {$spacing_um * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set count 0
  for {set index 1} {$index < [llength $points]} {incr index} {
    lassign [lindex $points [expr {$index - 1}]] x0 y0
    lassign [lindex $points $index] x1 y1
    set steps [expr {max(1, int(ceil((abs($x1 - $x0) + abs($y1 - $y0)) / double($spacing))))}]
    for {set step 1} {$step <= $steps} {incr step} {
      set x [expr {$x0 + ($x1 - $x0) * $step / $steps}]
      set y [expr {$y0 + ($y1 - $y0) * $step / $steps}]
      set net [add_clock_buffer ${name}_$count BUFx12_ASAP7_75t_L $x $y $net]
      incr count
    }
  }
  return $net
}

# Find the channel under the sketch
foreach entry $::partition_clock_pins {
  lassign $entry name master
  set outline [[$block findInst $name] getBBox]
  if {$master eq "sketch_partition"} {
    set sketch_bottom [$outline yMin]
  } else {
    set lane_top [$outline yMax]
  }
}
set channel_y [expr {($sketch_bottom + $lane_top) / 2}]
set trunk {}

# Feed each partition pin over a repeated path to a point just outside it
# The lanes' feeds run down over the sketch to the channel under it, along
# the channel and down the channel east of each lane.
set feeds {}
foreach entry $::partition_clock_pins {
  lassign $entry name master
  set instance [$block findInst $name]
  set iterm [$instance findITerm core_clk]
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set outline [$instance getBBox]
  set step [expr {$dbu}]
  set distances [list \
    [expr {abs($pin_x - [$outline xMin])}] [expr {abs([$outline xMax] - $pin_x)}] \
    [expr {abs($pin_y - [$outline yMin])}] [expr {abs([$outline yMax] - $pin_y)}]]
  set side [lsearch $distances [tcl::mathfunc::min {*}$distances]]
  set x [lindex [list [expr {[$outline xMin] - $step}] [expr {[$outline xMax] + $step}] $pin_x $pin_x] $side]
  set y [lindex [list $pin_y $pin_y [expr {[$outline yMin] - $step}] [expr {[$outline yMax] + $step}]] $side]
  if {$pin_y > $sketch_bottom} {
    set head [add_repeated_path clock_feed_${name} $feed_root [list [list $root_x $root_y] [list $x $y]]]
  } else {
    if {$trunk eq {}} {
      # No cell fits over the sketch, so the trunk crosses it unrepeated
      set trunk [add_repeated_path clock_feed_trunk $feed_root [list [list $root_x $root_y] [list $root_x $channel_y]] 1000]
    }
    set head [add_repeated_path clock_feed_${name} $trunk \
      [list [list $root_x $channel_y] [list $x $channel_y] [list $x $y]]]
  }
  $iterm connect $head
  dict set feeds $name [list $master $head $x $y 0]
}
estimate_parasitics -placement

# Registers that capture late on purpose
# TOP_REGISTER_SKEW pairs a register pattern with a delay in ps. The
# registers matched move behind a chain of delay buffers on their leaf net
# until their mean arrival is that much later. The hot-set table's refresh
# flags end the lookup from the lanes' offer index (a 32-way select and a
# 33-bit compare after a crossing of the sketch), and their own paths have
# over 250 ps to spare after the tree.
proc register_mean {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

set skew_buffers 0
foreach {pattern skew} [expr {[info exists ::env(TOP_REGISTER_SKEW)] ? $::env(TOP_REGISTER_SKEW) : ""}] {
  set pins {}
  foreach pin [get_pins -quiet -of_objects [get_cells -quiet $pattern]] {
    if {[get_property $pin is_register_clock]} {
      lappend pins $pin
    }
  }
  if {![llength $pins]} {
    error "TOP_REGISTER_SKEW: no register clock pin matches $pattern"
  }
  set by_net [dict create]
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    dict lappend by_net [[$iterm getNet] getName] [list $pin $iterm]
  }
  dict for {net_name members} $by_net {
    set group_pins {}
    foreach member $members {
      lappend group_pins [lindex $member 0]
    }
    set target [expr {[register_mean $group_pins] + $skew}]
    set net [$block findNet $net_name]
    set stages 0
    while {[register_mean $group_pins] < $target - 8.0} {
      if {$stages == 12} {
        error "TOP_REGISTER_SKEW: $pattern still early after 12 stages"
      }
      lassign [[[lindex $members 0 1] getInst] getLocation] x y
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] register_skew_$skew_buffers]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set delayed [odb::dbNet_create $block register_skewed_$skew_buffers]
      $delayed setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $delayed
      foreach member $members {
        set iterm [lindex $member 1]
        $iterm disconnect
        $iterm connect $delayed
      }
      set net $delayed
      incr stages
      incr skew_buffers
      estimate_parasitics -placement
    }
    puts [format "Registers %s on %s: %d delay stages, at %.1f ps against %.1f" \
      $pattern $net_name $stages [register_mean $group_pins] $target]
  }
}

# Line up the port registers' gated branches
# Each chunk of an input or output stage has its own gated clocks, and the
# tree builder balances the gates as sinks but not the trees behind them:
# on the rebuilt top, input stage 2's main registers arrived 96 ps before
# its skid registers after the tree (placement parasitics) and 92 ps before
# the mean of the port registers after routing, against a port skew limit
# of 58.8 ps (runs/top_rebuild_5.rst). A gated branch whose registers arrive
# more than PORT_GROUP_EARLY_PS before the mean of all port groups gets delay
# buffers right behind its gate, until it is within half of that.
proc gate_groups {patterns} {
  set groups {}
  foreach net [get_nets -quiet $patterns] {
    set registers {}
    set name [get_full_name $net]
    regsub {_clock$} $name {_register*} register_pattern
    foreach pin [get_pins -quiet -of_objects [get_cells -quiet $register_pattern]] {
      if {[get_property $pin is_register_clock]} {
        lappend registers $pin
      }
    }
    if {[llength $registers]} {
      lappend groups [list $name $registers [sta::sta_to_db_net $net]]
    }
  }
  return $groups
}

proc groups_mean {groups} {
  set total 0.0
  set count 0
  foreach group $groups {
    foreach pin [lindex $group 1] {
      set total [expr {$total + [get_property $pin arrival_max_rise]}]
      incr count
    }
  }
  return [expr {$total / $count}]
}

set port_groups [gate_groups {u_input_stage*.g_chunk*_clock u_output_stage*.g_chunk*_clock}]
if {[llength $port_groups] == 0} {
  error "no gated clock of the input and output stages found"
}
set early $::env(PORT_GROUP_EARLY_PS)
set port_buffers 0
set branch_tails [dict create]
for {set round 0} {$round < 3} {incr round} {
  set mean [groups_mean $port_groups]
  set moved 0
  foreach group $port_groups {
    lassign $group name registers gated_net
    if {[register_mean $registers] >= $mean - $early} {
      continue
    }
    set stages 0
    while {[register_mean $registers] < $mean - $early / 2.0} {
      if {$stages == 8} {
        error "the gated branch $name is still early after 8 delay stages"
      }
      # The newest net of the branch keeps its driver and the new buffer;
      # its other loads move behind the buffer.
      if {![dict exists $branch_tails $name]} {
        dict set branch_tails $name $gated_net
      }
      set net [dict get $branch_tails $name]
      lassign [[[$net getFirstOutput] getInst] getLocation] x y
      set buffer_name port_group_delay_$port_buffers
      set delayed [add_clock_buffer $buffer_name BUFx4_ASAP7_75t_L $x $y $net]
      move_loads $net $delayed [list $buffer_name]
      dict set branch_tails $name $delayed
      incr stages
      incr port_buffers
      estimate_parasitics -placement
    }
    incr moved
    puts [format "Gated branch %s: %d delay stages, at %.1f ps against a port mean of %.1f" \
      $name $stages [register_mean $registers] $mean]
  }
  if {$moved == 0} {
    break
  }
}
puts [format "Port register groups: %d, %d delay buffers, mean %.1f ps" \
  [llength $port_groups] $port_buffers [groups_mean $port_groups]]

# Delay the other clock gates whose registers arrive early
# The tree builder clocks a gate early by the depth of the tree behind it and
# balances that tree only coarsely. On a trial tree of the repaired table the
# key gates took the clock at 200 ps and their key registers arrived 73 ps
# before the mean of the top's registers, while the gates' enables end the
# table's replacement decision (gating check -97.7 ps at SS, placement
# parasitics). A gate whose registers arrive more than CLOCK_GATE_EARLY_PS
# before that mean gets delay buffers ahead of its clock pin, so that the
# gate and its whole branch move later together and its enable gains the
# same time. CLOCK_GATE_SKEW pairs gate patterns with a delay in ps by which
# their registers capture after that mean on purpose. The port stages' gates
# are lined up above.
proc gated_register_pins {gate} {
  set pins {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set instance [$iterm getInst]
      set master [$instance getMaster]
      if {[$master isSequential]} {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          lappend pins [get_pins [$instance getName]/CLK]
        }
      } elseif {[string match {BUF*} [$master getName]]} {
        lappend nets [[$instance findITerm Y] getNet]
      }
    }
  }
  return $pins
}

set gate_skews [expr {[info exists ::env(CLOCK_GATE_SKEW)] ? $::env(CLOCK_GATE_SKEW) : ""}]
set core_registers [dict create]
foreach pin [all_registers -clock [get_clocks core_clk] -edge_triggered -clock_pins] {
  dict set core_registers [get_full_name $pin] 1
}
set top_mean [top_register_mean]
set gate_early $::env(CLOCK_GATE_EARLY_PS)
set gate_buffers 0
set gates_delayed 0
foreach gate [$block getInsts] {
  set name [$gate getName]
  if {![string match ICG* [[$gate getMaster] getName]] || [string match {u_input_stage*} $name]
      || [string match {u_output_stage*} $name]} {
    continue
  }
  set registers [gated_register_pins $gate]
  if {![llength $registers]} {
    continue
  }
  set core 1
  foreach pin $registers {
    if {![dict exists $core_registers [get_full_name $pin]]} {
      set core 0
      break
    }
  }
  set target $top_mean
  foreach {pattern skew} $gate_skews {
    if {[string match $pattern $name]} {
      set target [expr {$top_mean + $skew}]
    }
  }
  if {!$core || [register_mean $registers] >= $target - $gate_early} {
    continue
  }
  set before [register_mean $registers]
  set clock_pin [$gate findITerm CLK]
  lassign [$gate getLocation] x y
  set stages 0
  while {[register_mean $registers] < $target - $gate_early / 2.0} {
    if {$stages == 8} {
      error "the clock gate $name is still early after 8 delay stages"
    }
    set delayed [add_clock_buffer clock_gate_delay_$gate_buffers BUFx4_ASAP7_75t_L $x $y [$clock_pin getNet]]
    $clock_pin disconnect
    $clock_pin connect $delayed
    incr stages
    incr gate_buffers
    estimate_parasitics -placement
  }
  incr gates_delayed
  puts [format "Clock gate %s: %d delay stages, registers from %.1f to %.1f ps against %.1f" \
    $name $stages $before [register_mean $registers] $target]
}
puts "Clock gates delayed: $gates_delayed, $gate_buffers delay buffers"

# Delay the top's tree until no feed must arrive before its head buffer
set top_mean [top_register_mean]
set needed 0.0
dict for {name feed} $feeds {
  set target [expr {$top_mean - [dict get $latency [lindex $feed 0]]}]
  set needed [expr {max($needed, [pin_arrival $name/core_clk] - $target)}]
}
puts [format "Top registers at %.1f ps; the tree needs %.1f ps more" $top_mean $needed]
set tree_net $port_net
set stages 0
set start_mean $top_mean
while {$needed > 10.0 && [top_register_mean] - $start_mean < $needed - 5.0} {
  if {$stages == 40} {
    error "the top's tree is still early after 40 delay stages"
  }
  set delayed [add_clock_buffer clock_root_delay_$stages BUFx4_ASAP7_75t_L $root_x [expr {$root_y - ($stages + 1) * $dbu / 2}] $tree_net]
  move_loads $tree_net $delayed [list clock_root_delay_$stages clock_feed_root]
  set tree_net $delayed
  incr stages
  estimate_parasitics -placement
}
set top_mean [top_register_mean]
puts [format "Top registers at %.1f ps after %d delay stages" $top_mean $stages]

# Lengthen each feed until its block's registers line up with the top's
dict for {name feed} $feeds {
  lassign $feed master head x y count
  set target [expr {$top_mean - [dict get $latency $master]}]
  set pin [[$block findInst $name] findITerm core_clk]
  while {[pin_arrival $name/core_clk] < $target - 5.0} {
    if {$count == 40} {
      error "the feed of $name is still early after 40 stages"
    }
    set net [$pin getNet]
    set delayed [add_clock_buffer clock_feed_${name}_delay_$count BUFx4_ASAP7_75t_L $x $y $net]
    $pin disconnect
    $pin connect $delayed
    incr count
    estimate_parasitics -placement
  }
  puts [format "Feed of %s: %d delay stages, pin at %.1f ps against %.1f, registers %.1f ps from the top's" \
    $name $count [pin_arrival $name/core_clk] $target \
    [expr {[pin_arrival $name/core_clk] + [dict get $latency $master] - $top_mean}]]
}

# Legalize the feeds and repair
global_connect
puts "Cells moved to the channels of their pins: [move_cells_to_pin_channels]"
detailed_placement
estimate_parasitics -placement
repair_timing_helper
puts "Cells moved to the channels of their pins: [move_cells_to_pin_channels]"
detailed_placement

# Scan inputs that hold repair leaves short
# The registers that capture late (TOP_REGISTER_SKEW) take their scan input
# from chain neighbours clocked about 100 ps earlier. Repair left such scan
# inputs up to 69 ps short of hold (RSZ-0064) with over 1 ns of setup to
# spare, so each scan input still short gets one delay buffer a round, right
# at its pin.
source flow/backend/scan_input_hold.tcl
puts "Scan-input hold buffers: [scan_input_hold $::env(HOLD_SLACK_MARGIN)]"

# Data inputs of the late registers
# These registers capture 100 ps late (TOP_REGISTER_SKEW). On an earlier top
# the late registers' data inputs lost 24 ps of hold between the global
# route's repair and sign-off (-14.3 ps at FF, runs/top_rebuild_4.rst). A data
# input under LATE_REGISTER_HOLD_PS of hold slack gets a delay buffer at its
# pin, a round at a time. Extra clock uncertainty on these registers stalled
# the repair on their scan inputs instead (runs/top_rebuild_5.rst).
set late_pins {}
foreach {pattern skew} [expr {[info exists ::env(TOP_REGISTER_SKEW)] ? $::env(TOP_REGISTER_SKEW) : ""}] {
  foreach pin [get_pins -quiet $pattern/D] {
    lappend late_pins $pin
  }
}
if {![llength $late_pins]} {
  error "no data input of the late registers found"
}
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set late_buffers 0
for {set round 0} {$round < 6} {incr round} {
  set short {}
  foreach path_end [find_timing_paths -path_delay min -to $late_pins -group_path_count 1000 \
                      -endpoint_path_count 1 -slack_max $::env(LATE_REGISTER_HOLD_PS)] {
    lappend short [$path_end pin]
  }
  if {![llength $short]} {
    break
  }
  foreach pin $short {
    set iterm [sta::sta_to_db_pin $pin]
    lassign [[$iterm getInst] getLocation] x y
    set buffer [odb::dbInst_create $block $master late_hold_$late_buffers]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block late_hold_net_$late_buffers]
    [$buffer findITerm A] connect [$iterm getNet]
    [$buffer findITerm Y] connect $net
    $iterm disconnect
    $iterm connect $net
    incr late_buffers
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement
}
puts "Late-register hold buffers: $late_buffers in $round rounds"
check_placement -verbose
