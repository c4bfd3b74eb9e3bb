# Counter macros in one row along the north edge

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / 1000.0}]
set core_width [expr {[$core dx] / 1000.0}]
set core_top [expr {[$core yMax] / 1000.0}]

# Find the macros and order them bank by bank
# Each row's eight banks then spread over the whole width, so a return
# arbiter, which serves one row and one lane, can sit above its own lane.
set names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set name [$inst getName]
    if {![regexp {gen_row\\?\[(\d+)\\?\]\.gen_bank\\?\[(\d+)\\?\]} $name -> row bank]} {
      utl::error FLW 912 "Counter macro $name has no row and bank in its name"
    }
    lappend names [list $bank $row $name]
  }
}
set names [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $names]] {lindex $item 2}]
if {[llength $names] != 24} {
  utl::error FLW 910 "Expected 24 counter macros, found [llength $names]"
}
set master [[$block findInst [lindex $names 0]] getMaster]
set macro_width [expr {[$master getWidth] / 1000.0}]
set macro_height [expr {[$master getHeight] / 1000.0}]

# Pair the macros back to back
# The west macro of a pair is mirrored, so both face their pins (left edge,
# M4) into the bank-logic column between them. The backs of neighbouring
# pairs are 1.08 um apart, which leaves no row between them.
set pairs 12
set back_gap 1.08
set pitch [expr {$core_width / $pairs}]
set column [expr {$pitch - 2 * $macro_width - $back_gap}]
# place_macro snaps the macros to a 0.08 um grid in y, so round down onto it
set y [expr {floor(($core_top - $macro_height) / 0.08) * 0.08}]
puts [format "Macros: pair pitch %.2f um, bank-logic column %.2f um" $pitch $column]

for {set pair 0} {$pair < $pairs} {incr pair} {
  set west_x [expr {$core_left + $pair * $pitch + $back_gap / 2}]
  set east_x [expr {$west_x + $macro_width + $column}]
  place_macro -macro_name [lindex $names [expr {2 * $pair}]] -location [list $west_x $y] -orientation MY
  place_macro -macro_name [lindex $names [expr {2 * $pair + 1}]] -location [list $east_x $y] -orientation R0
}
