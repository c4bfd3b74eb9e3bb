# Sketch hold ECO on the routed result of the clock ECO
#
# A stage of its own after the ECO stage (Makefile, hold.odb), so that a
# change here does not route the clock ECO again. Reads 5_eco.odb. A session
# of its own (hold_eco_decide.tcl) extracts it, times it at SS, TT and FF
# against the sign-off constraints, in the functional mode and with the scan
# enable free, and lists threshold voltage swaps for the endpoints whose hold
# slack is under 3 ps at any corner; setup keeps 5 ps or its value before.
# This session applies the swaps to the database as read (with the router's
# patch shapes, which extraction drops). The three flavours of a cell share
# footprint and pins, so the wires and fillers stay. Writes 5_hold.odb and
# 5_hold.sdc.

source $::env(SCRIPTS_DIR)/load.tcl

set edits_path $::env(RESULTS_DIR)/5_hold_edits.txt
set decide_environment [list \
  ECO_INPUT_ODB=$::env(RESULTS_DIR)/5_eco.odb \
  ECO_SDC=[file normalize constraints/$::env(DESIGN_NAME)/func.sdc] \
  ECO_EDITS=$edits_path \
  ECO_HOLD_TARGET_PS=3 \
  ECO_SLACK_MARGIN_PS=5 \
  ECO_MAX_TRIALS=40 \
  FLOW_HOME=$::env(FLOW_HOME)]

# Decide
file delete $edits_path
set log $::env(LOG_DIR)/5_7_hold_eco_decide.log
if {[catch {exec env {*}$decide_environment openroad -exit -no_splash -threads $::env(NUM_CORES) \
              [file normalize flow/$::env(DESIGN_NAME)/hold_eco_decide.tcl] > $log 2>@1} message]} {
  error "Hold ECO: the decision session failed ($message); see $log"
}
if {![file exists $edits_path]} {
  error "Hold ECO: the decision session wrote no $edits_path; see $log"
}

load_design 5_eco.odb 5_eco.sdc
set block [ord::get_db_block]
set db [ord::get_db]

# Apply the swaps
set swaps 0
set file [open $edits_path]
while {[gets $file line] >= 0} {
  if {[lindex $line 0] ne "swap" || [llength $line] != 4} {
    error "Hold ECO: unread line in $edits_path: $line"
  }
  lassign [lrange $line 1 end] name old new
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "Hold ECO: no instance $name"
  }
  if {[[$inst getMaster] getName] ne $old} {
    error "Hold ECO: $name is [[$inst getMaster] getName], not $old"
  }
  set master [$db findMaster $new]
  if {$master eq "NULL"} {
    error "Hold ECO: no master $new"
  }
  $inst swapMaster $master
  incr swaps
}
close $file
puts "Hold ECO: $swaps threshold voltage swaps applied"

orfs_write_db $::env(RESULTS_DIR)/5_hold.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_hold.sdc
