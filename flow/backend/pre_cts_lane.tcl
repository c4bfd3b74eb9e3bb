# Clock wire estimate and leaf-level gates on the accept path

source flow/backend/pre_cts.tcl

# The accept input reaches these gates' enables late in the cycle. The tree
# builder clocks a gate ahead of its registers by the depth of the tree
# behind it, so each gate is cloned into one gate per small cluster of its
# registers, which the tree then clocks close to the register mean. The
# clones are SLVT, whose enable setup at SS is 34 ps against 57 ps.
set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster ICGx1_ASAP7_75t_SL]
set cluster_size $::env(ACCEPT_GATE_CLUSTER)

# Split sinks into clusters of at most the cluster size by halving the longer side
proc split_sinks {sinks size} {
  if {[llength $sinks] <= $size} {
    return [list $sinks]
  }
  set xs {}
  set ys {}
  foreach sink $sinks {
    lappend xs [lindex $sink 1]
    lappend ys [lindex $sink 2]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [split_sinks [lrange $sorted $half end] $size]]
}

set gates 0
set clones 0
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
  incr gates

  # Collect the gate's clock sinks with their places
  set output [[$instance findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$output getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    lappend sinks [list $iterm $x $y]
  }

  # Keep the first cluster on the original gate and clone it for the rest
  set enable [[$instance findITerm ENA] getNet]
  set scan_enable [[$instance findITerm SE] getNet]
  set clock [[$instance findITerm CLK] getNet]
  set count 0
  foreach cluster [split_sinks $sinks $cluster_size] {
    set sum_x 0
    set sum_y 0
    foreach sink $cluster {
      incr sum_x [lindex $sink 1]
      incr sum_y [lindex $sink 2]
    }
    set x [expr {$sum_x / [llength $cluster]}]
    set y [expr {$sum_y / [llength $cluster]}]
    if {$count == 0} {
      set gate $instance
      $gate swapMaster $gate_master
      set net $output
    } else {
      set gate [odb::dbInst_create $block $gate_master ${name}_clone$count]
      set net [odb::dbNet_create $block [$output getName]_clone$count]
      $net setSigType CLOCK
      [$gate findITerm CLK] connect $clock
      [$gate findITerm ENA] connect $enable
      [$gate findITerm SE] connect $scan_enable
      [$gate findITerm GCLK] connect $net
      incr clones
    }
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    foreach sink $cluster {
      set iterm [lindex $sink 0]
      if {[$iterm getNet] ne $net} {
        $iterm disconnect
        $iterm connect $net
      }
    }
    incr count
  }
}
puts "Accept-path clock gates: $gates, clones added: $clones"
if {$gates == 0} {
  error "no clock gate matched ACCEPT_GATES"
}
global_connect
detailed_placement
