# Partition with few supply vias

read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set box [[$block findInst $::env(CASE_INSTANCE)] getBBox]

# Keep CASE_KEEP M6 to M7 vias of each rail over the partition
foreach net_name {VDD VSS} {
  set kept 0
  set removed 0
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] || [$shape getBlockVia] eq "NULL"} {
        continue
      }
      if {[[[$shape getBlockVia] getBottomLayer] getName] ne "M6"} {
        continue
      }
      lassign [$shape getViaXY] x y
      if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} {
        continue
      }
      if {$kept >= $::env(CASE_KEEP)} {
        odb::dbSBox_destroy $shape
        incr removed
      } else {
        incr kept
        puts "ir_feed_single_site: $net_name kept the via at $x $y"
      }
    }
  }
  puts "ir_feed_single_site: $net_name removed $removed M6 to M7 vias over $::env(CASE_INSTANCE)"
}
write_db $::env(CASE_OUTPUT)
