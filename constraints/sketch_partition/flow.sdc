# Sketch partition, implementation constraints

source constraints/sketch_partition/func.sdc

# Release scan enable so that the flow repairs shift paths for hold too
unset_case_analysis [get_ports scan_en]
