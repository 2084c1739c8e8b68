# relayout_engine and its slice on ASAP7, through OpenROAD-flow-scripts

FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= /opt/eda/bin/python3
NUM_CORES ?= 4
export TMPDIR ?= /tmp

BUILD_DIR := build/flow
PLATFORM_COPY := $(BUILD_DIR)/platform/asap7

# DFFHQx4 has no scan twin, so flops must map to DFFHQN. The platform
# overwrites DONT_USE_CELLS in its config.mk, so the list goes on the
# command line of every ORFS call.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*

# orfs LEVEL TARGETS [VARIABLES]
# ORFS's goals of one call are stages in order, so the call runs them one at
# a time (-j1): under make -j 2 the jobserver would otherwise start the next
# stage before the last had written its database (ORD-0007).
orfs = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	FLOW_HOME=$(FLOW_HOME) PYTHON_EXE=$(PYTHON_EXE) NUM_CORES=$(NUM_CORES) \
	OPENROAD_EXE=$(shell command -v openroad) YOSYS_EXE=$(shell command -v yosys) \
	PLATFORM_DIR=$(CURDIR)/$(PLATFORM_COPY) DONT_USE_CELLS='$(DONT_USE_CELLS)' \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(CURDIR)/$(BUILD_DIR)/$(1) \
	$(3) $(2)

design_files = $(shell $(PYTHON_EXE) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
SLICE_RTL := $(call design_files,designs/relayout_slice.json)
ENGINE_RTL := $(call design_files,design.json)
COMMON_CONFIG := flow/asap7.mk

SLICE_RESULTS := $(BUILD_DIR)/slice/results/asap7/relayout_slice/base
ENGINE_RESULTS := $(BUILD_DIR)/engine/results/asap7/relayout_engine/base
SLICE_VIEWS := build/slice
HUB_PIN_ORDER := $(BUILD_DIR)/engine/hub_pin_order.tcl

.PHONY: help
help:
	@echo "Stages, per level (slice, engine):"
	@echo "  make LEVEL-synth LEVEL-floorplan LEVEL-gpl LEVEL-place"
	@echo "  make LEVEL-check     floorplan and scan targets on the placed database"
	@echo "  make LEVEL-image     PNG of the placed layout"
	@echo "  make slice-views     abstract LEF and Liberty of the placed slice"
	@echo "  make ci-slice        slice through global placement with its checks"
	@echo "  make check           CI: tests, function sign-off, slice CI, early sign-off of both levels"

# Platform copy
# The kit stays read-only. The copy links every file, extends setRC.tcl by
# M8 and M9, which the kit leaves without resistance (PSM-0021 in the drop
# analysis), and gives the SRAM's only Liberty a library name for each
# corner, because OpenSTA reads a library name once for all corners.
.PHONY: platform
platform: $(PLATFORM_COPY)/setRC.tcl

$(PLATFORM_COPY)/setRC.tcl: flow/platform_rc.tcl
	rm -rf $(PLATFORM_COPY)
	mkdir -p $(dir $(PLATFORM_COPY))
	cp -rs $(FLOW_HOME)/platforms/asap7 $(PLATFORM_COPY)
	for corner in slow typical fast; do \
		sed 's/^library(fakeregfile_128x64)/library(fakeregfile_128x64_'$$corner')/' \
			$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib \
			> $(PLATFORM_COPY)/lib/NLDM/fakeregfile_128x64_$$corner.lib; \
	done
	rm $(PLATFORM_COPY)/setRC.tcl
	cat $(FLOW_HOME)/platforms/asap7/setRC.tcl flow/platform_rc.tcl > $@

# Hand-off files of a routed level: database, GDS, netlist, SPEF and SDC
hand_off = mkdir -p $(2) && cp $(1)/6_final.odb $(1)/6_final.gds $(1)/6_final.v $(1)/6_final.spef $(1)/6_final.sdc \
	$(1)/scan_chains.txt $(2)/

# Slice
# Synthesis, then the database with the level's SDC
$(SLICE_RESULTS)/1_2_yosys.v: $(SLICE_RTL) $(COMMON_CONFIG) flow/slice/config.mk \
		designs/relayout_slice.json | platform
	$(call orfs,slice,clean_synth)
	$(call orfs,slice,do-yosys-canonicalize do-yosys)
	mkdir -p build/slice
	cp $@ build/slice/1_2_yosys.v

$(SLICE_RESULTS)/1_synth.odb: $(SLICE_RESULTS)/1_2_yosys.v constraints/relayout_slice.sdc
	cp constraints/relayout_slice.sdc $(SLICE_RESULTS)/1_2_yosys.sdc
	$(call orfs,slice,do-1_synth)

$(SLICE_RESULTS)/2_floorplan.odb: $(SLICE_RESULTS)/1_synth.odb flow/slice/floorplan.mk flow/plan.tcl \
		flow/slice/outline.tcl flow/slice/macros.tcl flow/slice/pins.tcl \
		flow/slice/pdn.tcl flow/scripts/scan_swap.tcl flow/scripts/pins.tcl
	$(call orfs,slice,do-floorplan)

$(SLICE_RESULTS)/3_3_place_gp.odb: $(SLICE_RESULTS)/2_floorplan.odb flow/slice/place.mk \
		flow/scripts/scan_enable_tree.tcl flow/scripts/spares_and_chains.tcl flow/scripts/spares.tcl \
		flow/scripts/scan_stitch.tcl
	$(call orfs,slice,do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)
	cp $@ build/slice/3_3_place_gp.odb

$(SLICE_RESULTS)/3_place.odb: $(SLICE_RESULTS)/3_3_place_gp.odb flow/scripts/place_repair.tcl
	$(call orfs,slice,do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)

$(SLICE_RESULTS)/4_cts.odb: $(SLICE_RESULTS)/3_place.odb flow/slice/cts.mk flow/clock_tree.mk flow/scripts/cts_wires.tcl \
		flow/scripts/cts_repair.tcl flow/scripts/spare_flops.tcl flow/scripts/clock_sinks.tcl flow/scripts/clock_balance.tcl flow/scripts/clock_align.tcl flow/scripts/clock_trunk.tcl flow/scripts/clock_gate_split.tcl flow/scripts/scan_reorder.tcl \
		flow/scripts/clock_root.tcl flow/scripts/clock_gate_detach.tcl
	$(call orfs,slice,do-cts)

$(SLICE_RESULTS)/5_1_grt.odb: $(SLICE_RESULTS)/4_cts.odb flow/slice/route.mk flow/scripts/route_layers.tcl
	$(call orfs,slice,do-5_1_grt)

# Detailed routing's result depends on the thread count, so the count is
# fixed here.
SLICE_ROUTE_CORES := 8

$(SLICE_RESULTS)/5_route.odb: $(SLICE_RESULTS)/5_1_grt.odb
	$(call orfs,slice,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,NUM_CORES=$(SLICE_ROUTE_CORES))

$(SLICE_RESULTS)/6_final.odb: $(SLICE_RESULTS)/5_route.odb flow/scripts/unique_names.tcl
	$(call orfs,slice,do-finish do-gds)
	$(call hand_off,$(SLICE_RESULTS),build/slice)

.PHONY: slice-synth slice-floorplan slice-gpl slice-place slice-cts slice-grt slice-route slice-final
slice-synth: $(SLICE_RESULTS)/1_2_yosys.v
slice-floorplan: $(SLICE_RESULTS)/2_floorplan.odb
slice-gpl: $(SLICE_RESULTS)/3_3_place_gp.odb
slice-place: $(SLICE_RESULTS)/3_place.odb
slice-cts: $(SLICE_RESULTS)/4_cts.odb
slice-grt: $(SLICE_RESULTS)/5_1_grt.odb
slice-route: $(SLICE_RESULTS)/5_route.odb
slice-final: $(SLICE_RESULTS)/6_final.odb

# The base slice ties stat_ptr_err, which the respin drives from a flop, so
# its views give that pin stat_meta_err's arcs and the engine times the nets
# from it as the respin will drive them (flow/scripts/planned_arc.py). A view
# that the script could not finish is removed.
planned_arcs = for corner in SS TT FF; do \
		$(PYTHON_EXE) flow/scripts/planned_arc.py $(1)/relayout_slice_$$corner.lib stat_ptr_err stat_meta_err \
			|| { rm -f $(1)/relayout_slice_*.lib; exit 1; }; \
	done

# Views of the routed slice, one openroad session a corner
SLICE_VIEW_FILES := $(SLICE_VIEWS)/relayout_slice.lef $(SLICE_VIEWS)/relayout_slice_SS.lib \
	$(SLICE_VIEWS)/relayout_slice_TT.lib $(SLICE_VIEWS)/relayout_slice_FF.lib

$(SLICE_VIEW_FILES) &: $(SLICE_RESULTS)/6_final.odb flow/scripts/write_views.tcl constraints/relayout_slice.sdc \
		flow/scripts/planned_arc.py
	mkdir -p $(SLICE_VIEWS)
	for corner in slow typical fast; do \
		$(call orfs,slice,run,RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl RUN_LOG_NAME_STEM=views_$$corner \
			CORNERS=$$corner VIEW_SOURCE=6_final VIEWS_DIR=$(CURDIR)/$(SLICE_VIEWS)) || exit 1; \
	done
	$(call planned_arcs,$(SLICE_VIEWS))

.PHONY: slice-views
slice-views: $(SLICE_VIEW_FILES)

# Early views of the slice, from its global routes, so that the engine's
# stages up to its tree need not wait for the slice's detailed routing. The
# abstract must come out as the routed slice's: the engine's global routing
# checks that before it reads the routed views.
SLICE_EARLY_VIEWS := $(SLICE_VIEWS)/early
SLICE_EARLY_VIEW_FILES := $(subst $(SLICE_VIEWS)/,$(SLICE_EARLY_VIEWS)/,$(SLICE_VIEW_FILES))

$(SLICE_EARLY_VIEW_FILES) &: $(SLICE_RESULTS)/5_1_grt.odb flow/scripts/write_views.tcl constraints/relayout_slice.sdc \
		flow/scripts/planned_arc.py
	mkdir -p $(SLICE_EARLY_VIEWS)
	for corner in slow typical fast; do \
		$(call orfs,slice,run,RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl RUN_LOG_NAME_STEM=early_views_$$corner \
			CORNERS=$$corner VIEW_SOURCE=5_1_grt VIEWS_DIR=$(CURDIR)/$(SLICE_EARLY_VIEWS)) || exit 1; \
	done
	$(call planned_arcs,$(SLICE_EARLY_VIEWS))

.PHONY: slice-early-views
slice-early-views: $(SLICE_EARLY_VIEW_FILES)

# Engine
$(HUB_PIN_ORDER): flow/pin_order.py doc/interface.rst
	mkdir -p $(dir $@)
	$(PYTHON_EXE) flow/pin_order.py doc/interface.rst -o $@

# The engine's netlist needs only the slice's black box. Linking it into a
# database needs the slice's views.
$(ENGINE_RESULTS)/1_2_yosys.v: $(ENGINE_RTL) $(COMMON_CONFIG) flow/engine/config.mk flow/engine/synth_blackbox.tcl \
		design.json | platform
	$(call orfs,engine,clean_synth)
	$(call orfs,engine,do-yosys-canonicalize do-yosys)
	mkdir -p build/engine
	cp $@ build/engine/1_2_yosys.v

# The engine's stages up to its tree read the slice's early views.
ENGINE_EARLY := SLICE_VIEWS=$(CURDIR)/$(SLICE_EARLY_VIEWS)

$(ENGINE_RESULTS)/1_synth.odb: $(ENGINE_RESULTS)/1_2_yosys.v $(SLICE_EARLY_VIEW_FILES) constraints/relayout_engine.sdc
	cp constraints/relayout_engine.sdc $(ENGINE_RESULTS)/1_2_yosys.sdc
	$(call orfs,engine,do-1_synth,$(ENGINE_EARLY))

$(ENGINE_RESULTS)/2_floorplan.odb: $(ENGINE_RESULTS)/1_synth.odb $(HUB_PIN_ORDER) flow/engine/floorplan.mk flow/plan.tcl \
		flow/engine/outline.tcl flow/engine/macros.tcl flow/engine/pins.tcl flow/engine/pdn.tcl \
		flow/scripts/scan_swap.tcl flow/scripts/pins.tcl
	$(call orfs,engine,do-floorplan,$(ENGINE_EARLY))

$(ENGINE_RESULTS)/3_3_place_gp.odb: $(ENGINE_RESULTS)/2_floorplan.odb flow/engine/place.mk \
		flow/engine/global_place.tcl flow/engine/edge_registers.tcl flow/engine/edge_strip.tcl flow/engine/post_global_place.tcl flow/engine/centroid.tcl \
		flow/engine/open_channels.tcl flow/scripts/scan_enable_tree.tcl flow/scripts/spares_and_chains.tcl flow/scripts/spares.tcl \
		flow/scripts/scan_stitch.tcl
	$(call orfs,engine,do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp,$(ENGINE_EARLY))

$(ENGINE_RESULTS)/3_place.odb: $(ENGINE_RESULTS)/3_3_place_gp.odb flow/scripts/place_repair.tcl flow/engine/evict_macros.tcl flow/engine/centroid.tcl \
		flow/engine/post_resize.tcl flow/engine/open_channels.tcl
	$(call orfs,engine,do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc,$(ENGINE_EARLY))

$(ENGINE_RESULTS)/4_cts.odb: $(ENGINE_RESULTS)/3_place.odb flow/engine/cts.mk flow/clock_tree.mk flow/scripts/cts_wires.tcl \
		flow/scripts/cts_repair.tcl flow/scripts/spare_flops.tcl flow/scripts/clock_sinks.tcl flow/scripts/clock_balance.tcl flow/scripts/clock_regions.tcl flow/scripts/clock_align.tcl flow/scripts/clock_trunk.tcl flow/scripts/clock_gate_split.tcl flow/scripts/scan_reorder.tcl \
		flow/engine/post_cts.tcl flow/engine/port_clock_pad.tcl
	$(call orfs,engine,do-cts,$(ENGINE_EARLY))

# The engine routes on more threads than the other stages use: it takes 14
# of the machine's 15 cores, and the slice's last stages and sign-off run
# beside it for the first hour. Detailed routing's result depends on the
# thread count, so the count is fixed here.
ENGINE_ROUTE_CORES := 14
# New starts of the routing ECO after DRT-1231 (engine/route_eco.tcl)
ROUTE_ECO_RETRIES := 8

# Global routing, then repair in a session of its own (engine/route_repair.tcl),
# and detailed routing, still on the slice's early views: only the slice's
# ports and their timing count here, and waiting for its detailed routing
# would add about an hour to the engine's. The timing ECO after routing
# reads the routed slice's views.
$(ENGINE_RESULTS)/5_1_grt.odb: $(ENGINE_RESULTS)/4_cts.odb flow/engine/route.mk flow/scripts/route_layers.tcl \
		flow/engine/global_route.tcl flow/engine/route_repair.tcl flow/engine/evict_macros.tcl flow/engine/centroid.tcl
	$(call orfs,engine,do-5_1_grt,NUM_CORES=$(ENGINE_ROUTE_CORES) $(ENGINE_EARLY))
	$(call orfs,engine,run,RUN_SCRIPT=$(CURDIR)/flow/engine/route_repair.tcl RUN_LOG_NAME_STEM=5_1_grt_repair \
		NUM_CORES=$(ENGINE_ROUTE_CORES) $(ENGINE_EARLY))

# Detailed routing, then the ECO for what it leaves (engine/route_eco.tcl).
# The routed database is kept as 5_2_route_clean.odb for the timing ECO.
# ENGINE_ROUTE_RESUME=1 takes up a detailed routing that was stopped, from
# the last iteration that it saved (engine/route_resume.tcl).
ENGINE_ROUTE_RESUME ?= 0
ifeq ($(ENGINE_ROUTE_RESUME),1)
ENGINE_DETAILED_ROUTE = $(call orfs,engine,run,RUN_SCRIPT=$(CURDIR)/flow/engine/route_resume.tcl \
	RUN_LOG_NAME_STEM=5_2_route_resume NUM_CORES=$(ENGINE_ROUTE_CORES) $(ENGINE_EARLY))
else
ENGINE_DETAILED_ROUTE = $(call orfs,engine,do-5_2_route,NUM_CORES=$(ENGINE_ROUTE_CORES) $(ENGINE_EARLY))
endif
$(ENGINE_RESULTS)/5_2_route_clean.odb: $(ENGINE_RESULTS)/5_1_grt.odb flow/engine/route_eco.tcl \
		flow/engine/route_snapshot.tcl flow/engine/route_resume.tcl
	$(ENGINE_DETAILED_ROUTE)
	rm -f $(ENGINE_RESULTS)/5_2_route_eco_nets.txt
	for start in $$(seq 0 $(ROUTE_ECO_RETRIES)); do \
		$(call orfs,engine,run,RUN_SCRIPT=$(CURDIR)/flow/engine/route_eco.tcl RUN_LOG_NAME_STEM=5_2_route_eco \
			NUM_CORES=$(ENGINE_ROUTE_CORES) $(ENGINE_EARLY)) && break; \
		grep -q 'DRT-1231' $(subst /results/,/logs/,$(ENGINE_RESULTS))/5_2_route_eco_router.log || exit 1; \
		test $$start -lt $(ROUTE_ECO_RETRIES) || exit 1; \
	done
	cp $(ENGINE_RESULTS)/5_2_route.odb $@

# Timing ECO on the routed database (engine/route_timing.tcl), with the
# port registers' clocks brought toward their mean first (engine/
# port_clock_pad.tcl), then the fill cells. Sign-off allows 5% of the
# period (45.45 ps). Early registers are padded to within 30 ps and those
# over 38 ps late move to an earlier leaf, which leaves room for what the
# extraction of the new clock wires moves. After DRT-1231 a new start
# loads the database that the first start wrote ahead of the router
# (5_2_route_timing_pre.odb), destroys the recorded nets' wires as well and
# routes again, without repeating the repair. The repair estimates new and
# changed nets with 1.25 times the platform's wire resistance and
# capacitance, the scale of the repair after global routing, and every net
# is routed again from its guides (engine/route_timing.tcl gives the
# figures).
# ENGINE_TIMING_ECO_RUN=0 leaves the pads and the repairs out: the stage then
# only takes resized spare flops back to SDFHx1 and routes their nets again,
# keeping every other wire, since the whole ECO's routing takes about as
# long as the first detailed routing.
ENGINE_TIMING_ECO_RUN ?= 1
ifeq ($(ENGINE_TIMING_ECO_RUN),1)
ENGINE_TIMING_ECO := PORT_SKEW_LIMIT=45.45 PORT_PAD_TARGET=30 PORT_PAD_CELL=BUFx4f_ASAP7_75t_L PORT_PAD_LATE=38 \
	ECO_WIRE_RC_SCALE=1.25 ROUTE_TIMING_RIP_ALL=1
else
ENGINE_TIMING_ECO := ROUTE_TIMING_REPAIR=0 ROUTE_TIMING_RIP_ALL=0
endif

# The slice master in the engine's database came from the early abstract,
# so that must be the routed one.
$(ENGINE_RESULTS)/5_route.odb: $(ENGINE_RESULTS)/5_2_route_clean.odb flow/engine/route_timing.tcl \
		flow/engine/port_clock_pad.tcl flow/engine/extract.tcl flow/scripts/clock_sinks.tcl flow/scripts/spare_flops.tcl \
		$(SLICE_VIEW_FILES)
	cmp $(SLICE_EARLY_VIEWS)/relayout_slice.lef $(SLICE_VIEWS)/relayout_slice.lef
	$(call orfs,engine,run,RUN_SCRIPT=$(CURDIR)/flow/engine/extract.tcl RUN_LOG_NAME_STEM=5_2_route_clean_extract \
		EXTRACT_SOURCE=5_2_route_clean)
	rm -f $(ENGINE_RESULTS)/5_2_route_timing_nets.txt $(ENGINE_RESULTS)/5_2_route_timing_pre.odb \
		$(subst /results/,/logs/,$(ENGINE_RESULTS))/5_2_route_timing_router.log
	for start in $$(seq 0 $(ROUTE_ECO_RETRIES)); do \
		$(call orfs,engine,run,RUN_SCRIPT=$(CURDIR)/flow/engine/route_timing.tcl RUN_LOG_NAME_STEM=5_2_route_timing \
			NUM_CORES=$(ENGINE_ROUTE_CORES) $(ENGINE_TIMING_ECO)) && break; \
		grep -q 'DRT-1231' $(subst /results/,/logs/,$(ENGINE_RESULTS))/5_2_route_timing_router.log || exit 1; \
		test $$start -lt $(ROUTE_ECO_RETRIES) || exit 1; \
	done
	$(call orfs,engine,do-5_3_fillcell do-5_route do-5_route.sdc,NUM_CORES=$(ENGINE_ROUTE_CORES))

$(ENGINE_RESULTS)/6_final.odb: $(ENGINE_RESULTS)/5_route.odb flow/scripts/unique_names.tcl $(SLICE_RESULTS)/6_final.odb
	$(call orfs,engine,do-finish do-gds)
	$(call hand_off,$(ENGINE_RESULTS),build/engine)

.PHONY: engine-synth engine-floorplan engine-gpl engine-place engine-cts engine-grt engine-route engine-final
engine-synth: $(ENGINE_RESULTS)/1_2_yosys.v
engine-floorplan: $(ENGINE_RESULTS)/2_floorplan.odb
engine-gpl: $(ENGINE_RESULTS)/3_3_place_gp.odb
engine-place: $(ENGINE_RESULTS)/3_place.odb
engine-cts: $(ENGINE_RESULTS)/4_cts.odb
engine-grt: $(ENGINE_RESULTS)/5_1_grt.odb
engine-route: $(ENGINE_RESULTS)/5_route.odb
engine-final: $(ENGINE_RESULTS)/6_final.odb

# Views of the routed engine for the chip, one openroad session a corner
ENGINE_VIEW_FILES := build/engine/relayout_engine.lef build/engine/relayout_engine_SS.lib \
	build/engine/relayout_engine_TT.lib build/engine/relayout_engine_FF.lib

$(ENGINE_VIEW_FILES) &: $(ENGINE_RESULTS)/6_final.odb flow/scripts/write_views.tcl constraints/relayout_engine.sdc
	for corner in slow typical fast; do \
		$(call orfs,engine,run,RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl RUN_LOG_NAME_STEM=views_$$corner \
			CORNERS=$$corner VIEW_SOURCE=6_final VIEWS_DIR=$(CURDIR)/build/engine) || exit 1; \
	done

.PHONY: engine-views
engine-views: $(ENGINE_VIEW_FILES)

# Sign-off of both levels from the committed files, outside CI. Every check
# runs, and the target fails at the end if any of them failed. With -j 2 the
# engine's stages up to its tree run beside the slice's detailed routing,
# from the slice's early views, and the slice's sign-off runs beside the
# engine's routing.
.PHONY: signoff slice-signoff engine-signoff
signoff:
	status=0; \
	$(MAKE) --no-print-directory -k slice-signoff engine-signoff || status=1; \
	$(MAKE) --no-print-directory -k own-checks CHECK_STAGE=6_final || status=1; \
	exit $$status

slice-signoff: slice-views
	signoff run signoff/slice.toml --out build/signoff/slice

engine-signoff: engine-views
	signoff run signoff/engine.toml --out build/signoff/engine

# Own checks of the routed levels
OWN_CHECKS := slice-check engine-check slice-spares engine-spares clocks flat-timing \
	ir-early vt-mix slice-shift engine-shift reset-xcheck
.PHONY: own-checks $(OWN_CHECKS)
own-checks: $(OWN_CHECKS)

slice-spares engine-spares: %-spares:
	$(call orfs,$*,run,RUN_SCRIPT=$(CURDIR)/flow/scripts/measure_spares.tcl \
		RUN_LOG_NAME_STEM=spares_$(CHECK_STAGE) CHECK_STAGE=$(CHECK_STAGE) CHECK_LEVEL=$*)

# The engine is measured even where the slice misses its plan, and the
# target fails if either does.
clocks:
	status=0; \
	$(call orfs,slice,run,RUN_SCRIPT=$(CURDIR)/flow/scripts/measure_clocks.tcl \
		RUN_LOG_NAME_STEM=clocks_$(CHECK_STAGE) CHECK_STAGE=$(CHECK_STAGE) CHECK_LEVEL=slice \
		CLOCK_SUMMARY=$(CURDIR)/$(BUILD_DIR)/slice/clocks_$(CHECK_STAGE).tcl) || status=1; \
	$(call orfs,engine,run,RUN_SCRIPT=$(CURDIR)/flow/scripts/measure_clocks.tcl \
		RUN_LOG_NAME_STEM=clocks_$(CHECK_STAGE) CHECK_STAGE=$(CHECK_STAGE) CHECK_LEVEL=engine \
		SLICE_CLOCK_SUMMARY=$(CURDIR)/$(BUILD_DIR)/slice/clocks_$(CHECK_STAGE).tcl) || status=1; \
	exit $$status

flat-timing:
	flow/flat_timing.sh build/flat_timing

# Each slice draws the power of its own sign-off run, as sign-off's drop
# analysis of the engine counts it. The script adds 4 mW for each of a
# slice's four SRAMs, so the rest goes in as the slice's logic. With the
# SRAMs alone (16 mW) it read 2.0% on the engine of closure round 5, where
# sign-off read 6.6%.
SLICE_SIGNOFF_REPORT := build/signoff/slice/report.json

ir-early:
	logic_mw=$$($(PYTHON_EXE) -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"]["power_mw"] - 16.0)' \
		$(SLICE_SIGNOFF_REPORT)) || exit 1; \
	$(call orfs,engine,run,RUN_SCRIPT=$(CURDIR)/flow/scripts/ir_early.tcl \
		RUN_LOG_NAME_STEM=ir_early_$(CHECK_STAGE) CHECK_STAGE=$(CHECK_STAGE) IR_SLICE_LOGIC_MW=$$logic_mw \
		IR_BUMPS=$(CURDIR)/constraints/engine_bumps.toml IR_WORK_DIR=$(CURDIR)/$(BUILD_DIR)/engine/ir_early)

vt-mix:
	$(PYTHON_EXE) flow/scripts/vt_mix.py --slice build/slice/6_final.v --engine build/engine/6_final.v

slice-shift:
	$(PYTHON_EXE) flow/scan/shift_sim.py --level slice --netlist build/slice/6_final.v \
		--chains build/slice/scan_chains.txt --work build/scan/slice

engine-shift:
	$(PYTHON_EXE) flow/scan/shift_sim.py --level engine --netlist build/engine/6_final.v \
		--chains build/engine/scan_chains.txt --slice-netlist build/slice/6_final.v \
		--slice-chains build/slice/scan_chains.txt --work build/scan/engine

reset-xcheck:
	$(PYTHON_EXE) tb/xcheck/run_reset_xcheck.py --work build/xcheck

# Own checks and pictures of a level, on its newest placed database
CHECK_STAGE ?= 3_place

.PHONY: slice-check engine-check slice-image engine-image
slice-check engine-check: %-check:
	$(call orfs,$*,run,RUN_SCRIPT=$(CURDIR)/flow/scripts/check_layout.tcl \
		RUN_LOG_NAME_STEM=check_$(CHECK_STAGE) CHECK_STAGE=$(CHECK_STAGE) CHECK_LEVEL=$*)

.PHONY: slice-timing engine-timing
slice-timing engine-timing: %-timing:
	$(call orfs,$*,run,RUN_SCRIPT=$(CURDIR)/flow/scripts/report_timing.tcl \
		RUN_LOG_NAME_STEM=timing_$(CHECK_STAGE) CHECK_STAGE=$(CHECK_STAGE))

.PHONY: slice-margins engine-margins
slice-margins engine-margins: %-margins:
	$(call orfs,$*,run,RUN_SCRIPT=$(CURDIR)/flow/scripts/report_margins.tcl \
		RUN_LOG_NAME_STEM=margins_$(CHECK_STAGE) CHECK_STAGE=$(CHECK_STAGE))

.PHONY: slice-ci-check engine-ci-check
slice-ci-check engine-ci-check: %-ci-check:
	$(call orfs,$*,run,RUN_SCRIPT=$(CURDIR)/flow/scripts/ci_checks.tcl \
		RUN_LOG_NAME_STEM=ci_checks_$(CHECK_STAGE) CHECK_STAGE=$(CHECK_STAGE))

# Cell area and signal pins per um2 in windows along the south strip of a
# level (scripts/window_density.tcl), on CHECK_STAGE's database
.PHONY: slice-density engine-density
slice-density engine-density: %-density:
	$(call orfs,$*,run,RUN_SCRIPT=$(CURDIR)/flow/scripts/window_density.tcl \
		RUN_LOG_NAME_STEM=density_$(CHECK_STAGE) CHECK_STAGE=$(CHECK_STAGE))

slice-image engine-image: %-image:
	$(call orfs,$*,run,RUN_SCRIPT=$(CURDIR)/flow/scripts/save_image.tcl \
		RUN_LOG_NAME_STEM=image_$(CHECK_STAGE) CHECK_STAGE=$(CHECK_STAGE) \
		IMAGE_FILE=$(CURDIR)/$(BUILD_DIR)/$*/$*_$(CHECK_STAGE).png)

# Congestion map of a level at global routing, drawn over the database of
# CONGESTION_STAGE (the tree's, while global routing's is not yet written)
CONGESTION_STAGE ?= 5_1_grt
.PHONY: slice-congestion-image engine-congestion-image
slice-congestion-image engine-congestion-image: %-congestion-image:
	$(call orfs,$*,run,RUN_SCRIPT=$(CURDIR)/flow/scripts/save_image.tcl \
		RUN_LOG_NAME_STEM=congestion_image CHECK_STAGE=$(CONGESTION_STAGE) IMAGE_VIEW=congestion \
		IMAGE_FILE=$(CURDIR)/$(BUILD_DIR)/$*/$*_5_1_grt_congestion.png)

.PHONY: ci-slice
ci-slice:
	flow/ci_slice.sh

# CI, stopping at the first failure
# The engine's early run needs no slice views. From a clean checkout it takes
# each slice's ports from the RTL and leaves the paths through the slices
# unjudged, which its report notes.
.PHONY: check
check:
	python3 -m pytest -q tests/ flow/scan
	signoff run signoff/engine.toml --only lock,design,bench,mutants,coverage -j 4 --out build/signoff/ci-engine-function
	flow/ci_slice.sh
	signoff run signoff/slice.toml --early build/slice/3_3_place_gp.odb --out build/signoff/ci-slice-early
	$(MAKE) --no-print-directory engine-synth
	signoff run signoff/engine.toml --early build/engine/1_2_yosys.v --out build/signoff/ci-engine-early

.PHONY: clean-flow
clean-flow:
	rm -rf $(BUILD_DIR)
include eco/respin.mk
include flow/handoff.mk
