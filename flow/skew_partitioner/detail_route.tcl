# Detailed route layers of the top (PRE_DETAIL_ROUTE_TCL)

# Put M7 back on top
# The global route left M8 as the block's top routing layer, and the
# detailed router takes its layers from there. M8 and M9 carry the power
# mesh. The router stops on any guide above M7 (DRT-0155), so the global
# route must leave M8 empty.
set_routing_layers -clock M4-M7
set_routing_layers -signal M2-M7

# Keep M6 clear along every partition edge
# The first M6 track beside a partition's obstruction left the router one
# marker against lane 3's east edge, which only rerouting with that edge kept
# clear for 0.3 um removed. The partitions' M6 pins are their supply
# stripes, which stand 1.08 um inside the edge, so the strips block no pin.
set block [ord::get_db_block]
set layer [[[ord::get_db] getTech] findLayer M6]
set width [expr {round(0.3 * [$block getDbUnitsPerMicron])}]
set strips 0
foreach instance [$block getInsts] {
  if {![[$instance getMaster] isBlock]} {
    continue
  }
  set box [$instance getBBox]
  set x1 [$box xMin]
  set y1 [$box yMin]
  set x2 [$box xMax]
  set y2 [$box yMax]
  odb::dbObstruction_create $block $layer [expr {$x1 - $width}] $y1 $x1 $y2
  odb::dbObstruction_create $block $layer $x2 $y1 [expr {$x2 + $width}] $y2
  odb::dbObstruction_create $block $layer $x1 [expr {$y1 - $width}] $x2 $y1
  odb::dbObstruction_create $block $layer $x1 $y2 $x2 [expr {$y2 + $width}]
  incr strips 4
}
puts "M6 strips along partition edges: $strips"
