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
