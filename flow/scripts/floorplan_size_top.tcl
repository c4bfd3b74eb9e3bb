# Outline of the top from its partitions and strips

set block [ord::get_db_block]

# Find the partitions and the top's own cells by query
set lane_height 0
set sketch_height 0
set south_area 0.0
set north_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  switch [$master getName] {
    lane_partition { set lane_height [expr {[$master getHeight] / 1000.0}] }
    sketch_partition { set sketch_height [expr {[$master getHeight] / 1000.0}] }
    default {
      set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
      set south 0
      foreach pattern $::env(SOUTH_STRIP_CELLS) {
        if {[string match $pattern [$inst getName]]} {
          set south 1
        }
      }
      if {$south} {
        set south_area [expr {$south_area + $area}]
      } else {
        set north_area [expr {$north_area + $area}]
      }
    }
  }
}
if {$lane_height == 0 || $sketch_height == 0} {
  utl::error FLW 950 "Partition views not found"
}

# Stack: south strip, lanes, channel, sketch, channel, north strip
set channel $::env(CHANNEL_WIDTH)
set side $::env(TOP_SIDE_STRIP)
set width [expr {$::env(SKETCH_WIDTH) + 2 * $side}]
set fill [expr {$::env(STRIP_UTILIZATION) / 100.0}]
set step 2.16
set south_height [expr {ceil($south_area / $fill / $width / $step) * $step}]
set north_height [expr {ceil($north_area / $fill / $width / $step) * $step}]
set height [expr {$south_height + $lane_height + $channel + $sketch_height + $channel + $north_height}]
set height [expr {ceil($height / $step) * $step}]

set ::env(SOUTH_STRIP_HEIGHT) $south_height
puts [format "Outline: %.2f x %.2f um, south strip %.2f um (%.0f um2), north strip %.2f um (%.0f um2)" \
  $width $height $south_height $south_area $north_height $north_area]
set ::env(DIE_AREA) [list 0 0 $width $height]
set ::env(CORE_AREA) [list 0 0 $width $height]
