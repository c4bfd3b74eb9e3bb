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

# North registers south of the sketch
# The global placer also works the other way: on the top of the repaired
# table it left 71 key registers and 6 write-key registers in the south
# strip, 160 um from every load of their outputs, which all lie north of the
# sketch. Their key gates' trees then spanned both strips, so that the tree
# builder clocked each gate 475 ps before its registers, and the gates'
# enables, which end the replacement decision, missed by up to 336 ps after
# the tree (a trial tree, placement parasitics at SS). Each register south
# of the sketch whose loads all lie north of it, past the buffers that
# repair put beside it, moves with those buffers to the lowest row above
# the sketch at its own x. So do the buffers ahead of its data input that
# serve only the north once it has moved. Scan inputs are left out, since a chain link to a
# far neighbour costs only shift timing.

# List a register's output buffers, or none if a load lies south
proc buffers_to_north {instance north} {
  set buffers {}
  set nets {}
  foreach iterm [$instance getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  set loads 0
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[llength [$net getBTerms]]} {
      return {}
    }
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] || [[$other getMTerm] getName] eq "SI"} {
        continue
      }
      set load [$other getInst]
      if {[string match {BUF*} [[$load getMaster] getName]] && ![$load isFixed]} {
        lappend buffers $load
        lappend nets [[$load findITerm Y] getNet]
        continue
      }
      if {[[$other getBBox] yMin] < $north} {
        return {}
      }
      incr loads
    }
  }
  return [expr {$loads ? [list $buffers] : {}}]
}

proc move_north_registers_north {} {
  set block [ord::get_db_block]
  set sketch_box [[$block findInst u_sketch] getBBox]
  set middle [expr {([$sketch_box yMin] + [$sketch_box yMax]) / 2}]
  set north [$sketch_box yMax]
  set row_y ""
  foreach row [$block getRows] {
    set y [[$row getBBox] yMin]
    if {$y >= $north && ($row_y eq "" || $y < $row_y)} {
      set row_y $y
    }
  }
  if {$row_y eq ""} {
    error "no row above the sketch"
  }
  set registers 0
  set buffers 0
  foreach instance [$block getInsts] {
    if {[$instance isFixed] || [[$instance getMaster] isBlock] || ![[$instance getMaster] isSequential]} {
      continue
    }
    if {[[$instance getBBox] yMax] > $middle} {
      continue
    }
    set found [buffers_to_north $instance $north]
    if {![llength $found]} {
      continue
    }
    $instance setLocation [[$instance getBBox] xMin] $row_y
    incr registers
    foreach buffer [lindex $found 0] {
      if {[[$buffer getBBox] yMax] <= $middle} {
        $buffer setLocation [[$buffer getBBox] xMin] $row_y
        incr buffers
      }
    }

    # Take along the buffers ahead of its data input that now serve only the north
    set data [$instance findITerm D]
    set net [expr {$data eq "NULL" ? "NULL" : [$data getNet]}]
    while {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set buffer [$driver getInst]
      if {![string match {BUF*} [[$buffer getMaster] getName]] || [$buffer isFixed]
          || [[$buffer getBBox] yMax] > $middle || ![llength [buffers_to_north $buffer $north]]} {
        break
      }
      $buffer setLocation [[$buffer getBBox] xMin] $row_y
      incr buffers
      set net [[$buffer findITerm A] getNet]
    }
  }
  return [list $registers $buffers]
}
lassign [move_north_registers_north] registers buffers
puts "Registers moved from south of the sketch to the north channel: $registers registers, $buffers buffers"
