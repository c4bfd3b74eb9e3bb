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

# Read the constraints against the tree and repair
source flow/scripts/post_cts.tcl
