# Skew partitioner top, implementation constraints

source constraints/skew_partitioner/func.sdc

# Release scan enable so that the flow repairs shift paths for hold too
unset_case_analysis [get_ports scan_en]

# Leave scan enable out of the functional setup checks
# Sign-off holds scan_en at 0 in the functional mode and times it in the
# shift mode at 100 MHz. Its setup at the functional period is therefore not
# repaired, while its hold still is. Paths from it to the AHB-Lite registers
# otherwise meet the crossing bound with the mean arrival's latency added
# (-96.9 ps on a trial tree).
set_false_path -setup -from [get_ports scan_en]
