# Outline of the top from its partitions and strips

set block [ord::get_db_block]

# Find the partitions by their views
set lane_height 0
set sketch_height 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  switch [$master getName] {
    lane_partition { set lane_height [expr {[$master getHeight] / 1000.0}] }
    sketch_partition { set sketch_height [expr {[$master getHeight] / 1000.0}] }
  }
}
if {$lane_height == 0 || $sketch_height == 0} {
  utl::error FLW 950 "Partition views not found"
}

# Edge staging: its registers by name, and the cells that share a net with
# them or with a tuple port
# Synthesis is flat, so only registers keep their module's name. Nets wider
# than a skid buffer's enable (clock, reset) are not followed.
set staging [dict create]
foreach inst [$block getInsts] {
  foreach pattern $::env(SOUTH_STRIP_CELLS) {
    if {[string match $pattern [$inst getName]]} {
      dict set staging [$inst getName] 1
    }
  }
}
set neighbours {}
foreach net [$block getNets] {
  set iterms [$net getITerms]
  if {[llength $iterms] > 256} {
    continue
  }
  set south 0
  foreach bterm [$net getBTerms] {
    if {[regexp {^(in|out)[0-9]+_} [$bterm getName]]} {
      set south 1
    }
  }
  foreach iterm $iterms {
    if {[dict exists $staging [[$iterm getInst] getName]]} {
      set south 1
    }
  }
  if {$south} {
    foreach iterm $iterms {
      set inst [$iterm getInst]
      if {![[$inst getMaster] isBlock]} {
        lappend neighbours [$inst getName]
      }
    }
  }
}
foreach name $neighbours {
  dict set staging $name 1
}

# Sum the top's own cells by strip
set south_area 0.0
set north_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[dict exists $staging [$inst getName]]} {
    set south_area [expr {$south_area + $area}]
  } else {
    set north_area [expr {$north_area + $area}]
  }
}

# Stack: margin, south strip, lanes, channel, sketch, channel, north strip, margin
# The channels beside and under the lanes are kept free of the top's logic
# during placement, so every cell outside the edge staging lands in the
# north channel and strip. That region is sized at a lower fill, because
# repair and hold buffers add about a quarter to its area and the hot-set
# table's runs to the four lanes need its horizontal tracks.
set margin $::env(CORE_MARGIN_UM)
set channel $::env(CHANNEL_WIDTH)
set side $::env(TOP_SIDE_STRIP)
set width [expr {$::env(SKETCH_WIDTH) + 2 * $side}]
set core_width [expr {$width - 2 * $margin}]
set fill [expr {$::env(STRIP_UTILIZATION) / 100.0}]
set north_fill [expr {$::env(NORTH_STRIP_UTILIZATION) / 100.0}]
set step 2.16
set south_height [expr {max(ceil($south_area / $fill / $core_width / $step), 1) * $step}]
set north_rows [expr {$north_area / $north_fill / $core_width - $channel}]
set north_height [expr {max(ceil($north_rows / $step), 1) * $step}]
set height [expr {2 * $margin + $south_height + $lane_height + $channel + $sketch_height + $channel + $north_height}]

set ::env(SOUTH_STRIP_HEIGHT) [expr {$margin + $south_height}]
puts [format "Outline: %.2f x %.2f um (%.2f:1), south strip %.2f um (%.0f um2 of staging), north strip %.2f um and channel (%.0f um2)" \
  $width $height [expr {$width / $height}] $south_height $south_area $north_height $north_area]
set ::env(DIE_AREA) [list 0 0 $width $height]
set ::env(CORE_AREA) [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
