# Clock wire estimate and macro clock pins

source flow/backend/pre_cts.tcl

# Take the macro clock pins off the clock net before the tree is built.
# Otherwise the tree builder gives the macros a tree of their own, which
# clocks them well ahead of the bank flops they exchange data with.
set ::macro_clock_pins {}
foreach instance [[ord::get_db_block] getInsts] {
  if {[[$instance getMaster] getType] ne "BLOCK"} {
    continue
  }
  foreach pin {rclk wclk} {
    set iterm [$instance findITerm $pin]
    lappend ::macro_clock_pins [list [$instance getName] $pin [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "Macro clock pins taken off the clock net: [llength $::macro_clock_pins]"
