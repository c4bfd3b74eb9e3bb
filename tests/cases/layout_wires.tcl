# Stand-in wires on a globally routed database

read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set stray [expr {[info exists ::env(CASE_STRAY)] ? $::env(CASE_STRAY) : ""}]
set unrouted [expr {[info exists ::env(CASE_UNROUTED)] ? $::env(CASE_UNROUTED) : ""}]

# Wire each net from its first pin on M2 and M3, leaving out CASE_UNROUTED
set m2 [$tech findLayer M2]
set via23 [$tech findVia VIA23]
set encoder [odb::dbWireEncoder]
set wired {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getName] eq $unrouted} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[llength $iterms]} {
    lassign [[[lindex $iterms 0] getInst] getLocation] x y
  } else {
    set box [[lindex [$net getBTerms] 0] getBBox]
    set x [$box xMin]
    set y [$box yMin]
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $encoder begin [odb::dbWire_create $net]
  $encoder newPath $m2 ROUTED
  $encoder addPoint $x $y
  $encoder addPoint [expr {$x + 432}] $y
  $encoder addTechVia $via23
  $encoder addPoint [expr {$x + 432}] [expr {$y + 540}]
  $encoder end
  lappend wired $net
}
puts "layout_wires: wired [llength $wired] nets"

# Move one net onto the CASE_STRAY layer, or add M1 within its pin
if {$stray eq "M7"} {
  set net [lindex $wired 0]
  $encoder begin [$net getWire]
  $encoder newPath [$tech findLayer M6] ROUTED
  $encoder addPoint 2000 2000
  $encoder addTechVia [$tech findVia VIA67]
  $encoder addPoint 2000 4000
  $encoder end
  puts "layout_wires: [$net getName] climbs to M7"
} elseif {$stray eq "M1"} {
  set net [lindex $wired 0]
  odb::dbWire_destroy [$net getWire]
  $encoder begin [odb::dbWire_create $net]
  $encoder newPath [$tech findLayer M1] ROUTED
  $encoder addPoint 2000 2000
  $encoder addPoint 2000 4000
  $encoder end
  puts "layout_wires: [$net getName] runs on M1"
} elseif {$stray eq "M1_PIN"} {
  set net [lindex $wired 0]
  set box [[lindex [$net getITerms] 0] getBBox]
  $encoder begin [$net getWire]
  $encoder newPath [$tech findLayer M1] ROUTED
  $encoder addPoint [$box xMin] [$box yMin]
  $encoder addPoint [$box xMin] [$box yMax]
  $encoder end
  puts "layout_wires: [$net getName] runs on M1 within its pin"
}
write_db $::env(CASE_OUTPUT)
