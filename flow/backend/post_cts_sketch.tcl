# Clock leaves, macro clock pins, constraints against the tree, then repair
#
# Run "sketch_partition_final" read 140 ps of clock slew at TT (limit 60 ps)
# on 139 bank write-word register clock pins, whose leaf nets spanned most of
# a bank, and 61 macro read-address inputs 11.6 ps short of hold at FF. The
# steps below split long leaves, hang the macro clock pins on the register
# tree, add a flow-only hold margin at the macros, and repair slew before
# timing.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# Read the constraints against the tree
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_sdc $::env(CONSTRAINTS_SDC)
estimate_parasitics -placement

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

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

proc iterm_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Split long clock leaves
# A leaf net (driven by a tree buffer or a clock gate, loading only the
# clock pins of registers and gates)
# whose sinks span more than CLOCK_LEAF_SPAN_UM (half perimeter) is split
# in two along its longer side, and the second half gets a copy of the
# driver fed from the same inputs, so that both halves keep the tree depth.
# Each driver moves to the centre of its half.
set span_limit [expr {$::env(CLOCK_LEAF_SPAN_UM) * $dbu}]
set split_count 0
for {set round 0} {$round < 4} {incr round} {
  set splits 0
  foreach net [$block getNets] {
    set driver [net_driver $net]
    if {$driver eq {}} {
      continue
    }
    set instance [$driver getInst]
    set master [[$instance getMaster] getName]
    if {![string match BUF* $master] && ![string match ICG* $master]} {
      continue
    }
    set sinks {}
    set leaf 1
    foreach iterm [$net getITerms] {
      if {$iterm ne $driver} {
        lappend sinks [list $iterm {*}[iterm_center $iterm]]
        set sink_master [[[$iterm getInst] getMaster] getName]
        if {[[$iterm getMTerm] getName] ne "CLK"
            || !([string match *DF* $sink_master] || [string match ICG* $sink_master])} {
          set leaf 0
        }
      }
    }
    if {!$leaf || [llength $sinks] < 4} {
      continue
    }
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$width + $height <= $span_limit} {
      continue
    }
    set axis [expr {$width >= $height ? 1 : 2}]
    set sinks [lsort -integer -index $axis $sinks]
    set half [expr {[llength $sinks] / 2}]
    set first [lrange $sinks 0 [expr {$half - 1}]]
    set second [lrange $sinks $half end]
    set name [$instance getName]_split$round
    set copy [odb::dbInst_create $block [$instance getMaster] $name]
    set copy_net [odb::dbNet_create $block ${name}_clock]
    $copy_net setSigType CLOCK
    foreach iterm [$instance getITerms] {
      set input_net [$iterm getNet]
      if {$iterm eq $driver || $input_net eq {} || [$iterm isOutputSignal]
          || [$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      [$copy findITerm [[$iterm getMTerm] getName]] connect $input_net
    }
    [$copy findITerm [[$driver getMTerm] getName]] connect $copy_net
    foreach sink $second {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $copy_net
    }
    foreach pair [list [list $instance $first] [list $copy $second]] {
      lassign $pair cell group
      set cx [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group]))}]
      set cy [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / double([llength $group]))}]
      $cell setLocation $cx $cy
      $cell setPlacementStatus PLACED
    }
    incr splits
  }
  incr split_count $splits
  if {$splits == 0} {
    break
  }
}
puts "Clock leaves split: $split_count"
global_connect

# Leaves of the ungated register tree
set leaves {}
foreach net [$block getNets] {
  set driver [net_driver $net]
  if {$driver eq {}} {
    continue
  }
  set flops 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match *DF* [[[$iterm getInst] getMaster] getName]]} {
      incr flops
    }
  }
  if {$flops == 0 || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  if {[[clock_source_net $net] getName] ne [lindex $::macro_clock_pins 0 2]} {
    continue
  }
  lappend leaves [list $net {*}[[$driver getInst] getLocation]]
}
puts "Leaves of the register tree: [llength $leaves]"
if {[llength $leaves] == 0} {
  error "no leaf of the register tree found for the macro clock pins"
}

# Hang each macro clock pin on the nearest leaf
# Two trials gave each macro a clock buffer of its own, fed from the nearest
# leaf's feed net or from a level above it and delayed towards the bank's
# register mean: the macros still came 30 to 60 ps behind their banks, and
# the worst scan-input hold before repair went from -62 to -143 ps.
foreach entry $::macro_clock_pins {
  lassign $entry name pin
  set iterm [[$block findInst $name] findITerm $pin]
  lassign [iterm_center $iterm] x y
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
    [expr {$best_distance / double($dbu)}]]
}
estimate_parasitics -placement

# Flow-only hold margin on the macro clock pins
# Sign-off read the macro read-address inputs 11.6 ps short of hold at FF
# where the flow read them met at its 10 ps margin. This margin on the
# macros' capture clock is the flow's own; the sign-off constraints are not
# changed. MACRO_HOLD_UNCERTAINTY counts the clock's 8 ps in, since a pin's
# uncertainty may take the place of its clock's.
set_clock_uncertainty -hold $::env(MACRO_HOLD_UNCERTAINTY) \
  [get_pins -of_objects [get_cells -hierarchical *u_macro] -filter "name == rclk"]

# Repair slew and load first, then timing
estimate_parasitics -placement
repair_design_helper
detailed_placement
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
