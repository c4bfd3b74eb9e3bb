# Supply rail without its vias, as pdngen leaves a rail inside a block's halo

read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set net [$block findNet $::env(CASE_NET)]

# The named net's longest M2 rail
set rail ""
foreach swire [$net getSWires] {
  foreach shape [$swire getWires] {
    if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M2" && [$shape getWireShapeType] eq "FOLLOWPIN"} {
      set length [expr {[$shape xMax] - [$shape xMin]}]
      if {$rail eq "" || $length > [lindex $rail 2]} {
        set rail [list [$shape yMin] [$shape yMax] $length]
      }
    }
  }
}
if {$rail eq ""} {
  puts "layout_rail_vias: no M2 rail on $::env(CASE_NET)"
  exit 1
}

# Remove the vias from M2 on it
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
    lassign [$shape getViaXY] x y
    if {[[$via getBottomLayer] getName] eq "M2" && $y >= [lindex $rail 0] && $y <= [lindex $rail 1]} {
      odb::dbSBox_destroy $shape
      incr removed
    }
  }
}
puts "layout_rail_vias: removed $removed vias from the $::env(CASE_NET) rail at y [lindex $rail 0]"
write_db $::env(CASE_OUTPUT)
