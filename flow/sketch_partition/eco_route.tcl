# Sketch clock ECO on the routed database
#
# Reads 5_eco.odb after the timing ECO's swaps. A session of its own
# (eco_route_decide.tcl) extracts it, times it at SS, TT and FF against the
# sign-off constraints, and lists the edits for the two clock items that the
# routed tree left over:
# - clock slew at TT over 60 ps on register clock pins of leaves whose
#   buffer stands far from a cluster of its registers: each such cluster
#   gets a BUFx12 of its own at its centre, fed from the leaf;
# - port registers more than 58.8 ps from the mean clock arrival at SS:
#   threshold voltage swaps of clock buffers on their clock paths.
# This session applies the edits, places the new buffers with every other
# cell locked and destroys the wires of the nets whose pins changed. A
# scratch session (eco_route_scratch.tcl) routes those nets from this
# session's DEF with every other net held, and this session takes their
# wires back. Writes 5_eco.odb and 5_eco.sdc.

source $::env(SCRIPTS_DIR)/load.tcl

# Settings of the decisions
# A clock buffer is placed only for register clock pins over the 60 ps slew
# limit. With a target of 50 ps, the build of commit 27853d2 listed four
# buffers for pins at 51.0 to 59.3 ps (none over the limit) and 81 scan input
# delay cells behind them, and the scratch route of their 103 nets stayed at
# 77 violations from its third to its eleventh iteration at 44 GB, and was
# stopped. The port target keeps 8.8 ps inside its limit. Swaps may not take
# setup or hold below 5 ps or below their value before the swap.
set edits_path $::env(RESULTS_DIR)/5_eco_clock_edits.txt
set decide_environment [list \
  ECO_INPUT_ODB=$::env(RESULTS_DIR)/5_eco.odb \
  ECO_SDC=[file normalize constraints/$::env(DESIGN_NAME)/func.sdc] \
  ECO_EDITS=$edits_path \
  ECO_SLEW_TARGET_PS=60 \
  ECO_PORT_TARGET_PS=50 \
  ECO_CLUSTER_UM=12 \
  ECO_SLACK_MARGIN_PS=5 \
  ECO_SWAP_LEVELS=4 \
  ECO_CLOCK_SHIFT_PS=60 \
  ECO_HOLD_MARGIN_PS=10 \
  ECO_HOLD_STEP_PS=10 \
  FLOW_HOME=$::env(FLOW_HOME)]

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
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]

# Read the edits
set buffers {}
set swaps {}
set delays {}
set file [open $edits_path]
while {[gets $file line] >= 0} {
  switch -- [lindex $line 0] {
    buffer {
      lappend buffers [lrange $line 1 end]
    }
    swap {
      lappend swaps [lrange $line 1 end]
    }
    delay {
      lappend delays [lrange $line 1 end]
    }
    default {
      error "ECO route: unread line in $edits_path: $line"
    }
  }
}
close $file
puts "ECO route: [llength $buffers] clock buffers, [llength $swaps] clock cell swaps and [llength $delays] scan input delays in $edits_path"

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

# Lock the placement
remove_fillers
set locked {}
foreach instance [$block getInsts] {
  if {[$instance getPlacementStatus] eq "PLACED"} {
    $instance setPlacementStatus LOCKED
    lappend locked $instance
  }
}

# Add the leaf buffers
set master [$db findMaster BUFx12_ASAP7_75t_L]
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
  lappend changed_nets $leaf $output
  puts [format "ECO route: %s on %s drives %d register clock pins from (%.3f, %.3f)" $name $net_name \
    [llength $sinks] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Add the scan input delay chains
set delay_master [$db findMaster BUFx2_ASAP7_75t_R]
set delay_index 0
foreach delay $delays {
  lassign $delay instance_name pin count
  set instance [$block findInst $instance_name]
  if {$instance eq "NULL"} {
    error "ECO route: no instance $instance_name"
  }
  set iterm [$instance findITerm $pin]
  set net [$iterm getNet]
  lappend changed_nets $net
  lassign [$instance getLocation] x y
  $iterm disconnect
  for {set step 0} {$step < $count} {incr step} {
    set name clock_eco_hold_$delay_index
    set cell [odb::dbInst_create $block $delay_master $name]
    [$cell findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_net]
    [$cell findITerm Y] connect $net
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    lappend changed_nets $net
    incr delay_index
  }
  $iterm connect $net
}
puts "ECO route: $delay_index scan input delay cells"
global_connect

# Legalise the new cells alone
# A site of padding on each side keeps the new cells' pins off the pins of
# the locked cells beside them: on the first builds the router found no
# access point on scan enable pins of registers that a new cell abutted
# (DRT-1231).
set new_cells {}
foreach instance [$block getInsts] {
  if {[string match clock_eco_* [$instance getName]]} {
    lappend new_cells [$instance getName]
  }
}
set_placement_padding -instances $new_cells -left 1 -right 1
detailed_placement
foreach instance $locked {
  $instance setPlacementStatus PLACED
}
check_placement

# Destroy the wires of the nets whose pins changed
set changed_nets [lsort -unique $changed_nets]
foreach net $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set file [open $::env(RESULTS_DIR)/5_6_eco_nets.txt w]
foreach net $changed_nets {
  puts $file [list [$net getName]]
}
close $file

# Route in a scratch session
# The detailed router on this database works over the whole block: it ran
# 64 iterations in 71 minutes and left the changed leaves shorted, and with
# other nets held as special wiring here it stopped in its database writer
# (signal 11 in updateDbAccessPoints). The scratch session reads this
# session's DEF, holds every other net, routes, and writes the routed nets'
# wires for this session to take back.
set def $::env(RESULTS_DIR)/5_6_eco_patched.def
set wires $::env(RESULTS_DIR)/5_6_eco_wires.txt
set drc_report $::env(REPORTS_DIR)/5_eco_route_drc.rpt
file delete $wires $drc_report
write_def $def
set scratch_environment [list \
  ECO_DEF=$def \
  ECO_NETS=$::env(RESULTS_DIR)/5_6_eco_nets.txt \
  ECO_WIRES=$wires \
  ECO_DRC=$drc_report \
  ECO_LEFS=[concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] \
  ECO_ADJUSTMENTS=[file normalize flow/$::env(DESIGN_NAME)/global_route.tcl] \
  ECO_LAYERS=$::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  ECO_NEAR_UM=0.8 \
  ECO_TILE_UM=1.0]
# A pin that the router finds no access point for (DRT-1231) sends its net
# to the routed nets in the next try; three tries at most.
set extra_pins $::env(RESULTS_DIR)/5_6_eco_extra_pins.txt
set file [open $extra_pins w]
close $file
lappend scratch_environment ECO_EXTRA_PINS=$extra_pins
for {set try 1} {1} {incr try} {
  set log $::env(LOG_DIR)/5_6_eco_route_scratch.log
  if {![catch {exec env {*}$scratch_environment openroad -exit -no_splash -threads $::env(NUM_CORES) \
                 [file normalize flow/$::env(DESIGN_NAME)/eco_route_scratch.tcl] > $log 2>@1} message]} {
    break
  }
  set file [open $log]
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $file]]
  close $file
  if {![llength $pins] || $try == 3} {
    error "ECO route: the scratch route failed in try $try ($message); see $log"
  }
  file copy -force $log $::env(LOG_DIR)/5_6_eco_route_scratch_try$try.log
  set file [open $extra_pins a]
  foreach {match pin} $pins {
    puts $file [list $pin]
    puts "ECO route: try $try found no access point on $pin"
  }
  close $file
}

# Take the routed wires back
# The encoder calls repeat the router's own, so junction references and the
# wire length stay as routed.
set encoder [odb::new_dbWireEncoder]
set file [open $wires]
set taken 0
set junction {}
while {[gets $file line] >= 0} {
  set values [lrange $line 1 end]
  set kind [lindex $line 0]
  if {[llength $junction]} {
    lassign $junction junction_id junction_type
    set junction {}
    if {$kind eq "point_ext"} {
      $encoder newPathExt $junction_id [lindex $values 2] $junction_type
    } elseif {$kind eq "point"} {
      $encoder newPath $junction_id $junction_type
    } else {
      error "ECO route: junction without its point in $wires: $line"
    }
    continue
  }
  switch -- $kind {
    net {
      set net [$block findNet [lindex $values 0]]
      if {$net eq "NULL"} {
        error "ECO route: no net [lindex $values 0]"
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      $net setNonDefaultRule NULL
      set wire [odb::dbWire_create $net]
      $encoder begin $wire
      incr taken
    }
    path {
      $encoder newPath [$tech findLayer [lindex $values 0]] [lindex $values 1]
    }
    junction {
      set junction $values
    }
    short {
      $encoder newPathShort [lindex $values 0] [$tech findLayer [lindex $values 1]] [lindex $values 2]
    }
    vwire {
      $encoder newPathVirtualWire [lindex $values 0] [$tech findLayer [lindex $values 1]] [lindex $values 2]
    }
    point {
      lassign $values x y property
      if {$property != 0} {
        error "ECO route: point property $property on [$net getName]"
      }
      $encoder addPoint $x $y
    }
    point_ext {
      lassign $values x y extension property
      if {$property != 0} {
        error "ECO route: point property $property on [$net getName]"
      }
      $encoder addPoint $x $y $extension
    }
    via {
      set via [$block findVia [lindex $values 0]]
      if {$via eq "NULL"} {
        error "ECO route: no via [lindex $values 0] for [$net getName]"
      }
      $encoder addVia $via
    }
    tech_via {
      $encoder addTechVia [$tech findVia [lindex $values 0]]
    }
    rect {
      $encoder addRect {*}$values
    }
    iterm {
      $encoder addITerm [[$block findInst [lindex $values 0]] findITerm [lindex $values 1]]
    }
    bterm {
      $encoder addBTerm [$block findBTerm [lindex $values 0]]
    }
    end {
      $encoder end
      if {[$wire length] != [lindex $values 0]} {
        error "ECO route: [$net getName] took [$wire length] wire entries back of [lindex $values 0]"
      }
    }
    default {
      error "ECO route: unread line in $wires: $line"
    }
  }
}
close $file
puts "ECO route: wires of $taken nets taken back"

# Count the router's markers
set markers 0
set file [open $drc_report]
foreach line [split [read $file] "\n"] {
  if {[string match "violation type:*" $line]} {
    incr markers
  }
}
close $file
puts "ECO route: $markers router markers left"

# Fill and write
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/5_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_eco.sdc
