# Repair at global route (POST_GLOBAL_ROUTE_TCL)
#
# The stock repair is skipped (global_route.tcl) and runs here in two
# rounds. The stock round repairs slew first and timing after it, and the
# hold buffers of the timing repair can break slew again on long nets, so a
# second round with global-route parasitics takes both back before detailed
# routing.
#
# The incremental routes between the steps may leave overflow
# (-allow_congestion). After each round, the nets through every overflowing
# global-route cell are routed again, incrementally, up to three times; the
# stage stops if overflow is left. In a trial on the tree stage of commit
# 3ea229d the stock round's last incremental route left one track of
# overflow in one cell (140.79, 65.55 um; capacity 18, usage 19), and
# routing every net again from scratch cleared it but took setup at global
# route from -8.2 ps to -163.3 ps and hold from -17.1 ps to -46.6 ps, with
# detours on the tree's nets (runs/sketch_global_route_3.rst).

# Overflowing cells and their nets after an incremental route
# The router writes its congestion report to the first route's report file
# and keeps markers in the database; both are cleared before each route,
# and markers without a report stop the stage.
proc clear_congestion {} {
  file delete $::global_route_congestion_report
  set category [[ord::get_db_block] findMarkerCategory "Global route"]
  if {$category ne "NULL"} {
    odb::dbMarkerCategory_destroy $category
  }
}

proc congestion {} {
  set cells 0
  set nets [dict create]
  set ::congested_boxes {}
  if {[file exists $::global_route_congestion_report]} {
    set file [open $::global_route_congestion_report]
    foreach line [split [read $file] "\n"] {
      if {[string match "violation type:*" $line]} {
        incr cells
      } elseif {[regexp {^\s*srcs:} $line]} {
        foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
          dict set nets $name 1
        }
      } elseif {[regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} $line \
                   -> x1 y1 x2 y2]} {
        lappend ::congested_boxes [list $x1 $y1 $x2 $y2]
      } elseif {[string match "*comment:*" $line] || [string trim $line] eq ""} {
        continue
      } else {
        error "global route repair: unread line in $::global_route_congestion_report: $line"
      }
    }
    close $file
  }
  set markers 0
  set category [[ord::get_db_block] findMarkerCategory "Global route"]
  if {$category ne "NULL"} {
    set markers [$category getMarkerCount]
  }
  if {$markers > 0 && $cells == 0} {
    error "global route repair: $markers congestion markers but no congestion report"
  }
  return [list $cells [dict keys $nets]]
}

proc incremental_end {} {
  clear_congestion
  global_route -end_incremental -allow_congestion
  return [congestion]
}

# Route the nets of the overflowing cells again
# Reconnecting a pin marks its net for the incremental route, which routes
# the whole net again around the others. Where that leaves the cell over,
# the cells within one global-route cell of it are moved apart by two sites
# of padding with every other cell locked, and their nets are routed again.
# In trials on the tree stage of commit 3ea229d neither cleared the one
# track of overflow: it moved to a neighbouring cell, each time a cell with
# root nets of the gated branches (runs/sketch_global_route_3.rst).
proc mark_nets {names} {
  set block [ord::get_db_block]
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
      error "global route repair: no net $name in the congestion report"
    }
    set iterm [lindex [$net getITerms] end]
    if {$iterm eq ""} {
      error "global route repair: net $name has no cell pin to mark"
    }
    $iterm disconnect
    $iterm connect $net
  }
}

proc spread_cells {boxes} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round(0.57 * $dbu)}]
  set spread {}
  foreach instance [$block getInsts] {
    if {[$instance getPlacementStatus] ne "PLACED" || [[$instance getMaster] getType] ne "CORE"} {
      continue
    }
    set box [$instance getBBox]
    foreach area $boxes {
      lassign [lmap value $area {expr {round($value * $dbu)}}] x1 y1 x2 y2
      if {[$box xMax] >= $x1 - $reach && [$box xMin] <= $x2 + $reach
          && [$box yMax] >= $y1 - $reach && [$box yMin] <= $y2 + $reach} {
        lappend spread $instance
        break
      }
    }
  }
  set locked {}
  foreach instance [$block getInsts] {
    if {[$instance getPlacementStatus] eq "PLACED" && [lsearch -exact $spread $instance] < 0} {
      $instance setPlacementStatus LOCKED
      lappend locked $instance
    }
  }
  foreach instance $spread {
    dpl::set_padding_inst $instance 2 2
  }
  detailed_placement
  foreach instance $spread {
    dpl::set_padding_inst $instance 0 0
  }
  foreach instance $locked {
    $instance setPlacementStatus PLACED
  }
  check_placement
  return [llength $spread]
}

proc clear_overflow {round} {
  global left_cells left_nets
  for {set attempt 1} {$left_cells && $attempt <= 3} {incr attempt} {
    global_route -start_incremental
    mark_nets $left_nets
    set moved 0
    if {$attempt > 1} {
      set moved [spread_cells $::congested_boxes]
    }
    lassign [incremental_end] left_cells left_nets
    puts "Global route repair round $round: route again $attempt ($moved cells spread), overflow in $left_cells cells"
  }
  if {$left_cells} {
    error "global route repair: overflow in $left_cells cells after round $round"
  }
}

proc repair_round {round} {
  global left_cells left_nets
  estimate_parasitics -global_routing
  repair_design_helper
  global_route -start_incremental
  detailed_placement
  lassign [incremental_end] cells_design nets_design
  estimate_parasitics -global_routing
  repair_timing_helper
  global_route -start_incremental
  detailed_placement
  lassign [incremental_end] left_cells left_nets
  puts "Global route repair round $round: overflow in $cells_design cells after the design repair,\
    $left_cells after the timing repair"
  clear_overflow $round
  estimate_parasitics -global_routing
  report_worst_slack -max
  report_worst_slack -min
}

repair_round 1
repair_round 2
if {![env_var_equals SKIP_ANTENNA_REPAIR 1] && [env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_GRT]} {
  repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT)
  check_placement -verbose
  check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_post_repair.log
}
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
write_guides $::env(RESULTS_DIR)/route.guide
