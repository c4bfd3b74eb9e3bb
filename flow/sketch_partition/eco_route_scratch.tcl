# Sketch clock ECO: route of the changed nets (a scratch session of its own)
#
# Reads the DEF that eco_route.tcl wrote after its edits, routes the changed
# nets, and writes their wires as the encoder calls that rebuild them
# (ECO_WIRES). A net whose M1 or M2 wiring crosses a new cell is routed again
# too, since a held wire there shorts to the cell's pins.
#
# The router keeps a net's regular wiring where it breaks no rule, and checks
# every rule against it; it checks no end-of-line or corner rule against
# special wiring, whose line ends it takes as fixed. The nets near the changed
# nets therefore stay regular wiring: a first global route gives the changed
# nets' guides, and every net with a wire shape on a guide's layer within
# ECO_NEAR_UM of it (a via on either of its layers) is a neighbour. Every
# other net is held as special wiring, which the router leaves as it is. A
# held box is of shape type COREWIRE: the router reads a box of type NONE as a
# path and extends its ends by half a width, past the real line end, and with
# such boxes a trial with the neighbours regular did not converge (1,286
# router violations from its fifth iteration). The wires of the changed nets
# and of their neighbours are written, so a neighbour that the router moved
# goes back moved. On the first make build with every other net held,
# sign-off's routing check read 418 markers, each between a routed net and a held
# one, where the router had read none.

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

# Add the nets of the instances whose pins an earlier try found no access
# point for
# A pin is written as the router names it, INSTANCE/PIN with escapes. Routing
# the pin's own net again does not give it an access point (the second try
# of the first build with neighbours stopped on the same pin), and the
# block's own router found one once every net of the instance was routed
# again, so every signal net of the instance is routed again.
set file [open $::env(ECO_EXTRA_PINS)]
while {[gets $file line] >= 0} {
  set pin [lindex $line 0]
  set slash [string last / $pin]
  set instance [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
  if {$instance eq "NULL"} {
    error "ECO scratch: no instance for $pin"
  }
  foreach iterm [$instance getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || $net in $changed} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend changed $net
    progress "[$net getName] routed again for $pin"
  }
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

# Find the neighbours of the routed nets
# The guides mark tiles of ECO_TILE_UM on their layer, widened by
# ECO_NEAR_UM; a neighbour has a wire shape on a marked tile of its layer.
set_routing_layers -signal $::env(ECO_LAYERS)
source $::env(ECO_ADJUSTMENTS)
global_route -verbose
progress "first global route"
set routed_names [dict create]
foreach net $routed {
  dict set routed_names [$net getName] 1
}
set tile [expr {int($::env(ECO_TILE_UM) * $dbu)}]
set near_reach [expr {int($::env(ECO_NEAR_UM) * $dbu)}]
set marked [dict create]
set guides 0
foreach net $routed {
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set layer [[$guide getLayer] getName]
    for {set tx [expr {([$box xMin] - $near_reach) / $tile}]} {$tx <= ([$box xMax] + $near_reach) / $tile} {incr tx} {
      for {set ty [expr {([$box yMin] - $near_reach) / $tile}]} {$ty <= ([$box yMax] + $near_reach) / $tile} {incr ty} {
        dict set marked $layer,$tx,$ty 1
      }
    }
    incr guides
  }
}
progress "$guides guides of the routed nets mark [dict size $marked] tiles"
# Check whether a shape lies on a marked tile of one of its layers
proc on_marked {layers x1 y1 x2 y2} {
  global marked tile
  for {set tx [expr {$x1 / $tile}]} {$tx <= $x2 / $tile} {incr tx} {
    for {set ty [expr {$y1 / $tile}]} {$ty <= $y2 / $tile} {incr ty} {
      foreach layer $layers {
        if {[dict exists $marked $layer,$tx,$ty]} {
          return 1
        }
      }
    }
  }
  return 0
}
# Read a wire's entries, to tell afterwards whether the router moved it
proc wire_signature {wire} {
  set entries {}
  set length [$wire length]
  for {set index 0} {$index < $length} {incr index} {
    lappend entries [$wire getOpcode $index] [$wire getData $index]
  }
  return $entries
}
set near {}
set near_names [dict create]
set near_before [dict create]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[dict exists $routed_names [$net getName]] || [$net isSpecial] || $wire eq "NULL"} {
    continue
  }
  set hit 0
  $path_iterator begin $wire
  while {!$hit && [$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$shape getTechLayer] getName]]
      }
      if {[on_marked $layers [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
        set hit 1
        break
      }
    }
  }
  if {$hit} {
    lappend near $net
    dict set near_names [$net getName] 1
    dict set near_before [$net getName] [wire_signature $wire]
    $net setNonDefaultRule NULL
  }
}
progress "[llength $near] neighbours stay regular wiring"

# Hold every other net as special wiring
set held 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[dict exists $routed_names [$net getName]] || [dict exists $near_names [$net getName]]
      || [$net isSpecial] || $wire eq "NULL"} {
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
          odb::dbSBox_create $special_wire [$shape getTechVia] [$point getX] [$point getY] COREWIRE
        } else {
          odb::dbSBox_create $special_wire [$shape getVia] [$point getX] [$point getY] COREWIRE
        }
      } else {
        odb::dbSBox_create $special_wire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
          [$shape xMax] [$shape yMax] COREWIRE
      }
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
progress "$held nets held"

# Route
# The guides of the first global route stand; a held net's guides are
# cleared, since it is special wiring now.
foreach net [$block getNets] {
  if {[$net isSpecial] && [llength [$net getGuides]]} {
    $net clearGuides
  }
}
detailed_route -output_drc $::env(ECO_DRC) -verbose 1
progress "routed"

# Add the neighbours that the router moved
# A neighbour left as it was keeps its wire, and its rule, in the ECO
# session; one that was moved goes back at default rules.
set moved 0
foreach net $near {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "ECO scratch: neighbour [$net getName] lost its wire"
  }
  if {[wire_signature $wire] ne [dict get $near_before [$net getName]]} {
    lappend routed $net
    incr moved
  }
}
progress "$moved of [llength $near] neighbours moved"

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
