# Before global placement of the top: channel blockages, broadcast buffers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Find the partitions by their views
set lanes {}
set sketch ""
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    lane_partition { lappend lanes [list [[$inst getBBox] xMin] $inst] }
    sketch_partition { set sketch $inst }
  }
}
if {[llength $lanes] != 4 || $sketch eq ""} {
  utl::error FLW 960 "Expected four lanes and one sketch, found [llength $lanes] lanes"
}
set lanes [lsort -integer -index 0 $lanes]
set lane_boxes {}
foreach item $lanes {
  lappend lane_boxes [[lindex $item 1] getBBox]
}
set lane_bottom [[lindex $lane_boxes 0] yMin]
set lane_top [[lindex $lane_boxes 0] yMax]
set sketch_box [$sketch getBBox]

# Keep the top's logic out of the channels around the lanes
# Over a lane the top has no horizontal track, so a net between cells in
# different channels must run along the strips. The blockages hold through
# global placement and repair and are removed before detailed placement.
odb::dbBlockage_create $block [$core xMin] $lane_top [$core xMax] [$sketch_box yMin]
set west [$core xMin]
foreach box $lane_boxes {
  odb::dbBlockage_create $block $west $lane_bottom [$box xMin] $lane_top
  set west [$box xMax]
}
odb::dbBlockage_create $block $west $lane_bottom [$core xMax] $lane_top
puts "Placement blockages: the channel under the sketch and the [expr {[llength $lane_boxes] + 1}] channels beside the lanes"

# Free sites in the lowest rows of the north channel
# Taps already stand in the rows, so each row keeps a list of taken spans.
set north_bottom [$sketch_box yMax]
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $north_bottom && [$box yMin] < $north_bottom + 8 * $dbu} {
    lappend rows [list [$box yMin] $row]
  }
}
set rows [lsort -integer -index 0 $rows]
set taken [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] >= $north_bottom} {
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

proc site_is_free {taken y x0 x1} {
  if {![dict exists $taken $y]} {
    return 1
  }
  foreach span [dict get $taken $y] {
    if {$x0 < [lindex $span 1] && $x1 > [lindex $span 0]} {
      return 0
    }
  }
  return 1
}

# Split each broadcast into one net a lane
# A broadcast bit enters every lane on its west edge. Driven as one net, its
# route crosses the lanes sideways, where the top has no horizontal layer.
# Each lane's copy gets a buffer in the north channel straight above the
# channel west of that lane, so the run to the lane is vertical on M7 and
# only the short net to the four buffers runs along the north strip.
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set buffer_width [$buffer_master getWidth]
set columns {}
set west [$core xMin]
foreach box $lane_boxes {
  lappend columns [expr {($west + [$box xMin]) / 2}]
  set west [$box xMax]
}
set window [expr {10 * $buffer_width}]

set broadcasts {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set by_lane [dict create]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne "lane_partition" || ![$iterm isInputSignal]} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$pin xMin] - [[$inst getBBox] xMin] > $dbu} {
      continue
    }
    for {set lane 0} {$lane < 4} {incr lane} {
      if {[lindex $lanes $lane 1] eq $inst} {
        dict lappend by_lane $lane $iterm
      }
    }
  }
  if {[dict size $by_lane] > 1} {
    lappend broadcasts [list $net $by_lane]
  }
}

set count 0
foreach item $broadcasts {
  lassign $item net by_lane
  dict for {lane iterms} $by_lane {
    # Find the nearest free site to the lane's column
    set column [lindex $columns $lane]
    set placed 0
    foreach entry $rows {
      lassign $entry y row
      set origin [lindex [$row getOrigin] 0]
      set site [[$row getSite] getWidth]
      set first [expr {max($column - $window / 2, [[$row getBBox] xMin])}]
      set last [expr {min($column + $window / 2, [[$row getBBox] xMax])}]
      set start [expr {$origin + (($first - $origin + $site - 1) / $site) * $site}]
      for {set x $start} {$x + $buffer_width <= $last} {incr x $site} {
        if {[site_is_free $taken $y $x [expr {$x + $buffer_width}]]} {
          set placed 1
          break
        }
      }
      if {$placed} {
        break
      }
    }
    if {!$placed} {
      utl::error FLW 961 "No free site for a broadcast buffer above the channel west of lane $lane"
    }
    dict lappend taken $y [list $x [expr {$x + $buffer_width}]]

    # Insert the buffer between the net and the lane's pin
    set name broadcast_buffer_${lane}_$count
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set output [odb::dbNet_create $block broadcast_${lane}_$count]
    $buffer setOrient [$row getOrient]
    $buffer setLocation $x $y
    # Fixed buffers also stay through the flow's buffer removal
    $buffer setPlacementStatus FIRM
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $output
    }
  }
  incr count
}
global_connect
puts "Broadcast buffers: $count nets split over [llength $lanes] lanes"


# Reset synchronizer in the middle of the north channel
# Its output is the reset of every core flop: most of them stand in the
# hot-set table and the register bank above the sketch, and the south strip
# is one crossing away. Left to the global placer, it stood at the west edge
# beside the sketch, and the table's merge stage then missed setup by
# 258.75 ps at placement (runs/hot_set_reset_repair.rst).
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set synchronizer {}
foreach inst [$block getInsts] {
  if {[string match u_core_reset_sync.* [$inst getName]]} {
    lappend synchronizer $inst
  }
}
if {[llength $synchronizer] != 2} {
  utl::error FLW 962 "Expected the two flops of the reset synchronizer, found [llength $synchronizer]"
}
foreach inst $synchronizer {
  set width [[$inst getMaster] getWidth]
  set placed 0
  foreach entry $rows {
    lassign $entry y row
    set origin [lindex [$row getOrigin] 0]
    set site [[$row getSite] getWidth]
    # Skip the short rows beside the sketch
    if {$middle < [[$row getBBox] xMin] || $middle + $width > [[$row getBBox] xMax]} {
      continue
    }
    set start [expr {$origin + (($middle - $origin + $site - 1) / $site) * $site}]
    for {set x $start} {$x + $width <= [[$row getBBox] xMax]} {incr x $site} {
      if {[site_is_free $taken $y $x [expr {$x + $width}]]} {
        set placed 1
        break
      }
    }
    if {$placed} {
      break
    }
  }
  if {!$placed} {
    utl::error FLW 963 "No free site for [$inst getName] in the north channel"
  }
  dict lappend taken $y [list $x [expr {$x + $width}]]
  $inst setOrient [$row getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  puts [format "Reset synchronizer flop %s at (%.2f, %.2f) um" [$inst getName] \
          [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
