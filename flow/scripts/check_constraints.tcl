# Check that every endpoint is constrained

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -no_output_delay -loops -generated_clocks
set report [sta::redirect_string_end]
puts $report

# Inputs without a delay pass only where a set_max_delay bounds them
# An asynchronous reset has no clock to count a delay from, so it is bounded
# by set_max_delay instead; any other input without a delay is a fault.
sta::redirect_string_begin
check_setup -verbose -no_input_delay
set inputs [sta::redirect_string_end]
set unbounded {}
foreach line [split $inputs "\n"] {
  if {![string match "  *" $line]} {
    continue
  }
  set port [string trim $line]
  if {![llength [find_timing_paths -from [get_ports $port]]]} {
    lappend unbounded $port
  }
}
if {[llength $unbounded]} {
  puts "Inputs without a delay or a bound: $unbounded"
}

if {[string trim $report] ne "" || [llength $unbounded]} {
  utl::error FLW 930 "Constraints leave endpoints unconstrained or registers unclocked (check_setup above)"
}
puts "Constraints: check_setup clean"
