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
