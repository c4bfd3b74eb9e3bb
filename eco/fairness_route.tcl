# Fairness ECO on the routed sketch

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source [file normalize flow/backend/scratch_route.tcl]

# Edit the netlist and place the new cells
source [file normalize eco/fairness_netlist.tcl]

# Route every net on a new cell's pins
# That covers the base accept nets, the new accept nets, the room flags,
# the request bits, the hold sources, the clock leaf, the scan enable branch
# and the two chain links. Nets whose M1 or M2 wiring crosses a new cell go
# with them.
set changed_nets {}
foreach instance $new_cells {
  foreach iterm [$instance getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend changed_nets $net
    }
  }
}
set changed_nets [lsort -unique $changed_nets]
set crossing [nets_crossing_cells $new_cells $changed_nets]
puts "Fairness ECO: [llength $changed_nets] nets on the new cells, [llength $crossing] nets across them"
set markers [route_in_scratch_session [concat $changed_nets $crossing] 5_8_fairness]
puts "Fairness ECO: $markers router markers left"
if {$markers} {
  error "Fairness ECO: the scratch route left $markers markers; see $::env(REPORTS_DIR)/5_8_fairness_drc.rpt"
}

# Check and write
set unrouted 0
foreach net $changed_nets {
  if {[$net getWire] eq "NULL"} {
    puts "Fairness ECO: [$net getName] has no wire"
    incr unrouted
  }
}
if {$unrouted} {
  error "Fairness ECO: $unrouted changed nets have no wire"
}
check_placement
orfs_write_db $::env(RESULTS_DIR)/5_fairness.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_fairness.sdc
