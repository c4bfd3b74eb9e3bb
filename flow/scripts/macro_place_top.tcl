# Partitions: four lanes in a row, the sketch above them

set block [ord::get_db_block]
set side $::env(TOP_SIDE_STRIP)
set channel $::env(CHANNEL_WIDTH)
set lane_width $::env(LANE_WIDTH)

# Find the partitions by their views
set lanes {}
set sketch ""
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    lane_partition { lappend lanes [$inst getName] }
    sketch_partition { set sketch $inst }
  }
}
set lanes [lsort -dictionary $lanes]
if {[llength $lanes] != 4 || $sketch eq ""} {
  utl::error FLW 951 "Expected four lanes and one sketch, found [llength $lanes] lanes"
}

# Lanes above the south strip, channels between them
# Each lane's request and return pins then lie straight below the sketch's.
set south $::env(SOUTH_STRIP_HEIGHT)
set lane_height [expr {[[[$block findInst [lindex $lanes 0]] getMaster] getHeight] / 1000.0}]
for {set lane 0} {$lane < 4} {incr lane} {
  set x [expr {$side + $lane * ($lane_width + $channel)}]
  place_macro -macro_name [lindex $lanes $lane] -location [list $x $south] -orientation R0
}
place_macro -macro_name [$sketch getName] -location [list $side [expr {$south + $lane_height + $channel}]] -orientation R0
