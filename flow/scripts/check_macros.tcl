# Check macro placement

set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# Each macro placed, fixed, inside the core and on the manufacturing grid
set grid [[ord::get_db_tech] getManufacturingGrid]
set errors 0
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isPlaced] || ![$inst isFixed]} {
    puts "Macro $name is not placed and fixed"
    incr errors
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "Macro $name lies outside the core"
    incr errors
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    puts "Macro $name is off the manufacturing grid"
    incr errors
  }
}

# No two macros overlap
set count [llength $macros]
for {set i 0} {$i < $count} {incr i} {
  set first [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
    set second [[lindex $macros $j] getBBox]
    if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] && [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
      puts "Macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
      incr errors
    }
  }
}

if {$errors} {
  utl::error FLW 911 "Illegal macro placement: $errors faults"
}
puts "Macros: $count placed legally"
