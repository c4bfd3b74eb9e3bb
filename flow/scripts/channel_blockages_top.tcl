# Soft blockages in the channels beside the lanes

# Over a partition the top has only vertical M7, so a net that reaches a
# lane's side edge from the wrong channel has no way across. The global
# placer keeps logic out of the channels between and beside the lanes, and
# repair and clock buffers may still be placed there.
set block [ord::get_db_block]
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "lane_partition"} {
    lappend lanes [$inst getBBox]
  }
}
if {[llength $lanes] != 4} {
  utl::error FLW 951 "Expected four lane partitions"
}
set lanes [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $lanes]
set core [$block getCoreArea]
set bottom [[lindex $lanes 0] yMin]
set top [[lindex $lanes 0] yMax]
set edges [list [$core xMin]]
foreach box $lanes {
  lappend edges [$box xMin] [$box xMax]
}
lappend edges [$core xMax]
set count 0
foreach {left right} $edges {
  if {$right > $left} {
    set blockage [odb::dbBlockage_create $block $left $bottom $right $top]
    $blockage setSoft
    incr count
  }
}
puts "Soft blockages beside the lanes: $count"
