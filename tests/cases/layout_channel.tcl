# Partition moved away from its neighbour

read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Move the named partition east
set inst [$block findInst $::env(CASE_INSTANCE)]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + round($::env(CASE_SHIFT_UM) * $micron)}] $y
puts "layout_channel: moved [$inst getName] east by $::env(CASE_SHIFT_UM) um"
write_db $::env(CASE_OUTPUT)
