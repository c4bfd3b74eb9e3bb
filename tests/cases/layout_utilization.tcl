# Utilization above the band

read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set db [ord::get_db]

# Area already in the core
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE_SPACER"} {
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
}

# Add unconnected buffers, as a repair adding too many would, up to the wanted figure
set buffer [$db findMaster BUFx4_ASAP7_75t_R]
set buffer_area [expr {double([$buffer getWidth]) * [$buffer getHeight]}]
set count [expr {int(ceil(($::env(CASE_UTILIZATION) / 100.0 * $core_area - $used) / $buffer_area))}]
for {set index 0} {$index < $count} {incr index} {
  set inst [odb::dbInst_create $block $buffer case_buffer_$index]
  $inst setLocation [$core xMin] [$core yMin]
  $inst setPlacementStatus PLACED
}
puts "layout_utilization: added $count buffers"
write_db $::env(CASE_OUTPUT)
