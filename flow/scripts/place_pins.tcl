# Pin placement from the pin list

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / 1000.0}]
set die_height [expr {[$die yMax] / 1000.0}]

# Read this level's rows
set rows {}
set file [open $::env(PIN_ORDER_FILE)]
while {[gets $file line] >= 0} {
  if {[string match "#*" $line]} {
    continue
  }
  lassign $line level edge layer offset pin
  if {$level eq $::env(DESIGN_NAME)} {
    lappend rows [list $edge $layer $offset $pin]
  }
}
close $file

# Check that the list and the ports agree
set listed {}
foreach row $rows {
  dict set listed [lindex $row 3] 1
}
set missing {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $listed $name]} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  utl::error FLW 902 "Ports missing from the pin list: [lrange $missing 0 20]"
}

# Place each pin on its edge, vertical layers north and south
foreach row $rows {
  lassign $row edge layer offset pin
  if {[$block findBTerm $pin] eq "NULL"} {
    utl::error FLW 903 "Pin list names $pin, which is no port of $::env(DESIGN_NAME)"
  }
  switch $edge {
    north { set location [list $offset $die_height]; set size {0.024 0.240} }
    south { set location [list $offset 0]; set size {0.024 0.240} }
    west { set location [list 0 [expr {$die_height - $offset}]]; set size {0.240 0.024} }
    east { set location [list $die_width [expr {$die_height - $offset}]]; set size {0.240 0.024} }
  }
  place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
}
puts "Pins: placed [llength $rows] pins from $::env(PIN_ORDER_FILE)"
