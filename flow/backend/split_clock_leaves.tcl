# Split long clock leaves (sourced after the clock tree)
#
# A leaf net (driven by a tree buffer or a clock gate, loading only the clock
# pins of registers and gates) whose sinks span more than span_um (half
# perimeter) is split in two along its longer side, and the second half gets
# a copy of the driver fed from the same inputs, so that both halves keep
# the tree depth. Each driver moves to the centre of its half. Sourced by
# the sketch partition's and the top's hooks after the tree.

proc split_clock_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

proc split_clock_iterm_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Returns the number of splits
# The tree builder's dummy loads (clkload*) hang on some leaves, and a leaf
# with any sink but a register or gate clock pin is passed over: on the
# rebuilt top a register bank leaf of 60 um with one dummy load read 64 ps of
# clock slew at TT (runs/top_rebuild_5.rst), and on the sketch of commit
# 4a18f0d return-slot leaves of 8 registers over 115 um were left whole
# (runs/sketch_clock_eco_2.rst). The dummy loads step off their nets for the
# split and return to the same nets.
proc split_clock_leaves {span_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set span_limit [expr {$span_um * $dbu}]
  set dummy_loads {}
  foreach instance [$block getInsts] {
    if {![string match clkload* [$instance getName]]} {
      continue
    }
    foreach iterm [$instance getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend dummy_loads [list $iterm [$iterm getNet]]
        $iterm disconnect
      }
    }
  }
  set split_count 0
  for {set round 0} {$round < 4} {incr round} {
    set splits 0
    foreach net [$block getNets] {
      set driver [split_clock_net_driver $net]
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
          lappend sinks [list $iterm {*}[split_clock_iterm_center $iterm]]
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
  foreach entry $dummy_loads {
    lassign $entry iterm net
    $iterm connect $net
  }
  puts "Clock leaf split: dummy loads set aside and restored: [llength $dummy_loads]"
  return $split_count
}
