# Apply the timing ECO's swaps to the routed database, read afresh
#
# Reads 5_route.odb (with the router's patches, which extraction would drop),
# swaps the masters listed in 5_eco_swaps.txt, renames every net that bears
# the name of an instance (the clock hooks name a delay buffer and its output
# net alike, which a Verilog reader refuses), and writes 5_eco.odb and
# 5_eco.sdc.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

set block [ord::get_db_block]
set db [ord::get_db]

set swaps 0
set file [open $::env(RESULTS_DIR)/5_eco_swaps.txt]
while {[gets $file line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  lassign $line name old new
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "ECO: no instance $name"
  }
  if {[[$inst getMaster] getName] ne $old} {
    error "ECO: $name is [[$inst getMaster] getName], not $old"
  }
  set master [$db findMaster $new]
  if {$master eq "NULL"} {
    error "ECO: no master $new"
  }
  $inst swapMaster $master
  incr swaps
}
close $file
puts "ECO: $swaps threshold voltage swaps applied"

set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    set new ${name}_net
    if {[$block findNet $new] ne "NULL" || ![$net rename $new]} {
      error "ECO: cannot rename net $name"
    }
    incr renamed
  }
}
puts "ECO: $renamed nets renamed that bore an instance's name"

orfs_write_db $::env(RESULTS_DIR)/5_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_eco.sdc
