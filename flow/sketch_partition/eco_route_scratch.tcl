# Sketch clock ECO: route of the changed nets (a scratch session of its own)
#
# Reads the DEF that eco_route.tcl wrote after its edits, holds the wiring of
# every other net as special wiring so that the router leaves it as it is,
# routes the changed nets, and writes their wires as the encoder calls that
# rebuild them (ECO_WIRES). A net whose M1 or M2 wiring crosses a new cell
# is routed again too, since a held wire there shorts to the cell's pins.

set start [clock seconds]
proc progress {message} {
  puts [format "ECO scratch %4ds: %s" [expr {[clock seconds] - $::start}] $message]
}

# Read the layout
foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
progress "DEF $::env(ECO_DEF) read"

# Read the changed nets
set changed {}
set file [open $::env(ECO_NETS)]
while {[gets $file line] >= 0} {
  set net [$block findNet [lindex $line 0]]
  if {$net eq "NULL"} {
    error "ECO scratch: no net [lindex $line 0]"
  }
  lappend changed $net
}
close $file

# Find the nets whose M1 or M2 wiring crosses a new cell
set buffer_boxes {}
foreach instance [$block getInsts] {
  if {[string match clock_eco_* [$instance getName]]} {
    set box [$instance getBBox]
    lappend buffer_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set path_iterator [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
set reach [expr {5 * $dbu}]
set crossing {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$net in $changed || [$net isSpecial] || $wire eq "NULL"} {
    continue
  }
  set term_box [$net getTermBBox]
  foreach box $buffer_boxes {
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
foreach net $crossing {
  odb::dbWire_destroy [$net getWire]
}
set routed [concat $changed $crossing]

# Route at default width and spacing
# A crossing net of the tree keeps its double-spacing rule otherwise, and
# its wire then carries rule ops that the ECO session does not take back.
foreach net $routed {
  $net setNonDefaultRule NULL
}
progress "[llength $changed] changed nets, [llength $crossing] nets across the new buffers"

# Hold every other net as special wiring
set held 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$net in $routed || [$net isSpecial] || $wire eq "NULL"} {
    continue
  }
  set special_wire [odb::dbSWire_create $net ROUTED]
  $path_iterator begin $wire
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set point [odb::dbWirePathShape_point_get $path_shape]
        if {[$shape getTechVia] ne "NULL"} {
          odb::dbSBox_create $special_wire [$shape getTechVia] [$point getX] [$point getY] NONE
        } else {
          odb::dbSBox_create $special_wire [$shape getVia] [$point getX] [$point getY] NONE
        }
      } else {
        odb::dbSBox_create $special_wire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
          [$shape xMax] [$shape yMax] NONE
      }
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
progress "$held nets held"

# Route
set_routing_layers -signal $::env(ECO_LAYERS)
source $::env(ECO_ADJUSTMENTS)
global_route -verbose
detailed_route -output_drc $::env(ECO_DRC) -verbose 1
progress "routed"

# Write the routed nets' wires
# The decoder gives each op. A patch's offsets come from the raw wire data
# in the same order, since the decoder's rectangle has no Tcl binding.
set decoder [odb::new_dbWireDecoder]
set file [open $::env(ECO_WIRES).partial w]
foreach net $routed {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "ECO scratch: [$net getName] has no wire"
  }
  set rects {}
  set length [$wire length]
  for {set index 0} {$index < $length} {incr index} {
    if {([$wire getOpcode $index] & 0x1F) == 14} {
      lappend rects [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}]
    }
  }
  puts $file [list net [$net getName]]
  $decoder begin $wire
  set rect_index 0
  for {set op [$decoder next]} {$op != 12} {set op [$decoder next]} {
    switch $op {
      0 { puts $file [list path [[$decoder getLayer] getName] [$decoder getWireType]] }
      1 { puts $file [list junction [$decoder getJunctionValue] [$decoder getWireType]] }
      2 { puts $file [list short [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]] }
      3 { puts $file [list vwire [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]] }
      4 { puts $file [list point {*}[$decoder getPoint] [$decoder getProperty]] }
      5 { puts $file [list point_ext {*}[$decoder getPoint_ext] [$decoder getProperty]] }
      6 { puts $file [list via [[$decoder getVia] getName]] }
      7 { puts $file [list tech_via [[$decoder getTechVia] getName]] }
      8 {
        puts $file [list rect {*}[lindex $rects $rect_index]]
        incr rect_index
      }
      9 {
        set iterm [$decoder getITerm]
        puts $file [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      }
      10 { puts $file [list bterm [[$decoder getBTerm] getName]] }
      11 { error "ECO scratch: non-default rule on [$net getName]" }
      default { error "ECO scratch: wire op $op on [$net getName]" }
    }
  }
  if {$rect_index != [llength $rects]} {
    error "ECO scratch: [$net getName] has [llength $rects] patches, $rect_index decoded"
  }
  puts $file [list end $length]
}
close $file
file rename -force $::env(ECO_WIRES).partial $::env(ECO_WIRES)
progress "wires of [llength $routed] nets written"
