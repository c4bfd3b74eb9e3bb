# Check that every endpoint is constrained

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops -generated_clocks
set report [sta::redirect_string_end]
puts $report

if {[string trim $report] ne ""} {
  utl::error FLW 930 "Constraints leave endpoints unconstrained or registers unclocked (check_setup above)"
}
puts "Constraints: check_setup clean"
