# Clock leaves, macro clock pins, constraints against the tree, then repair
#
# Run "sketch_partition_final" read 140 ps of clock slew at TT (limit 60 ps)
# on 139 bank write-word register clock pins, whose leaf nets spanned most of
# a bank, and 61 macro read-address inputs 11.6 ps short of hold at FF. The
# steps below split long leaves, hang the macro clock pins on the register
# tree with a driver of their own beside each leaf's, add a flow-only hold
# margin at the macros, and repair slew before timing.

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

# Split long clock leaves (CLOCK_LEAF_SPAN_UM, half perimeter)
source flow/backend/split_clock_leaves.tcl
puts "Clock leaves split: [split_clock_leaves $::env(CLOCK_LEAF_SPAN_UM)]"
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
set macro_leaf_pins [dict create]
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
  dict lappend macro_leaf_pins [$best getName] $iterm
  puts [format "%s/%s on %s, %.1f um from its buffer" $name $pin [$best getName] \
    [expr {$best_distance / double($dbu)}]]
}

# A driver of their own for the macro clock pins of each leaf
# Run "sketch_partition_final_2" read 117 ps of clock slew at TT (limit
# 60 ps) on 125 register clock pins of the leaves that also carried macro
# clock pins, and port skew 10.8 ps over on five of their write-word
# registers: those leaves span under 40 um, so the slew is the macros' load.
# Each such leaf's macro pins move to a copy of the leaf's buffer, fed from
# the leaf buffer's own input and placed at the pins' centre, so that the
# macros keep the registers' tree depth and the registers lose the load.
# On one placement, the worst scan-input hold before repair read -106 ps
# with these drivers and -154 ps without them (the leaves' registers late
# behind the macros' load), and repair inserted 12,748 and 11,245 hold
# buffers (runs/sketch_macro_clock_drivers.rst). MACRO_CLOCK_DRIVERS = 0
# leaves the macro pins on the leaf.
set macro_drivers 0
if {!$::env(MACRO_CLOCK_DRIVERS)} {
  set macro_leaf_pins [dict create]
}
dict for {leaf_name iterms} $macro_leaf_pins {
  set leaf_net [$block findNet $leaf_name]
  set driver [net_driver $leaf_net]
  set instance [$driver getInst]
  set name [$instance getName]_macros
  set copy [odb::dbInst_create $block [$instance getMaster] $name]
  set copy_net [odb::dbNet_create $block ${name}_clock]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect [[$instance findITerm A] getNet]
  [$copy findITerm [[$driver getMTerm] getName]] connect $copy_net
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [iterm_center $iterm] x y
    lappend xs $x
    lappend ys $y
    $iterm disconnect
    $iterm connect $copy_net
  }
  $copy setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  $copy setPlacementStatus PLACED
  incr macro_drivers
}
puts "Macro clock drivers: $macro_drivers, for [llength $::macro_clock_pins] macro clock pins"
global_connect
estimate_parasitics -placement

# Delay early clock leaves (CLOCK_LEAF_EARLY_PS)
source flow/backend/balance_clock_leaves.tcl
balance_clock_leaves $::env(CLOCK_LEAF_EARLY_PS) BUFx2_ASAP7_75t_L
global_connect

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

# Scan inputs short of the scan-input hold margin
# Run "sketch_partition_final_2" read two scan inputs of the bank return
# registers 1.3 ps short of hold at FF, where the flow's global route read
# hold met at its 10 ps margin. Scan inputs below SCAN_HOLD_MARGIN get one
# delay buffer a round at their pin; shift runs at a tenth of the clock.
source flow/backend/scan_input_hold.tcl
puts "Scan-input hold buffers: [scan_input_hold $::env(SCAN_HOLD_MARGIN)]"
check_placement -verbose
