# Timing ECO on the detail-routed database
#
# Reads 5_route.odb, extracts it, and reports setup at the slow corner and
# hold at the fast one against the constraints read after the tree. Where a
# check misses its margin, it repairs with the extracted parasitics, places
# the new and resized cells, takes the wires off every net whose pins
# changed or moved, and routes again incrementally. It writes 5_eco.odb and
# 5_eco.sdc, unchanged where nothing missed.
#
# Settings (environment): ECO_SETUP_MARGIN and ECO_HOLD_MARGIN in ps.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

set block [ord::get_db_block]
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 5}]
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 10}]

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]

proc extract {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/$name.spef
  write_spef $spef
  foreach corner [sta::corners] {
    read_spef -corner [$corner name] $spef
  }
}

proc report_slack {label} {
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  puts [format "ECO %s: worst setup %.1f ps, worst hold %.1f ps" $label $setup $hold]
  return [list $setup $hold]
}

extract 5_eco_before
lassign [report_slack "before"] setup hold

if {$setup >= $setup_margin && $hold >= $hold_margin} {
  puts "ECO: both checks meet their margins, database unchanged"
  orfs_write_db $::env(RESULTS_DIR)/5_eco.odb
  orfs_write_sdc $::env(RESULTS_DIR)/5_eco.sdc
  exit
}

# Record every instance's master and place before the repair
array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental
if {[info exists ::env(DONT_USE_CELLS)] && $::env(DONT_USE_CELLS) ne ""} {
  set_dont_use $::env(DONT_USE_CELLS)
}
if {$setup < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
}
repair_timing -hold -hold_margin $hold_margin -verbose

# Only new and resized cells move in legalisation
set fixed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && [lindex $before($name) 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend fixed $inst
  }
}
detailed_placement
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Take the wires off every net whose pins changed or moved
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && $before($name) eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      set changed_net([$net getName]) $net
    }
  }
}
foreach name [array names changed_net] {
  set wire [$changed_net($name) getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [array size changed_net] nets to route again"
global_route -end_incremental

set drt_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1]
if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
  lappend drt_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$drt_args

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

extract 5_eco_after
report_slack "after"
orfs_write_db $::env(RESULTS_DIR)/5_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_eco.sdc
