# Floorplan and scan check of a placed level
# Run: CHECK_LEVEL=lane_partition CHECK_DATABASE=build/lane_partition/place.odb openroad -exit scripts/check_floorplan.tcl

set level $::env(CHECK_LEVEL)
read_db $::env(CHECK_DATABASE)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set failures 0

proc report {name passed detail} {
  global failures
  puts [format "%-12s %-5s %s" $name [expr {$passed ? "PASS" : "FAIL"}] $detail]
  if {!$passed} {
    incr failures
  }
}

# Read the flow's settings of this level
set settings {}
foreach file [list flow/common.mk flow/$level/config.mk] {
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*export\s+(\w+)\s*=\s*(.*?)\s*$} $line -> key value]} {
      dict set settings $key $value
    }
  }
  close $handle
}
set top_layers {lane_partition M6 sketch_partition M6 skew_partitioner M7}
set utilization_targets {lane_partition 56 sketch_partition 52}

# Utilization: cells, taps and macros over the core
# The outline is sized to the target from the scan netlist. Placement adds
# port and repair buffers, so up to 6 points above the target pass, and no
# more than 1 point below it.
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
    continue
  }
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $used / $core_area}]
if {[dict exists $utilization_targets $level]} {
  set target [dict get $utilization_targets $level]
  set setting [dict get $settings UTILIZATION_TARGET]
  report utilization [expr {$setting == $target && $utilization >= $target - 1 && $utilization <= $target + 6}] \
    [format "%.1f%% against %s%% (flow setting %s%%, allowed -1 to +6 points)" $utilization $target $setting]
}

# Routing layers
set layer [dict get $settings MAX_ROUTING_LAYER]
set wanted [dict get $top_layers $level]
set highest [[ord::get_db_tech] findLayer $wanted]
set above {}
foreach bterm [$block getBTerms] {
  # Supply pins of the top sit on the power mesh above its routing layers
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > [$highest getRoutingLevel]} {
        lappend above [$bterm getName]
      }
    }
  }
}
report layers [expr {$layer eq $wanted && ![llength $above]}] "MAX_ROUTING_LAYER $layer, wanted $wanted, [llength $above] pins above it"

# Pin sides and order along each edge
set die [$block getDieArea]
set rows {}
set handle [open [dict get $settings PIN_ORDER_FILE]]
while {[gets $handle line] >= 0} {
  if {![string match "#*" $line] && [lindex $line 0] eq $level} {
    lappend rows [lrange $line 1 end]
  }
}
close $handle
set wrong_side {}
set edges {}
foreach row $rows {
  lassign $row edge layer offset pin
  set bterm [$block findBTerm $pin]
  if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} {
    lappend wrong_side $pin
    continue
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set side [expr {[$box yMax] == [$die yMax] ? "north" : [$box yMin] == [$die yMin] ? "south" : [$box xMin] == [$die xMin] ? "west" : [$box xMax] == [$die xMax] ? "east" : "inside"}]
  if {$side ne $edge} {
    lappend wrong_side "$pin ($side)"
  }
  set position [expr {$edge in {north south} ? $x : [$die yMax] - $y}]
  dict lappend edges $edge [list $position $pin]
}
report pin_sides [expr {![llength $wrong_side]}] "[llength $rows] pins, [llength $wrong_side] off their edge [lrange $wrong_side 0 4]"
dict for {edge placed} $edges {
  set listed {}
  foreach row $rows {
    if {[lindex $row 0] eq $edge} {
      lappend listed [lindex $row 3]
    }
  }
  set found {}
  foreach item [lsort -integer -index 0 $placed] {
    lappend found [lindex $item 1]
  }
  set first ""
  for {set index 0} {$index < [llength $listed]} {incr index} {
    if {[lindex $listed $index] ne [lindex $found $index]} {
      set first "first difference at [lindex $listed $index]"
      break
    }
  }
  report pin_order [expr {$listed eq $found}] "$edge edge, [llength $found] pins in list order $first"
}

# Macros: orientation of each pair and the row keep-out around them
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [list [lindex [$inst getLocation] 0] $inst]
  }
}
if {$level eq "sketch_partition"} {
  set wrong {}
  set index 0
  foreach item [lsort -integer -index 0 $macros] {
    set inst [lindex $item 1]
    set wanted [expr {$index % 2 ? "R0" : "MY"}]
    if {[$inst getOrient] ne $wanted} {
      lappend wrong [$inst getName]
    }
    incr index
  }
  report orientation [expr {[llength $macros] == 24 && ![llength $wrong]}] "[llength $macros] macros, pins facing shared columns, [llength $wrong] wrong"
}
if {[llength $macros]} {
  set halo_x [expr {round([dict get $settings MACRO_ROWS_HALO_X] * $micron)}]
  set halo_y [expr {round([dict get $settings MACRO_ROWS_HALO_Y] * $micron)}]
  set intruders 0
  foreach item $macros {
    set box [[lindex $item 1] getBBox]
    set x0 [expr {[$box xMin] - $halo_x}]
    set x1 [expr {[$box xMax] + $halo_x}]
    set y0 [expr {[$box yMin] - $halo_y}]
    set y1 [expr {[$box yMax] + $halo_y}]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
      }
      set cell [$inst getBBox]
      if {[$cell xMin] < $x1 && [$cell xMax] > $x0 && [$cell yMin] < $y1 && [$cell yMax] > $y0} {
        incr intruders
      }
    }
  }
  report keep_out [expr {$intruders == 0}] "$intruders cells within the macro halo ([dict get $settings MACRO_ROWS_HALO_X] x [dict get $settings MACRO_ROWS_HALO_Y] um)"
}

# Partitions at the top: channels and cells over the blocks
if {$level eq "skew_partitioner"} {
  set lanes {}
  set sketch ""
  foreach item $macros {
    set inst [lindex $item 1]
    switch [[$inst getMaster] getName] {
      lane_partition { lappend lanes [list [lindex $item 0] [$inst getBBox]] }
      sketch_partition { set sketch [$inst getBBox] }
    }
  }
  set lanes [lsort -integer -index 0 $lanes]
  set gaps {}
  for {set index 1} {$index < [llength $lanes]} {incr index} {
    set west [lindex $lanes [expr {$index - 1}] 1]
    set east [lindex $lanes $index 1]
    lappend gaps [expr {([$east xMin] - [$west xMax]) / double($micron)}]
  }
  set under {}
  foreach item $lanes {
    lappend under [expr {([$sketch yMin] - [[lindex $item 1] yMax]) / double($micron)}]
  }
  set widest [tcl::mathfunc::max {*}$gaps {*}$under]
  report channels [expr {[llength $lanes] == 4 && $sketch ne "" && $widest <= 12.0 && [tcl::mathfunc::min {*}$gaps {*}$under] > 0}] \
    [format "between lanes %s um, lanes to sketch %s um, at most 12 um" [join [lsort -unique -real $gaps] /] [join [lsort -unique -real $under] /]]
  set over 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set cell [$inst getBBox]
    foreach item $macros {
      set box [[lindex $item 1] getBBox]
      if {[$cell xMin] < [$box xMax] && [$cell xMax] > [$box xMin] && [$cell yMin] < [$box yMax] && [$cell yMax] > [$box yMin]} {
        incr over
      }
    }
  }
  report own_cells [expr {$over == 0}] "$over top cells over a partition"

  # Each lane's crossing pins straight below the sketch's
  proc pin_centre {inst name} {
    set mterm [[$inst getMaster] findMTerm $name]
    if {$mterm eq "NULL"} {
      return ""
    }
    # Partitions are placed unmirrored, so the pin keeps its offset
    set box [$mterm getBBox]
    return [expr {[lindex [$inst getOrigin] 0] + ([$box xMin] + [$box xMax]) / 2}]
  }
  set sketch_inst ""
  set lane_insts {}
  foreach item [lsort -integer -index 0 $macros] {
    set inst [lindex $item 1]
    switch [[$inst getMaster] getName] {
      lane_partition { lappend lane_insts $inst }
      sketch_partition { set sketch_inst $inst }
    }
  }
  set crossings 0
  set offset {}
  foreach lane_inst $lane_insts {
    set lane [lsearch $lane_insts $lane_inst]
    if {[$lane_inst getOrient] ne "R0" || [$sketch_inst getOrient] ne "R0"} {
      lappend offset "[$lane_inst getName] ([$lane_inst getOrient])"
    }
    foreach mterm [[$lane_inst getMaster] getMTerms] {
      set name [$mterm getName]
      if {![regexp {^(req_|accept$|ret_)} $name]} {
        continue
      }
      set below [pin_centre $lane_inst $name]
      set above [pin_centre $sketch_inst "lane${lane}_$name"]
      incr crossings
      if {$above eq "" || abs($above - $below) > 1} {
        lappend offset "lane${lane}_$name"
      }
    }
  }
  report crossings [expr {$crossings == 4 * 116 && ![llength $offset]}] \
    "$crossings lane pins, [llength $offset] not straight below their sketch pin [lrange $offset 0 4]"
}

# Scan chains: follow each chain from scan_in through buffers to scan_out
proc next_loads {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[next_loads [$output getNet]]
        }
      }
    }
  }
  return $found
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set chained 0
foreach {domain ports} [dict get $settings SCAN_CHAINS] {
  foreach port $ports {
    set net [[$block findBTerm "scan_in\[$port\]"] getNet]
    set length 0
    set end ""
    while {$net ne "NULL"} {
      set loads [next_loads $net]
      set flop [lsearch -inline -index 0 $loads flop]
      if {$flop ne ""} {
        incr length
        set net [[[lindex $flop 1] findITerm QN] getNet]
        continue
      }
      set end [lindex [lsearch -inline -index 0 $loads port] 1]
      break
    }
    incr chained $length
    report chain [expr {$end eq "scan_out\[$port\]" && $length > 0}] "scan_in\[$port\] to [expr {$end eq "" ? "nothing" : $end}], $domain, $length flops"
  }
}
report chains [expr {$chained == $scan_flops}] "$chained of $scan_flops scan flops on chains"

if {$failures} {
  puts "check_floorplan: $level FAILED ($failures checks)"
  exit 1
}
puts "check_floorplan: $level passed"
