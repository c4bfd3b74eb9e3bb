# Flat timing across the hierarchy, one corner

set corner $::env(FLAT_CORNER)
set reports $::env(FLAT_REPORTS)
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
set started [clock seconds]

proc step {name} {
  puts "flat step $name [expr {[clock seconds] - $::started}] s"
}

# Read the cell libraries of the corner
# The cells are read before the macro, so that the session works in their
# time unit (ps), which is also the unit of the constraints.
suppress_msg 1212
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set process [dict get {slow SS fast FF} $corner]
foreach threshold {L R SL} {
  foreach {group suffix} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    set library $library_dir/asap7sc7p5t_${group}_${threshold}VT_${process}_nldm_$suffix
    puts "flat input library $library"
    read_liberty $library
  }
}

# Read the counter macro
# The macro has a typical view only, at both corners. The constraints derate
# it by 10% on each side.
set macro_library $library_dir/fakeregfile_64x64.lib
puts "flat input library $macro_library"
read_liberty $macro_library
step libraries

# Link the three levels
foreach level {LANE SKETCH TOP} {
  puts "flat input netlist $::env(FLAT_${level}_NETLIST)"
  read_verilog $::env(FLAT_${level}_NETLIST)
}
link_design skew_partitioner
set partitions [list u_sketch sketch_partition]
foreach lane $lanes {
  lappend partitions $lane lane_partition
}
foreach {instance module} $partitions {
  set cell [get_cells -quiet $instance]
  if {![llength $cell] || [get_property $cell ref_name] ne $module || ![get_property $cell is_hierarchical]} {
    error "$instance is not a linked $module"
  }
}
step link

# Read parasitics, the top first
# A block's SPEF joins its port nets to the top's networks, while the top's
# SPEF replaces any network it names. Reading the top last would cut every
# boundary net back to its top part.
puts "flat input spef top $::env(FLAT_TOP_SPEF)"
if {![read_spef $::env(FLAT_TOP_SPEF)]} {
  error "could not read $::env(FLAT_TOP_SPEF)"
}
foreach lane $lanes {
  puts "flat input spef $lane $::env(FLAT_LANE_SPEF)"
  if {![read_spef -path $lane $::env(FLAT_LANE_SPEF)]} {
    error "could not read $::env(FLAT_LANE_SPEF)"
  }
}
puts "flat input spef u_sketch $::env(FLAT_SKETCH_SPEF)"
if {![read_spef -path u_sketch $::env(FLAT_SKETCH_SPEF)]} {
  error "could not read $::env(FLAT_SKETCH_SPEF)"
}
report_parasitic_annotation
step parasitics

# Constrain as sign-off does
# With the tree flag set, the constraints count port delays from the mean
# clock arrival of the flat registers.
puts "flat input sdc $::env(FLAT_SDC)"
set_operating_conditions -analysis_type on_chip_variation
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
set macros [get_cells -hierarchical -filter "ref_name == fakeregfile_64x64"]
puts "flat macros [llength $macros]"
step constraints

# Count registers without a clock
set clocked {}
foreach name {core_clk fabric_clk} {
  foreach pin [all_registers -clock [get_clocks $name] -clock_pins] {
    dict set clocked [get_full_name $pin] 1
  }
}
set unclocked 0
foreach pin [all_registers -clock_pins] {
  if {![dict exists $clocked [get_full_name $pin]]} {
    incr unclocked
    puts "flat unclocked [get_full_name $pin]"
  }
}
puts "flat unclocked_count $unclocked"

# Report the worst path of each group and the worst slack of all
# The JSON report rounds to four digits, so the slack is printed in full.
proc section {name args} {
  report_checks {*}$args -format json > $::reports/$::corner.$name.json
  report_checks {*}$args -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 \
    > $::reports/$::corner.$name.txt
  set worst ""
  foreach end [find_timing_paths {*}$args] {
    set slack [sta::time_sta_ui [$end slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  puts "flat section $name"
  puts [format "flat slack %s %s" $name [expr {$worst eq "" ? "none" : [format %.2f $worst]}]]
}

# Report the worst paths of each clock
section setup -path_delay max
section hold -path_delay min
foreach name {core_clk fabric_clk} {
  section setup_$name -path_delay max -to [get_clocks $name]
  section hold_$name -path_delay min -to [get_clocks $name]
}
step slack

# Trace the accept loop from any lane's requests through the accept logic back into the lane
set requests [get_pins {u_lane*/req_*}]
foreach lane $lanes {
  set index [string range $lane end end]
  section accept_$lane -path_delay max -through $requests -through [get_pins u_sketch/lane${index}_accept] \
    -through [get_pins $lane/accept]
}
step accept

# Trace the bank loop from the macros' read data
set read_data [get_pins -of_objects $macros -filter "direction == output"]
set write_pins {}
foreach pin [get_pins -of_objects $macros -filter "direction == input"] {
  if {[string match w* [get_property $pin name]] && [get_property $pin name] ne "wclk"} {
    lappend write_pins $pin
  }
}
section bank -path_delay max -through $read_data
section bank_write -path_delay max -through $read_data -to $write_pins
step bank

# Check hold across the partition boundaries
# The clock port is left out, since its paths are the tree's.
foreach {name instances} {lane_ports u_lane* sketch_ports u_sketch} {
  set ports {}
  foreach pin [get_pins $instances/*] {
    if {[get_property $pin name] ne "core_clk"} {
      lappend ports $pin
    }
  }
  section hold_$name -path_delay min -through $ports
}
step boundary

# Write the clock arrival at every core register and macro clock pin
# Each pin gets its early and late arrival of the active edge, less the
# edge's own time.
set fall_time [sta::time_sta_ui [[get_clocks core_clk] time fall]]
set arrivals [open $reports/$corner.latency.txt w]
set measured {}
foreach pin [all_registers -rise_clock [get_clocks core_clk] -clock_pins] {
  puts $arrivals "[get_full_name $pin] [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]"
  dict set measured [get_full_name $pin] 1
}
foreach pin [all_registers -fall_clock [get_clocks core_clk] -clock_pins] {
  set early [expr {[get_property $pin arrival_min_fall] - $fall_time}]
  set late [expr {[get_property $pin arrival_max_fall] - $fall_time}]
  puts $arrivals "[get_full_name $pin] $early $late"
}

# Add the macros' write clocks
# They clock only timing checks, so they are not among the registers.
foreach pin [get_pins -of_objects $macros] {
  set name [get_full_name $pin]
  if {[get_property $pin name] in {rclk wclk} && ![dict exists $measured $name]} {
    puts $arrivals "$name [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]"
  }
}
close $arrivals
puts "flat section latency"
step latency
puts "flat done"
