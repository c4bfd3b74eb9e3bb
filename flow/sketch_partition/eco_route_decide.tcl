# Sketch clock ECO: decisions (a session of its own, called by eco_route.tcl)
#
# Reads the routed database after the timing ECO's swaps (ECO_INPUT_ODB),
# extracts it, and times it with the sign-off constraints (ECO_SDC) at SS,
# TT and FF. Writes the edits to ECO_EDITS, one per line:
#   buffer NAME LEAF_NET X Y {{INSTANCE PIN} ...}
#     a BUFx12 at (X, Y) in database units, fed from LEAF_NET, driving the
#     listed register clock pins, for each cluster of register clock pins
#     whose routed clock slew at TT is over ECO_SLEW_TARGET_PS;
#   swap INSTANCE OLD NEW
#     a threshold voltage swap of a clock buffer or gate on a port register's
#     clock path, kept where the port registers' summed excess over
#     ECO_PORT_TARGET_PS falls and setup and hold keep their floor.
# Extraction in memory drops the router's patch shapes, so this session only
# decides, and eco_route.tcl applies the edits to the database read afresh.

set start [clock seconds]
set edits_path $::env(ECO_EDITS)
set spef [file rootname $edits_path].spef
set corners {SS TT FF}
set slew_target $::env(ECO_SLEW_TARGET_PS)
set slew_limit 60.0
set port_target $::env(ECO_PORT_TARGET_PS)
set port_limit 58.8

# Report progress with the elapsed time
proc progress {message} {
  puts [format "ECO decide %4ds: %s" [expr {[clock seconds] - $::start}] $message]
}

# Read each corner's libraries
# The newest release of each group, as the flow takes it
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
define_corners {*}$corners
foreach corner $corners {
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty -corner $corner [lindex [lsort [glob $nldm/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] end]
    }
  }
  read_liberty -corner $corner $nldm/fakeregfile_64x64.lib
}
progress "libraries read"

# Read the routed database
read_db $::env(ECO_INPUT_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
progress "database $::env(ECO_INPUT_ODB) read"

# Extract the routed wires
# One rule set serves every corner on ASAP7.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $spef
progress "parasitics extracted to $spef"

# Read the functional constraints against the tree
# The SDC places the port delays at the registers' mean clock arrival, so
# the parasitics go in before it, and again after it for the port loads.
foreach corner $corners {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $spef
}
set scan_enable [get_ports -quiet scan_en]
progress "constraints $::env(ECO_SDC) read"

# Find each corner's worst setup and hold in ps
# Hold is also judged with the scan enable free, so that shift paths count.
proc worst_slacks {} {
  global corners scan_enable
  set slacks {}
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    dict set slacks setup $corner [expr {[sta::worst_slack_scene $scene max] * 1e12}]
    dict set slacks hold $corner [expr {[sta::worst_slack_scene $scene min] * 1e12}]
  }
  unset_case_analysis $scan_enable
  foreach corner $corners {
    dict set slacks shift_hold $corner [expr {[sta::worst_slack_scene [sta::find_scene $corner] min] * 1e12}]
  }
  set_case_analysis 0 $scan_enable
  return $slacks
}

# Format slacks for the log
proc slack_text {slacks} {
  set text {}
  dict for {kind values} $slacks {
    lappend text "$kind [join [lmap {corner value} $values {format "%s %.1f" $corner $value}] {, }]"
  }
  return [join $text {; }]
}

# Collect the register clock pins
# Macro clock pins are left out, as sign-off leaves them out.
set register_pins {}
foreach pin [all_registers -clock_pins] {
  if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] getType] ne "BLOCK"} {
    lappend register_pins $pin
  }
}

# Find the port registers
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ne "core_clk"} {
    lappend inputs $port
  }
}
set port_cells [concat \
  [get_fanout -from $inputs -endpoints_only -flat -only_cells -trace_arcs timing] \
  [get_fanin -to [all_outputs] -startpoints_only -flat -only_cells -trace_arcs timing]]
set port_pins [dict create]
foreach cell $port_cells {
  if {[string match *DF* [get_property $cell ref_name]]} {
    dict set port_pins [get_full_name $cell] [get_pins [get_full_name $cell]/CLK]
  }
}
progress "[llength $register_pins] register clock pins, [dict size $port_pins] port registers"

# Measure a clock pin's arrival at each corner
# The arrival is the middle of the early and the late rise.
proc clock_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      regexp {^\S+ (\S+) } [$path tag] -> corner
      dict lappend times $corner [expr {[$path arrival] * 1e12}]
    }
    $paths finish
  }
  set arrival {}
  dict for {corner values} $times {
    dict set arrival $corner [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2.0}]
  }
  return $arrival
}

# Measure port register offsets from the mean
proc port_offsets {} {
  global register_pins port_pins corners
  sta::worst_slack_cmd max
  foreach corner $corners {
    set total($corner) 0.0
  }
  foreach pin $register_pins {
    dict for {corner arrival} [clock_arrival $pin] {
      set total($corner) [expr {$total($corner) + $arrival}]
    }
  }
  set offsets {}
  foreach corner $corners {
    dict set offsets mean $corner [expr {$total($corner) / [llength $register_pins]}]
  }
  dict for {name pin} $port_pins {
    dict for {corner arrival} [clock_arrival $pin] {
      dict set offsets port $name $corner [expr {$arrival - [dict get $offsets mean $corner]}]
    }
  }
  return $offsets
}

# Sum port register excess over a bound
proc port_excess {offsets bound} {
  set excess 0.0
  set worst 0.0
  set over 0
  dict for {name values} [dict get $offsets port] {
    set beyond 0
    dict for {corner offset} $values {
      set worst [expr {max($worst, abs($offset))}]
      if {abs($offset) > $bound} {
        set excess [expr {$excess + abs($offset) - $bound}]
        set beyond 1
      }
    }
    incr over $beyond
  }
  return [list $excess $worst $over]
}

# Report port skew at each corner
proc report_ports {label offsets} {
  global corners port_limit
  foreach corner $corners {
    set worst 0.0
    set worst_name {}
    set over 0
    dict for {name values} [dict get $offsets port] {
      set offset [dict get $values $corner]
      if {abs($offset) > abs($worst)} {
        set worst $offset
        set worst_name $name
      }
      if {abs($offset) > $port_limit} {
        incr over
      }
    }
    progress [format "%s port skew %s: mean %.1f ps, worst %+.1f ps (%s), %d over %.1f ps" \
      $label $corner [dict get $offsets mean $corner] $worst $worst_name $over $port_limit]
  }
}

# Measure clock slew at TT
proc clock_slews {} {
  global register_pins
  set scene [list [sta::find_scene TT]]
  set slews {}
  foreach pin $register_pins {
    set vertex [lindex [$pin vertices] 0]
    set slew 0.0
    foreach edge {rise fall} {
      set slew [expr {max($slew, [sta::Vertex_slew_scenes_string $vertex $edge $scene max 0 3])}]
    }
    lappend slews [list $pin $slew]
  }
  return [lsort -real -decreasing -index 1 $slews]
}

# Report clock slew
proc report_slews {label slews} {
  global slew_limit
  set over 0
  foreach entry $slews {
    if {[lindex $entry 1] > $slew_limit} {
      incr over
    }
  }
  progress [format "%s clock slew TT: worst %.1f ps (%s), %d over %.0f ps" $label \
    [lindex $slews 0 1] [get_full_name [lindex $slews 0 0]] $over $slew_limit]
}

# Measure the database as read
set slacks_before [worst_slacks]
progress "before: [slack_text $slacks_before]"
set slews [clock_slews]
report_slews before $slews
set offsets [port_offsets]
report_ports before $offsets

# Find a net's driver
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

# Find a pin's centre
proc iterm_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Group the slow leaves' register pins into clusters
# A register clock pin joins a cluster when it lies within ECO_CLUSTER_UM of
# one of its pins (Manhattan). Dummy loads (clkload*) stay with the leaf.
set cluster_distance [expr {$::env(ECO_CLUSTER_UM) * $dbu}]
set slow_pins [dict create]
foreach entry $slews {
  lassign $entry pin slew
  if {$slew <= $slew_target} {
    break
  }
  set iterm [sta::sta_to_db_pin $pin]
  dict lappend slow_pins [[$iterm getNet] getName] $iterm
}
set buffers {}
set buffer_index 0
dict for {net_name slow_iterms} $slow_pins {
  set net [$block findNet $net_name]
  set driver [net_driver $net]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver || [string match clkload* [[$iterm getInst] getName]]} {
      continue
    }
    lappend sinks $iterm
  }
  set clusters {}
  foreach iterm $sinks {
    lassign [iterm_center $iterm] x y
    set joined {}
    set rest {}
    foreach cluster $clusters {
      set near 0
      foreach member $cluster {
        lassign [iterm_center $member] member_x member_y
        if {abs($member_x - $x) + abs($member_y - $y) <= $cluster_distance} {
          set near 1
          break
        }
      }
      if {$near} {
        lappend joined {*}$cluster
      } else {
        lappend rest $cluster
      }
    }
    set clusters [linsert $rest end [linsert $joined end $iterm]]
  }
  lassign [iterm_center $driver] driver_x driver_y
  foreach cluster $clusters {
    set slow 0
    foreach iterm $cluster {
      if {$iterm in $slow_iterms} {
        incr slow
      }
    }
    if {$slow == 0} {
      continue
    }
    set xs [lmap iterm $cluster {lindex [iterm_center $iterm] 0}]
    set ys [lmap iterm $cluster {lindex [iterm_center $iterm] 1}]
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}]
    set worst [tcl::mathfunc::max {*}[lmap iterm $cluster {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      lindex [lsearch -inline -index 0 $slews $pin] 1
    }]]
    set sink_names [lmap iterm $cluster {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
    set port_text {}
    foreach iterm $cluster {
      set name [get_full_name [get_cells -of_objects [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]]
      if {[dict exists $offsets port $name]} {
        lappend port_text [format %+.1f [dict get $offsets port $name SS]]
      }
    }
    lappend buffers [list buffer clock_eco_buffer_$buffer_index $net_name $x $y $sink_names]
    progress [format "leaf %s: %d of %d sinks %.1f um from the driver, worst %.1f ps, get clock_eco_buffer_%d at (%.2f, %.2f)" \
      $net_name [llength $cluster] [llength $sinks] $distance $worst $buffer_index \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    if {[llength $port_text]} {
      progress "  port registers among them at SS: [join $port_text {, }] ps from the mean"
    }
    incr buffer_index
  }
}

# List clock cells above a register
proc clock_path_cells {pin} {
  set cells {}
  set iterm [sta::sta_to_db_pin $pin]
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      break
    }
    set driver [net_driver $net]
    if {$driver eq {}} {
      break
    }
    set instance [$driver getInst]
    set master [[$instance getMaster] getName]
    if {[string match BUF* $master]} {
      set iterm [$instance findITerm A]
    } elseif {[string match ICG* $master]} {
      set iterm [$instance findITerm CLK]
    } else {
      break
    }
    lappend cells $instance
  }
  return $cells
}

# Find the next flavour of a clock cell
# A step of -1 goes faster (R to L to SL), +1 slower.
proc next_flavour {master step} {
  set flavours {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_R}
  foreach flavour $flavours {
    if {[string match *$flavour $master]} {
      set index [expr {[lsearch $flavours $flavour] + $step}]
      if {$index < 0 || $index >= [llength $flavours]} {
        return ""
      }
      set name [string range $master 0 end-[string length $flavour]][lindex $flavours $index]
      return [expr {[$::db findMaster $name] eq "NULL" ? "" : $name}]
    }
  }
  return ""
}

# Swap clock cells on the outliers' paths
# Each trial swap moves one clock cell a flavour towards an outlier's side,
# leaf first. It stays when the port registers' summed excess over
# ECO_PORT_TARGET_PS falls and setup and hold keep their floor (the lower of
# the value before and ECO_SLACK_MARGIN_PS). The three flavours share
# footprint and pins, so the extracted parasitics stay valid.
set slack_margin $::env(ECO_SLACK_MARGIN_PS)
set levels $::env(ECO_SWAP_LEVELS)
# Check slacks against their floor
proc slacks_hold_floor {slacks} {
  global slacks_before slack_margin
  dict for {kind values} $slacks {
    dict for {corner value} $values {
      set floor [expr {min([dict get $slacks_before $kind $corner], $slack_margin) - 0.5}]
      if {$value < $floor} {
        return "$kind $corner [format %.1f $value] below [format %.1f $floor]"
      }
    }
  }
  return ""
}

# Write the buffer edits
# Swaps are added to the same file as they are accepted.
set edit_file $edits_path.partial
set edits [open $edit_file w]
foreach line $buffers {
  puts $edits $line
}
flush $edits
progress "[llength $buffers] buffers written to $edit_file"

# Delay the scan inputs of the registers behind the new buffers
# A new buffer and its wire clock its registers later: on the first routed
# build, clock_eco_buffer_6 took 65.4 ps at FF, and seven scan inputs behind
# the new buffers missed hold by up to 21.8 ps. A scan input whose hold slack
# before the edits is under ECO_CLOCK_SHIFT_PS plus ECO_HOLD_MARGIN_PS gets
# a chain of BUFx2 RVT cells, one for each ECO_HOLD_STEP_PS it lacks. The
# scan path has the whole cycle of setup to spare.
set clock_shift $::env(ECO_CLOCK_SHIFT_PS)
set hold_margin $::env(ECO_HOLD_MARGIN_PS)
set hold_step $::env(ECO_HOLD_STEP_PS)
unset_case_analysis $scan_enable
set delays 0
foreach buffer $buffers {
  foreach sink [lindex $buffer 5] {
    set instance_name [lindex $sink 0]
    set scan_pin [get_pins -quiet $instance_name/SI]
    if {$scan_pin eq ""} {
      continue
    }
    set path_ends [find_timing_paths -to $scan_pin -path_delay min -group_path_count 1]
    if {![llength $path_ends]} {
      error "ECO decide: no hold path to $instance_name/SI"
    }
    set slack [expr {[[lindex $path_ends 0] slack] * 1e12}]
    set lacking [expr {$clock_shift + $hold_margin - $slack}]
    if {$lacking <= 0} {
      continue
    }
    set count [expr {int(ceil($lacking / $hold_step))}]
    puts $edits [list delay $instance_name SI $count]
    progress [format "scan input of %s: hold %.1f ps before the edits, %d delay cells" $instance_name $slack $count]
    incr delays $count
  }
}
set_case_analysis 0 $scan_enable
flush $edits
progress "$delays scan input delay cells written to $edit_file"

set swaps {}
set excess [lindex [port_excess $offsets $port_target] 0]
for {set round 0} {$round < 8 && $excess > 0} {incr round} {
  set outliers {}
  dict for {name values} [dict get $offsets port] {
    dict for {corner offset} $values {
      if {abs($offset) > $port_target} {
        lappend outliers [list $name $corner $offset]
      }
    }
  }
  set outliers [lsort -real -decreasing -index 2 [lmap entry $outliers {lreplace $entry 2 2 [expr {abs([lindex $entry 2])}]}]]
  set progress_made 0
  foreach entry $outliers {
    lassign $entry name corner size
    set offset [dict get $offsets port $name $corner]
    if {abs($offset) <= $port_target} {
      continue
    }
    set step [expr {$offset > 0 ? -1 : 1}]
    foreach instance [lrange [clock_path_cells [dict get $port_pins $name]] 0 [expr {$levels - 1}]] {
      set old [[$instance getMaster] getName]
      set new [next_flavour $old $step]
      if {$new eq ""} {
        continue
      }
      $instance swapMaster [$db findMaster $new]
      set trial [port_offsets]
      set trial_excess [lindex [port_excess $trial $port_target] 0]
      set verdict ""
      if {$trial_excess >= $excess - 0.1} {
        set verdict [format "excess %.1f ps not below %.1f ps" $trial_excess $excess]
      } else {
        set trial_slacks [worst_slacks]
        set verdict [slacks_hold_floor $trial_slacks]
      }
      if {$verdict ne ""} {
        $instance swapMaster [$db findMaster $old]
        progress "swap [$instance getName] $old to $new for $name refused: $verdict"
        continue
      }
      lappend swaps [list swap [$instance getName] $old $new]
      puts $edits [lindex $swaps end]
      flush $edits
      set offsets $trial
      set excess $trial_excess
      set progress_made 1
      progress [format "swap %s %s to %s for %s (%s %+.1f ps): now %+.1f ps, excess %.1f ps; %s" \
        [$instance getName] $old $new $name $corner $offset [dict get $offsets port $name $corner] $excess [slack_text $trial_slacks]]
      break
    }
  }
  if {!$progress_made} {
    break
  }
}
sta::worst_slack_cmd max
set offsets [port_offsets]
report_ports "after swaps" $offsets
set slacks_after [worst_slacks]
progress "after swaps: [slack_text $slacks_after]"

close $edits
progress "[llength $buffers] buffers and [llength $swaps] swaps written to $edit_file"
file rename -force $edit_file $edits_path
file delete $spef
