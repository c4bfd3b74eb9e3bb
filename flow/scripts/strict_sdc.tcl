# Unmatched names in constraints are errors

namespace eval strict_sdc {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  if {[info commands ::strict_sdc::$command] ne ""} {
    continue
  }
  rename ::$command ::strict_sdc::$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [::strict_sdc::COMMAND {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      error "COMMAND $args matches nothing"
    }
    return $found
  }]
}
