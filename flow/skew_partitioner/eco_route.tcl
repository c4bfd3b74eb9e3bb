# Top routing ECO
#
# Reads 5_eco.odb after the threshold voltage swaps, gives the drivers
# listed in 5_eco_resize.txt their stronger cells, places them with every
# other cell locked, and routes again the nets whose pins moved and the
# nets of the detailed router's markers (5_route_drc.rpt). Fill is taken
# out before and put back after. Writes 5_eco.odb and 5_eco.sdc. The
# detailed router works over the whole die again, so this takes about as
# long as a third of the first detailed route.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco.odb 5_eco.sdc

set block [ord::get_db_block]
set db [ord::get_db]

# Read the stronger drivers
set resized {}
set file [open $::env(RESULTS_DIR)/5_eco_resize.txt]
while {[gets $file line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  lassign $line name old new
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "ECO route: no instance $name"
  }
  if {[[$inst getMaster] getName] ne $old} {
    error "ECO route: $name is [[$inst getMaster] getName], not $old"
  }
  set master [$db findMaster $new]
  if {$master eq "NULL"} {
    error "ECO route: no master $new"
  }
  lappend resized [list $inst $master]
}
close $file

# Read the router's markers
# A marker against a partition's obstruction sits on the first track beside
# the partition's edge (net12971 beside lane 3's east edge on M6). Routed
# again with a small obstruction around the marker, the net kept the track
# and the marker moved 1.2 um along it; with the whole edge kept clear for
# 0.3 um on that layer, the router ended without a marker.
set marker_nets {}
set keepouts {}
set report $::env(REPORTS_DIR)/5_route_drc.rpt
if {![file exists $report]} {
  error "ECO route: no detailed route report $report"
}
set dbu [$block getDbUnitsPerMicron]
set file [open $report]
set nets {}
set beside_block "0"
while {[gets $file line] >= 0} {
  if {[string match "violation type:*" $line]} {
    set nets {}
    set beside_block "0"
    continue
  }
  if {[regexp {^\s*srcs:} $line]} {
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      lappend nets $name
    }
    foreach {match name} [regexp -all -inline {inst:(\S+)} $line] {
      set inst [$block findInst $name]
      if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
        set beside_block $inst
      }
    }
    continue
  }
  if {[regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) on Layer (\S+)} $line \
         -> x1 y1 x2 y2 layer]} {
    foreach name $nets {
      dict set marker_nets $name 1
    }
    if {$beside_block ne "0"} {
      set box [$beside_block getBBox]
      set left [expr {[$box xMin] / double($dbu)}]
      set right [expr {[$box xMax] / double($dbu)}]
      set bottom [expr {[$box yMin] / double($dbu)}]
      set top [expr {[$box yMax] / double($dbu)}]
      if {abs($x1 - $right) < 0.2} {
        lappend keepouts [list $layer $right $bottom [expr {$right + 0.3}] $top]
      } elseif {abs($x2 - $left) < 0.2} {
        lappend keepouts [list $layer [expr {$left - 0.3}] $bottom $left $top]
      } elseif {abs($y1 - $top) < 0.2} {
        lappend keepouts [list $layer $left $top $right [expr {$top + 0.3}]]
      } else {
        lappend keepouts [list $layer $left [expr {$bottom - 0.3}] $right $bottom]
      }
    }
    continue
  }
  if {[string trim $line] ne ""} {
    error "ECO route: unread line in $report: $line"
  }
}
close $file
puts "ECO route: [llength $resized] drivers to resize, [dict size $marker_nets] nets of the router's markers, [llength $keepouts] beside a partition"
if {![llength $resized] && ![dict size $marker_nets]} {
  puts "ECO route: nothing to route"
  exit
}

# Lock the placement and open the incremental global route
source flow/$::env(DESIGN_NAME)/global_route.tcl
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_route -start_incremental

# Resize the drivers and legalise them alone
set changed {}
foreach entry $resized {
  lassign $entry inst master
  $inst setPlacementStatus PLACED
  $inst swapMaster $master
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend changed $net
    }
  }
  puts "ECO route: [$inst getName] to [$master getName]"
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Keep the partition edges beside markers clear
set tech [$db getTech]
foreach keepout $keepouts {
  lassign $keepout layer x1 y1 x2 y2
  set tech_layer [$tech findLayer $layer]
  if {$tech_layer eq "NULL"} {
    error "ECO route: no layer $layer"
  }
  odb::dbObstruction_create $block $tech_layer [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
  puts "ECO route: obstruction on $layer at $x1 $y1 $x2 $y2"
}

# Destroy the wires to route again
foreach name [dict keys $marker_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "ECO route: no net $name"
  }
  lappend changed $net
}
set destroyed 0
foreach net [lsort -unique $changed] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "ECO route: wires of $destroyed nets destroyed"

# Route and fill
global_route -end_incremental
source flow/$::env(DESIGN_NAME)/detail_route.tcl
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_route_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/5_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_eco.sdc
