# Fairness ECO on the routed sketch

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source [file normalize flow/backend/scratch_route.tcl]

# The incremental global route follows the edits, in the sketch's layer
# settings
source [file normalize flow/$::env(DESIGN_NAME)/global_route.tcl]
global_route -start_incremental

# Edit the netlist and place the new cells
source [file normalize eco/fairness_netlist.tcl]

# Route every net on a new cell's pins
# That covers the base accept nets, the new accept nets, the room flags,
# the request bits, the hold sources, the clock leaf, the scan enable branch
# and the two chain links. Nets whose M1 or M2 wiring crosses a new cell go
# with them. Their wires are destroyed, the incremental global route gives
# them guides, and the detailed router works over the whole block with every
# other wire in place. A scratch session that held every other net as
# special wiring (the clock ECO's method) did not converge on this edit
# (3,583 violations down to 42, then up to 150 in its 26th iteration).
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
set destroyed 0
foreach net [concat $changed_nets $crossing] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "Fairness ECO: wires of $destroyed nets destroyed"
global_route -end_incremental
set report $::env(REPORTS_DIR)/5_8_fairness_drc.rpt
detailed_route -output_drc $report -verbose 1
set markers 0
if {[file exists $report]} {
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr markers
    }
  }
  close $file
}
puts "Fairness ECO: $markers router markers left"
if {$markers} {
  error "Fairness ECO: the detailed route left $markers markers; see $report"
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
