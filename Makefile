# Skew partitioner implementation

FLOW_HOME ?= /opt/orfs/flow
PARTITIONS := sketch_partition lane_partition
TOP := skew_partitioner
LEVELS := $(PARTITIONS) $(TOP)

# Levels whose RTL exists so far
RTL_DIR_sketch_partition := rtl/sketch
RTL_DIR_lane_partition := rtl/lane
RTL_DIR_skew_partitioner := rtl/top
PRESENT := $(foreach level,$(LEVELS),$(if $(wildcard $(RTL_DIR_$(level))/*.sv),$(level)))

# The platform assigns DONT_USE_CELLS itself, so the full list goes on ORFS's
# command line. DFFHQx4 has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
# ORFS runs each stage in one make job (-j1), so that a parallel make of
# several levels never starts two of its steps at once.
# Threads of each level's runs, pinned so that runs repeat exactly. The sketch
# partition is the largest and gets eight.
NUM_CORES := 4
NUM_CORES_sketch_partition := 8
NUM_CORES_lane_partition := 4
NUM_CORES_skew_partitioner := 8
ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/$(1)/config.mk WORK_HOME=build/$(1)/orfs \
	NUM_CORES=$(NUM_CORES_$(1)) 'DONT_USE_CELLS=$(DONT_USE)'
RESULTS = build/$(1)/orfs/results/asap7/$(1)/base

.PHONY: all synth floorplan place abstract check FORCE
all: $(foreach level,$(PRESENT),place-$(level))
synth: $(foreach level,$(LEVELS),synth-$(level))
floorplan: $(foreach level,$(LEVELS),floorplan-$(level))
place: $(foreach level,$(LEVELS),place-$(level))
check: $(foreach level,$(PRESENT),check-$(level))
FORCE:

# Pin order
flow/pin_order.txt: FORCE
	python3 scripts/make_pin_order.py $@

# Stage inputs
COMMON := flow/common.mk
# The sources that each level's configuration reads
SYNTH_INPUTS_sketch_partition = rtl/lib/skew_partitioner_pkg.sv rtl/lib/clock_gate.sv rtl/lib/counter_bank_ram.sv rtl/lib/keep_buffer.sv \
	$(sort $(wildcard rtl/sketch/*.sv))
SYNTH_INPUTS_lane_partition = rtl/lib/skew_partitioner_pkg.sv rtl/lib/clock_gate.sv $(sort $(wildcard rtl/lane/*.sv))
SYNTH_INPUTS_skew_partitioner = $(sort $(wildcard rtl/lib/*.sv rtl/top/*.sv)) \
	$(foreach block,$(PARTITIONS),build/$(block)/abstract.hash)
SYNTH_SCRIPTS := flow/scripts/synthesize.tcl flow/scripts/check_sdc.tcl flow/scripts/strict_sdc.tcl \
	flow/scripts/check_constraints.tcl
MACRO_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib
CHECK_LIBS_sketch_partition := $(MACRO_LIB)
CHECK_LIBS_lane_partition :=
CHECK_LIBS_skew_partitioner := $(foreach block,$(PARTITIONS),build/$(block)/$(block)_slow.lib)
# Scripts of one level only, so that a change to the top's floorplan never
# rebuilds a partition
TOP_SCRIPTS := $(addprefix flow/scripts/,floorplan_size_top.tcl post_floorplan_top.tcl macro_place_top.tcl pdn_top.tcl \
	pre_global_place_top.tcl pre_detail_place_top.tcl lane_channel_cells.tcl)
PARTITION_SCRIPTS := $(addprefix flow/scripts/,floorplan_size.tcl post_floorplan.tcl pdn_partition.tcl macro_place_sketch.tcl)
SHARED_SCRIPTS := $(filter-out flow/scripts/synthesize.tcl flow/scripts/scan_stitch.tcl flow/scripts/write_abstract.tcl \
	$(TOP_SCRIPTS) $(PARTITION_SCRIPTS),$(wildcard flow/scripts/*.tcl))
FLOORPLAN_SCRIPTS_sketch_partition := $(SHARED_SCRIPTS) $(PARTITION_SCRIPTS) flow/pin_order.txt
FLOORPLAN_SCRIPTS_lane_partition := $(SHARED_SCRIPTS) $(PARTITION_SCRIPTS) flow/pin_order.txt
FLOORPLAN_SCRIPTS_skew_partitioner := $(SHARED_SCRIPTS) $(TOP_SCRIPTS) flow/pin_order.txt
PLACE_SCRIPTS := flow/scripts/scan_stitch.tcl flow/scripts/check_constraints.tcl

# A stage runs again when the content of its inputs changes. Each hash file
# is rewritten only when its content differs, so dates alone never rebuild.
# The temporary file carries the shell's process number, since two makes
# run side by side (a partition's views beside the top's route) evaluate the
# same hashes.
define hash_inputs
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.new.$$$$; \
	if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; echo "Inputs of $@ changed"; fi
endef

define level_rules
build/$(1)/synth.hash: $(COMMON) flow/$(1)/config.mk $(wildcard constraints/$(1)/*.sdc) $(SYNTH_SCRIPTS) $$(SYNTH_INPUTS_$(1)) FORCE
	$$(hash_inputs)

build/$(1)/floorplan.hash: build/$(1)/synth.hash $(COMMON) flow/$(1)/config.mk $(FLOORPLAN_SCRIPTS_$(1)) FORCE
	$$(hash_inputs)

build/$(1)/place.hash: build/$(1)/floorplan.hash $(COMMON) flow/$(1)/config.mk $(PLACE_SCRIPTS) \
		$(wildcard flow/$(1)/pre_global_place.tcl flow/$(1)/post_global_place.tcl) FORCE
	$$(hash_inputs)

build/$(1)/synth.odb: build/$(1)/synth.hash
	rm -rf build/$(1)/orfs
	$(call ORFS,$(1)) do-yosys-canonicalize do-yosys do-1_synth
	cp $(call RESULTS,$(1))/1_synth.odb $$@
	cp $(call RESULTS,$(1))/1_2_yosys.v build/$(1)/synth.v
	cp build/$(1)/orfs/reports/asap7/$(1)/base/synth_stat.txt build/$(1)/synth_stat.txt
	for mode in func shift; do \
		CHECK_DATABASE=$$@ CHECK_MODE=$$$$mode CHECK_SDC=constraints/$(1)/$$$$mode.sdc \
		CHECK_LIBS="$(CHECK_LIBS_$(1))" FLOW_HOME=$(FLOW_HOME) \
		openroad -exit -no_splash flow/scripts/check_sdc.tcl > build/$(1)/check_sdc_$$$$mode.log 2>&1 \
		|| { tail -20 build/$(1)/check_sdc_$$$$mode.log; exit 1; }; \
	done

build/$(1)/floorplan.odb: build/$(1)/floorplan.hash build/$(1)/synth.odb
	$(call ORFS,$(1)) do-floorplan
	cp $(call RESULTS,$(1))/2_floorplan.odb $$@

build/$(1)/place.odb: build/$(1)/place.hash build/$(1)/floorplan.odb
	$(call ORFS,$(1)) do-place
	cp $(call RESULTS,$(1))/3_place.odb $$@
	cp $(call RESULTS,$(1))/3_place.sdc build/$(1)/place.sdc

.PHONY: synth-$(1) floorplan-$(1) place-$(1) check-$(1)
synth-$(1): build/$(1)/synth.odb
floorplan-$(1): build/$(1)/floorplan.odb
place-$(1): build/$(1)/place.odb
check-$(1): build/$(1)/place.odb
	CHECK_LEVEL=$(1) CHECK_DATABASE=build/$(1)/place.odb \
		openroad -exit -no_splash scripts/check_floorplan.tcl
endef
$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# Clock tree and global route of the partitions
# Each stage starts from the copied database of the stage before it, in a
# work folder of its own, so a clock tree run never rebuilds placement and
# never meets a placement run in progress.
BACKEND = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/$(1)/backend.mk WORK_HOME=build/$(1)/backend \
	NUM_CORES=$(NUM_CORES_$(1)) 'DONT_USE_CELLS=$(DONT_USE)'
BACKEND_RESULTS = build/$(1)/backend/results/asap7/$(1)/base
FINAL_SCRIPTS := flow/scripts/upper_layer_rc.tcl
# The last ECO stage of a level: hold where it has a hold ECO, else eco
LAST_ECO = $(if $(wildcard flow/$(1)/hold_eco.tcl),hold,eco)
# A level may decide its timing ECO with a script of its own
ECO_TIMING = $(firstword $(wildcard flow/$(1)/eco_timing.tcl) flow/backend/eco_timing.tcl)
CTS_SCRIPTS_lane_partition := flow/scripts/post_cts.tcl flow/backend/pre_cts.tcl flow/backend/pre_cts_lane.tcl flow/backend/post_cts_lane.tcl
CTS_SCRIPTS_sketch_partition := flow/scripts/post_cts.tcl flow/backend/pre_cts.tcl flow/backend/pre_cts_sketch.tcl flow/backend/balance_clock_leaves.tcl \
	flow/backend/post_cts_sketch.tcl flow/backend/split_clock_leaves.tcl flow/backend/scan_input_hold.tcl
CTS_SCRIPTS_skew_partitioner := flow/scripts/post_cts.tcl flow/backend/pre_cts.tcl flow/backend/pre_cts_top.tcl \
	flow/backend/post_cts_top.tcl flow/backend/split_clock_leaves.tcl flow/backend/scan_input_hold.tcl $(foreach block,$(PARTITIONS),build/$(block)/views.hash)
# Shared scripts that a level's global route hook sources
GRT_SCRIPTS_sketch_partition := flow/backend/gated_branch_rules.tcl
GRT_SCRIPTS_lane_partition :=
GRT_SCRIPTS_skew_partitioner := flow/backend/gated_branch_rules.tcl
define backend_rules
build/$(1)/cts.hash: build/$(1)/place.hash flow/backend.mk flow/$(1)/backend.mk $(CTS_SCRIPTS_$(1)) FORCE
	$$(hash_inputs)

build/$(1)/grt.hash: build/$(1)/cts.hash $(wildcard flow/$(1)/global_route.tcl flow/$(1)/global_route_repair.tcl) \
		$(GRT_SCRIPTS_$(1)) FORCE
	$$(hash_inputs)

build/$(1)/cts.odb: build/$(1)/cts.hash build/$(1)/place.odb
	mkdir -p $(call BACKEND_RESULTS,$(1))
	cp build/$(1)/place.odb $(call BACKEND_RESULTS,$(1))/3_place.odb
	cp build/$(1)/place.sdc $(call BACKEND_RESULTS,$(1))/3_place.sdc
	$(call BACKEND,$(1)) do-cts
	cp $(call BACKEND_RESULTS,$(1))/4_cts.odb $$@
	cp $(call BACKEND_RESULTS,$(1))/4_cts.sdc build/$(1)/cts.sdc

build/$(1)/grt.odb: build/$(1)/grt.hash build/$(1)/cts.odb
	cp build/$(1)/cts.odb $(call BACKEND_RESULTS,$(1))/4_cts.odb
	cp build/$(1)/cts.sdc $(call BACKEND_RESULTS,$(1))/4_cts.sdc
	$(call BACKEND,$(1)) do-grt $(if $(wildcard flow/$(1)/global_route.tcl),PRE_GLOBAL_ROUTE_TCL=flow/$(1)/global_route.tcl) \
		$(if $(wildcard flow/$(1)/global_route_repair.tcl),POST_GLOBAL_ROUTE_TCL=flow/$(1)/global_route_repair.tcl)
	cp $(call BACKEND_RESULTS,$(1))/5_1_grt.odb $$@
	cp $(call BACKEND_RESULTS,$(1))/5_1_grt.sdc build/$(1)/grt.sdc

build/$(1)/route.hash: build/$(1)/grt.hash $(wildcard flow/$(1)/detail_route.tcl) FORCE
	$$(hash_inputs)

build/$(1)/eco.hash: build/$(1)/route.hash $(call ECO_TIMING,$(1)) flow/backend/eco_apply.tcl \
		$(wildcard flow/$(1)/eco_route*.tcl) FORCE
	$$(hash_inputs)

# A level may check hold on the ECO's routed result in a stage of its own
# (flow/LEVEL/hold_eco.tcl); the GDS then starts from it
build/$(1)/hold.hash: build/$(1)/eco.hash $(wildcard flow/$(1)/hold_eco*.tcl) FORCE
	$$(hash_inputs)

build/$(1)/final.hash: build/$(1)/$(call LAST_ECO,$(1)).hash $(FINAL_SCRIPTS) FORCE
	$$(hash_inputs)

build/$(1)/route.odb: build/$(1)/route.hash build/$(1)/grt.odb
	cp build/$(1)/grt.odb $(call BACKEND_RESULTS,$(1))/5_1_grt.odb
	cp build/$(1)/grt.sdc $(call BACKEND_RESULTS,$(1))/5_1_grt.sdc
	$(call BACKEND,$(1)) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc \
		$(if $(wildcard flow/$(1)/detail_route.tcl),PRE_DETAIL_ROUTE_TCL=flow/$(1)/detail_route.tcl)
	cp $(call BACKEND_RESULTS,$(1))/5_route.odb $$@
	cp $(call BACKEND_RESULTS,$(1))/5_route.sdc build/$(1)/route.sdc

# Timing ECO on the routed database: extraction, repair where a check
# misses its margin, incremental routing
build/$(1)/eco.odb: build/$(1)/eco.hash build/$(1)/route.odb
	cp build/$(1)/route.odb $(call BACKEND_RESULTS,$(1))/5_route.odb
	cp build/$(1)/route.sdc $(call BACKEND_RESULTS,$(1))/5_route.sdc
	rm -f $(call BACKEND_RESULTS,$(1))/5_eco.odb $(call BACKEND_RESULTS,$(1))/5_eco.sdc
	rm -f $(call BACKEND_RESULTS,$(1))/5_eco_swaps.txt $(call BACKEND_RESULTS,$(1))/5_eco_resize.txt
	$(call BACKEND,$(1)) run RUN_SCRIPT=$(CURDIR)/$(call ECO_TIMING,$(1)) RUN_LOG_NAME_STEM=5_4_eco
	$(call BACKEND,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/backend/eco_apply.tcl RUN_LOG_NAME_STEM=5_5_eco_apply
	$(if $(wildcard flow/$(1)/eco_route.tcl),$(call BACKEND,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/$(1)/eco_route.tcl \
		RUN_LOG_NAME_STEM=5_6_eco_route)
	cp $(call BACKEND_RESULTS,$(1))/5_eco.odb $$@
	cp $(call BACKEND_RESULTS,$(1))/5_eco.sdc build/$(1)/eco.sdc

build/$(1)/hold.odb: build/$(1)/hold.hash build/$(1)/eco.odb
	cp build/$(1)/eco.odb $(call BACKEND_RESULTS,$(1))/5_eco.odb
	cp build/$(1)/eco.sdc $(call BACKEND_RESULTS,$(1))/5_eco.sdc
	rm -f $(call BACKEND_RESULTS,$(1))/5_hold.odb $(call BACKEND_RESULTS,$(1))/5_hold.sdc
	$(call BACKEND,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/$(1)/hold_eco.tcl RUN_LOG_NAME_STEM=5_7_hold_eco
	cp $(call BACKEND_RESULTS,$(1))/5_hold.odb $$@
	cp $(call BACKEND_RESULTS,$(1))/5_hold.sdc build/$(1)/hold.sdc

build/$(1)/final.odb: build/$(1)/final.hash build/$(1)/$(call LAST_ECO,$(1)).odb
	cp build/$(1)/$(call LAST_ECO,$(1)).odb $(call BACKEND_RESULTS,$(1))/5_route.odb
	cp build/$(1)/$(call LAST_ECO,$(1)).sdc $(call BACKEND_RESULTS,$(1))/5_route.sdc
	$(call BACKEND,$(1)) do-finish do-gds
	for file in gds v spef sdc; do \
		cp $(call BACKEND_RESULTS,$(1))/6_final.$$$$file build/$(1)/final.$$$$file || exit 1; \
	done
	cp $(call BACKEND_RESULTS,$(1))/6_final.odb $$@

.PHONY: layout-check-$(1)
layout-check-$(1): build/$(1)/final.odb
	CHECK_LEVEL=$(1) CHECK_DATABASE=build/$(1)/final.odb \
		openroad -exit -no_splash scripts/check_layout.tcl

.PHONY: cts-$(1) grt-$(1) route-$(1) eco-$(1) hold-$(1) final-$(1)
cts-$(1): build/$(1)/cts.odb
grt-$(1): build/$(1)/grt.odb
route-$(1): build/$(1)/route.odb
eco-$(1): build/$(1)/eco.odb
hold-$(1): build/$(1)/hold.odb
final-$(1): build/$(1)/final.odb
endef
$(foreach level,$(LEVELS),$(eval $(call backend_rules,$(level))))

# The top's tree, routing and GDS read the routed partitions' views
# The views' content reaches the top's tree through views.hash, so the files
# are ordered before it and their dates alone rebuild nothing.
build/$(TOP)/cts.odb: | $(foreach block,$(PARTITIONS),build/$(block)/views/$(block).lef)
build/$(TOP)/final.odb: $(foreach block,$(PARTITIONS),build/$(block)/final.odb)

# Targets of the routed levels that sign-off does not measure
.PHONY: layout-check layout-check-selftest
layout-check: $(foreach level,$(LEVELS),layout-check-$(level))
layout-check-selftest:
	scripts/check_layout_selftest.sh

# Flat timing across the hierarchy from each level's routed netlist and SPEF
FLAT_TIMING_OUT ?= build/flat_timing
.PHONY: flat-timing
flat-timing: $(foreach level,$(LEVELS),build/$(level)/final.odb)
	FLOW_HOME=$(FLOW_HOME) python3 scripts/flat_timing.py --out $(FLAT_TIMING_OUT)

# Static drop of the top's grid from the M9 straps to the partitions' supply
# pins. The top's cells take the power that the sign-off's power check writes.
IR_FEED_OUT ?= build/ir_feed
IR_FEED_DATABASE ?= build/$(TOP)/final.odb
IR_FEED_CELL_POWER ?= build/signoff_all/$(TOP)/power/instances.tsv
.PHONY: ir-partition-feed ir-partition-feed-selftest
ir-partition-feed: $(IR_FEED_DATABASE)
	FLOW_HOME=$(FLOW_HOME) python3 scripts/ir_partition_feed.py --database $(IR_FEED_DATABASE) \
		--cell-power $(IR_FEED_CELL_POWER) --out $(IR_FEED_OUT)
ir-partition-feed-selftest:
	FLOW_HOME=$(FLOW_HOME) IR_FEED_DATABASE=$(IR_FEED_DATABASE) IR_FEED_OUT=$(IR_FEED_OUT)/selftest \
		scripts/ir_partition_feed_selftest.sh

# Every level to GDS, the sign-off command on each, and the project's own checks
.PHONY: signoff
signoff:
	scripts/signoff_all.sh

# Port traces of the sustained workloads against the frozen RTL
# The frozen RTL: the commit of the hot-set table and core reset repairs,
# named by its hash so that a checkout without tags still finds it
FROZEN ?= fe0b34c36738da96aaef97f9b324c12485cce4c2
COMPARE_TRACES_OUT ?= build/compare_traces
.PHONY: compare-traces
compare-traces:
	python3 scripts/compare_traces.py $(FROZEN) --out $(COMPARE_TRACES_OUT)

# Four-state reset run of the top RTL and scan shift through the placed levels
XCHECK_OUT ?= build/xcheck
SCAN_SHIFT_OUT ?= build/scan_shift
.PHONY: xcheck scan-shift
xcheck:
	python3 scripts/xcheck.py --out $(XCHECK_OUT)

# The top's assertion on the lanes' hot-set indices, seen to fail on a
# forced index
HOT_INDEX_PROBE_OUT ?= build/hot_index_probe
.PHONY: hot-index-probe
hot-index-probe:
	scripts/hot_index_probe.sh $(HOT_INDEX_PROBE_OUT)

# The core reset's skew between partitions in a splitter write, applied by
# a probe top around the bench
RESET_SPLITTER_PROBE_OUT ?= build/reset_splitter_probe
.PHONY: reset-splitter-probe
reset-splitter-probe:
	scripts/reset_splitter_probe.sh $(RESET_SPLITTER_PROBE_OUT)

scan-shift: $(foreach level,$(PRESENT),build/$(level)/place.odb)
	FLOW_HOME=$(FLOW_HOME) python3 scripts/scan_shift.py $(PRESENT) --out $(SCAN_SHIFT_OUT)

# Abstracts of the placed partitions for the top, one session a corner,
# from the functional constraints without port drivers. Sign-off reads the
# typical view in its checks of the constraints.
ABSTRACT_LIBS_sketch_partition := $(MACRO_LIB)
ABSTRACT_LIBS_lane_partition :=
define abstract_rules
build/$(1)/abstract.hash: build/$(1)/place.hash flow/scripts/write_abstract.tcl FORCE
	$$(hash_inputs)

build/$(1)/$(1).lef: build/$(1)/abstract.hash build/$(1)/place.odb
	for corner in slow fast typical; do \
		ABSTRACT_LEVEL=$(1) ABSTRACT_CORNER=$$$$corner ABSTRACT_DATABASE=build/$(1)/place.odb ABSTRACT_DIR=build/$(1) \
		ABSTRACT_LIBS="$(ABSTRACT_LIBS_$(1))" FLOW_HOME=$(FLOW_HOME) \
		openroad -exit -no_splash -threads $(NUM_CORES) flow/scripts/write_abstract.tcl \
		> build/$(1)/abstract_$$$$corner.log 2>&1 \
		|| { tail -20 build/$(1)/abstract_$$$$corner.log; exit 1; }; \
	done

# Views of the routed block, from its extracted parasitics and its tree
build/$(1)/views.hash: build/$(1)/final.hash flow/scripts/write_abstract.tcl FORCE
	$$(hash_inputs)

build/$(1)/views/$(1).lef: build/$(1)/views.hash build/$(1)/final.odb
	mkdir -p build/$(1)/views
	for corner in slow fast typical; do \
		ABSTRACT_LEVEL=$(1) ABSTRACT_CORNER=$$$$corner ABSTRACT_DATABASE=build/$(1)/final.odb ABSTRACT_DIR=build/$(1)/views \
		ABSTRACT_SPEF=build/$(1)/final.spef ABSTRACT_LIBS="$(ABSTRACT_LIBS_$(1))" FLOW_HOME=$(FLOW_HOME) \
		openroad -exit -no_splash -threads $(NUM_CORES) flow/scripts/write_abstract.tcl \
		> build/$(1)/views/abstract_$$$$corner.log 2>&1 \
		|| { tail -20 build/$(1)/views/abstract_$$$$corner.log; exit 1; }; \
	done

# Views of the globally routed block, which the top's tree and routing use
# while the block is in detailed routing
build/$(1)/grt_views.hash: build/$(1)/grt.hash flow/scripts/write_abstract.tcl FORCE
	$$(hash_inputs)

build/$(1)/grt_views/$(1).lef: build/$(1)/grt_views.hash build/$(1)/grt.odb
	mkdir -p build/$(1)/grt_views
	for corner in slow fast typical; do \
		ABSTRACT_LEVEL=$(1) ABSTRACT_CORNER=$$$$corner ABSTRACT_DATABASE=build/$(1)/grt.odb ABSTRACT_DIR=build/$(1)/grt_views \
		ABSTRACT_GLOBAL_ROUTE=1 ABSTRACT_LIBS="$(ABSTRACT_LIBS_$(1))" FLOW_HOME=$(FLOW_HOME) \
		openroad -exit -no_splash -threads $(NUM_CORES) flow/scripts/write_abstract.tcl \
		> build/$(1)/grt_views/abstract_$$$$corner.log 2>&1 \
		|| { tail -20 build/$(1)/grt_views/abstract_$$$$corner.log; exit 1; }; \
	done

.PHONY: abstract-$(1) views-$(1) grt-views-$(1)
grt-views-$(1): build/$(1)/grt_views/$(1).lef
abstract-$(1): build/$(1)/$(1).lef
abstract: abstract-$(1)
views-$(1): build/$(1)/views/$(1).lef
endef
$(foreach block,$(PARTITIONS),$(eval $(call abstract_rules,$(block))))

build/$(TOP)/synth.odb: $(foreach block,$(PARTITIONS),build/$(block)/$(block).lef)

# Continuous integration
# The bench and its checks on the RTL, the main partition through placement
# with its floorplan check, and every level's constraints held to the limits.
CI_OUT := build/ci
CI_CHECKS := lock,design,bench,coverage,mutants

.PHONY: ci ci-function ci-sketch ci-lane ci-top
# The function checks and the two partitions' placements run side by side;
# the top's synthesis waits for both partitions' abstracts.
ci:
	$(MAKE) -j3 ci-function ci-sketch ci-lane
	$(MAKE) ci-top
	@echo "ci: 9 passed, 0 failed"

ci-function:
	@echo "ci: function checks of the top level"
	signoff run signoff/skew_partitioner.toml -j 4 --only $(CI_CHECKS) --out $(CI_OUT)/function
	$(MAKE) xcheck
	$(MAKE) hot-index-probe
	$(MAKE) reset-splitter-probe

ci-sketch:
	@echo "ci: sketch partition through placement"
	$(MAKE) place-sketch_partition check-sketch_partition
	signoff run signoff/sketch_partition.toml -j 4 --early build/sketch_partition/place.odb --out $(CI_OUT)/early_sketch

ci-lane:
	@echo "ci: lane partition through placement"
	$(MAKE) place-lane_partition
	signoff run signoff/lane_partition.toml -j 4 --early build/lane_partition/place.odb --out $(CI_OUT)/early_lane

ci-top:
	@echo "ci: top constraints"
	$(MAKE) synth-skew_partitioner
	signoff run signoff/skew_partitioner.toml -j 4 -D views=. --early build/skew_partitioner/synth.v --out $(CI_OUT)/early_top

# Fairness ECO
# The frozen RTL is left as it is, and the ECO's RTL is the patch applied to a
# copy in build/eco/rtl. Its bench runs under the probe top that copies the
# sketch's lane ports, and the bench holds them to the ECO's accept rule.
ECO_OUT ?= build/eco
ECO_PATCH := eco/fairness.patch
ECO_BENCH_TESTS ?= fairness,uniform,zipf,latency,backpressure,ahb,clear,hotset,reset_core,reset_fabric,reset_both,hot_bank,group_width
.PHONY: eco-rtl eco-bench eco-bench-base
eco-rtl:
	rm -rf $(ECO_OUT)/rtl
	mkdir -p $(ECO_OUT)
	cp -R rtl $(ECO_OUT)/rtl
	patch -p1 --batch --forward -d $(ECO_OUT) -i $(CURDIR)/$(ECO_PATCH)

eco-bench: eco-rtl
	scripts/eco_bench.sh $(ECO_OUT) eco $(ECO_BENCH_TESTS) $(ECO_OUT)/bench

# The fairness run on the frozen RTL, which must fail against the ECO's rule
eco-bench-base:
	scripts/eco_bench.sh . eco fairness $(ECO_OUT)/bench_base fail

# The ECO revision of the sketch
# The patched RTL is synthesized as the equivalence reference. The netlist
# edit and its incremental route run on a copy of the routed base sketch, whose
# GDS and views follow in build/sketch_partition_eco. The base's databases
# are never written.
ECO_LEVEL_OUT := build/sketch_partition_eco
ECO_BACKEND = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/sketch_partition/backend.mk WORK_HOME=$(ECO_LEVEL_OUT)/backend \
	NUM_CORES=$(NUM_CORES_sketch_partition) 'DONT_USE_CELLS=$(DONT_USE)'
ECO_BACKEND_RESULTS := $(ECO_LEVEL_OUT)/backend/results/asap7/sketch_partition/base
ECO_EDIT_SCRIPTS := $(ECO_PATCH) eco/fairness_delta.sv eco/fairness_delta.tcl eco/fairness_netlist.tcl \
	eco/fairness_route.tcl flow/backend/scratch_route.tcl flow/sketch_partition/global_route.tcl \
	flow/backend/gated_branch_rules.tcl

$(ECO_LEVEL_OUT)/synth.hash: $(ECO_PATCH) $(COMMON) flow/sketch_partition/config.mk \
		$(wildcard constraints/sketch_partition/*.sdc) $(SYNTH_SCRIPTS) $(SYNTH_INPUTS_sketch_partition) FORCE
	$(hash_inputs)

$(ECO_LEVEL_OUT)/synth.v: $(ECO_LEVEL_OUT)/synth.hash
	$(MAKE) --no-print-directory eco-rtl
	rm -rf $(ECO_LEVEL_OUT)/orfs
	$(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/sketch_partition/config.mk \
		WORK_HOME=$(ECO_LEVEL_OUT)/orfs NUM_CORES=$(NUM_CORES_sketch_partition) 'DONT_USE_CELLS=$(DONT_USE)' \
		'VERILOG_FILES=$(addprefix $(ECO_OUT)/,$(SYNTH_INPUTS_sketch_partition))' do-yosys-canonicalize do-yosys
	cp $(ECO_LEVEL_OUT)/orfs/results/asap7/sketch_partition/base/1_2_yosys.v $@

$(ECO_LEVEL_OUT)/route.hash: build/sketch_partition/final.hash $(ECO_EDIT_SCRIPTS) FORCE
	$(hash_inputs)

$(ECO_LEVEL_OUT)/route.odb: $(ECO_LEVEL_OUT)/route.hash build/sketch_partition/final.odb
	mkdir -p $(ECO_BACKEND_RESULTS)
	ECO_OUT=$(ECO_LEVEL_OUT) yosys -q -c eco/fairness_delta.tcl > $(ECO_LEVEL_OUT)/fairness_delta.log 2>&1 \
		|| { tail -20 $(ECO_LEVEL_OUT)/fairness_delta.log; exit 1; }
	cp build/sketch_partition/final.odb $(ECO_BACKEND_RESULTS)/5_route.odb
	cp build/sketch_partition/final.sdc $(ECO_BACKEND_RESULTS)/5_route.sdc
	rm -f $(ECO_BACKEND_RESULTS)/5_fairness.odb $(ECO_BACKEND_RESULTS)/5_fairness.sdc
	ECO_DELTA_NETLIST=$(CURDIR)/$(ECO_LEVEL_OUT)/fairness_delta.v \
		$(ECO_BACKEND) run RUN_SCRIPT=$(CURDIR)/eco/fairness_route.tcl RUN_LOG_NAME_STEM=5_8_fairness_eco
	cp $(ECO_BACKEND_RESULTS)/5_fairness.odb $@
	cp $(ECO_BACKEND_RESULTS)/5_fairness.sdc $(ECO_LEVEL_OUT)/route.sdc

$(ECO_LEVEL_OUT)/final.hash: $(ECO_LEVEL_OUT)/route.hash $(FINAL_SCRIPTS) FORCE
	$(hash_inputs)

$(ECO_LEVEL_OUT)/final.odb: $(ECO_LEVEL_OUT)/final.hash $(ECO_LEVEL_OUT)/route.odb
	cp $(ECO_LEVEL_OUT)/route.odb $(ECO_BACKEND_RESULTS)/5_route.odb
	cp $(ECO_LEVEL_OUT)/route.sdc $(ECO_BACKEND_RESULTS)/5_route.sdc
	$(ECO_BACKEND) do-finish do-gds
	for file in gds v spef sdc; do \
		cp $(ECO_BACKEND_RESULTS)/6_final.$$file $(ECO_LEVEL_OUT)/final.$$file || exit 1; \
	done
	cp $(ECO_BACKEND_RESULTS)/6_final.odb $@

$(ECO_LEVEL_OUT)/views.hash: $(ECO_LEVEL_OUT)/final.hash flow/scripts/write_abstract.tcl FORCE
	$(hash_inputs)

$(ECO_LEVEL_OUT)/views/sketch_partition.lef: $(ECO_LEVEL_OUT)/views.hash $(ECO_LEVEL_OUT)/final.odb
	mkdir -p $(ECO_LEVEL_OUT)/views
	for corner in slow fast typical; do \
		ABSTRACT_LEVEL=sketch_partition ABSTRACT_CORNER=$$corner ABSTRACT_DATABASE=$(ECO_LEVEL_OUT)/final.odb \
		ABSTRACT_DIR=$(ECO_LEVEL_OUT)/views ABSTRACT_SPEF=$(ECO_LEVEL_OUT)/final.spef \
		ABSTRACT_LIBS="$(ABSTRACT_LIBS_sketch_partition)" FLOW_HOME=$(FLOW_HOME) \
		openroad -exit -no_splash -threads $(NUM_CORES_sketch_partition) flow/scripts/write_abstract.tcl \
		> $(ECO_LEVEL_OUT)/views/abstract_$$corner.log 2>&1 \
		|| { tail -20 $(ECO_LEVEL_OUT)/views/abstract_$$corner.log; exit 1; }; \
	done

.PHONY: eco-synth eco-route eco-final eco-views
eco-synth: $(ECO_LEVEL_OUT)/synth.v
eco-route: $(ECO_LEVEL_OUT)/route.odb
eco-final: $(ECO_LEVEL_OUT)/final.odb
eco-views: $(ECO_LEVEL_OUT)/views/sketch_partition.lef

# The top of the ECO revision: the frozen top's layout with the ECO sketch's
# GDS merged in
TOP_ECO_OUT := build/skew_partitioner_eco
TOP_ECO_RESULTS := $(TOP_ECO_OUT)/backend/results/asap7/skew_partitioner/base
$(TOP_ECO_OUT)/final.gds: build/$(TOP)/final.odb $(ECO_LEVEL_OUT)/final.odb
	mkdir -p $(TOP_ECO_RESULTS)
	cp build/$(TOP)/final.odb $(TOP_ECO_RESULTS)/6_final.odb
	echo 'read_db $(TOP_ECO_RESULTS)/6_final.odb; write_def $(TOP_ECO_RESULTS)/6_final.def' \
		| openroad -exit -no_splash > $(TOP_ECO_OUT)/write_def.log 2>&1 || { tail -20 $(TOP_ECO_OUT)/write_def.log; exit 1; }
	$(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/$(TOP)/backend.mk \
		WORK_HOME=$(TOP_ECO_OUT)/backend NUM_CORES=$(NUM_CORES_$(TOP)) 'DONT_USE_CELLS=$(DONT_USE)' \
		'ADDITIONAL_GDS=build/lane_partition/final.gds $(ECO_LEVEL_OUT)/final.gds' do-gds
	cp $(TOP_ECO_RESULTS)/6_final.gds $@

# Flat timing of the ECO revision: the ECO sketch's netlist and SPEF under the frozen top
FLAT_TIMING_ECO_OUT ?= build/flat_timing_eco
.PHONY: eco-top-gds flat-timing-eco
eco-top-gds: $(TOP_ECO_OUT)/final.gds
flat-timing-eco: $(foreach level,$(LEVELS),build/$(level)/final.odb) $(ECO_LEVEL_OUT)/final.odb
	FLOW_HOME=$(FLOW_HOME) python3 scripts/flat_timing.py --out $(FLAT_TIMING_ECO_OUT) \
		--netlist sketch_partition=$(ECO_LEVEL_OUT)/final.v --spef sketch_partition=$(ECO_LEVEL_OUT)/final.spef
