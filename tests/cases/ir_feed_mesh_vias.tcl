# Mesh with M8 to M9 vias at its outer straps only

read_db $::env(CASE_INPUT)
set block [ord::get_db_block]

# Find the outer M9 straps of each rail
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set west ""
  set east ""
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M9"} {
        if {$west eq "" || [$shape xMin] < $west} {
          set west [$shape xMin]
        }
        if {$east eq "" || [$shape xMax] > $east} {
          set east [$shape xMax]
        }
      }
    }
  }

  # Remove the M8 to M9 vias between them
  set removed 0
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} {
        continue
      }
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getBlockVia]
      }
      if {[[$via getBottomLayer] getName] eq "M8" && [$shape xMin] > $west + 2000 && [$shape xMax] < $east - 2000} {
        odb::dbSBox_destroy $shape
        incr removed
      }
    }
  }
  puts "ir_feed_mesh_vias: $net_name removed $removed M8 to M9 vias between x $west and $east"
}
write_db $::env(CASE_OUTPUT)
