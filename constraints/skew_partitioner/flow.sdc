# Skew partitioner top, implementation constraints

source constraints/skew_partitioner/func.sdc

# Release scan enable so that the flow repairs shift paths for hold too
unset_case_analysis [get_ports scan_en]

