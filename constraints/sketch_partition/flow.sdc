# Sketch partition, implementation constraints

source constraints/sketch_partition/func.sdc

# Release scan enable so that the flow repairs shift paths for hold too
unset_case_analysis [get_ports scan_en]

# Leave scan enable out of the functional setup checks
# Sign-off holds scan_en at 0 in the functional mode and times it in the
# shift mode at the shift clock, so its setup at the functional period binds
# only the flow. The repair at global route otherwise spends its iterations
# on the scan-enable inputs of the latest registers.
set_false_path -setup -from [get_ports scan_en]
