# Sketch clock ECO on the routed database
#
# Reads 5_eco.odb after the timing ECO's swaps. A session of its own
# (eco_route_decide.tcl) extracts it, times it at SS, TT and FF against the
# sign-off constraints, and lists the edits for the two clock items that the
# routed tree left over:
# - clock slew at TT over 60 ps on register clock pins of leaves whose
#   buffer stands far from a cluster of its registers (the causes are in the
#   sketch's clock-tree records): each such cluster gets a BUFx12 of its own
#   at its centre, fed from the leaf;
# - port registers more than 58.8 ps from the mean clock arrival at SS:
#   threshold voltage swaps of clock buffers on their clock paths.
# This session applies the edits to the database read afresh, places the new
# buffers with every other cell locked, destroys the wires of the nets whose
# pins changed, and routes them. The detailed router works over the whole
# block again. Fill is taken out before and put back after. Writes 5_eco.odb
# and 5_eco.sdc.

source $::env(SCRIPTS_DIR)/load.tcl

# Settings of the decisions
# The slew and port targets keep 10 and 8.8 ps inside the limits. Swaps may
# not take setup or hold below 5 ps or below their value before the swap.
set edits_path $::env(RESULTS_DIR)/5_eco_clock_edits.txt
set decide_environment [list \
  ECO_INPUT_ODB=$::env(RESULTS_DIR)/5_eco.odb \
  ECO_SDC=[file normalize constraints/$::env(DESIGN_NAME)/func.sdc] \
  ECO_EDITS=$edits_path \
  ECO_SLEW_TARGET_PS=50 \
  ECO_PORT_TARGET_PS=50 \
  ECO_CLUSTER_UM=12 \
  ECO_SLACK_MARGIN_PS=5 \
  ECO_SWAP_LEVELS=4 \
  FLOW_HOME=$::env(FLOW_HOME)]

# Routing threads
# Pinned, so that the route repeats exactly; the first detailed route of
# the sketch peaked at 31.5 GB on eight threads.
set route_threads 12

# Decide
file delete $edits_path
set log $::env(LOG_DIR)/5_6_eco_route_decide.log
if {[catch {exec env {*}$decide_environment openroad -exit -no_splash -threads $::env(NUM_CORES) \
              [file normalize flow/$::env(DESIGN_NAME)/eco_route_decide.tcl] > $log 2>@1} message]} {
  error "ECO route: the decision session failed ($message); see $log"
}
if {![file exists $edits_path]} {
  error "ECO route: the decision session wrote no $edits_path; see $log"
}

load_design 5_eco.odb 5_eco.sdc
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Read the edits
set buffers {}
set swaps {}
set file [open $edits_path]
while {[gets $file line] >= 0} {
  switch -- [lindex $line 0] {
    buffer {
      lappend buffers [lrange $line 1 end]
    }
    swap {
      lappend swaps [lrange $line 1 end]
    }
    default {
      error "ECO route: unread line in $edits_path: $line"
    }
  }
}
close $file
puts "ECO route: [llength $buffers] clock buffers and [llength $swaps] clock cell swaps in $edits_path"

# Swap clock cell flavours
# The three flavours share footprint and pins, so no wire changes.
foreach swap $swaps {
  lassign $swap name old new
  set instance [$block findInst $name]
  if {$instance eq "NULL"} {
    error "ECO route: no instance $name"
  }
  if {[[$instance getMaster] getName] ne $old} {
    error "ECO route: $name is [[$instance getMaster] getName], not $old"
  }
  $instance swapMaster [$db findMaster $new]
  puts "ECO route: $name from $old to $new"
}

if {![llength $buffers]} {
  puts "ECO route: no clock buffer to place"
  orfs_write_db $::env(RESULTS_DIR)/5_eco.odb
  orfs_write_sdc $::env(RESULTS_DIR)/5_eco.sdc
  exit
}

# Clear the tree's non-default rules
# With the double-spacing rule on the tree's nets, the router read their
# existing wiring as 2,421 spacing violations beside the M1 and M2 rails,
# never removed them in 64 iterations, and left the changed leaves shorted
# (205 shorts). The wiring stays as built; only the rule goes, so the
# changed nets route at default width and spacing.
set cleared 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
puts "ECO route: non-default rules cleared on $cleared nets"

# Lock the placement and open the incremental global route
source flow/$::env(DESIGN_NAME)/global_route.tcl
remove_fillers
set locked {}
foreach instance [$block getInsts] {
  if {[$instance getPlacementStatus] eq "PLACED"} {
    $instance setPlacementStatus LOCKED
    lappend locked $instance
  }
}
global_route -start_incremental

# Add the leaf buffers
set master [$db findMaster BUFx12_ASAP7_75t_L]
set new_instances {}
set changed_nets {}
foreach buffer $buffers {
  lassign $buffer name net_name x y sinks
  set leaf [$block findNet $net_name]
  if {$leaf eq "NULL"} {
    error "ECO route: no net $net_name"
  }
  set instance [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$instance findITerm A] connect $leaf
  [$instance findITerm Y] connect $output
  foreach sink $sinks {
    lassign $sink sink_name pin
    set sink_instance [$block findInst $sink_name]
    if {$sink_instance eq "NULL"} {
      error "ECO route: no instance $sink_name"
    }
    set iterm [$sink_instance findITerm $pin]
    if {[$iterm getNet] ne $leaf} {
      error "ECO route: $sink_name/$pin is not on $net_name"
    }
    $iterm disconnect
    $iterm connect $output
  }
  $instance setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $instance setPlacementStatus PLACED
  lappend new_instances $instance
  lappend changed_nets $leaf $output
  puts [format "ECO route: %s on %s drives %d register clock pins from (%.3f, %.3f)" $name $net_name \
    [llength $sinks] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
global_connect

# Legalise the new buffers alone
detailed_placement
foreach instance $locked {
  $instance setPlacementStatus PLACED
}
foreach instance $new_instances {
  lassign [$instance getLocation] x y
  puts [format "ECO route: %s placed at (%.3f, %.3f)" [$instance getName] [expr {$x / double($dbu)}] \
    [expr {$y / double($dbu)}]]
}
check_placement

# Destroy the wires of the nets whose pins changed
set destroyed 0
foreach net [lsort -unique $changed_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "ECO route: wires of $destroyed nets destroyed"

# Route
# On a routed block the router can stop with DRT-1231 (a pin without an
# access point) on nets that were not touched: the first try stopped so on
# the scan enable pin of a register far from every new buffer. The wires of
# the nets on that pin's instance are destroyed too and the route runs
# again, up to three times.
global_route -end_incremental
set_thread_count $route_threads
set drc_report $::env(REPORTS_DIR)/5_eco_route_drc.rpt
set route_log $::env(LOG_DIR)/5_6_eco_route_detail.log
for {set attempt 1} {1} {incr attempt} {
  if {![catch {tee -file $route_log [list detailed_route -output_drc $drc_report -verbose 1]} message]} {
    break
  }
  puts "ECO route: detailed route stopped: $message"
  set text {}
  foreach path [list $route_log $::env(LOG_DIR)/5_6_eco_route.log] {
    if {[file exists $path]} {
      set file [open $path]
      append text [read $file]
      close $file
    }
  }
  set pins {}
  foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
    lappend pins $pin
  }
  set pins [lsort -unique $pins]
  if {$attempt == 3 || ![llength $pins]} {
    error "ECO route: detailed route failed on attempt $attempt ($message); see $route_log"
  }
  foreach pin $pins {
    set instance [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    if {$instance eq "NULL"} {
      error "ECO route: no instance for pin $pin"
    }
    foreach iterm [$instance getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        puts "ECO route: wires of [$net getName] destroyed for $pin"
      }
    }
  }
}

# Count the router's markers
set markers 0
if {[file exists $drc_report]} {
  set file [open $drc_report]
  foreach line [split [read $file] "\n"] {
    if {[string match "violation type:*" $line]} {
      incr markers
    }
  }
  close $file
}
puts "ECO route: $markers router markers left"

# Fill and write
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/5_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_eco.sdc
