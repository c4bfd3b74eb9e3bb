# Before detailed placement of the top: open the channels again

# Remove the channel blockages
# Global placement and repair kept the logic out of the channels. Buffers
# that repair left over the partitions, the tie cells at the lane pins, and
# from the clock tree on the feeds and hold buffers must be free to stand in
# the channels next to the partition pins.
set removed 0
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getInstance] eq "NULL"} {
    odb::dbBlockage_destroy $blockage
    incr removed
  }
}
puts "Placement blockages removed: $removed"

# Move cells over the lanes to the channel of their pins
source flow/scripts/lane_channel_cells.tcl
puts "Cells moved off the lanes: [move_cells_off_lanes]"

# Edge staging cells north of the sketch
# The floorplan sizes the south strip for the edge staging registers and
# their neighbours, but the strip is no fence. On the seventh build the
# global placer left 16 registers of output stage 3's first chunk, with
# their multiplexers, in the north strip at x 341 to 348 um, 160 um from the
# output ports; the gated clock trees of that chunk then spanned both strips,
# with leaf buffers at lane height driving 60 ps of wire (FF hold -17.2 ps at
# skid_register[19] after global routing, runs/top_rebuild_6.rst). Each such
# register moves to the south strip at its own x, and then each cell north of
# the sketch whose other pins all lie south of the sketch follows it, at the
# mean x of those pins.
proc move_staging_cells_south {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set sketch_box [[$block findInst u_sketch] getBBox]
  # North of the sketch's middle lies only the north channel and strip
  set north [expr {([$sketch_box yMin] + [$sketch_box yMax]) / 2}]
  set south [$sketch_box yMin]
  set lane_bottom ""
  foreach instance [$block getInsts] {
    if {[[$instance getMaster] getName] eq "lane_partition"} {
      set lane_bottom [[$instance getBBox] yMin]
    }
  }
  if {$lane_bottom eq ""} {
    error "no lane partition found"
  }
  # The row under the lanes' lowest row of the top
  set strip_y [$core yMin]
  foreach row [$block getRows] {
    set y [[$row getBBox] yMin]
    if {[[$row getBBox] yMax] <= $lane_bottom && $y > $strip_y} {
      set strip_y $y
    }
  }
  set registers 0
  foreach instance [$block getInsts] {
    if {[$instance isFixed] || [[$instance getMaster] isBlock]} {
      continue
    }
    set staging 0
    foreach pattern $::env(SOUTH_STRIP_CELLS) {
      if {[string match $pattern [$instance getName]]} {
        set staging 1
      }
    }
    if {$staging && [[$instance getBBox] yMin] >= $north} {
      $instance setLocation [[$instance getBBox] xMin] $strip_y
      incr registers
    }
  }
  set followers 0
  if {$registers} {
    for {set pass 0} {$pass < 3} {incr pass} {
      foreach instance [$block getInsts] {
        if {[$instance isFixed] || [[$instance getMaster] isBlock] || [[$instance getMaster] getType] ne "CORE"} {
          continue
        }
        if {[[$instance getBBox] yMin] < $north} {
          continue
        }
        set xs {}
        set all_south 1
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
            if {[$pin yMax] > $south} {
              set all_south 0
            }
            lappend xs [expr {([$pin xMin] + [$pin xMax]) / 2}]
          }
          foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            if {[$box yMax] > $south} {
              set all_south 0
            }
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
          }
        }
        if {$all_south && [llength $xs]} {
          set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
          $instance setLocation [expr {$x - [[$instance getMaster] getWidth] / 2}] $strip_y
          incr followers
        }
      }
    }
  }
  return [list $registers $followers]
}
lassign [move_staging_cells_south] registers followers
puts "Edge staging cells moved from the north strip to the south strip: $registers registers, $followers other cells"
