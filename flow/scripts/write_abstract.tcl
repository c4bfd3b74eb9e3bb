# Abstract of a placed partition, one corner

source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl

set level $::env(ABSTRACT_LEVEL)
set corner $::env(ABSTRACT_CORNER)
set output $::env(ABSTRACT_DIR)

# Load only this corner's cells and macros
# With several corners in one session every view gets the slow corner's
# clock to output, which hides hold misses at the top.
set process [dict get {slow SS fast FF} $corner]
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach vt {LVT RVT SLVT} {
    foreach file [glob $nldm/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib*] {
      read_liberty $file
    }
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

# Placement parasitics, ideal clocks
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]

# Write the views
write_timing_model $output/${level}_${corner}.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $output/$level.lef
}
puts "Abstract of $level written for the $corner corner"
