# Clock leaf balancing

# Delay clock leaves that arrive early against the median register
# The tree builder balances each clock gate's own small tree against the
# ungated leaves only coarsely. On the sketch's tree the leaves behind the
# return-slot and queue-entry gates came up to 75 ps before the median
# register, which the hold repair then met with thousands of buffers
# (runs/sketch_leaf_balance.rst). Each early leaf buffer gets a chain of
# delay buffers at its input, so that the macro drivers beside it, which
# share that input, keep their arrival.
proc clock_leaf_nets {} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set clock_pins {}
    foreach iterm [$net getITerms] {
      set instance [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "CLK" && [string match *DF* [[$instance getMaster] getName]]} {
        lappend clock_pins [$instance getName]/CLK
      }
    }
    if {[llength $clock_pins]} {
      lappend leaves [list $net [$driver getInst] $clock_pins]
    }
  }
  return $leaves
}

proc leaf_mean {clock_pins} {
  set total 0.0
  foreach name $clock_pins {
    set total [expr {$total + [get_property [get_pins $name] arrival_max_rise]}]
  }
  return [expr {$total / [llength $clock_pins]}]
}

proc balance_clock_leaves {early_ps master} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set leaves [clock_leaf_nets]
  if {[llength $leaves] == 0} {
    error "no clock leaf found"
  }

  # Take the median register arrival as the target
  set arrivals {}
  foreach leaf $leaves {
    foreach name [lindex $leaf 2] {
      lappend arrivals [get_property [get_pins $name] arrival_max_rise]
    }
  }
  set arrivals [lsort -real $arrivals]
  set target [lindex $arrivals [expr {[llength $arrivals] / 2}]]
  puts [format "Clock leaves: %d, registers %.1f to %.1f ps, median %.1f ps" \
    [llength $leaves] [lindex $arrivals 0] [lindex $arrivals end] $target]

  # Pick the leaves more than early_ps before the target
  set chosen {}
  foreach leaf $leaves {
    if {[leaf_mean [lindex $leaf 2]] < $target - $early_ps} {
      lappend chosen $leaf
    }
  }

  # Add stages by the delay that a stage gave in the round before
  set stage_ps 20.0
  set buffers 0
  for {set round 0} {$round < 4} {incr round} {
    set before [dict create]
    set added 0
    foreach leaf $chosen {
      lassign $leaf net driver clock_pins
      set mean [leaf_mean $clock_pins]
      if {$mean >= $target - $early_ps / 2.0} {
        continue
      }
      set stages [expr {max(1, int(($target - $mean) / $stage_ps))}]
      lassign [$driver getLocation] x y
      set pin [$driver findITerm A]
      set input [$pin getNet]
      for {set stage 0} {$stage < $stages} {incr stage} {
        set buffer [odb::dbInst_create $block [$db findMaster $master] clock_leaf_delay_$buffers]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set output [odb::dbNet_create $block clock_leaf_delay_$buffers]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $input
        [$buffer findITerm Y] connect $output
        set input $output
        incr buffers
      }
      $pin disconnect
      $pin connect $input
      dict set before [$driver getName] [list $mean $stages]
      incr added $stages
    }
    if {$added == 0} {
      break
    }
    estimate_parasitics -placement

    set gained 0.0
    foreach leaf $chosen {
      set name [[lindex $leaf 1] getName]
      if {[dict exists $before $name]} {
        set gained [expr {$gained + [leaf_mean [lindex $leaf 2]] - [lindex [dict get $before $name] 0]}]
      }
    }
    set stage_ps [expr {max(5.0, $gained / $added)}]
    puts [format "Clock leaf balance round %d: %d leaves, %d stages, %.1f ps a stage" \
      $round [dict size $before] $added $stage_ps]
  }

  # Report what is left early
  set early 0
  foreach leaf $chosen {
    if {[leaf_mean [lindex $leaf 2]] < $target - $early_ps} {
      incr early
    }
  }
  puts [format "Clock leaves delayed: %d, %d delay buffers, %d still over %.0f ps early" \
    [llength $chosen] $buffers $early $early_ps]
  return $buffers
}
