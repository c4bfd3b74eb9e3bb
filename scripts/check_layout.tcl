# Layout check of a routed level
# Run: CHECK_LEVEL=lane_partition CHECK_DATABASE=build/lane_partition/final.odb openroad -exit -no_splash scripts/check_layout.tcl

set failures 0

proc report {name passed detail} {
  global failures
  puts [format "%-14s %-5s %s" $name [expr {$passed ? "PASS" : "FAIL"}] $detail]
  if {!$passed} {
    incr failures
  }
}

proc examples {names} {
  if {![llength $names]} {
    return ""
  }
  return " ([join [lrange $names 0 3] ", "][expr {[llength $names] > 4 ? ", ..." : ""}])"
}

proc inside_pin {net x0 y0 x1 y1} {
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    if {min($x0, $x1) >= [$box xMin] && max($x0, $x1) <= [$box xMax] && min($y0, $y1) >= [$box yMin] && max($y0, $y1) <= [$box yMax]} {
      return 1
    }
  }
  return 0
}

proc finish {level} {
  global failures
  if {$failures} {
    puts "check_layout: $level FAILED ($failures checks)"
    exit 1
  }
  puts "check_layout: $level passed"
  exit 0
}

# Targets of each level
set level [expr {[info exists ::env(CHECK_LEVEL)] ? $::env(CHECK_LEVEL) : ""}]
set database [expr {[info exists ::env(CHECK_DATABASE)] ? $::env(CHECK_DATABASE) : ""}]
set slvt_limit 35.0
set utilization_targets {lane_partition 56 sketch_partition 52}
set channel_limit 12.0
set signal_layers {lane_partition {M2 M6} sketch_partition {M2 M6} skew_partitioner {M2 M7}}
set supply_layers {lane_partition {M1 M6} sketch_partition {M1 M6} skew_partitioner {M1 M9}}
set mesh_layers {skew_partitioner {M8 M9}}

# Read the database
if {![dict exists $signal_layers $level]} {
  report level 0 "CHECK_LEVEL '$level' is not one of [dict keys $signal_layers]"
  finish $level
}
if {![file isfile $database]} {
  report database 0 "'$database' not found"
  finish $level
}
puts "check_layout: reading $database"
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set micron [$block getDbUnitsPerMicron]

# SLVT share of the logic cells
# Fill, decap and tap cells carry no logic and are left out, so that they
# cannot dilute the share. A partition's cells are counted in its own
# database, and every level within the limit holds the whole design within it.
puts "check_layout: counting cells"
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* [$master getType]]} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
if {$cells == 0} {
  report slvt_share 0 "no standard cells found"
} else {
  set share [expr {100.0 * $slvt / $cells}]
  report slvt_share [expr {$share <= $slvt_limit}] \
    [format "%.1f%% (%d of %d logic cells), at most %.0f%%" $share $slvt $cells $slvt_limit]
}

# Utilization of a partition
# Cells, taps and macros over the core, without fill and decap, as the
# floorplan reports it. The band is the placed level's, 1 point below the
# target (the core height is rounded up to row pairs) to 6 above, and the
# clock tree and repair buffers of the routed level must fit within it.
if {[dict exists $utilization_targets $level]} {
  set target [dict get $utilization_targets $level]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy]}]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
  if {$core_area <= 0} {
    report utilization 0 "the database has no core area"
  } else {
    set utilization [expr {100.0 * $used / $core_area}]
    report utilization [expr {$utilization >= $target - 1 && $utilization <= $target + 6}] \
      [format "%.1f%% of %.0f um2 core against %s%%, allowed %s%% to %s%%" $utilization \
         [expr {$core_area / $micron / $micron}] $target [expr {$target - 1}] [expr {$target + 6}]]
  }
}

# Channels between the partitions at the top
# Two partitions are neighbours when they face each other over a channel that
# no third partition enters.
if {$level eq "skew_partitioner"} {
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst isPlaced]} {
      set box [$inst getBBox]
      lappend partitions [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set channels {}
  set overlaps {}
  foreach first $partitions {
    foreach second $partitions {
      lassign $first name_a ax0 ay0 ax1 ay1
      lassign $second name_b bx0 by0 bx1 by1
      if {[string compare $name_a $name_b] >= 0} {
        continue
      }
      set x_overlap [expr {min($ax1, $bx1) > max($ax0, $bx0)}]
      set y_overlap [expr {min($ay1, $by1) > max($ay0, $by0)}]
      if {$x_overlap && $y_overlap} {
        lappend overlaps "$name_a/$name_b"
        continue
      } elseif {$x_overlap} {
        set channel [list [expr {max($ax0, $bx0)}] [expr {min($ay1, $by1)}] [expr {min($ax1, $bx1)}] [expr {max($ay0, $by0)}]]
      } elseif {$y_overlap} {
        set channel [list [expr {min($ax1, $bx1)}] [expr {max($ay0, $by0)}] [expr {max($ax0, $bx0)}] [expr {min($ay1, $by1)}]]
      } else {
        continue
      }
      lassign $channel cx0 cy0 cx1 cy1
      set blocked 0
      foreach other $partitions {
        lassign $other name ox0 oy0 ox1 oy1
        if {$name ne $name_a && $name ne $name_b && $ox0 < $cx1 && $ox1 > $cx0 && $oy0 < $cy1 && $oy1 > $cy0} {
          set blocked 1
        }
      }
      if {!$blocked} {
        set width [expr {($x_overlap ? $cy1 - $cy0 : $cx1 - $cx0) / double($micron)}]
        lappend channels [list $width "$name_a/$name_b"]
      }
    }
  }
  set channels [lsort -real -index 0 $channels]
  if {[llength $partitions] < 2 || ![llength $channels]} {
    report channels 0 "[llength $partitions] placed partitions, no channel found"
  } else {
    lassign [lindex $channels 0] narrowest narrowest_pair
    lassign [lindex $channels end] widest widest_pair
    report channels [expr {$widest <= $channel_limit && ![llength $overlaps]}] \
      [format "%d channels between %d partitions, %.3f um (%s) to %.3f um (%s), at most %.0f um, overlaps: %d%s" \
         [llength $channels] [llength $partitions] $narrowest $narrowest_pair $widest $widest_pair $channel_limit \
         [llength $overlaps] [examples $overlaps]]
  }
}

# Read the pin order of this level
set settings {}
foreach file [list flow/common.mk flow/$level/config.mk] {
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*export\s+(\w+)\s*=\s*(.*?)\s*$} $line -> key value]} {
      dict set settings $key $value
    }
  }
  close $handle
}
set rows {}
set handle [open [dict get $settings PIN_ORDER_FILE]]
while {[gets $handle line] >= 0} {
  if {![string match "#*" $line] && [lindex $line 0] eq $level} {
    lappend rows [lrange $line 1 end]
  }
}
close $handle

# Pin sides and layers
set die [$block getDieArea]
set misplaced {}
set edges {}
set listed_pins {}
foreach row $rows {
  lassign $row edge layer offset pin
  dict set listed_pins $pin 1
  set bterm [$block findBTerm $pin]
  if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} {
    lappend misplaced "$pin (missing)"
    continue
  }
  set box [$bterm getBBox]
  set side [expr {[$box yMax] == [$die yMax] ? "north" : [$box yMin] == [$die yMin] ? "south" : [$box xMin] == [$die xMin] ? "west" : [$box xMax] == [$die xMax] ? "east" : "inside"}]
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      lappend layers [[$shape getTechLayer] getName]
    }
  }
  set layers [lsort -unique $layers]
  if {$side ne $edge || $layers ne $layer} {
    lappend misplaced "$pin ($side [join $layers /])"
  }
  set position [expr {$edge in {north south} ? ([$box xMin] + [$box xMax]) / 2 : [$die yMax] - ([$box yMin] + [$box yMax]) / 2}]
  dict lappend edges $edge [list $position $pin]
}
set unlisted {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $listed_pins [$bterm getName]]} {
    lappend unlisted [$bterm getName]
  }
}
report pin_sides [expr {[llength $rows] && ![llength $misplaced] && ![llength $unlisted]}] \
  "[llength $rows] pins listed, off their edge or layer: [llength $misplaced][examples $misplaced],\
 signal pins not listed: [llength $unlisted][examples $unlisted]"

# Pin order along each edge
dict for {edge placed} $edges {
  set listed {}
  foreach row $rows {
    if {[lindex $row 0] eq $edge} {
      lappend listed [lindex $row 3]
    }
  }
  set found {}
  foreach item [lsort -integer -index 0 $placed] {
    lappend found [lindex $item 1]
  }
  set difference ""
  for {set index 0} {$index < [llength $listed]} {incr index} {
    if {[lindex $listed $index] ne [lindex $found $index]} {
      set difference ", first difference at [lindex $listed $index] (found [lindex $found $index])"
      break
    }
  }
  report pin_order [expr {$listed eq $found}] "$edge edge, [llength $found] pins in list order$difference"
}

# Tuple ports of the top in the specification's order
# Checked from the placed pins alone, so that a wrong pin list is caught too:
# groups in0, out0, in1, out1 and so on from the west, every bus LSB first.
if {$level eq "skew_partitioner"} {
  set groups {}
  set buses {}
  set south [lsort -integer -index 0 [expr {[dict exists $edges south] ? [dict get $edges south] : {}}]]
  foreach item $south {
    set pin [lindex $item 1]
    if {![regexp {^(in|out)([0-9])_(\w+?)(?:\[([0-9]+)\])?$} $pin -> direction lane field bit]} {
      continue
    }
    if {[lindex $groups end] ne "$direction$lane"} {
      lappend groups $direction$lane
    }
    if {$bit ne ""} {
      dict lappend buses $direction${lane}_$field $bit
    }
  }
  set reversed {}
  dict for {bus bits} $buses {
    if {$bits ne [lsort -integer $bits]} {
      lappend reversed $bus
    }
  }
  set wanted {in0 out0 in1 out1 in2 out2 in3 out3}
  report tuple_order [expr {$groups eq $wanted && ![llength $reversed]}] \
    "south edge from the west [join $groups " "], wanted [join $wanted " "],\
 buses not LSB first: [llength $reversed][examples $reversed]"
}

# Layers in the technology
set routing_level {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    dict set routing_level [$layer getName] [$layer getRoutingLevel]
  }
}
set layer_name [dict create {*}[lreverse $routing_level]]
set needed [concat [dict get $signal_layers $level] [dict get $supply_layers $level]]
if {[dict exists $mesh_layers $level]} {
  lappend needed {*}[dict get $mesh_layers $level]
}
set missing {}
foreach name $needed {
  if {![dict exists $routing_level $name]} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  report layers 0 "routing layers [lsort -unique $missing] not in the technology"
  finish $level
}

# Signal wires of every net
# The highest layer counts every wire, via and patch. The lowest counts wire
# segments only, because every pin access has a via down to the M1 cell pins,
# and leaves out segments below the bottom layer that lie within a pin of the net.
puts "check_layout: reading signal wires"
lassign [dict get $signal_layers $level] signal_bottom signal_top
set bottom_level [dict get $routing_level $signal_bottom]
set top_level [dict get $routing_level $signal_top]
set decoder [odb::dbWireDecoder]
set routed 0
set unrouted {}
set above {}
set below {}
set highest 0
set lowest 99
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      lappend unrouted [$net getName]
    }
    continue
  }
  incr routed
  set net_highest 0
  set net_lowest 99
  set current 0
  set started 0
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    switch -- $opcode \
      $odb::dbWireDecoder_PATH - $odb::dbWireDecoder_SHORT - $odb::dbWireDecoder_VWIRE {
        set current [[$decoder getLayer] getRoutingLevel]
        set started 0
      } $odb::dbWireDecoder_JUNCTION {
        set current [[$decoder getLayer] getRoutingLevel]
        set started 1
      } $odb::dbWireDecoder_POINT - $odb::dbWireDecoder_POINT_EXT {
        lassign [$decoder getPoint] x y
        if {$started && ($current >= $bottom_level || ![inside_pin $net $previous_x $previous_y $x $y])} {
          set net_lowest [expr {min($net_lowest, $current)}]
        }
        set previous_x $x
        set previous_y $y
        set started 1
      } $odb::dbWireDecoder_VIA - $odb::dbWireDecoder_TECH_VIA {
        set via_level [[$decoder getLayer] getRoutingLevel]
        set net_highest [expr {max($net_highest, $current, $via_level)}]
        set current $via_level
        set started 1
        continue
      }
    set net_highest [expr {max($net_highest, $current)}]
  }
  if {$net_highest > $top_level} {
    lappend above "[$net getName] ([dict get $layer_name $net_highest])"
  }
  if {$net_lowest < $bottom_level} {
    lappend below "[$net getName] ([dict get $layer_name $net_lowest])"
  }
  set highest [expr {max($highest, $net_highest)}]
  set lowest [expr {min($lowest, $net_lowest)}]
}
report signal_wires [expr {$routed > 0 && ![llength $unrouted]}] \
  "$routed nets routed, nets of two or more pins without wires: [llength $unrouted][examples $unrouted]"
if {$routed == 0 || $highest == 0} {
  report signal_layers 0 "no signal wires, a detailed-routed database is needed"
} else {
  set used "[expr {$lowest == 99 ? "none" : [dict get $layer_name $lowest]}] to [dict get $layer_name $highest]"
  report signal_layers [expr {![llength $above] && ![llength $below]}] \
    "wires on $used, allowed $signal_bottom to $signal_top, nets above: [llength $above][examples $above],\
 nets below: [llength $below][examples $below]"
}

# Supply wires
lassign [dict get $supply_layers $level] supply_bottom supply_top
set supply_nets 0
set supply_used {}
set out_of_range {}
set without_mesh {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
    continue
  }
  incr supply_nets
  set net_layers {}
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getBlockVia]
        }
        set shape_layers [list [$via getBottomLayer] [$via getTopLayer]]
      } else {
        set shape_layers [list [$shape getTechLayer]]
      }
      foreach layer $shape_layers {
        if {[$layer getType] eq "ROUTING"} {
          dict set net_layers [$layer getRoutingLevel] 1
        }
      }
    }
  }
  foreach used_level [dict keys $net_layers] {
    dict set supply_used $used_level 1
    if {$used_level < [dict get $routing_level $supply_bottom] || $used_level > [dict get $routing_level $supply_top]} {
      lappend out_of_range "[$net getName] ([dict get $layer_name $used_level])"
    }
  }
  if {[dict exists $mesh_layers $level]} {
    foreach name [dict get $mesh_layers $level] {
      if {![dict exists $net_layers [dict get $routing_level $name]]} {
        lappend without_mesh "[$net getName] (no $name)"
      }
    }
  }
}
set used {}
foreach used_level [lsort -integer [dict keys $supply_used]] {
  lappend used [dict get $layer_name $used_level]
}
set detail "$supply_nets supply nets on [join $used " "], allowed $supply_bottom to $supply_top"
if {[dict exists $mesh_layers $level]} {
  append detail ", mesh on [join [dict get $mesh_layers $level] " and "], nets without it: [llength $without_mesh][examples $without_mesh]"
}
report supply_layers [expr {$supply_nets > 0 && [llength $used] && ![llength $out_of_range] && ![llength $without_mesh]}] \
  "$detail, outside: [llength $out_of_range][examples $out_of_range]"

# Vias along the supply rails
# Each M2 rail of a supply must reach the grid above it at least every
# RAIL_VIA_SPAN_UM. A rail whose vias pdngen dropped (inside a block's grid
# halo, for example) is fed only from its far ends, which static IR analysis
# shows only under load and only where a strong cell sits on the rail.
set rail_span_limit [expr {round(20 * $micron)}]
set rails {}
set rail_vias {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getBlockVia]
        }
        if {[[$via getBottomLayer] getName] eq "M2"} {
          lassign [$shape getViaXY] x y
          dict lappend rail_vias "[$net getName] $y" $x
        }
      } elseif {[[$shape getTechLayer] getName] eq "M2" && [$shape getWireShapeType] eq "FOLLOWPIN"} {
        lappend rails [list [$net getName] [$shape xMin] [$shape xMax] [$shape yMin] [$shape yMax]]
      }
    }
  }
}
set sparse {}
set longest 0
foreach rail $rails {
  lassign $rail name x0 x1 y0 y1
  set xs [list $x0 $x1]
  for {set y $y0} {$y <= $y1} {incr y} {
    if {[dict exists $rail_vias "$name $y"]} {
      foreach x [dict get $rail_vias "$name $y"] {
        if {$x >= $x0 && $x <= $x1} {
          lappend xs $x
        }
      }
    }
  }
  set xs [lsort -integer $xs]
  set span 0
  for {set i 1} {$i < [llength $xs]} {incr i} {
    set span [expr {max($span, [lindex $xs $i] - [lindex $xs [expr {$i - 1}]])}]
  }
  set longest [expr {max($longest, $span)}]
  if {$span > $rail_span_limit} {
    lappend sparse "$name at y [format %.3f [expr {($y0 + $y1) / 2.0 / $micron}]] um, [format %.1f [expr {$span / double($micron)}]] um"
  }
}
report rail_vias [expr {[llength $rails] > 0 && ![llength $sparse]}] \
  "[llength $rails] M2 rails, longest span without a via [format %.1f [expr {$longest / double($micron)}]] um (limit 20 um), over it: [llength $sparse][examples $sparse]"

finish $level
