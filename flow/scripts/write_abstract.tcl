# Abstract of a placed partition, one corner

source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl

set level $::env(ABSTRACT_LEVEL)
set corner $::env(ABSTRACT_CORNER)
set output $::env(ABSTRACT_DIR)

# Load only this corner's cells and macros
# With several corners in one session every view gets the slow corner's
# clock to output, which hides hold misses at the top.
set process [dict get {slow SS fast FF typical TT} $corner]
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach vt {LVT RVT SLVT} {
    # Take the newest release where the kit ships two, as the flow does
    read_liberty [lindex [lsort [glob $nldm/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib*]] end]
  }
}
foreach file $::env(ABSTRACT_LIBS) {
  read_liberty $file
}
read_db $::env(ABSTRACT_DATABASE)

# Read the functional constraints without their port drivers
# write_timing_model counts an input's driving cell into every arc from that
# port, which the top then counts a second time through its own buffers.
set file [open constraints/$level/func.sdc]
set constraints [read $file]
close $file
set kept {}
foreach line [split $constraints "\n"] {
  if {![string match "set_driving_cell *" [string trim $line]]} {
    lappend kept $line
  }
}
set sdc [file join $output ${level}_abstract.sdc]
set file [open $sdc w]
puts $file [join $kept "\n"]
close $file
read_sdc $sdc

# Extracted parasitics and the built tree of a routed block, global-route
# parasitics of a globally routed one, else placement parasitics and ideal
# clocks
if {[info exists ::env(ABSTRACT_SPEF)]} {
  read_spef $::env(ABSTRACT_SPEF)
  set_propagated_clock [all_clocks]
} elseif {[info exists ::env(ABSTRACT_GLOBAL_ROUTE)]} {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -global_routing
  set_propagated_clock [all_clocks]
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
  set_clock_latency -source 0 [all_clocks]
}

# Record the block's insertion delay for the top's clock tree
# The mean rising arrival over its register and macro clock pins, in ps.
if {[info exists ::env(ABSTRACT_SPEF)] || [info exists ::env(ABSTRACT_GLOBAL_ROUTE)]} {
  foreach pin [all_registers -edge_triggered -clock_pins] {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  foreach pin [concat [get_pins -hierarchical */rclk] [get_pins -hierarchical */wclk]] {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  if {![info exists arrivals] || [llength $arrivals] == 0} {
    error "no register clock pin found in $level"
  }
  set arrivals [lsort -real $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set file [open $output/${level}_${corner}_latency.txt w]
  puts $file [format "mean %.1f min %.1f max %.1f pins %d" $mean [lindex $arrivals 0] [lindex $arrivals end] [llength $arrivals]]
  close $file
  puts [format "Insertion delay of %s at the %s corner: mean %.1f ps over %d pins" $level $corner $mean [llength $arrivals]]
}

# Find the outputs driven by tie cells
set tied {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isOutputSignal] && [regexp {^TIE(HI|LO)} $master -> kind]} {
      dict set tied [$bterm getName] [expr {$kind eq "HI" ? 1 : 0}]
    }
  }
}

# Write the views
set liberty $output/${level}_${corner}.lib
write_timing_model $liberty
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $output/$level.lef
}

# Give tied outputs their constant in the timing model
# The model has no arc from a tie cell, so the top would otherwise see the
# registers behind these pins as unconstrained.
set file [open $liberty]
set text [read $file]
close $file
dict for {port value} $tied {
  set pin "pin(\"$port\") \{\n      direction : output;\n"
  set at [string first $pin $text]
  if {$at < 0} {
    error "Tied output $port not found in $liberty"
  }
  set end [expr {$at + [string length $pin]}]
  set text "[string range $text 0 [expr {$end - 1}]]      function : \"$value\";\n[string range $text $end end]"
}
set file [open $liberty w]
puts -nonewline $file $text
close $file
puts "Abstract of $level written for the $corner corner, [dict size $tied] tied outputs"
