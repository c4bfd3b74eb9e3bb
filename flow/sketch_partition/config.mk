# Sketch partition

include flow/common.mk

export DESIGN_NAME = sketch_partition
export DESIGN_NICKNAME = sketch_partition

# Sources
# The library modules that the partition instantiates, so that a change to
# another one (the top's reset synchronizer) never rebuilds it
export VERILOG_FILES = rtl/lib/skew_partitioner_pkg.sv rtl/lib/clock_gate.sv rtl/lib/counter_bank_ram.sv rtl/lib/keep_buffer.sv \
                       $(sort $(wildcard rtl/sketch/*.sv))
export SDC_FILE = constraints/sketch_partition/flow.sdc

# Registers behind the RTL's own gates get a second gate from synthesis. A
# data enable on each of them would add about 9,000 cells.
export CLOCK_GATE_NESTED = 1

# Counter macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fake.*

# Floorplan
export UTILIZATION_TARGET = 52
export DIE_WIDTH_UM = $(SKETCH_WIDTH)
export MACRO_PLACEMENT_TCL = flow/scripts/macro_place_sketch.tcl
export POST_MACRO_PLACE_TCL = flow/scripts/check_macros.tcl
# The accept buffers stay through the global placer's buffer removal
export PRE_GLOBAL_PLACE_TCL = flow/sketch_partition/pre_global_place.tcl
export POST_GLOBAL_PLACE_TCL = flow/sketch_partition/post_global_place.tcl
export MACRO_PLACE_HALO = 1.0 1.0
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = flow/scripts/pdn_partition.tcl
export POST_PDN_TCL = flow/scripts/check_power.tcl
export MAX_ROUTING_LAYER = M6

# Scan
export SCAN_CHAINS = core_clk {0 1 2 3 4 5 6 7}

# Placement
export PLACE_DENSITY = 0.62
