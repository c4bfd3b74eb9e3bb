# Sketch hold ECO: decisions (a session of its own, called by hold_eco.tcl)
#
# Reads the database after the clock ECO's route (ECO_INPUT_ODB), extracts
# it, and times it with the sign-off constraints (ECO_SDC) at SS, TT and FF,
# in the functional mode and with the scan enable free. The clock ECO's
# decision session (eco_route_decide.tcl) judges hold before its route; the route of the changed nets, and of the
# nets that crossed the new cells at default width and spacing, moves clock
# arrivals that it did not see. On the first make build of the clock ECO,
# sign-off read hold at FF at -12.6 ps on 8 endpoints (a port register's D
# input and the write inputs of two counter macros), none behind a swapped
# clock cell, where the decision session had read +1.7 ps.
#
# Every endpoint whose hold slack is below ECO_HOLD_TARGET_PS at any corner
# gets threshold voltage swaps, one at a time, worst endpoint first:
# - the cells of its worst hold path, from the endpoint back to and with the
#   launching register, a flavour slower (SLVT to LVT to RVT);
# - for a macro endpoint, the clock buffers that drive macro clock pins
#   only, a flavour faster (RVT to LVT, never SLVT, for the static IR drop).
# A swap stays when the summed hold deficit below the target falls by more
# than 0.2 ps and the worst setup at each corner keeps its floor (the lower
# of its value before and ECO_SLACK_MARGIN_PS, less 0.5 ps). The three
# flavours share footprint and pins, so the wires stay as routed. Writes
# ECO_EDITS, one "swap INSTANCE OLD NEW" line each; hold_eco.tcl applies
# them to the database it holds. Extraction in memory drops the router's
# patch shapes, so this session only decides.

set start [clock seconds]
set edits_path $::env(ECO_EDITS)
set spef [file rootname $edits_path].spef
set corners {SS TT FF}
set target $::env(ECO_HOLD_TARGET_PS)
set slack_margin $::env(ECO_SLACK_MARGIN_PS)
set max_trials $::env(ECO_MAX_TRIALS)

# Report progress with the elapsed time
proc progress {message} {
  puts [format "Hold ECO %4ds: %s" [expr {[clock seconds] - $::start}] $message]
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
if {![llength $scan_enable]} {
  error "ECO hold: no scan_en port"
}
progress "constraints $::env(ECO_SDC) read"

# Measure setup at each corner and the hold endpoints below the target
# Hold is read in the functional mode and with the scan enable free; each
# endpoint keeps its lowest slack over corners and modes.
proc measure {} {
  global corners scan_enable target
  set result [dict create]
  foreach corner $corners {
    dict set result setup $corner [expr {[sta::worst_slack_scene [sta::find_scene $corner] max] * 1e12}]
  }
  set endpoints [dict create]
  set worst_hold 1e9
  foreach mode {func shift} {
    if {$mode eq "shift"} {
      unset_case_analysis $scan_enable
    }
    foreach corner $corners {
      set worst_hold [expr {min($worst_hold, [sta::worst_slack_scene [sta::find_scene $corner] min] * 1e12)}]
    }
    # find_timing_paths reads its slack bound in the user's time unit
    foreach path_end [find_timing_paths -path_delay min -slack_max [sta::time_sta_ui [expr {$target * 1e-12}]] \
                        -group_path_count 1000 -endpoint_path_count 1] {
      set pin [get_full_name [$path_end pin]]
      set ::endpoint_pins($pin) [$path_end pin]
      set slack [expr {[$path_end slack] * 1e12}]
      if {![dict exists $endpoints $pin] || $slack < [dict get $endpoints $pin]} {
        dict set endpoints $pin $slack
      }
    }
    if {$mode eq "shift"} {
      set_case_analysis 0 $scan_enable
    }
  }
  set deficit 0.0
  dict for {pin slack} $endpoints {
    set deficit [expr {$deficit + $target - $slack}]
  }
  dict set result hold $worst_hold
  dict set result endpoints $endpoints
  dict set result deficit $deficit
  return $result
}

# Format a measurement for the log
proc measure_text {result} {
  set setup [join [lmap {corner value} [dict get $result setup] {format "%s %.1f" $corner $value}] {, }]
  return [format "setup %s; worst hold %.1f ps; %d endpoints below %.1f ps, deficit %.1f ps" \
    $setup [dict get $result hold] [dict size [dict get $result endpoints]] $::target [dict get $result deficit]]
}

# Check setup against its floor
proc setup_verdict {result} {
  global before slack_margin
  dict for {corner value} [dict get $result setup] {
    set floor [expr {min([dict get $before setup $corner], $slack_margin) - 0.5}]
    if {$value < $floor} {
      return [format "setup %s %.1f ps below %.1f ps" $corner $value $floor]
    }
  }
  return ""
}

# Find the next flavour of a cell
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

# Find a net's driver
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

# List the candidate swaps for a hold endpoint
# Data path cells from the endpoint back to the launching register, each a
# flavour slower; then, for a macro, the clock buffers above its clock pins
# whose every sink is a macro clock pin, each a flavour faster. The worst
# path is taken in whichever mode it is worst.
proc candidates {pin_name} {
  global scan_enable block
  set pin $::endpoint_pins($pin_name)
  set worst {}
  foreach mode {func shift} {
    if {$mode eq "shift"} {
      unset_case_analysis $scan_enable
    }
    set path_ends [find_timing_paths -to $pin -path_delay min -group_path_count 1]
    if {[llength $path_ends]} {
      set path_end [lindex $path_ends 0]
      if {$worst eq "" || [$path_end slack] < [lindex $worst 0]} {
        set worst [list [$path_end slack] [[$path_end path] pins]]
      }
    }
    if {$mode eq "shift"} {
      set_case_analysis 0 $scan_enable
    }
  }
  if {$worst eq ""} {
    error "ECO hold: no hold path to $pin_name"
  }
  # Cells of the data path: those after the launching register's clock pin
  # The path lists its pins from the endpoint back; they are read from the
  # source on.
  set path_pins [lindex $worst 1]
  if {[get_full_name [lindex $path_pins 0]] eq [get_full_name $pin]} {
    set path_pins [lreverse $path_pins]
  }
  if {[get_full_name [lindex $path_pins end]] ne [get_full_name $pin]} {
    error "ECO hold: the hold path to $pin_name does not end there"
  }
  # A pin on a clock net (the tree's, and a register's or a macro's clock
  # pin) clears the list, so it keeps the launching register and the cells
  # after it.
  # A port of the block (a path from an input) is no cell of it.
  set cells {}
  foreach path_pin $path_pins {
    set cell [get_cells -quiet -of_objects $path_pin]
    set db_pin [sta::sta_to_db_pin $path_pin]
    if {[llength $cell] != 1 || $db_pin eq "NULL"} {
      continue
    }
    set net [$db_pin getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      set cells {}
      continue
    }
    set name [[sta::sta_to_db_inst $cell] getName]
    if {[lsearch -exact $cells $name] < 0} {
      lappend cells $name
    }
  }
  # The endpoint's own cell is not a candidate
  set end_cell [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName]
  set cells [lsearch -all -inline -not -exact $cells $end_cell]
  set result {}
  foreach name [lreverse $cells] {
    lappend result [list $name 1]
  }
  # Macro clock buffers
  set inst [$block findInst $end_cell]
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
        continue
      }
      set driver [net_driver $net]
      if {$driver eq {}} {
        continue
      }
      set only_macros 1
      foreach sink [$net getITerms] {
        if {$sink ne $driver && [[[$sink getInst] getMaster] getType] ne "BLOCK"} {
          set only_macros 0
        }
      }
      set driver_inst [$driver getInst]
      if {$only_macros && [string match BUF* [[$driver_inst getMaster] getName]]} {
        set entry [list [$driver_inst getName] -1]
        if {[lsearch -exact $result $entry] < 0} {
          lappend result $entry
        }
      }
    }
  }
  return $result
}

set before [measure]
progress "before: [measure_text $before]"
dict for {pin slack} [dict get $before endpoints] {
  progress [format "  %s %.1f ps" $pin $slack]
}

set edit_file $edits_path.partial
set edits [open $edit_file w]
set current $before
set tried [dict create]
set trials 0
set swaps 0
while {[dict get $current deficit] > 0 && $trials < $max_trials} {
  # Worst endpoint with an untried candidate
  set ordered [lsort -real -index 1 [lmap {pin slack} [dict get $current endpoints] {list $pin $slack}]]
  set trial_made 0
  foreach entry $ordered {
    lassign $entry pin slack
    foreach candidate [candidates $pin] {
      lassign $candidate name step
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "ECO hold: no instance $name in the database"
      }
      set old [[$inst getMaster] getName]
      set new [next_flavour $old $step]
      if {$new eq "" || [dict exists $tried "$name $new"]} {
        continue
      }
      # Keep clock buffers off SLVT
      # Two macro leaf buffers at SLVT took the static VSS drop to 1.0021% on
      # the first build with this stage (limit 1%).
      if {$step < 0 && [string match *_SL $new]} {
        continue
      }
      dict set tried "$name $new" 1
      incr trials
      set trial_made 1
      $inst swapMaster [$db findMaster $new]
      set trial [measure]
      set verdict [setup_verdict $trial]
      if {$verdict eq "" && [dict get $trial deficit] > [dict get $current deficit] - 0.2} {
        set verdict [format "deficit %.1f ps not below %.1f ps" [dict get $trial deficit] [dict get $current deficit]]
      }
      if {$verdict ne ""} {
        $inst swapMaster [$db findMaster $old]
        progress "swap $name $old to $new for $pin ([format %.1f $slack] ps) refused: $verdict"
        continue
      }
      puts $edits [list swap $name $old $new]
      flush $edits
      incr swaps
      set current $trial
      progress "swap $name $old to $new for $pin ([format %.1f $slack] ps): [measure_text $current]"
      break
    }
    if {$trial_made} {
      break
    }
  }
  if {!$trial_made} {
    progress "no untried candidate left on the endpoints below the target"
    break
  }
}
close $edits

set after [measure]
progress "after $swaps swaps in $trials trials: [measure_text $after]"
dict for {pin slack} [dict get $after endpoints] {
  progress [format "  left: %s %.1f ps" $pin $slack]
}
file rename -force $edit_file $edits_path
file delete $spef
