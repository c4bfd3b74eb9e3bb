# Skew partitioner top, implementation constraints

source constraints/skew_partitioner/func.sdc

# Release scan enable so that the flow repairs shift paths for hold too
unset_case_analysis [get_ports scan_en]

# Extra hold margin on the registers that capture late on purpose
# The search candidate registers stand behind delay buffers on their clock
# leaf (TOP_REGISTER_SKEW). On the rebuilt top their hold slack at FF fell
# from +10 ps after the global route's repair to -14.3 ps in sign-off after
# detailed routing (select_estimate to search_candidate_estimate, 5
# endpoints; runs/top_rebuild_5.rst), so the flow repairs them for 30 ps
# more than the other registers. Their setup paths had over 300 ps to spare.
set_clock_uncertainty -hold 38 [get_pins {u_hot_set_table.search_candidate_key*/CLK u_hot_set_table.search_candidate_estimate*/CLK}]
