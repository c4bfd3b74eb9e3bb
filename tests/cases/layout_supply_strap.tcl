# Supply strap on a layer of the level above

read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]

# Add one horizontal stripe of the named net across the die
set net [$block findNet $::env(CASE_NET)]
set layer [$tech findLayer $::env(CASE_LAYER)]
set swire [odb::dbSWire_create $net ROUTED]
set y [expr {([$die yMin] + [$die yMax]) / 2}]
odb::dbSBox_create $swire $layer [$die xMin] $y [$die xMax] [expr {$y + 2 * [$layer getWidth]}] STRIPE
puts "layout_supply_strap: $::env(CASE_NET) stripe on $::env(CASE_LAYER)"
write_db $::env(CASE_OUTPUT)
