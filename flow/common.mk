# Settings shared by every level

export PLATFORM = asap7

# Outline
# Lanes sit side by side under the sketch, so the sketch is exactly as wide
# as four lanes and the three channels between them. Widths are multiples
# of 0.432 um (site 0.054, M5 pitch 0.048).
export LANE_WIDTH = 86.4
export CHANNEL_WIDTH = 10.8
export SKETCH_WIDTH = 378.0
export TOP_SIDE_STRIP = 6.048
export PIN_ORDER_FILE = flow/pin_order.txt

# Synthesis
# LVT comes first, so flops and clock buffers are LVT. SLVT comes last and
# must stay under 35% of the cells.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = flow/scripts/synthesize.tcl
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export ADDER_MAP_FILE =
export SYNTH_HIERARCHICAL = 0
export ABC_CLOCK_PERIOD_IN_PS = 1176
export CLOCK_GATE_MIN_FLOPS = 8
export CLOCK_ROOT_PORTS = core_clk
export CLOCK_GATE_NESTED = 0

# Timing corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# Floorplan
export PRE_FLOORPLAN_TCL = flow/scripts/floorplan_size.tcl
export POST_FLOORPLAN_TCL = flow/scripts/post_floorplan.tcl
export CORE_MARGIN_UM = 1.08
export MIN_ROUTING_LAYER = M2
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# Placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/scripts/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = flow/scripts/check_constraints.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_DETAIL_PLACE_TCL = flow/scripts/check_power.tcl

# Clock tree
# Repair runs in the hook, after the constraints are read against the tree.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/scripts/post_cts.tcl
export CONSTRAINTS_SDC = $(SDC_FILE)
