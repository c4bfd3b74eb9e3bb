# Pin moved to the opposite edge

read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set die [$block getDieArea]

# Mirror the pin's shapes from the north edge to the south edge
set bterm [$block findBTerm $::env(CASE_PIN)]
foreach bpin [$bterm getBPins] {
  set boxes {}
  foreach box [$bpin getBoxes] {
    set height [expr {[$box yMax] - [$box yMin]}]
    lappend boxes [list [$box getTechLayer] [$box xMin] [$die yMin] [$box xMax] [expr {[$die yMin] + $height}]]
  }
  odb::dbBPin_destroy $bpin
  set moved [odb::dbBPin_create $bterm]
  foreach box $boxes {
    odb::dbBox_create $moved {*}$box
  }
  $moved setPlacementStatus PLACED
}
puts "layout_pin_side: moved $::env(CASE_PIN) to the south edge"
write_db $::env(CASE_OUTPUT)
