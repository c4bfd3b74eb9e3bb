# Top timing ECO by threshold voltage swaps
#
# The top's own version of flow/backend/eco_timing.tcl. Both decide swaps on
# the extracted, detail-routed database and write them to 5_eco_swaps.txt
# for flow/backend/eco_apply.tcl. The three flavours of an ASAP7 cell share
# footprint and pins, so no swap needs placement or routing.
#
# Setup misses move data path cells to a faster flavour. Cells of the clock
# network are never candidates there: the shared script also takes leaf
# buffers of the launching clock path, which moves whole branches, and it
# skips every cell whose name holds a bus index. Where the late search and
# refresh registers still miss, their delay chains move to a slower flavour.
#
# Hold misses (scan enable free, both corners loaded) are repaired in two
# ways. A clock gate on the capturing clock path moves to a faster flavour
# where that lowers the hold TNS and costs no setup below its floor (a gate
# at the end of a setup miss, where it gains setup and costs no hold): the
# gates of the register bank and the hot-set table are ICGx1 RVT cells that
# drive a long wire to their branch, up to 150 ps at SS. Late port registers
# get the same treatment. Data path cells with setup slack to spare, the
# launching register included, then move to a slower flavour. Slew misses
# move their driver to the fastest flavour, and those left are listed in
# 5_eco_resize.txt for a stronger cell (flow/skew_partitioner/eco_route.tcl).
#
# Margins: 10 ps of setup and hold. A slower swap needs 40 ps of setup
# slack at the cell's outputs.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

set block [ord::get_db_block]
set db [ord::get_db]

# Rename the nets that bear an instance's name
# The clock hooks name a delay buffer and its output net alike. The
# extracted SPEF then maps both to one name, and reading it back left the
# partition feeds and the root delay chain without parasitics, 90 ps early
# at lane 3. eco_apply.tcl renames them the same way on the database it
# writes.
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    set new ${name}_net
    if {[$block findNet $new] ne "NULL" || ![$net rename $new]} {
      error "ECO: cannot rename net $name"
    }
  }
}

set setup_margin 10
set hold_margin 10
set slower_guard 40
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

proc hold_tns {} {
  shift_released
  set tns [total_negative_slack -min]
  functional
  return $tns
}

proc report_checks_summary {label} {
  functional
  set setup [worst_slack -max]
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  shift_released
  set hold [worst_slack -min]
  set tns [total_negative_slack -min]
  functional
  puts [format "ECO %s: worst setup %.1f ps (functional), worst hold %.1f ps and hold TNS %.1f ps (scan enable free), %d slew and %d capacitance violations" \
    $label $setup $hold $tns $slew $cap]
  return [list $setup $hold $slew $cap]
}

# Database name of a pin's instance, or "" for a port
proc pin_instance {pin} {
  set cell [get_cells -quiet -of_objects $pin]
  if {[llength $cell] != 1} {
    return ""
  }
  return [[sta::sta_to_db_inst $cell] getName]
}

# Cells of a path's data part, the clock network left out
proc data_cells {path} {
  set cells {}
  foreach pin [$path pins] {
    if {[sta::is_clock $pin]} {
      continue
    }
    set name [pin_instance $pin]
    if {$name ne ""} {
      dict set cells $name 1
    }
  }
  return [dict keys $cells]
}

# Cells of the setup paths (functional) whose slack is below floor
proc setup_path_cells {floor} {
  functional
  set cells {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                      -slack_max $floor] {
    foreach name [data_cells [$path_end path]] {
      dict set cells $name 1
    }
    foreach pin [[$path_end target_clk_path] pins] {
      set name [pin_instance $pin]
      if {$name ne ""} {
        dict set cells $name 1
      }
    }
  }
  return $cells
}

# Cells on the hold paths (scan enable free) whose slack is below floor
proc hold_path_cells {floor} {
  shift_released
  set cells {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                      -slack_max $floor] {
    foreach pin [[$path_end path] pins] {
      set name [pin_instance $pin]
      if {$name ne ""} {
        dict set cells $name 1
      }
    }
  }
  functional
  return $cells
}

# The next flavour of a cell in a list of suffixes, or "" for none
proc next_flavour {name order} {
  global db
  foreach {from to} $order {
    if {[string match *$from $name]} {
      set master [$db findMaster [string range $name 0 end-[string length $from]]$to]
      if {$master ne "NULL"} {
        return $master
      }
    }
  }
  return ""
}

proc faster_master {name} {
  if {[regexp {^(SDF|DFF|ICG|DHL|DLL|TAP|FILL|DECAP)} $name]} {
    return ""
  }
  return [next_flavour $name {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL}]
}

proc slower_master {name} {
  if {[regexp {^(ICG|TAP|FILL|DECAP)} $name]} {
    return ""
  }
  return [next_flavour $name {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R}]
}

proc faster_gate {name} {
  if {![string match ICG* $name]} {
    return ""
  }
  return [next_flavour $name {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL}]
}

# Worst setup slack at a cell's outputs
proc output_setup_slack {inst} {
  set slack 1e9
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {[llength $pin] == 1} {
      set value [get_property $pin slack_max]
      if {$value ne "" && $value < $slack} {
        set slack $value
      }
    }
  }
  return $slack
}

proc record {entries} {
  global swap_file
  foreach entry $entries {
    lassign $entry inst old new
    puts $swap_file [list [$inst getName] [$old getName] [$new getName]]
  }
}

# Take back the swaps that lie on setup paths below floor, in up to three
# batches; return the swaps kept
proc keep_setup {changed floor label} {
  functional
  for {set batch 0} {$batch < 3 && [worst_slack -max] < $floor - 0.5} {incr batch} {
    set failing [setup_path_cells [expr {$floor - 0.5}]]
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
    puts "ECO $label: $reverted swaps taken back for setup"
    if {$reverted == 0} {
      break
    }
  }
  if {[worst_slack -max] < $floor - 0.5} {
    foreach entry $changed {
      lassign $entry inst old new
      $inst swapMaster $old
    }
    puts "ECO $label: setup below [format %.1f $floor] ps, all [llength $changed] swaps taken back"
    set changed {}
  }
  return $changed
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

# Give the router its pin access and global routes before any cell changes
set layers flow/$::env(DESIGN_NAME)/global_route.tcl
if {[file exists $layers]} {
  source $layers
}
pin_access
global_route -verbose

# Repair setup
set swaps 0
set hold_floor [expr {min($hold, $hold_margin)}]
for {set round 1} {$round <= $max_rounds && $setup < $setup_margin} {incr round} {
  functional
  set candidates {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
                      -slack_max $setup_margin] {
    foreach name [data_cells [$path_end path]] {
      dict set candidates $name 1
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

  # Take back swaps on hold paths below the floor, in batches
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
  record $changed
  functional
  set setup [worst_slack -max]
  puts [format "ECO round %d: %d cells swapped to a faster flavour, worst setup %.1f ps, worst hold %.1f ps" \
    $round [llength $changed] $setup [worst_hold]]
  if {![llength $changed]} {
    break
  }
}

# Delay the capture of the late registers
# The clock hook puts the search and refresh registers behind chains of
# delay buffers (register_skew_*). Where a path into them still misses
# setup, the chain moves to a slower flavour as a whole, if that costs no
# hold below its floor.
functional
set chain {}
set late_ends {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
                    -slack_max $setup_margin] {
  foreach pin [[$path_end target_clk_path] pins] {
    set name [pin_instance $pin]
    if {[string match register_skew_* $name]} {
      dict set chain $name 1
      dict set late_ends [get_full_name [$path_end pin]] 1
    }
  }
}
proc late_slack {ends} {
  set slack 1e9
  foreach name $ends {
    set slack [expr {min($slack, [get_property [get_pins $name] slack_max])}]
  }
  return $slack
}
if {[dict size $chain]} {
  set setup_before [late_slack [dict keys $late_ends]]
  set floor [expr {min([worst_slack -max], $setup_margin)}]
  set tns_before [hold_tns]
  set changed {}
  foreach name [dict keys $chain] {
    set inst [$block findInst $name]
    set old [$inst getMaster]
    set new [slower_master [$old getName]]
    if {$new ne ""} {
      $inst swapMaster $new
      lappend changed [list $inst $old $new]
    }
  }
  set setup_after [late_slack [dict keys $late_ends]]
  set hold_after [worst_hold]
  set tns_after [hold_tns]
  if {$setup_after > $setup_before + 0.5 && [worst_slack -max] >= $floor - 0.5 \
        && $hold_after >= $hold_floor - 0.5 && $tns_after >= $tns_before - 0.5} {
    record $changed
    incr swaps [llength $changed]
    set setup $setup_after
    puts [format "ECO capture: %d delay buffers slower, worst setup of their registers %.1f to %.1f ps, worst hold %.1f ps" \
      [llength $changed] $setup_before $setup_after $hold_after]
  } else {
    foreach entry $changed {
      lassign $entry inst old new
      $inst swapMaster $old
    }
    puts [format "ECO capture: %d delay buffers kept, slower they give their registers setup %.1f ps, worst hold %.1f ps, hold TNS %.1f ps" \
      [llength $changed] $setup_after $hold_after $tns_after]
  }
}

# Repair hold at the capturing clock gates
set setup_floor [expr {min([worst_slack -max], $setup_margin)}]
shift_released
set gates {}
foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                    -slack_max $hold_margin] {
  foreach pin [[$path_end target_clk_path] pins] {
    set name [pin_instance $pin]
    if {$name ne "" && [faster_gate [[[$block findInst $name] getMaster] getName]] ne ""} {
      dict incr gates $name
    }
  }
}
functional
foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
                    -slack_max $setup_margin] {
  set name [pin_instance [$path_end pin]]
  if {$name ne "" && [faster_gate [[[$block findInst $name] getMaster] getName]] ne ""} {
    dict incr gates $name
  }
}
puts "ECO: [dict size $gates] clock gates on the capturing clock paths of hold misses or at setup misses"
set tns [hold_tns]
set worst_setup [worst_slack -max]
foreach name [lsort [dict keys $gates]] {
  set inst [$block findInst $name]
  set old [$inst getMaster]
  set new [faster_gate [$old getName]]
  $inst swapMaster $new
  set new_tns [hold_tns]
  set new_setup [worst_slack -max]
  set gain [expr {$new_tns > $tns + 0.5 || ($new_setup > $worst_setup + 0.5 && $worst_setup < $setup_margin)}]
  if {$gain && $new_tns >= $tns - 0.5 && $new_setup >= min($setup_floor, $worst_setup) - 0.5} {
    puts [format "ECO gate %s: %s, hold TNS %.1f to %.1f ps, worst setup %.1f ps" \
      $name [$new getName] $tns $new_tns $new_setup]
    set tns $new_tns
    set worst_setup $new_setup
    record [list [list $inst $old $new]]
    incr swaps
  } else {
    $inst swapMaster $old
    puts [format "ECO gate %s: kept, hold TNS would be %.1f ps (now %.1f), worst setup %.1f ps" \
      $name $new_tns $tns $new_setup]
  }
}

# Pull the late port registers in
# A gated branch of a port register can arrive far behind the mean of all
# port registers when its gate drives a long wire. Its gate moves to a
# faster flavour where that lowers the worst port register deviation and
# costs neither hold (in all) nor setup below its floor. Arrivals here are
# the slow corner's without derating, which reads the sign-off's deviation
# about 30 ps higher; port_limit is set low for that.
set port_limit 45
set port_clock core_clk
proc port_clock_pins {} {
  global port_clock
  set sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend sources [get_full_name $source]
    }
  }
  set inputs {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {![string match scan_* $name] && $name ni $sources} {
      lappend inputs $port
    }
  }
  set cells {}
  foreach cell [concat [get_fanout -from $inputs -endpoints_only -flat -only_cells -trace_arcs timing] \
                  [get_fanin -to [all_outputs] -startpoints_only -flat -only_cells -trace_arcs timing]] {
    if {[string match SDF* [get_property $cell ref_name]]} {
      dict set cells [get_full_name $cell] 1
    }
  }
  set pins {}
  foreach name [dict keys $cells] {
    set pin [get_pins $name/CLK]
    if {$port_clock in [lmap clock [get_property $pin clocks] {get_full_name $clock}]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc port_deviations {pins} {
  set total 0.0
  set arrivals {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    lappend arrivals [list $pin $arrival]
    set total [expr {$total + $arrival}]
  }
  set mean [expr {$total / [llength $pins]}]
  return [lmap entry $arrivals {list [lindex $entry 0] [expr {[lindex $entry 1] - $mean}]}]
}

proc worst_deviation {pins} {
  set worst 0.0
  foreach entry [port_deviations $pins] {
    set worst [expr {max($worst, abs([lindex $entry 1]))}]
  }
  return $worst
}

functional
set port_pins [port_clock_pins]
set deviation [worst_deviation $port_pins]
puts [format "ECO ports: %d port registers, worst deviation %.1f ps" [llength $port_pins] $deviation]
foreach entry [port_deviations $port_pins] {
  lassign $entry pin offset
  if {$offset <= $port_limit} {
    continue
  }
  set register [pin_instance $pin]
  set data_pin {}
  foreach cell_pin [get_pins -of_objects [get_cells -of_objects $pin]] {
    if {[get_property $cell_pin lib_pin_name] eq "D"} {
      set data_pin $cell_pin
    }
  }
  set path_end [lindex [find_timing_paths -path_delay max -to $data_pin] 0]
  if {$path_end eq ""} {
    puts "ECO ports: no path to $register"
    continue
  }
  foreach clock_pin [[$path_end target_clk_path] pins] {
    set name [pin_instance $clock_pin]
    if {$name eq ""} {
      continue
    }
    set inst [$block findInst $name]
    set old [$inst getMaster]
    set new [faster_gate [$old getName]]
    if {$new eq ""} {
      continue
    }
    set tns [hold_tns]
    $inst swapMaster $new
    set new_deviation [worst_deviation $port_pins]
    set new_tns [hold_tns]
    set new_setup [worst_slack -max]
    if {$new_deviation < $deviation - 0.5 && $new_tns >= $tns - 0.5 && $new_setup >= $setup_floor - 0.5} {
      puts [format "ECO ports: %s of %s to %s, worst deviation %.1f to %.1f ps" \
        $name $register [$new getName] $deviation $new_deviation]
      set deviation $new_deviation
      record [list [list $inst $old $new]]
      incr swaps
    } else {
      $inst swapMaster $old
      puts [format "ECO ports: %s of %s kept, deviation would be %.1f ps, hold TNS %.1f ps, worst setup %.1f ps" \
        $name $register $new_deviation $new_tns $new_setup]
    }
  }
}

# Repair hold on data paths
for {set round 1} {$round <= $max_rounds} {incr round} {
  shift_released
  set path_ends [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                   -slack_max $hold_margin]
  if {![llength $path_ends]} {
    functional
    break
  }
  set candidates {}
  foreach path_end $path_ends {
    set endpoint [pin_instance [$path_end pin]]
    foreach name [data_cells [$path_end path]] {
      if {$name ne $endpoint} {
        dict set candidates $name 1
      }
    }
  }
  functional
  set changed {}
  foreach name [dict keys $candidates] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set old [$inst getMaster]
    set new [slower_master [$old getName]]
    if {$new eq "" || [output_setup_slack $inst] < $slower_guard} {
      continue
    }
    $inst swapMaster $new
    lappend changed [list $inst $old $new]
  }
  if {![llength $changed]} {
    puts "ECO hold round $round: no slower flavour left on the failing paths"
    break
  }
  set changed [keep_setup $changed $setup_floor "hold round $round"]
  incr swaps [llength $changed]
  record $changed
  puts [format "ECO hold round %d: %d cells swapped to a slower flavour, worst hold %.1f ps, hold TNS %.1f ps, worst setup %.1f ps" \
    $round [llength $changed] [worst_hold] [hold_tns] [worst_slack -max]]
  if {![llength $changed]} {
    break
  }
}

# Repair slew at the drivers
functional
sta::redirect_string_begin
report_check_types -max_slew -violators
set text [sta::redirect_string_end]
set drivers {}
foreach line [split $text "\n"] {
  if {[regexp {^(\S+)/(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-?[0-9.]+\s+\(VIOLATED\)} $line -> name port]} {
    set net [[sta::sta_to_db_pin [get_pins $name/$port]] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set drivers [[$iterm getInst] getName] 1
      }
    }
  }
}
if {[sta::max_slew_violation_count] > 0 && [dict size $drivers] == 0} {
  error "ECO slew: [sta::max_slew_violation_count] violations, but no violating pin read from the report"
}
set hold_now [worst_hold]
foreach name [dict keys $drivers] {
  set inst [$block findInst $name]
  set old [$inst getMaster]
  set new [faster_master [$old getName]]
  if {$new eq ""} {
    puts "ECO slew: no faster flavour for $name ([$old getName])"
    continue
  }
  set next [faster_master [$new getName]]
  if {$next ne ""} {
    set new $next
  }
  $inst swapMaster $new
  if {[worst_hold] < min($hold_now, $hold_margin) - 0.5 || [worst_slack -max] < $setup_floor - 0.5} {
    $inst swapMaster $old
    puts "ECO slew: $name kept at [$old getName], the swap costs hold or setup"
    continue
  }
  puts "ECO slew: $name [$old getName] to [$new getName]"
  record [list [list $inst $old $new]]
  incr swaps
}
puts "ECO: $swaps threshold voltage swaps in all"

# List stronger drivers for the slew misses left
# A driver at its fastest flavour that still misses gets a cell of twice
# the drive; eco_route.tcl places it and routes its nets again.
set stronger {
  BUFx2 BUFx4f BUFx3 BUFx6f BUFx4 BUFx8 BUFx4f BUFx8 BUFx5 BUFx8
  INVx1 INVx2 INVx2 INVx4 INVx3 INVx6 INVx4 INVx8
}
functional
sta::redirect_string_begin
report_check_types -max_slew -violators
set text [sta::redirect_string_end]
set drivers {}
foreach line [split $text "\n"] {
  if {[regexp {^(\S+)/(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-?[0-9.]+\s+\(VIOLATED\)} $line -> name port]} {
    set net [[sta::sta_to_db_pin [get_pins $name/$port]] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set drivers [[$iterm getInst] getName] 1
      }
    }
  }
}
set resize_file [open $::env(RESULTS_DIR)/5_eco_resize.txt w]
puts $resize_file "# Stronger drivers for slew: instance, master before, master after"
foreach name [dict keys $drivers] {
  set inst [$block findInst $name]
  set old [[$inst getMaster] getName]
  if {![regexp {^([A-Za-z]+x[0-9a-z]+)(_ASAP7_75t_[A-Z]+)$} $old -> base flavour] || ![dict exists $stronger $base]} {
    puts "ECO slew: no stronger cell listed for $name ($old)"
    continue
  }
  set new [dict get $stronger $base]$flavour
  puts $resize_file [list $name $old $new]
  puts "ECO slew: $name listed for $new"
}
close $resize_file

close $swap_file
report_checks_summary "after"
