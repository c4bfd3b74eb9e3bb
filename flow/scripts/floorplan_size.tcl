# Outline from the synthesized area

set block [ord::get_db_block]
set db [ord::get_db]

# Sum cell and macro areas by query, counting each plain flop as the scan flop that replaces it
set cell_area 0.0
set macro_area 0.0
set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regsub {^DFFHQN(x[0-9])} $name {SDFH\1} scan_name]} {
    set master [$db findMaster $scan_name]
    incr scan_flops
  }
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Fix the width, derive the height from the utilization target
set margin $::env(CORE_MARGIN_UM)
set die_width $::env(DIE_WIDTH_UM)
set core_width [expr {$die_width - 2 * $margin}]
set core_needed [expr {($cell_area + $macro_area) / ($::env(UTILIZATION_TARGET) / 100.0)}]

# Round the core height up to whole pairs of rows on the M4 and M6 grids (2.16 um)
set step 2.16
set core_height [expr {ceil($core_needed / $core_width / $step) * $step}]
set die_height [expr {$core_height + 2 * $margin}]

puts [format "Outline: cells %.1f um2 (with %d scan flops), macros %.1f um2, core %.2f x %.2f um, target %s%%" \
  $cell_area $scan_flops $macro_area $core_width $core_height $::env(UTILIZATION_TARGET)]

set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
