# Supply grid dump for the partition feed

set database $::env(IR_FEED_DATABASE)
set dump_path $::env(IR_FEED_DUMP)
set with_cells $::env(IR_FEED_CELLS)

# Read the database
puts "ir_partition_feed: reading $database"
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Load the flow's layer resistances
# set_layer_rc takes the Liberty's units, so one Liberty file is read first.
read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
source flow/scripts/upper_layer_rc.tcl

set dump [open $dump_path w]
puts $dump "dbu [$block getDbUnitsPerMicron]"

# Write sheet and cut resistances
foreach layer [$tech getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    puts $dump "layer [$layer getName] [$layer getType] [$layer getResistance]"
  }
}

# Count the cuts of one via shape
proc cut_count {via} {
  if {[$via getObjectType] eq "dbVia" && [$via hasParams]} {
    set params [$via getViaParams]
    return [list [[$params getCutLayer] getName] [expr {[$params getNumCutRows] * [$params getNumCutCols]}]]
  }
  set cut_layer ""
  set cuts 0
  foreach box [$via getBoxes] {
    if {[[$box getTechLayer] getType] eq "CUT"} {
      set cut_layer [[$box getTechLayer] getName]
      incr cuts
    }
  }
  return [list $cut_layer $cuts]
}

# Write supply wires and vias
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    continue
  }
  set wires 0
  set vias 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set corners "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lassign [cut_count $via] cut_layer cuts
        puts $dump "via $net_name [[$via getBottomLayer] getName] [[$via getTopLayer] getName] $cut_layer $cuts [$box getViaXY] $corners"
        incr vias
      } else {
        puts $dump "wire $net_name [[$box getTechLayer] getName] [$box getWireShapeType] $corners"
        incr wires
      }
    }
  }
  puts "ir_partition_feed: $net_name has $wires wires and $vias vias"
}

# Write partitions and their supply pins in the master's frame
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  puts $dump "block [$inst getName] [$master getName] [$inst getOrient] [$master getWidth] [$master getHeight] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {POWER GROUND} || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[$geometry getTechLayer] eq "NULL"} {
          continue
        }
        puts $dump "pin [$inst getName] [[$iterm getNet] getName] [[$geometry getTechLayer] getName] [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]"
      }
    }
  }
}

# Write the top's own cells
if {$with_cells} {
  set cells 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      continue
    }
    set box [$inst getBBox]
    puts $dump "cell [$inst getName] [[$inst getMaster] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    incr cells
  }
  puts "ir_partition_feed: $cells cells of the top"
}

puts $dump "end"
close $dump
puts "ir_partition_feed: grid written to $dump_path"
