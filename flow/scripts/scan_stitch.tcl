# Scan chains stitched by location

set block [ord::get_db_block]

# Place the cells roughly when the pins were fixed ahead of this step
set placed 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [$inst isPlaced]} {
    incr placed
  }
}
if {$placed == 0} {
  global_placement -skip_io -density [place_density_with_lb_addon]
}

# Sort the scan flops by the clock port that reaches them
# The trace passes buffers, inverters and clock gates back to a port.
set flops [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  set domain ""
  while {$net ne "NULL" && $domain eq ""} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      set domain [[lindex $bterms 0] getName]
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set net [[$driver findITerm $input] getNet]
  }
  if {$domain eq ""} {
    utl::error FLW 940 "No clock port reaches [$inst getName]"
  }
  dict lappend flops $domain $inst
}

# Stitch each domain's chains
# Flops are cut into as many columns as the domain has chains, with equal
# counts; each chain then runs up and down its column in bands of 10 um.
foreach {domain ports} $::env(SCAN_CHAINS) {
  if {![dict exists $flops $domain]} {
    utl::error FLW 941 "No scan flops on $domain"
  }
  set members {}
  foreach inst [dict get $flops $domain] {
    lassign [$inst getLocation] x y
    lappend members [list $x $y $inst]
  }
  set members [lsort -integer -index 0 $members]
  set chains [llength $ports]
  set total [llength $members]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last [expr {($chain + 1) * $total / $chains - 1}]
    set ordered {}
    foreach member [lrange $members $first $last] {
      lassign $member x y inst
      set band [expr {$y / (10 * [$block getDbUnitsPerMicron])}]
      set key [expr {$band % 2 ? -$x : $x}]
      lappend ordered [list $band $key $inst]
    }
    set ordered [lsort -integer -index 0 [lsort -integer -index 1 $ordered]]

    # Keep a synchronizer's first stage off the chain's end
    set end [lindex $ordered end 2]
    if {[string match *stage1* [$end getName]] && [llength $ordered] > 1} {
      set ordered [linsert [lrange $ordered 0 end-1] end-1 [lindex $ordered end]]
    }

    set port [lindex $ports $chain]
    set scan_in [$block findBTerm "scan_in\[$port\]"]
    set scan_out [$block findBTerm "scan_out\[$port\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in_$port"]
      $scan_in connect $net
    }
    foreach member $ordered {
      set inst [lindex $member 2]
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_out"]
        [$inst findITerm QN] connect $net
      }
    }
    $scan_out disconnect
    $scan_out connect $net
    puts "Scan chain $port ($domain): [llength $ordered] flops"
  }
}
