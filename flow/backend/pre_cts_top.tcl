# Clock wire estimate and partition clock pins

source flow/backend/pre_cts.tcl

# Take the partitions' clock pins off the clock net before the tree is built.
# The tree builder would put the blocks on a macro tree of their own and
# balance their pins against the top's registers, though every block adds
# its own tree behind its pin. After the tree, each pin gets a feed that
# arrives one block insertion delay ahead of the top's registers.
set ::partition_clock_pins {}
foreach instance [[ord::get_db_block] getInsts] {
  if {[[$instance getMaster] getType] ne "BLOCK"} {
    continue
  }
  set iterm [$instance findITerm core_clk]
  if {$iterm eq "NULL"} {
    continue
  }
  lappend ::partition_clock_pins [list [$instance getName] [[$instance getMaster] getName] [[$iterm getNet] getName]]
  $iterm disconnect
}
puts "Partition clock pins taken off the clock net: [llength $::partition_clock_pins]"
if {[llength $::partition_clock_pins] != 5} {
  error "expected the clock pins of five partitions"
}

# One clock root in each strip
# The sketch fills the middle of the core, so the tree builder's branch
# points over it were legalized into the channel below it, and the north
# registers hung off long wires from there: 220 ps of spread among the top's
# registers after the tree. Each strip gets a root buffer at its middle, and
# the tree builder balances the two as it balances gated branches.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set clock_net [[$block findBTerm core_clk] getNet]
set sketch_box [[$block findInst u_sketch] getBBox]
set strip_roots {}
foreach {side y_um} [list north [expr {([$sketch_box yMax] + [$core yMax]) / 2.0 / $dbu}] \
                          south [expr {([$sketch_box yMin] - 5.4 * $dbu) / $dbu}]] {
  set root [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] clock_${side}_root]
  $root setLocation [expr {([$core xMin] + [$core xMax]) / 2}] [expr {int($y_um * $dbu)}]
  $root setPlacementStatus PLACED
  set net [odb::dbNet_create $block clock_${side}_strip]
  $net setSigType CLOCK
  [$root findITerm Y] connect $net
  dict set strip_roots $side [list $root $net]
}
set moved [dict create north 0 south 0]
foreach iterm [$clock_net getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  lassign [[$iterm getInst] getLocation] x y
  set side [expr {$y > [$sketch_box yMax] ? "north" : "south"}]
  $iterm disconnect
  $iterm connect [lindex [dict get $strip_roots $side] 1]
  dict incr moved $side
}
dict for {side entry} $strip_roots {
  [[lindex $entry 0] findITerm A] connect $clock_net
}
puts "Core clock sinks moved to the strip roots: [dict get $moved north] north, [dict get $moved south] south"

# Upsize the clock gates
# The tree builder clocks a gate early by the depth of the tree behind it,
# and the gate's own delay is part of that depth. On a trial tree of the
# repaired table, each ICGx1 key gate took 156 ps to drive its branch's first
# buffer, and its enable, which ends the table's replacement decision, met
# the gate 97.7 ps late (placement parasitics at SS). Each gate of the top
# becomes the four-times drive of the same cell family.
set upsized 0
set strong_gate [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
foreach instance [$block getInsts] {
  if {[[$instance getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
    $instance swapMaster $strong_gate
    incr upsized
  }
}
puts "Clock gates upsized: $upsized"
