# Fairness ECO on the sketch database

# Read the database unless a flow stage has loaded it
if {[info exists ::env(ECO_INPUT_ODB)]} {
  read_db $::env(ECO_INPUT_ODB)
  puts "Fairness ECO: read $::env(ECO_INPUT_ODB)"
}
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
puts "Fairness ECO: [llength [$block getInsts]] instances"

# Find an instance or stop
proc find_instance {name} {
  set instance [$::block findInst $name]
  if {$instance eq "NULL"} {
    error "Fairness ECO: no instance $name"
  }
  return $instance
}

# Find the net on an instance pin or stop
proc pin_net {instance pin} {
  set iterm [$instance findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "Fairness ECO: no net on [$instance getName]/$pin"
  }
  return [$iterm getNet]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_buffer {instance} {
  return [regexp {^(BUF|HB)} [[$instance getMaster] getName]]
}

# List flop inputs and ports that see the room flags other than through the stop nets
# Scan inputs are left out, since chains link the flags to their neighbours.
proc stray_endpoints {starts stops allowed} {
  set stop_names [dict create]
  foreach net $stops {
    dict set stop_names [$net getName] 1
  }
  set seen [dict create]
  set endpoints {}
  set nets $starts
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $seen [$net getName]] || [dict exists $stop_names [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      lappend endpoints "port [$bterm getName]"
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set instance [$iterm getInst]
      set master [$instance getMaster]
      if {[$master isSequential] || [$master getType] eq "BLOCK"} {
        set endpoint "[$instance getName]/[[$iterm getMTerm] getName]"
        if {[[$iterm getMTerm] getName] ne "SI" && [lsearch -exact $allowed $endpoint] < 0} {
          lappend endpoints $endpoint
        }
        continue
      }
      foreach output [$instance getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return [lsort -unique $endpoints]
}

# Registers that the change reads
# Synthesis recoded the clear state machine one-hot, and bit 2 is ZERO, so
# its output is clear_write. Every scan flop has QN only, so each of these
# nets carries the inverted register.
set reset_flop [find_instance {reset_n$_DFF_P_}]
set clear_hold_flop [find_instance {clear_hold_registered$_SDFF_PN1_}]
set clear_write_flop [find_instance {u_clear_control.state\[2\]$_DFF_P_}]
set port_nets [dict create]
dict set port_nets reset_asserted [pin_net $reset_flop QN]
dict set port_nets clear_hold_registered_n [pin_net $clear_hold_flop QN]
dict set port_nets clear_write_n [pin_net $clear_write_flop QN]
set room_flops {}
for {set bit 0} {$bit < 96} {incr bit} {
  set flop [find_instance "u_accept_logic.room_at_least\\\[$bit\\\]\$_SDFF_PN0_"]
  lappend room_flops $flop
  dict set port_nets "room_at_least_n\[$bit\]" [pin_net $flop QN]
}
set room_nets [lmap flop $room_flops {pin_net $flop QN}]

# Take the request bits after their input buffers
foreach lane {0 1 2 3} {
  for {set bit 0} {$bit < 24} {incr bit} {
    set bterm [$block findBTerm "lane${lane}_req_bank\[$bit\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "Fairness ECO: no port lane${lane}_req_bank\[$bit\]"
    }
    set net [$bterm getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
      set net [pin_net [[lindex $loads 0] getInst] Y]
    }
    dict set port_nets "lane${lane}_req_bank\[$bit\]" $net
  }
}

# Use the clock leaf of the room flags
set leaf_counts [dict create]
foreach flop $room_flops {
  dict incr leaf_counts [[pin_net $flop CLK] getName]
}
set leaf_name [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaf_counts] 0]
set clock_leaf [$block findNet $leaf_name]
dict set port_nets clk $clock_leaf
puts "Fairness ECO: clock leaf $leaf_name ([dict get $leaf_counts $leaf_name] of 96 room flags)"

# Find the accept buffers
# Each lane's port is traced back through buffers to the first buffer after
# the accept logic. The name is checked only after the structure, so that a
# database without the kit buffers still shows which paths bypass them.
set buffers {}
foreach lane {0 1 2 3} {
  set bterm [$block findBTerm lane${lane}_accept]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "Fairness ECO: no port lane${lane}_accept"
  }
  set net [$bterm getNet]
  set buffer ""
  while {[set iterm [driver $net]] ne "" && [is_buffer [$iterm getInst]]} {
    set buffer [$iterm getInst]
    set net [pin_net $buffer A]
  }
  if {$buffer eq ""} {
    error "Fairness ECO: no buffer drives port lane${lane}_accept"
  }
  lappend buffers $buffer
  puts "Fairness ECO: lane $lane accept buffer [$buffer getName] ([[$buffer getMaster] getName]), base accept on [$net getName]"
}

# Check that the room flags reach registers and ports only through the buffers
set stray [stray_endpoints $room_nets [lmap buffer $buffers {pin_net $buffer Y}] {}]
if {[llength $stray]} {
  puts "Fairness ECO: [llength $stray] endpoints read the room flags past the accept buffers:"
  foreach endpoint $stray {
    puts "  $endpoint"
  }
  error "Fairness ECO: the room flags bypass the accept buffers, so rewiring the buffers is not enough"
}
foreach buffer $buffers lane {0 1 2 3} {
  set kit_name "u_accept_logic.gen_accept\\\[$lane\\\].u_buffer.u_cell"
  if {[$buffer getName] ne $kit_name} {
    error "Fairness ECO: lane $lane ends in [$buffer getName], not in $kit_name"
  }
}
puts "Fairness ECO: every path from the room flags to a register or port passes the accept buffers"

# Read the mapped change
set file [open $::env(ECO_DELTA_NETLIST)]
set text [read $file]
close $file
set delta_ports {}
foreach {match direction name} [regexp -all -inline -line {^\s*(input|output)\s+\\?(\S+)\s*;} $text] {
  lappend delta_ports $name
}
set delta_cells {}
foreach {match master name pins} [regexp -all -inline {\n\s*(\w+)\s+\\?(\S+)\s*\(((?:\s*\.\w+\([^()]*\),?)+)\s*\);} $text] {
  set connections {}
  foreach {pin_match pin net} [regexp -all -inline {\.(\w+)\(\s*\\?([^()\s]+)\s*\)} $pins] {
    lappend connections $pin $net
  }
  lappend delta_cells [list $master $name $connections]
}
puts "Fairness ECO: $::env(ECO_DELTA_NETLIST) has [llength $delta_cells] cells and [llength $delta_ports] port bits"

# Move each buffer input to a new accept net
# The base decision keeps its net, which becomes the change's base input.
foreach buffer $buffers lane {0 1 2 3} {
  if {[$block findNet fairness_eco_accept_$lane] ne "NULL"} {
    error "Fairness ECO: net fairness_eco_accept_$lane exists already; was the ECO applied before?"
  }
  set input [$buffer findITerm A]
  dict set port_nets "base_accept\[$lane\]" [$input getNet]
  set accept_net [odb::dbNet_create $block fairness_eco_accept_$lane]
  $input disconnect
  $input connect $accept_net
  dict set port_nets "accept\[$lane\]" $accept_net
}
foreach port $delta_ports {
  if {![dict exists $port_nets $port]} {
    error "Fairness ECO: nothing in the database for the change's port $port"
  }
}

# Create the change's cells
# Flops become the scan flop of their size and threshold voltage, as in the
# flow's scan step, and take the register names that synthesis gives.
set scan_enable [pin_net [lindex $room_flops 0] SE]
set new_cells {}
set new_flops {}
foreach cell $delta_cells {
  lassign $cell master_name name connections
  if {[regsub {^DFFHQN(x[0-9])} $master_name {SDFH\1} scan_name]} {
    if {![regexp {^refused_last\[([0-3])\]} $name -> lane]} {
      error "Fairness ECO: unexpected flop $name in the change"
    }
    set master [$db findMaster $scan_name]
    set instance_name "u_accept_logic.refused_last\\\[$lane\\\]\$_SDFF_PN0_"
  } else {
    set master [$db findMaster $master_name]
    set instance_name fairness_eco_[string trimleft $name _]
  }
  if {$master eq "NULL"} {
    error "Fairness ECO: no master for $master_name"
  }
  if {[$block findInst $instance_name] ne "NULL"} {
    error "Fairness ECO: $instance_name exists already; was the ECO applied before?"
  }
  set instance [odb::dbInst_create $block $master $instance_name]
  foreach {pin net_name} $connections {
    if {[dict exists $port_nets $net_name]} {
      set net [dict get $port_nets $net_name]
    } else {
      set net [$block findNet fairness_eco_net_[string trimleft $net_name _]]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block fairness_eco_net_[string trimleft $net_name _]]
      }
    }
    set iterm [$instance findITerm $pin]
    if {$iterm eq "NULL"} {
      error "Fairness ECO: $master_name has no pin $pin"
    }
    $iterm connect $net
  }
  if {[$master isSequential]} {
    [$instance findITerm SE] connect $scan_enable
    lappend new_flops $instance
  }
  lappend new_cells $instance
}
puts "Fairness ECO: created [llength $new_cells] cells ([llength $new_flops] flops)"

# Place each new cell at the centre of the cells it connects to
# Nets of more than 24 pins (clock, scan enable, requests) would pull the
# cells towards their far loads, so they are left out.
set locations [dict create]
foreach pass {1 2 3 4} {
  foreach instance $new_cells {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$instance getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 24} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $instance} {
          continue
        }
        if {[dict exists $locations [$neighbour getName]]} {
          lassign [dict get $locations [$neighbour getName]] x y
        } elseif {[lsearch -exact $new_cells $neighbour] < 0} {
          lassign [$neighbour getLocation] x y
        } else {
          continue
        }
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if {$count} {
      dict set locations [$instance getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
foreach instance $new_cells {
  if {![dict exists $locations [$instance getName]]} {
    error "Fairness ECO: no placed neighbour for [$instance getName]"
  }
  $instance setLocation {*}[dict get $locations [$instance getName]]
  $instance setPlacementStatus PLACED
}

# Splice the new flops into the chain after the nearest room flag
set centre_x 0
set centre_y 0
foreach flop $new_flops {
  lassign [$flop getLocation] x y
  incr centre_x [expr {$x / [llength $new_flops]}]
  incr centre_y [expr {$y / [llength $new_flops]}]
}
set best ""
foreach flop $room_flops {
  set successors {}
  foreach iterm [[pin_net $flop QN] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend successors $iterm
    }
  }
  set scan_out [lsearch -inline -glob [lmap bterm [[pin_net $flop QN] getBTerms] {$bterm getName}] scan_out*]
  if {[llength $successors] + [llength $scan_out] != 1} {
    continue
  }
  lassign [$flop getLocation] x y
  set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
  if {$best eq "" || $distance < [lindex $best 0]} {
    set best [list $distance $flop [lindex $successors 0] $scan_out]
  }
}
if {$best eq ""} {
  error "Fairness ECO: no room flag with a single scan successor"
}
lassign $best distance chain_flop successor scan_out
set link [pin_net $chain_flop QN]
set new_flops [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $new_flops]
foreach flop $new_flops {
  [$flop findITerm SI] connect $link
  set link [pin_net $flop QN]
}
# Four more inverting stages keep the chain's parity, since every link in
# the flow runs from QN to SI.
if {$successor ne ""} {
  set successor_name "[[$successor getInst] getName]/SI"
  $successor disconnect
  $successor connect $link
} else {
  set successor_name $scan_out
  set bterm [$block findBTerm $scan_out]
  $bterm disconnect
  $bterm connect $link
}
puts "Fairness ECO: new flops in the chain between [$chain_flop getName] and $successor_name"
global_connect

# Free the sites around the new cells
# A routed database is filled. Only the fillers within 3 um across and 1 um
# up or down of a new cell's target go, and the gaps are filled again after
# legalization.
set reach_x [expr {3 * $dbu}]
set reach_y [expr {1 * $dbu}]
set targets [dict create]
foreach instance $new_cells {
  lassign [dict get $locations [$instance getName]] x y
  dict lappend targets [expr {$x / $reach_x}],[expr {$y / $reach_y}] [list $x $y]
}
set fillers_removed 0
foreach instance [$block getInsts] {
  if {[[$instance getMaster] getType] ne "CORE_SPACER"} {
    continue
  }
  lassign [$instance getLocation] x y
  set near 0
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key [expr {$x / $reach_x + $dx}],[expr {$y / $reach_y + $dy}]
      if {[dict exists $targets $key]} {
        foreach target [dict get $targets $key] {
          lassign $target tx ty
          if {abs($x - $tx) <= $reach_x && abs($y - $ty) <= $reach_y} {
            set near 1
          }
        }
      }
    }
  }
  if {$near} {
    odb::dbInst_destroy $instance
    incr fillers_removed
  }
}
puts "Fairness ECO: removed $fillers_removed fillers around the new cells"

# Legalize the new cells alone
# A site of padding on each side keeps their pins off the pins of the
# locked cells beside them, as in the clock ECO (DRT-1231).
set locked {}
set before [dict create]
foreach instance [$block getInsts] {
  if {[lsearch -exact $new_cells $instance] >= 0} {
    continue
  }
  if {[[$instance getMaster] getType] ne "CORE_SPACER"} {
    dict set before [$instance getName] [$instance getLocation]
  }
  if {[$instance getPlacementStatus] eq "PLACED"} {
    $instance setPlacementStatus LOCKED
    lappend locked $instance
  }
}
# The flops' escaped names defeat the name lookup of set_placement_padding,
# so the padding is set on the instances themselves.
foreach instance $new_cells {
  dpl::set_padding_inst $instance 1 1
}
detailed_placement
foreach instance $locked {
  $instance setPlacementStatus PLACED
}
if {$fillers_removed} {
  filler_placement $::env(FILL_CELLS)
  global_connect
}
check_placement

# Count the cells added, removed and moved
set moved 0
set removed 0
dict for {name location} $before {
  set instance [$block findInst $name]
  if {$instance eq "NULL"} {
    incr removed
  } elseif {$location ne [$instance getLocation]} {
    incr moved
  }
}
set displacement 0
foreach instance $new_cells {
  lassign [dict get $locations [$instance getName]] x y
  lassign [$instance getLocation] legal_x legal_y
  set displacement [expr {max($displacement, abs($legal_x - $x) + abs($legal_y - $y))}]
}
puts [format "Fairness ECO: cells added %d, removed %d, moved %d; largest legalizer move of a new cell %.2f um" \
  [llength $new_cells] $removed $moved [expr {$displacement / double($dbu)}]]

# Check that every load of the room flags sees the new accept
set accept_nets [lmap lane {0 1 2 3} {dict get $port_nets "accept\[$lane\]"}]
set allowed [lmap flop $new_flops {string cat [$flop getName] /D}]
set stray [stray_endpoints $room_nets $accept_nets $allowed]
if {[llength $stray]} {
  puts "Fairness ECO: [llength $stray] endpoints still read the base accept:"
  foreach endpoint $stray {
    puts "  $endpoint"
  }
  error "Fairness ECO: incomplete"
}
puts "Fairness ECO: every load of the room flags reads them through the new accept"

if {[info exists ::env(ECO_OUTPUT_ODB)]} {
  write_db $::env(ECO_OUTPUT_ODB)
  puts "Fairness ECO: wrote $::env(ECO_OUTPUT_ODB)"
}
if {[info exists ::env(ECO_OUTPUT_VERILOG)]} {
  write_verilog $::env(ECO_OUTPUT_VERILOG)
  puts "Fairness ECO: wrote $::env(ECO_OUTPUT_VERILOG)"
}
