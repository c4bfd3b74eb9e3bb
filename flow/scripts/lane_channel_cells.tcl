# Cells over the lanes

# Move each cell that stands over a lane into the channel or side strip
# nearest to the pins it connects to at lane height. Left to the legalizer,
# two buffers of one net can land in the channels on either side of a lane,
# and the net must then cross the lane, where the top has no horizontal track
# (scan_out[6] and [7] from lane 3's east edge on the top's fifth build).
# Pins of cells still over a lane are not counted, so a chain of buffers
# follows its first buffer over two passes.
proc move_cells_off_lanes {} {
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
  if {[llength $lanes] != 4} {
    error "expected four lanes, found [llength $lanes]"
  }

  # Centres of the side strips and channels
  set channels {}
  set west [$core xMin]
  foreach lane $lanes {
    lassign $lane x0 y0 x1 y1
    lappend channels [expr {($west + $x0) / 2}]
    set west $x1
  }
  lappend channels [expr {($west + [$core xMax]) / 2}]

  set moved 0
  for {set pass 0} {$pass < 2} {incr pass} {
    set over {}
    foreach instance [$block getInsts] {
      if {[$instance isFixed] || [[$instance getMaster] isBlock]} {
        continue
      }
      set box [$instance getBBox]
      set cx [expr {([$box xMin] + [$box xMax]) / 2}]
      set cy [expr {([$box yMin] + [$box yMax]) / 2}]
      foreach lane $lanes {
        lassign $lane x0 y0 x1 y1
        if {$cx > $x0 && $cx < $x1 && $cy > $y0 && $cy < $y1} {
          dict set over [$instance getName] [list $instance $y0 $y1]
          break
        }
      }
    }
    dict for {name entry} $over {
      lassign $entry instance y0 y1
      # Collect connected pins at lane height
      set xs {}
      foreach iterm [$instance getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        foreach other [$net getITerms] {
          if {[$other getInst] eq $instance || [dict exists $over [[$other getInst] getName]]} {
            continue
          }
          set pin [$other getBBox]
          set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
          if {$py >= $y0 && $py <= $y1} {
            lappend xs [expr {([$pin xMin] + [$pin xMax]) / 2}]
          }
        }
      }
      if {![llength $xs]} {
        continue
      }
      # Pick the channel nearest in sum of distances
      set target {}
      foreach channel $channels {
        set cost 0
        foreach x $xs {
          set cost [expr {$cost + abs($x - $channel)}]
        }
        if {$target eq {} || $cost < $best} {
          set target $channel
          set best $cost
        }
      }
      set width [[$instance getMaster] getWidth]
      $instance setLocation [expr {$target - $width / 2}] [[$instance getBBox] yMin]
      incr moved
    }
  }
  return $moved
}
