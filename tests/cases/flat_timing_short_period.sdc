# Top constraints with a short core clock

source constraints/skew_partitioner/func.sdc

# Take 300 ps more off every core_clk setup check, as an 876 ps period
# would, so that the flat check must fail on the loops.
set_clock_uncertainty -setup 335 [get_clocks core_clk]
