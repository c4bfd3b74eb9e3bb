# Two pins swapped on their edge

read_db $::env(CASE_INPUT)
set block [ord::get_db_block]

# Record each pin's shapes
set pins [split $::env(CASE_PINS) " "]
set shapes {}
foreach pin $pins {
  set bterm [$block findBTerm $pin]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    odb::dbBPin_destroy $bpin
  }
  dict set shapes $pin $boxes
}

# Give each pin the other's shapes
foreach pin $pins other [lreverse $pins] {
  set bpin [odb::dbBPin_create [$block findBTerm $pin]]
  foreach box [dict get $shapes $other] {
    odb::dbBox_create $bpin {*}$box
  }
  $bpin setPlacementStatus PLACED
}
puts "layout_pin_swap: swapped [join $pins " and "]"
write_db $::env(CASE_OUTPUT)
