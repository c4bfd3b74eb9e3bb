# Timing ECO on the detail-routed database: threshold voltage swaps
#
# Reads 5_route.odb and extracts it. Setup at the slow corner and the slew
# and capacitance limits are judged with the functional constraints
# (constraints/LEVEL/func.sdc, scan enable held at 0), as sign-off judges
# them; hold at the fast corner with the scan enable released as well, so
# that shift paths count.
#
# Where setup misses its margin, the combinational cells of the failing
# paths move to a faster threshold voltage (RVT to LVT to SLVT). The three
# flavours of an ASAP7 cell share footprint and pins, so the swap needs no
# placement and no routing, only a new GDS. A swap that takes hold below its
# margin (or below where it was) is taken back, in batches: the swapped
# cells on the hold paths below that floor. Slew, capacitance and hold
# misses that remain are reported, not repaired: the resizer's buffering
# stops on a database read from disk on this version (RSZ-0074, and a
# crash in makeBufferedNetGroute).
#
# Extraction drops the router's patches (minimum-area and end-cap shapes)
# from the wires in memory, so this session only writes the swaps to
# 5_eco_swaps.txt; flow/backend/eco_apply.tcl applies them to the routed
# database read afresh. Margins: 10 ps of setup (the sign-off extraction read
# the lane's worst path 7 ps slower than OpenRCX), 10 ps of hold.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

set block [ord::get_db_block]
set db [ord::get_db]
set setup_margin 10
set hold_margin 10
set max_rounds 20
set func_sdc constraints/$::env(DESIGN_NAME)/func.sdc
set scan_enable [get_ports -quiet scan_en]

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_sdc $func_sdc
set_propagated_clock [all_clocks]

proc extract {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/$name.spef
  write_spef $spef
  foreach scene [get_scenes] {
    puts "ECO: parasitics of the $scene corner from $spef"
    read_spef -corner $scene $spef
  }
}

proc functional {} {
  global scan_enable
  if {[llength $scan_enable]} {
    set_case_analysis 0 $scan_enable
  }
}

proc shift_released {} {
  global scan_enable
  if {[llength $scan_enable]} {
    unset_case_analysis $scan_enable
  }
}

proc worst_hold {} {
  shift_released
  set hold [worst_slack -min]
  functional
  return $hold
}

proc report_checks_summary {label} {
  functional
  set setup [worst_slack -max]
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  set hold [worst_hold]
  puts [format "ECO %s: worst setup %.1f ps (functional), worst hold %.1f ps (scan enable free), %d slew and %d capacitance violations" \
    $label $setup $hold $slew $cap]
  return [list $setup $hold $slew $cap]
}

# Cells on the hold paths (scan enable free) whose slack is below floor
proc hold_path_cells {floor} {
  shift_released
  set cells {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                      -slack_max $floor] {
    foreach pin [[$path_end path] pins] {
      set cell [get_cells -quiet -of_objects $pin]
      if {[llength $cell] == 1} {
        dict set cells [get_full_name $cell] 1
      }
    }
  }
  functional
  return $cells
}

# The next faster flavour of a cell, or "" for none
proc faster_master {name} {
  global db
  if {[regexp {^(SDF|DFF|ICG|DHL|DLL|TAP|FILL|DECAP)} $name]} {
    return ""
  }
  foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
    if {[string match *$from $name]} {
      set master [$db findMaster [string range $name 0 end-[string length $from]]$to]
      if {$master ne "NULL"} {
        return $master
      }
    }
  }
  return ""
}

extract 5_eco_before
lassign [report_checks_summary "before"] setup hold slew cap

set swap_file [open $::env(RESULTS_DIR)/5_eco_swaps.txt w]
puts $swap_file "# Threshold voltage swaps of the timing ECO: instance, master before, master after"
if {$setup >= $setup_margin && $hold >= $hold_margin && $slew == 0 && $cap == 0} {
  puts "ECO: every check meets its margin, no swap"
  close $swap_file
  exit
}

# The router keeps callbacks on every net of a routed database; it needs its
# pin access and global routes before any cell changes
set layers flow/$::env(DESIGN_NAME)/global_route.tcl
if {[file exists $layers]} {
  source $layers
}
pin_access
global_route -verbose

set swaps 0
set hold_floor [expr {min($hold, $hold_margin)}]
for {set round 1} {$round <= $max_rounds && $setup < $setup_margin} {incr round} {
  functional
  set candidates {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
                      -slack_max $setup_margin] {
    foreach pin [[$path_end path] pins] {
      set cell [get_cells -quiet -of_objects $pin]
      if {[llength $cell] != 1} {
        continue
      }
      set name [get_full_name $cell]
      if {![dict exists $candidates $name]} {
        dict set candidates $name 1
      }
    }
  }
  set changed {}
  foreach name [dict keys $candidates] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set old [$inst getMaster]
    set new [faster_master [$old getName]]
    if {$new eq ""} {
      continue
    }
    $inst swapMaster $new
    lappend changed [list $inst $old $new]
  }
  if {![llength $changed]} {
    puts "ECO round $round: no faster flavour left on the failing paths"
    break
  }
  # Take back, in one batch, the swapped cells that lie on the hold paths
  # below the floor; if hold has not recovered after three batches, the
  # whole round. One timing update a batch, where a cell-by-cell take-back
  # cost two full updates a cell (over an hour on the sketch partition).
  for {set batch 0} {$batch < 3 && [worst_hold] < $hold_floor - 0.5} {incr batch} {
    set failing [hold_path_cells [expr {$hold_floor - 0.5}]]
    set kept {}
    set reverted 0
    foreach entry $changed {
      lassign $entry inst old new
      if {[dict exists $failing [$inst getName]]} {
        $inst swapMaster $old
        incr reverted
      } else {
        lappend kept $entry
      }
    }
    set changed $kept
    puts "ECO round $round: $reverted swaps taken back for hold"
    if {$reverted == 0} {
      break
    }
  }
  if {[worst_hold] < $hold_floor - 0.5} {
    foreach entry $changed {
      lassign $entry inst old new
      $inst swapMaster $old
    }
    puts "ECO round $round: hold below [format %.1f $hold_floor] ps, all [llength $changed] swaps of the round taken back"
    set changed {}
  }
  incr swaps [llength $changed]
  foreach entry $changed {
    lassign $entry inst old new
    puts $swap_file "[$inst getName] [$old getName] [$new getName]"
  }
  functional
  set setup [worst_slack -max]
  puts [format "ECO round %d: %d cells swapped to a faster flavour, worst setup %.1f ps, worst hold %.1f ps" \
    $round [llength $changed] $setup [worst_hold]]
  if {![llength $changed]} {
    break
  }
}
puts "ECO: $swaps threshold voltage swaps in all"

close $swap_file
report_checks_summary "after"
