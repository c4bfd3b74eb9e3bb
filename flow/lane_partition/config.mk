# Lane partition

include flow/common.mk

export DESIGN_NAME = lane_partition
export DESIGN_NICKNAME = lane_partition

# Sources
# The library modules that the partition instantiates, so that a change to
# another one (the top's reset synchronizer) never rebuilds it
export VERILOG_FILES = rtl/lib/skew_partitioner_pkg.sv rtl/lib/clock_gate.sv \
                       $(sort $(wildcard rtl/lane/*.sv))
export SDC_FILE = constraints/lane_partition/flow.sdc

# Floorplan
export UTILIZATION_TARGET = 56
export DIE_WIDTH_UM = $(LANE_WIDTH)
export PDN_TCL = flow/scripts/pdn_partition.tcl
export POST_PDN_TCL = flow/scripts/check_power.tcl
export MAX_ROUTING_LAYER = M6

# Scan
export SCAN_CHAINS = core_clk {0 1}

# Placement
export PLACE_DENSITY = 0.66
