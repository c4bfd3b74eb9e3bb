# Scratch route of an ECO's changed nets

# Find the nets whose M1 or M2 wiring crosses one of the given cells
# A held wire there would short to the new cell's pins, so such a net is
# routed again with the changed nets.
proc nets_crossing_cells {cells skip} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set boxes {}
  foreach instance $cells {
    set box [$instance getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set skip_names [dict create]
  foreach net $skip {
    dict set skip_names [$net getName] 1
  }
  set path_iterator [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  set reach [expr {5 * $dbu}]
  set crossing {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[dict exists $skip_names [$net getName]] || [$net isSpecial] || $wire eq "NULL"} {
      continue
    }
    set term_box [$net getTermBBox]
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      if {[$term_box xMax] + $reach < $x1 || [$term_box xMin] - $reach > $x2
          || [$term_box yMax] + $reach < $y1 || [$term_box yMin] - $reach > $y2} {
        continue
      }
      set hit 0
      $path_iterator begin $wire
      while {!$hit && [$path_iterator getNextPath $path]} {
        while {[$path_iterator getNextShape $path_shape]} {
          set shape [odb::dbWirePathShape_shape_get $path_shape]
          if {![$shape isVia] && [[$shape getTechLayer] getName] ni {M1 M2}} {
            continue
          }
          if {[$shape xMax] >= $x1 && [$shape xMin] <= $x2 && [$shape yMax] >= $y1 && [$shape yMin] <= $y2} {
            set hit 1
            break
          }
        }
      }
      if {$hit} {
        lappend crossing $net
        break
      }
    }
  }
  return $crossing
}

# Rebuild wires from the encoder calls that a scratch session wrote
# The calls repeat the router's own, so junction references and the wire
# length stay as routed.
proc take_routed_wires {path} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set encoder [odb::new_dbWireEncoder]
  set file [open $path]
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
        error "Scratch route: junction without its point in $path: $line"
      }
      continue
    }
    switch -- $kind {
      net {
        set net [$block findNet [lindex $values 0]]
        if {$net eq "NULL"} {
          error "Scratch route: no net [lindex $values 0]"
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
          error "Scratch route: point property $property on [$net getName]"
        }
        $encoder addPoint $x $y
      }
      point_ext {
        lassign $values x y extension property
        if {$property != 0} {
          error "Scratch route: point property $property on [$net getName]"
        }
        $encoder addPoint $x $y $extension
      }
      via {
        set via [$block findVia [lindex $values 0]]
        if {$via eq "NULL"} {
          error "Scratch route: no via [lindex $values 0] for [$net getName]"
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
          error "Scratch route: [$net getName] took [$wire length] wire entries back of [lindex $values 0]"
        }
      }
      default {
        error "Scratch route: unread line in $path: $line"
      }
    }
  }
  close $file
  return $taken
}

# Route the listed nets in a scratch session and take their wires back
# The detailed router on a whole routed sketch works over the whole block,
# so the scratch session (flow/sketch_partition/eco_route_scratch.tcl)
# reads this session's DEF, holds every net but the listed ones and their
# neighbours, and writes the routed wires. A pin without an access point
# (DRT-1231) sends its instance's nets to the next try; three tries at most.
# Returns the router's marker count.
proc route_in_scratch_session {nets stem} {
  set block [ord::get_db_block]
  set names_path $::env(RESULTS_DIR)/${stem}_nets.txt
  set file [open $names_path w]
  foreach net [lsort -unique $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts $file [list [$net getName]]
  }
  close $file

  set def $::env(RESULTS_DIR)/${stem}_patched.def
  set wires $::env(RESULTS_DIR)/${stem}_wires.txt
  set drc_report $::env(REPORTS_DIR)/${stem}_drc.rpt
  set extra_pins $::env(RESULTS_DIR)/${stem}_extra_pins.txt
  file delete $wires $drc_report
  close [open $extra_pins w]
  write_def $def
  set environment [list \
    ECO_DEF=$def \
    ECO_NETS=$names_path \
    ECO_WIRES=$wires \
    ECO_DRC=$drc_report \
    ECO_EXTRA_PINS=$extra_pins \
    ECO_LEFS=[concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] \
    ECO_ADJUSTMENTS=[file normalize flow/$::env(DESIGN_NAME)/global_route.tcl] \
    ECO_LAYERS=$::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    ECO_NEAR_UM=0.8 \
    ECO_TILE_UM=1.0]
  set log $::env(LOG_DIR)/${stem}_scratch.log
  for {set try 1} {1} {incr try} {
    puts "Scratch route: try $try, log $log"
    if {![catch {exec env {*}$environment openroad -exit -no_splash -threads $::env(NUM_CORES) \
                   [file normalize flow/$::env(DESIGN_NAME)/eco_route_scratch.tcl] > $log 2>@1} message]} {
      break
    }
    set file [open $log]
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $file]]
    close $file
    if {![llength $pins] || $try == 3} {
      error "Scratch route: failed in try $try ($message); see $log"
    }
    file copy -force $log $::env(LOG_DIR)/${stem}_scratch_try$try.log
    set file [open $extra_pins a]
    foreach {match pin} $pins {
      puts $file [list $pin]
      puts "Scratch route: try $try found no access point on $pin"
    }
    close $file
  }

  puts "Scratch route: wires of [take_routed_wires $wires] nets taken back"
  set markers 0
  set file [open $drc_report]
  foreach line [split [read $file] "\n"] {
    if {[string match "violation type:*" $line]} {
      incr markers
    }
  }
  close $file
  return $markers
}
