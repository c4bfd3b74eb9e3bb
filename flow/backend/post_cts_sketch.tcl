# Macro clock pins, then repair

set block [ord::get_db_block]

# Trace a clock net back through tree buffers to its source net
proc clock_source_net {net} {
  while {1} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq {}} {
      return $net
    }
    set instance [$driver getInst]
    if {![string match BUF* [[$instance getMaster] getName]]} {
      return $net
    }
    set net [[$instance findITerm A] getNet]
  }
}

# Collect the leaves of the ungated register tree
set leaves {}
foreach net [$block getNets] {
  set driver {}
  set flops 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match *DF* [[[$iterm getInst] getMaster] getName]]} {
      incr flops
    }
  }
  if {$driver eq {} || $flops == 0} {
    continue
  }
  if {![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set source [clock_source_net $net]
  if {[$source getName] ne [lindex $::macro_clock_pins 0 2]} {
    continue
  }
  lappend leaves [list $net {*}[[$driver getInst] getLocation]]
}
puts "Leaves of the register tree: [llength $leaves]"
if {[llength $leaves] == 0} {
  error "no leaf of the register tree found for the macro clock pins"
}

# Hang each macro clock pin on the nearest leaf
foreach entry $::macro_clock_pins {
  lassign $entry name pin
  set iterm [[$block findInst $name] findITerm $pin]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best {}
  set best_distance {}
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq {} || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $iterm connect $best
  puts [format "%s/%s on %s, %.1f um from its buffer" $name $pin [$best getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# Move late macro clock pins up the register tree
# A leaf sits at the end of the register tree, and the wire from it to a
# macro pin puts the macros about 50 ps behind the register mean. A pin more
# than 15 ps late moves to the input of its leaf buffer's driver while that
# brings it closer to the mean.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_sdc $::env(CONSTRAINTS_SDC)
estimate_parasitics -placement
set macro_pins {}
foreach entry $::macro_clock_pins {
  lassign $entry name pin
  lappend macro_pins $name/$pin
}
set total 0.0
set count 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[get_full_name $pin] ni $macro_pins} {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
}
set register_mean [expr {$total / $count}]
puts [format "Register mean: %.1f ps" $register_mean]
for {set round 0} {$round < 4} {incr round} {
  set moved {}
  foreach entry $::macro_clock_pins {
    lassign $entry name pin
    set lateness [expr {[get_property [get_pins $name/$pin] arrival_max_rise] - $register_mean}]
    if {$lateness <= 15.0} {
      continue
    }
    set iterm [[$block findInst $name] findITerm $pin]
    set net [$iterm getNet]
    set driver {}
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq {} || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    set parent [[$driver findITerm A] getNet]
    $iterm disconnect
    $iterm connect $parent
    lappend moved [list $name $pin $net $lateness]
  }
  if {[llength $moved] == 0} {
    break
  }
  estimate_parasitics -placement
  set kept 0
  foreach entry $moved {
    lassign $entry name pin net lateness
    set now [expr {[get_property [get_pins $name/$pin] arrival_max_rise] - $register_mean}]
    if {abs($now) >= abs($lateness)} {
      set iterm [[$block findInst $name] findITerm $pin]
      $iterm disconnect
      $iterm connect $net
    } else {
      incr kept
    }
  }
  estimate_parasitics -placement
  puts "Round $round: [llength $moved] macro clock pins moved up, $kept kept"
}
foreach entry $::macro_clock_pins {
  lassign $entry name pin
  puts [format "%s/%s at %.1f ps" $name $pin [get_property [get_pins $name/$pin] arrival_max_rise]]
}

# Read the constraints against the tree and repair
source flow/scripts/post_cts.tcl
