# Skew partitioner top

include flow/common.mk

# Clock gates from synthesis on registers of either clock port
export CLOCK_ROOT_PORTS = core_clk fabric_clk

export DESIGN_NAME = skew_partitioner
export DESIGN_NICKNAME = skew_partitioner

# Sources
# The partitions are hardened blocks, read from their views only. Their RTL
# would be elaborated before being set aside, and its localparams would then
# stand as parameters on the instances.
export VERILOG_FILES = rtl/lib/skew_partitioner_pkg.sv rtl/lib/bit_synchronizer.sv rtl/lib/clock_gate.sv \
                       rtl/lib/reset_synchronizer.sv $(sort $(wildcard rtl/top/*.sv))
export SDC_FILE = constraints/skew_partitioner/flow.sdc

# Partition views from their placed databases
export ADDITIONAL_LEFS = build/lane_partition/lane_partition.lef build/sketch_partition/sketch_partition.lef
export ADDITIONAL_LIBS = build/lane_partition/lane_partition_slow.lib build/sketch_partition/sketch_partition_slow.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) build/lane_partition/lane_partition_slow.lib build/sketch_partition/sketch_partition_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) build/lane_partition/lane_partition_fast.lib build/sketch_partition/sketch_partition_fast.lib
export GDS_ALLOW_EMPTY = fake.*

# Floorplan
# Edge staging sizes the south strip, the rest of the top's cells (hot-set
# table, AHB-Lite slave, crossings, reset synchronizers) the north strip with
# the channel below it. The channels around the lanes are blocked during
# placement.
export PRE_FLOORPLAN_TCL = flow/scripts/floorplan_size_top.tcl
# The south strip at 50% was 4.32 um (16 rows) tall; after the tree
# and the hold buffers of the input stages, the incremental global route
# after repair could not clear it and took back the clock trees' non-default
# rules one by one. At 35% it is 6.48 um.
export STRIP_UTILIZATION = 35
# The north cells pack into the middle of the strip, and the hot-set table's
# crossings need one more pair of rows of horizontal tracks there.
export NORTH_STRIP_UTILIZATION = 30
export SOUTH_STRIP_CELLS = u_input_stage* u_output_stage*
export POST_FLOORPLAN_TCL = flow/scripts/post_floorplan_top.tcl
export POST_MACRO_PLACE_TCL = flow/scripts/check_macros.tcl
export MACRO_PLACE_HALO = 0.54 0.54
export MACRO_ROWS_HALO_X = 0.54
# A row that starts 0.54 um above a partition (or ends 0.54 um below one) has
# its outer rail 0.54 um from the partition. At 0.81 um the rows' rails
# cleared the partitions' power-grid halo, but the top's global route then
# twice failed to converge within an hour (runs/top_rebuild_4.rst); the rows
# stay at 0.54 um, and flow/scripts/pdn_top.tcl narrows the grid's halo
# above and below the partitions instead, so that the M5 straps reach those
# rails.
export MACRO_ROWS_HALO_Y = 0.54
export PDN_TCL = flow/scripts/pdn_top.tcl
export POST_PDN_TCL = flow/scripts/check_power.tcl
export MAX_ROUTING_LAYER = M7

# Reports
export PRE_FINAL_REPORT_TCL = flow/scripts/upper_layer_rc.tcl

# Scan: bits 0 to 15 belong to the partitions
export SCAN_CHAINS = core_clk {16 17} fabric_clk {18}

# Placement
# Channel blockages and the lanes' broadcast buffers before global placement,
# blockages removed before detailed placement
export PLACE_DENSITY = 0.60
# Slew and capacitance margins of repair_design
# After detailed routing the rebuilt top read about 150 pins between 320 and
# 400 ps of slew at SS on long nets from the south strip to the north strip,
# which the placement and global-route estimates had kept under 320 ps
# (runs/top_rebuild_5.rst).
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export PRE_GLOBAL_PLACE_TCL = flow/scripts/pre_global_place_top.tcl
export PRE_DETAIL_PLACE_TCL = flow/scripts/pre_detail_place_top.tcl
