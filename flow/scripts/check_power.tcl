# Check the power grid

# Every supply pin on its net
global_connect
set block [ord::get_db_block]
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "Unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr floating
    }
  }
}
if {$floating} {
  utl::error FLW 920 "$floating supply pins are not connected"
}

# Each net reaches every placed instance through the grid
# Ahead of placement only the pins' nets can be checked.
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced} {
  puts "Power grid: supply pins connected, $unplaced instances not placed yet"
} else {
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
  puts "Power grid: VDD and VSS reach every instance"
}
