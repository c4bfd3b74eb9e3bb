# Leaf-level accept gates, constraints against the tree, then repair

set block [ord::get_db_block]

# Read the constraints again, so that port delays count from the registers'
# mean clock arrival instead of the ideal edge.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_sdc $::env(CONSTRAINTS_SDC)
estimate_parasitics -placement

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Take the tree out from behind each accept gate
# The tree builder puts two buffer levels behind even a small gated net and
# clocks the gate that much ahead of the register mean. Each gate instead
# drives its cluster of registers directly and is delayed below. An ICGx2
# drove 16 registers at 61.9 ps of clock slew at the typical corner, over
# the 60 ps limit: the gates are ICGx3.
set accept_gates {}
foreach instance [$block getInsts] {
  set name [$instance getName]
  if {![string match ICG* [[$instance getMaster] getName]]} {
    continue
  }
  set matched 0
  foreach pattern $::env(ACCEPT_GATES) {
    if {[string match $pattern $name]} {
      set matched 1
    }
  }
  if {!$matched} {
    continue
  }
  set output [[$instance findITerm GCLK] getNet]
  set sinks {}
  set buffers {}
  set nets [list $output]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set load [$iterm getInst]
        if {[string match BUF* [[$load getMaster] getName]]} {
          lappend buffers $load
          lappend next [[$load findITerm Y] getNet]
        } else {
          lappend sinks $iterm
        }
      }
    }
    set nets $next
  }
  foreach buffer $buffers {
    set net [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    if {$net ne $output} {
      odb::dbNet_destroy $net
    }
  }
  set pins {}
  foreach iterm $sinks {
    if {[$iterm getNet] ne $output} {
      $iterm disconnect
      $iterm connect $output
    }
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  $instance swapMaster [[ord::get_db] findMaster ICGx3_ASAP7_75t_SL]
  lappend accept_gates [list $instance $pins 0]
}
puts "Accept gates driving their registers directly: [llength $accept_gates]"
estimate_parasitics -placement

# Register mean of the rest of the block
set gated {}
foreach entry $accept_gates {
  foreach pin [lindex $entry 1] {
    dict set gated $pin 1
  }
}
set register_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {![dict exists $gated [get_full_name $pin]]} {
    lappend register_pins [get_full_name $pin]
  }
}
set target [mean_arrival $register_pins]
puts [format "Register mean: %.1f ps" $target]

# Delay each gate until its registers reach the mean
# Gates named in ACCEPT_GATE_SKEW aim later by the given ps, which their
# enables need and the stage logic after their registers can give.
proc gate_target {name mean} {
  foreach {pattern skew} $::env(ACCEPT_GATE_SKEW) {
    if {[string match $pattern $name]} {
      return [expr {$mean + $skew}]
    }
  }
  return $mean
}

for {set round 0} {$round < 20} {incr round} {
  set added 0
  set updated {}
  foreach entry $accept_gates {
    lassign $entry instance pins stages
    if {[mean_arrival $pins] < [gate_target [$instance getName] $target] - 8.0} {
      set name [$instance getName]
      set clock_pin [$instance findITerm CLK]
      set input [$clock_pin getNet]
      lassign [$instance getLocation] x y
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL] ${name}_delay$stages]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set net [odb::dbNet_create $block ${name}_delayed$stages]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $input
      [$buffer findITerm Y] connect $net
      $clock_pin disconnect
      $clock_pin connect $net
      incr stages
      incr added
    }
    lappend updated [list $instance $pins $stages]
  }
  set accept_gates $updated
  if {$added == 0} {
    break
  }
  estimate_parasitics -placement
}
foreach entry $accept_gates {
  lassign $entry instance pins stages
  puts [format "%s: %d delay stages, registers at %.1f ps" [$instance getName] $stages [mean_arrival $pins]]
}
global_connect
detailed_placement
estimate_parasitics -placement

# Allow hold buffers up to 40% of the instances. The broadcast inputs and the
# scan paths between gated branches need about 3,000, above the default 20%.
repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose
