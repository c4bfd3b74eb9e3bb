# Supply mesh without its top layer

read_db $::env(CASE_INPUT)
set block [ord::get_db_block]

# Remove the named net's wires and vias that touch the named layer
set net [$block findNet $::env(CASE_NET)]
set removed 0
foreach swire [$net getSWires] {
  foreach shape [$swire getWires] {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getBlockVia]
      }
      set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
    } else {
      set layers [list [[$shape getTechLayer] getName]]
    }
    if {$::env(CASE_LAYER) in $layers} {
      odb::dbSBox_destroy $shape
      incr removed
    }
  }
}
puts "layout_mesh_missing: removed $removed $::env(CASE_NET) shapes on $::env(CASE_LAYER)"
write_db $::env(CASE_OUTPUT)
