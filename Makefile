# Roselite-SQRD build

SHELL := /bin/bash
.ONESHELL:
.SHELLFLAGS := -eo pipefail -c

THREADS ?= 4
PYTHON ?= python3
YOSYS ?= yosys
OPENROAD ?= openroad
SIGNOFF ?= signoff
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
BUILD := build
TILE := $(BUILD)/sqrd_tile
TOP := $(BUILD)/sqrd_top

.PHONY: all cases model-check cases-check check-xprop bench mutants ci-verify ci-flow tile-units tile-synth tile-floorplan tile-global tile-place tile-views \
	tile-cts tile-route tile-swap tile-final tile-gds top-cts top-route top-swap top-final top-gds \
	top-synth top-floorplan top-global top-place early check-floorplan check-floorplan-top ci signoff record FORCE
all: tile-place

# Kit libraries, unpacked under build/lib. The first Vt gives flops and
# clock buffers.
VTS := LVT RVT SLVT
LIB_GROUPS := AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120 SEQ_220123
vt_tag = $(patsubst %VT,%,$(1))
corner_libs = $(foreach vt,$(VTS),$(foreach group,$(LIB_GROUPS),$(BUILD)/lib/asap7sc7p5t_$(word 1,$(subst _, ,$(group)))_$(vt)_$(1)_nldm_$(word 2,$(subst _, ,$(group))).lib))
SS_LIBS := $(call corner_libs,SS)
FF_LIBS := $(call corner_libs,FF)
TT_LIBS := $(call corner_libs,TT)
CELL_LEFS := $(foreach vt,$(VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)
RAM_LIB := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
RAM_LEF := $(PLATFORM_DIR)/lef/fakeram_256x128.lef

$(BUILD)/lib/%.lib:
	@mkdir -p $(@D)
	zcat -f $(wildcard $(PLATFORM_DIR)/lib/NLDM/$*.lib*) > $@

# Content stamps. A stage's .hash holds a digest of its inputs' contents and
# settings, and is rewritten only when that digest changes, so a fresh
# checkout with new file dates reruns nothing.
define stamp
	@mkdir -p $(@D)/logs
	{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "stamp: $@ changed"; fi
endef

# One OpenROAD stage: level folder, stage, script, input, settings
define openroad_stage
	@start=$$(date +%s)
	echo "$(2): from $(notdir $(4))"
	env $(5) STAGE_INPUT=$(4) $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit \
		-log $(1)/logs/$(2).log $(FLOW_DIR)/$(3) | { grep -E "^[a-z][a-z -]*: |ERROR|Error" || true; }
	echo "$(2): $$(( $$(date +%s) - start )) s"
endef

# RTL file list: the design's own, else a private list under build/
design_files = $(if $(wildcard designs/$(1).json),$(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json),$(shell cat $(BUILD)/$(1)/files.txt 2>/dev/null))
TILE_RTL := $(call design_files,sqrd_tile)
TOP_RTL := $(call design_files,sqrd_top)

# settings of every stage
export FLOW_DIR := flow
export PLATFORM_DIR CELL_LEFS
export DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
export TIEHI_CELL := TIEHIx1_ASAP7_75t_L H
export TIELO_CELL := TIELOx1_ASAP7_75t_L L
export BUFFER_CELL := BUFx2_ASAP7_75t_L A Y
export PORT_BUFFER := BUFx4f_ASAP7_75t_L
export MACRO_ORIENTATIONS := R0
COMMON_SETTINGS := $(VTS) $(DONT_USE_CELLS) $(PORT_BUFFER)

# synthesis settings, both levels
SYNTH_SETTINGS := CLOCK_PERIOD=904 ABC_SCRIPT=$(FLOW_HOME)/scripts/abc_speed.script \
	ABC_DRIVER_CELL=BUFx2_ASAP7_75t_L ABC_LOAD_FF=3.9 CLOCK_GATE_MIN_FLOPS=8 \
	SYNTH_ARGS="-extra-map $(FLOW_HOME)/platforms/common/lcu_kogge_stone.v"

# ---------------------------------------------------------------- cases and benches

cases:
	$(PYTHON) model/gen_cases.py

# the model against a floating-point sorted QR
model-check:
	$(PYTHON) model/check_model.py

# the committed cases are what the generator writes now
cases-check:
	rm -rf $(BUILD)/cases
	$(PYTHON) model/gen_cases.py --out $(BUILD)/cases
	for file in tones.hex results.hex index.txt count.hex; do
		diff tests/cases/$$file $(BUILD)/cases/$$file
	done
	echo "cases-check: tests/cases matches the generator"

bench:
	@echo "bench: sqrd_tile"
	$(SIGNOFF) run signoff/sqrd_tile.toml --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff-tile-bench
	echo "bench: sqrd_top"
	$(SIGNOFF) run signoff/sqrd_top.toml --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff-top-bench

# busy cycles of each datapath unit in the workload, release 1.0 against the work tree
.PHONY: busy
busy:
	@BUSY_BUILD=$(BUILD)/busy tests/busy/run_busy.sh

# benches with their coverage and mutants
mutants:
	@echo "mutants: sqrd_tile"
	$(SIGNOFF) run signoff/sqrd_tile.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff-tile-mutants
	echo "mutants: sqrd_top"
	$(SIGNOFF) run signoff/sqrd_top.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff-top-mutants

# ---------------------------------------------------------------- tile

TILE_ENV := DESIGN=sqrd_tile RESULTS=$(TILE) FLOW_SDC=constraints/sqrd_tile_func.sdc MACRO_LEFS= \
	SS_LIBS="$(SS_LIBS)" FF_LIBS="$(FF_LIBS)" TT_LIBS="$(TT_LIBS)" MAX_ROUTING_LAYER=M5

# synthesis
$(TILE)/1_synth.hash: FORCE
	$(call stamp,$(TILE_RTL) flow/synth.tcl $(wildcard designs/sqrd_tile.json),$(SYNTH_SETTINGS) $(COMMON_SETTINGS))

$(TILE)/1_synth.v: $(TILE)/1_synth.hash | $(SS_LIBS)
	@echo "tile-synth: $(words $(TILE_RTL)) RTL files"
	test -n "$(TILE_RTL)" || { echo "tile-synth: no RTL file list"; exit 1; }
	start=$$(date +%s)
	env $(SYNTH_SETTINGS) DESIGN=sqrd_tile RESULTS=$(TILE) RTL_FILES="$(TILE_RTL)" SYNTH_LIBS="$(SS_LIBS)" \
		MACRO_LIBS= BLACKBOXES= $(YOSYS) -c flow/synth.tcl -l $(TILE)/logs/1_synth.log > /dev/null
	grep -E "cells$$|Chip area" $(TILE)/synth_stat.txt | tail -2
	echo "tile-synth: $$(( $$(date +%s) - start )) s"

tile-synth: $(TILE)/1_synth.v

# cells of each unit, from a synthesis that keeps the modules apart
tile-units: | $(SS_LIBS)
	env $(SYNTH_SETTINGS) DESIGN=sqrd_tile RTL_FILES="$(TILE_RTL)" SYNTH_LIBS="$(SS_LIBS)" YOSYS=$(YOSYS) \
		FLAT_STAT=$(TILE)/synth_stat.txt scripts/unit_cells.sh $(TILE)/units $(TILE)/unit_cells.txt

# Spare groups, placed after global placement in both levels. A tile group
# holds two scan flops and the gates of a small cone, and a top group about
# half of that, since the top's groups are spread for distance over far
# fewer cells (doc/handoff.rst, section Spare cells).
TILE_SPARE_MIX := SPARE_CELLS="SDFHx1_ASAP7_75t_L 2 INVx2_ASAP7_75t_L 2 BUFx4_ASAP7_75t_L 1 NAND2x1_ASAP7_75t_L 2 \
	NOR2x1_ASAP7_75t_L 2 AND2x2_ASAP7_75t_L 1 OR2x2_ASAP7_75t_L 1 XOR2x1_ASAP7_75t_L 1 XNOR2x1_ASAP7_75t_L 2 \
	AND4x1_ASAP7_75t_L 1 OR4x1_ASAP7_75t_L 2 AO22x1_ASAP7_75t_L 1 AOI22x1_ASAP7_75t_L 1 OAI21x1_ASAP7_75t_L 1" \
	SPARE_SPREAD=4 SPARE_EXTRA_FLOPS=2
TILE_SPARE_SETTINGS := $(TILE_SPARE_MIX) SPARE_DISTANCE=30 SPARE_CLOCKS=clk
TILE_SPARE_SHARE := SPARE_SHARE="0.9 2"

# floorplan: scan swap, outline, pins, taps, grid
TILE_FLOORPLAN_SETTINGS := $(TILE_SPARE_SETTINGS) CORE_UTILIZATION=0.58 CORE_MARGIN=1.08 CHAIN_PIN_STEP=6 NORTH_PIN_STEP=8 \
	STRAP_WIDTH=0.12 STRAP_PITCH=5.4 STRAP_OFFSET=0.3
$(TILE)/2_floorplan.hash: FORCE
	$(call stamp,flow/open.tcl flow/scan_swap.tcl flow/tile_floorplan.tcl flow/spare_plan.tcl flow/tile_pins.tcl flow/pin_rows.tcl flow/tile_pdn.tcl \
		constraints/sqrd_tile_func.sdc,$(TILE_FLOORPLAN_SETTINGS) $(COMMON_SETTINGS))

$(TILE)/2_floorplan.odb: $(TILE)/1_synth.v $(TILE)/2_floorplan.hash | $(SS_LIBS) $(FF_LIBS)
	$(call openroad_stage,$(TILE),2_floorplan,tile_floorplan.tcl,$<,$(TILE_ENV) $(TILE_FLOORPLAN_SETTINGS))

tile-floorplan: $(TILE)/2_floorplan.odb

# global placement, spares, scan stitching and the gate
TILE_GLOBAL_SETTINGS := $(TILE_SPARE_SETTINGS) PLACE_DENSITY=0.64 SCAN_CHAINS=4 SCAN_DOMAINS="0 clk 1 clk 2 clk 3 clk"
$(TILE)/3_1_global.hash: FORCE
	$(call stamp,flow/open.tcl flow/global_place.tcl flow/spare_plan.tcl flow/spares.tcl flow/scan_stitch.tcl flow/gate.tcl \
		constraints/sqrd_tile_func.sdc,$(TILE_GLOBAL_SETTINGS) $(COMMON_SETTINGS))

$(TILE)/3_1_global.odb: $(TILE)/2_floorplan.odb $(TILE)/3_1_global.hash
	$(call openroad_stage,$(TILE),3_1_global,global_place.tcl,$<,$(TILE_ENV) $(TILE_GLOBAL_SETTINGS))

tile-global: $(TILE)/3_1_global.odb

# repair and detailed placement
TILE_PLACE_SETTINGS := SETUP_MARGIN=20
$(TILE)/3_place.hash: FORCE
	$(call stamp,flow/open.tcl flow/detail_place.tcl constraints/sqrd_tile_func.sdc,$(TILE_PLACE_SETTINGS) $(COMMON_SETTINGS))

$(TILE)/3_place.odb: $(TILE)/3_1_global.odb $(TILE)/3_place.hash
	$(call openroad_stage,$(TILE),3_place,detail_place.tcl,$<,$(TILE_ENV) $(TILE_PLACE_SETTINGS))

tile-place: $(TILE)/3_place.odb

# clock tree, then setup and hold repair at both corners
TILE_CTS_SETTINGS := CLOCK_WIRE_LAYER=M5 CTS_BUFFERS="BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L" \
	CTS_ROOT_BUFFER=BUFx16f_ASAP7_75t_L CTS_CLUSTER_SIZE=30 CTS_CLUSTER_DIAMETER=20 CTS_SRAM_LEAD=0 \
	CLOCK_GATE_CELL=ICGx4_ASAP7_75t_L SETUP_MARGIN=0 HOLD_MARGIN=10 CTS_BALANCE_LEVELS=1 \
	GATE_HANG_BUFFER=BUFx12_ASAP7_75t_L GATE_HANG_FANOUT=6 GATE_TRUNK_BUFFER=BUFx16f_ASAP7_75t_L GATE_TRUNK_FANOUT=6 \
	GATE_HANG_LEAD=75 GATE_HANG_DISTANCE_COST=0.3 \
	SCAN_ENABLE_CELLS="BUFx4f_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R" SCAN_ENABLE_LEAF_LOADS=24 \
	SCAN_ENABLE_BRANCH_FANOUT=8 SCAN_ENABLE_REGION_LOADS=656 SCAN_ENABLE_TRUNK_FANOUT=6 SCAN_ENABLE_SLEW=200
$(TILE)/4_cts.hash: FORCE
	$(call stamp,flow/open.tcl flow/stage_report.tcl flow/cts.tcl flow/gate_tree.tcl flow/scan_enable_tree.tcl constraints/sqrd_tile_func.sdc,$(TILE_CTS_SETTINGS) $(COMMON_SETTINGS))

$(TILE)/4_cts.odb: $(TILE)/3_place.odb $(TILE)/4_cts.hash
	$(call openroad_stage,$(TILE),4_cts,cts.tcl,$<,$(TILE_ENV) $(TILE_CTS_SETTINGS))

tile-cts: $(TILE)/4_cts.odb

# global route with repair, then detailed route and its extraction
TILE_ROUTE_SETTINGS := ROUTE_ADJUSTMENT="M2 0.45 M3 0.40 M4 0.20 M5 0.15" ROUTE_ITERATIONS=64 GRT_SETUP_REPAIR=1 GRT_DESIGN_REPAIR=0 CLOCK_NDR=0 \
	SETUP_MARGIN=10 HOLD_MARGIN=10 WIRE_RC=flow/wire_rc.tcl
$(TILE)/5_1_grt.hash: FORCE
	$(call stamp,flow/open.tcl flow/stage_report.tcl flow/global_route.tcl flow/wire_rc.tcl constraints/sqrd_tile_func.sdc,$(TILE_ROUTE_SETTINGS) $(COMMON_SETTINGS))

$(TILE)/5_1_grt.odb: $(TILE)/4_cts.odb $(TILE)/5_1_grt.hash
	$(call openroad_stage,$(TILE),5_1_grt,global_route.tcl,$<,$(TILE_ENV) $(TILE_ROUTE_SETTINGS))

$(TILE)/5_2_route.hash: FORCE
	$(call stamp,flow/open.tcl flow/stage_report.tcl flow/detail_route.tcl constraints/sqrd_tile_func.sdc,$(TILE_ROUTE_SETTINGS) $(COMMON_SETTINGS))

$(TILE)/5_2_route.odb: $(TILE)/5_1_grt.odb $(TILE)/5_2_route.hash
	$(call openroad_stage,$(TILE),5_2_route,detail_route.tcl,$<,$(TILE_ENV) $(TILE_ROUTE_SETTINGS))

$(TILE)/5_2_route.spef: $(TILE)/5_2_route.odb

tile-route: $(TILE)/5_2_route.odb

# ECO route in a fresh session per attempt. A session that stops on DRT-1231
# notes the pin and keeps the placed database, and the next one unwires the
# nets on that pin's cell too. eco_route.tcl fails after ECO_ROUTE_RETRIES.
ECO_ROUTE_RETRIES := 5
define eco_route_stage
	for attempt in $$(seq 0 $(ECO_ROUTE_RETRIES)); do
		$(call openroad_stage,$(1),$(2)_route$$(test $$attempt = 0 || echo _$$attempt),eco_route.tcl,$(3),$(4) ECO_NAME=$(2) ECO_ROUTE_RETRIES=$(ECO_ROUTE_RETRIES))
		test -f $(1)/$(2)_placed.odb || break
	done
	test ! -f $(1)/$(2)_placed.odb || { echo "$(2): not routed after $(ECO_ROUTE_RETRIES) retries"; exit 1; }
endef

# Repairs on the routed database. No stage routes every net again: the
# timing ECO passes that did so were dropped for release 1.2, because their
# repair judged the nets it made without wires and the routed result came
# out worse than its input, in full (tile-route-h, -20.6 to -64.8 ps at SS)
# and with only the touched nets routed (tile-eco-a, -69.6 ps; run record
# "Incremental ECO route on tile-route-h"). Each stage that adds cells
# routes only the nets that it touched.

# Last setup and hold misses by threshold swap, with no routing, and the port
# registers' clock brought within PORT_SKEW_TARGET ps of the mean at SS,
# derated, against the 45.2 ps that sign-off allows at nominal extraction.
TILE_SWAP_SETTINGS := SWAP_SETUP_MARGIN=3 SWAP_HOLD_MARGIN=2 PORT_SKEW_TARGET=38 SWAP_SKEW_STEPS=30
$(TILE)/5_5_swap.hash: FORCE
	$(call stamp,flow/open.tcl flow/stage_report.tcl flow/eco_common.tcl flow/eco_swap.tcl constraints/sqrd_tile_func.sdc,$(TILE_ROUTE_SETTINGS) $(TILE_SWAP_SETTINGS) $(COMMON_SETTINGS))

$(TILE)/5_5_swap.odb: $(TILE)/5_2_route.odb $(TILE)/5_2_route.spef $(TILE)/5_5_swap.hash
	$(call openroad_stage,$(TILE),5_5_swap,eco_swap.tcl,$<,$(TILE_ENV) $(TILE_ROUTE_SETTINGS) $(TILE_SWAP_SETTINGS) STAGE_SPEF=$(TILE)/5_2_route.spef)

tile-swap: $(TILE)/5_5_swap.odb

# Last slew misses by buffering, with only the touched nets routed again.
# ECO_MAX_SLEW is 20 ps under the 320 ps limit, since the flow's corners read
# a long net's far pins lower than the sign-off's fast corner (run record
# "Tile rebuild for release 1.1").
TILE_SLEW_SETTINGS := ECO_MAX_SLEW=300 ECO_SLEW_BUFFER=BUFx6f_ASAP7_75t_L ECO_SLEW_PLACE=loads
$(TILE)/5_6_slew.hash: FORCE
	$(call stamp,flow/open.tcl flow/stage_report.tcl flow/eco_common.tcl flow/eco_slew.tcl flow/eco_route.tcl flow/wire_rc.tcl constraints/sqrd_tile_func.sdc,$(TILE_ROUTE_SETTINGS) $(TILE_SLEW_SETTINGS) $(COMMON_SETTINGS))

$(TILE)/5_6_slew.odb: $(TILE)/5_5_swap.odb $(TILE)/5_2_route.spef $(TILE)/5_6_slew.hash
	$(call openroad_stage,$(TILE),5_6_slew,eco_slew.tcl,$<,$(TILE_ENV) $(TILE_ROUTE_SETTINGS) $(TILE_SLEW_SETTINGS) ECO_NAME=5_6_slew STAGE_SPEF=$(TILE)/5_2_route.spef)
	$(call eco_route_stage,$(TILE),5_6_slew,$<,$(TILE_ENV) $(TILE_ROUTE_SETTINGS) $(TILE_SLEW_SETTINGS))

$(TILE)/5_6_slew.spef: $(TILE)/5_6_slew.odb

# Last hold misses at FF by delay buffers at their endpoints, with only the
# touched nets routed again.
TILE_HOLD_SETTINGS := ECO_HOLD_MARGIN=3 ECO_HOLD_BUFFER=BUFx2_ASAP7_75t_R ECO_HOLD_LIMIT=128 ECO_HOLD_ROUNDS=4
$(TILE)/5_7_hold.hash: FORCE
	$(call stamp,flow/open.tcl flow/stage_report.tcl flow/eco_common.tcl flow/eco_hold.tcl flow/eco_route.tcl constraints/sqrd_tile_func.sdc,$(TILE_ROUTE_SETTINGS) $(TILE_HOLD_SETTINGS) $(COMMON_SETTINGS))

$(TILE)/5_7_hold.odb: $(TILE)/5_6_slew.odb $(TILE)/5_6_slew.spef $(TILE)/5_7_hold.hash
	$(call openroad_stage,$(TILE),5_7_hold,eco_hold.tcl,$<,$(TILE_ENV) $(TILE_ROUTE_SETTINGS) $(TILE_HOLD_SETTINGS) ECO_NAME=5_7_hold STAGE_SPEF=$(TILE)/5_6_slew.spef)
	$(call eco_route_stage,$(TILE),5_7_hold,$<,$(TILE_ENV) $(TILE_ROUTE_SETTINGS) $(TILE_HOLD_SETTINGS))

$(TILE)/5_7_hold.spef: $(TILE)/5_7_hold.odb

# Second slew pass on the extracted result of the first and of the hold
# buffers. Routing a buffered net again can give its other loads a longer
# wire: in tile-route-i the first pass moved 5 of net4990's 28 loads to a
# buffer, and the rerouted net left 14 other loads at up to 380.9 ps.
$(TILE)/5_8_slew.hash: FORCE
	$(call stamp,flow/open.tcl flow/stage_report.tcl flow/eco_common.tcl flow/eco_slew.tcl flow/eco_route.tcl flow/wire_rc.tcl constraints/sqrd_tile_func.sdc,$(TILE_ROUTE_SETTINGS) $(TILE_SLEW_SETTINGS) $(COMMON_SETTINGS))

$(TILE)/5_8_slew.odb: $(TILE)/5_7_hold.odb $(TILE)/5_7_hold.spef $(TILE)/5_8_slew.hash
	$(call openroad_stage,$(TILE),5_8_slew,eco_slew.tcl,$<,$(TILE_ENV) $(TILE_ROUTE_SETTINGS) $(TILE_SLEW_SETTINGS) ECO_NAME=5_8_slew STAGE_SPEF=$(TILE)/5_7_hold.spef)
	$(call eco_route_stage,$(TILE),5_8_slew,$<,$(TILE_ENV) $(TILE_ROUTE_SETTINGS) $(TILE_SLEW_SETTINGS))

# Fill, final database, DEF, netlist and SPEF. Each threshold voltage has
# its own implant, so each gets its own fillers.
FILL_SETTINGS := FILL_CELLS="$(foreach vt,$(VTS),FILLER_ASAP7_75t_$(call vt_tag,$(vt)) FILLERxp5_ASAP7_75t_$(call vt_tag,$(vt)))"
$(TILE)/6_final.hash: FORCE
	$(call stamp,flow/open.tcl flow/stage_report.tcl flow/final.tcl constraints/sqrd_tile_func.sdc,$(FILL_SETTINGS) $(COMMON_SETTINGS))

$(TILE)/6_final.odb: $(TILE)/5_8_slew.odb $(TILE)/6_final.hash
	$(call openroad_stage,$(TILE),6_final,final.tcl,$<,$(TILE_ENV) $(FILL_SETTINGS))

$(TILE)/6_final.def $(TILE)/6_final.v $(TILE)/6_final.spef: $(TILE)/6_final.odb

tile-final: $(TILE)/6_final.odb

# GDS from the DEF and the kit's cell layouts, merged in build/ only
CELL_GDS := $(foreach vt,$(VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)
GDS_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
$(TILE)/6_gds.hash: FORCE
	$(call stamp,flow/gds.py,$(CELL_GDS) $(GDS_TECH))

$(TILE)/6_final.gds: $(TILE)/6_final.def $(TILE)/6_final.odb $(TILE)/6_gds.hash
	$(PYTHON) flow/gds.py --def $< --design sqrd_tile --tech $(GDS_TECH) --lef $(TECH_LEF) $(CELL_LEFS) \
		--gds $(CELL_GDS) --out $@ > $(TILE)/logs/6_gds.log
	tail -1 $(TILE)/logs/6_gds.log

tile-gds: $(TILE)/6_final.gds

# Timing views and abstract for the top, from the final tile and its
# extracted wires. Each corner is written in a session of its own. An early
# top can use a placed tile with TILE_VIEW_SOURCE=$(TILE)/3_place.odb and an
# empty TILE_VIEW_SPEF, which estimates the wires instead.
# TILE_CLOCK_SLEW is the slew of the top's tree at the tile's first clock
# buffers: 62.0 to 63.9 ps over the eight tiles and three corners of
# top-route-d, read in the flat view.
TILE_VIEW_SOURCE ?= $(TILE)/6_final.odb
TILE_VIEW_SPEF ?= $(TILE)/6_final.spef
TILE_VIEW_SETTINGS := TILE_CLOCK_SLEW=63
$(TILE)/views.hash: FORCE
	$(call stamp,flow/open.tcl flow/tile_views.tcl constraints/sqrd_tile_func.sdc,$(TILE_VIEW_SOURCE) $(TILE_VIEW_SPEF) $(TILE_VIEW_SETTINGS) $(COMMON_SETTINGS))

TILE_VIEW_FILES := $(foreach corner,ss tt ff,$(TILE)/sqrd_tile_$(corner).lib $(TILE)/sqrd_tile_$(corner)_early.lib) $(TILE)/sqrd_tile.lef
$(TILE_VIEW_FILES) &: $(TILE_VIEW_SOURCE) $(TILE_VIEW_SPEF) $(TILE)/views.hash | $(SS_LIBS) $(FF_LIBS) $(TT_LIBS)
	@start=$$(date +%s)
	echo "views: ss, tt and ff side by side from $(notdir $(TILE_VIEW_SOURCE))"
	mkdir -p $(TILE)/logs
	jobs=""
	for corner in ss tt ff; do
		env $(TILE_ENV) $(TILE_VIEW_SETTINGS) CORNERS=$$corner TIMING_VIEWS=1 VIEW_SPEF=$(TILE_VIEW_SPEF) STAGE_INPUT=$< \
			$(OPENROAD) -no_init -no_splash -threads 2 -exit -log $(TILE)/logs/views_$$corner.log $(FLOW_DIR)/tile_views.tcl > /dev/null &
		jobs="$$jobs $$!"
	done
	status=0
	for job in $$jobs; do
		wait $$job || status=1
	done
	grep -h "^views: " $(TILE)/logs/views_ss.log $(TILE)/logs/views_tt.log $(TILE)/logs/views_ff.log || true
	test $$status -eq 0 || { echo "views: a corner failed"; exit 1; }
	for file in $(TILE_VIEW_FILES); do
		test -s $$file || { echo "views: $$file was not written"; exit 1; }
		touch $$file
	done
	echo "views: $$(( $$(date +%s) - start )) s"

tile-views: $(TILE)/sqrd_tile_ss.lib $(TILE)/sqrd_tile_tt.lib $(TILE)/sqrd_tile_ff.lib $(TILE)/sqrd_tile.lef \
	$(TILE)/sqrd_tile_ss_early.lib $(TILE)/sqrd_tile_tt_early.lib $(TILE)/sqrd_tile_ff_early.lib

# ---------------------------------------------------------------- top

TILE_VIEWS := $(TILE)/sqrd_tile.lef $(TILE)/sqrd_tile_ss.lib $(TILE)/sqrd_tile_tt.lib $(TILE)/sqrd_tile_ff.lib \
	$(TILE)/sqrd_tile_ss_early.lib $(TILE)/sqrd_tile_tt_early.lib $(TILE)/sqrd_tile_ff_early.lib
TOP_ENV := DESIGN=sqrd_top RESULTS=$(TOP) FLOW_SDC=constraints/sqrd_top_func.sdc \
	MACRO_LEFS="$(TILE)/sqrd_tile.lef $(RAM_LEF)" MAX_ROUTING_LAYER=M7 MACRO_ORIENTATIONS="R0 MY" \
	SS_LIBS="$(SS_LIBS) $(TILE)/sqrd_tile_ss.lib $(RAM_LIB)" FF_LIBS="$(FF_LIBS) $(TILE)/sqrd_tile_ff.lib $(RAM_LIB)" \
	TT_LIBS="$(TT_LIBS) $(TILE)/sqrd_tile_tt.lib $(RAM_LIB)" SS_EARLY_LIBS=$(TILE)/sqrd_tile_ss_early.lib \
	FF_EARLY_LIBS=$(TILE)/sqrd_tile_ff_early.lib TT_EARLY_LIBS=$(TILE)/sqrd_tile_tt_early.lib

# Synthesis with the tile as a black box of its RTL's ports, so that the top
# can be synthesized before the tile has views. The black box keeps the
# tile's default parameters on each instance, which OpenROAD's netlist reader
# rejects, so they are dropped from the netlist.
DROP_TILE_PARAMETERS := s/ sqrd_tile \#\(.*?\n  \) / sqrd_tile /gs
$(TOP)/1_synth.hash: FORCE
	$(call stamp,$(TOP_RTL) flow/synth.tcl $(wildcard designs/sqrd_top.json),$(SYNTH_SETTINGS) $(COMMON_SETTINGS) $(DROP_TILE_PARAMETERS))

$(TOP)/1_synth.v: $(TOP)/1_synth.hash | $(SS_LIBS)
	@echo "top-synth: $(words $(TOP_RTL)) RTL files"
	test -n "$(TOP_RTL)" || { echo "top-synth: no RTL file list"; exit 1; }
	start=$$(date +%s)
	env $(SYNTH_SETTINGS) DESIGN=sqrd_top RESULTS=$(TOP) RTL_FILES="$(TOP_RTL)" SYNTH_LIBS="$(SS_LIBS)" \
		MACRO_LIBS="$(RAM_LIB)" BLACKBOXES=sqrd_tile $(YOSYS) -c flow/synth.tcl -l $(TOP)/logs/1_synth.log > /dev/null
	perl -0pi -e "$(DROP_TILE_PARAMETERS)" $(TOP)/1_synth.v
	test $$(grep -c "^  sqrd_tile u_tile" $(TOP)/1_synth.v) -eq 8 || { echo "top-synth: tile parameters left in the netlist"; exit 1; }
	grep -E "cells$$|Chip area" $(TOP)/synth_stat.txt | tail -2
	echo "top-synth: $$(( $$(date +%s) - start )) s"

top-synth: $(TOP)/1_synth.v

# Floorplan: scan swap, tiles and SRAMs, pins, taps, grid. The result region
# holds the merge's result registers, the OR tree and the output buffer
# (1,954 cells at the floorplan), RESULT_REGION_GAP um below the north edge.
TOP_FLOORPLAN_SETTINGS := CORE_MARGIN=2.16 TILE_CHANNEL=2.0 FEED_CHANNEL=30 \
	PAIR_GAP=2.16 SRAM_GAP=2.16 NORTH_STRIP=35 MACRO_HALO=2.16 PIN_STEP=4 \
	RESULT_REGION_WIDTH=80 RESULT_REGION_HEIGHT=18 RESULT_REGION_GAP=7
$(TOP)/2_floorplan.hash: FORCE
	$(call stamp,flow/open.tcl flow/scan_swap.tcl flow/top_floorplan.tcl flow/top_pins.tcl flow/pin_rows.tcl flow/top_pdn.tcl \
		constraints/sqrd_top_func.sdc,$(TOP_FLOORPLAN_SETTINGS) $(COMMON_SETTINGS))

# The tile's views as the top reads them, stamped by content, so that a tile
# stage run again with the same views starts no top stage again.
$(TOP)/tile_views.hash: $(TILE_VIEWS) FORCE
	$(call stamp,$(TILE_VIEWS),)

$(TOP)/2_floorplan.odb: $(TOP)/1_synth.v $(TOP)/2_floorplan.hash $(TOP)/tile_views.hash | $(SS_LIBS) $(FF_LIBS)
	$(call openroad_stage,$(TOP),2_floorplan,top_floorplan.tcl,$<,$(TOP_ENV) $(TOP_FLOORPLAN_SETTINGS))

top-floorplan: $(TOP)/2_floorplan.odb

# global placement, spares, scan stitching and the gate
TOP_SPARE_SETTINGS := SPARE_CELLS="SDFHx1_ASAP7_75t_L 2 INVx2_ASAP7_75t_L 1 BUFx4_ASAP7_75t_L 1 NAND2x1_ASAP7_75t_L 1 \
	NOR2x1_ASAP7_75t_L 1 AND2x2_ASAP7_75t_L 1 XOR2x1_ASAP7_75t_L 1 OR4x1_ASAP7_75t_L 1 AO22x1_ASAP7_75t_L 1" \
	SPARE_SPREAD=4 SPARE_EXTRA_FLOPS=2 SPARE_DISTANCE=60 SPARE_CLOCKS="clk HCLK"
TOP_SPARE_SHARE := SPARE_SHARE="0.9 2"
TOP_GLOBAL_SETTINGS := $(TOP_SPARE_SETTINGS) PLACE_DENSITY=0.60 SCAN_CHAINS=6 SCAN_DOMAINS="4 clk 5 HCLK"
$(TOP)/3_1_global.hash: FORCE
	$(call stamp,flow/open.tcl flow/global_place.tcl flow/spare_plan.tcl flow/spares.tcl flow/scan_stitch.tcl flow/stage_report.tcl flow/gate.tcl \
		constraints/sqrd_top_func.sdc,$(TOP_GLOBAL_SETTINGS) $(COMMON_SETTINGS))

$(TOP)/3_1_global.odb: $(TOP)/2_floorplan.odb $(TOP)/3_1_global.hash
	$(call openroad_stage,$(TOP),3_1_global,global_place.tcl,$<,$(TOP_ENV) $(TOP_GLOBAL_SETTINGS))

top-global: $(TOP)/3_1_global.odb

# Repair and detailed placement. Setup is repaired with a margin, which the
# clock tree's skew and the routed wires will take.
TOP_PLACE_SETTINGS := SETUP_MARGIN=50
$(TOP)/3_place.hash: FORCE
	$(call stamp,flow/open.tcl flow/detail_place.tcl flow/stage_report.tcl constraints/sqrd_top_func.sdc,$(TOP_PLACE_SETTINGS) $(COMMON_SETTINGS))

$(TOP)/3_place.odb: $(TOP)/3_1_global.odb $(TOP)/3_place.hash
	$(call openroad_stage,$(TOP),3_place,detail_place.tcl,$<,$(TOP_ENV) $(TOP_PLACE_SETTINGS))

top-place: $(TOP)/3_place.odb

# Picture of the placed top. flow/picture.tcl draws any database, for
# example PICTURE_DB=build/sqrd_tile/3_place.odb for the tile.
$(TOP)/3_place.png: $(TOP)/3_place.odb flow/picture.tcl
	@PICTURE_DB=$< PICTURE=$@ $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl | grep "^picture:"

top-picture: $(TOP)/3_place.png

# Clock tree: the tile clock pins on a balanced tree of their own, the
# register tree delayed at its root into the tiles' register window and its
# early parts padded up to its latest registers, the SRAMs on a branch of
# their own CTS_SRAM_LEAD ps ahead of the registers, then setup and hold
# repair at both corners. TILE_INNER_LATENCY is the middle of the tile's
# register arrivals from its clock pin at SS, from the tile's routed tree
# (tile-route-f: 196.4 to 271.0 ps from the first clock buffer, middle 233.7,
# read by scripts/clock_tree.tcl on the tile view).
# The GDS rules name the final database as well as the DEF, since make does
# not see the DEF that the final stage rewrites as new.
TILE_INNER_LATENCY ?= 234
TILE_TREE_SPAN ?= 95
TILE_TREE_BUFFERS ?= BUFx16f_ASAP7_75t_L
TOP_CTS_SETTINGS := CLOCK_WIRE_LAYER=M4 CTS_BUFFERS="BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L" \
	CTS_ROOT_BUFFER=BUFx16f_ASAP7_75t_L CTS_CLUSTER_SIZE=30 CTS_CLUSTER_DIAMETER=20 CTS_SRAM_LEAD=40 SRAM_TREE_SPAN=100 \
	CTS_BALANCE_TOLERANCE=12 CTS_BALANCE_ROUNDS=12 CLOCK_GATE_CELL=ICGx4_ASAP7_75t_L SETUP_MARGIN=0 HOLD_MARGIN=10 \
	TILE_TREE_BUFFERS="$(TILE_TREE_BUFFERS)" TILE_TREE_RISE=6 TILE_TREE_SPAN=$(TILE_TREE_SPAN) \
	TILE_INNER_LATENCY=$(TILE_INNER_LATENCY) TILE_DELAY_BUFFER=BUFx4_ASAP7_75t_L TILE_DELAY_LIMIT=16 CTS_PAD_FANOUT=12
$(TOP)/4_cts.hash: FORCE
	$(call stamp,flow/open.tcl flow/stage_report.tcl flow/cts.tcl flow/top_clock.tcl constraints/sqrd_top_func.sdc,$(TOP_CTS_SETTINGS) $(COMMON_SETTINGS))

$(TOP)/4_cts.odb: $(TOP)/3_place.odb $(TOP)/4_cts.hash $(TOP)/tile_views.hash
	$(call openroad_stage,$(TOP),4_cts,cts.tcl,$<,$(TOP_ENV) $(TOP_CTS_SETTINGS))

top-cts: $(TOP)/4_cts.odb

# Global route with repair, then detailed route and its extraction. Every
# route of the top, the ECO passes included, keeps a quarter of each layer
# back. With the result region's logic inside it (run top-plan-e), the first
# global route needs 1 extra iteration where top-route-k's needed 21, with M2
# at 22.6%, M4 at 18.6% and M6 at 6.6% of their capacity.
TOP_ROUTE_SETTINGS := ROUTE_ADJUSTMENT="M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25" ROUTE_ITERATIONS=64 GRT_SETUP_REPAIR=1 GRT_DESIGN_REPAIR=1 \
	SETUP_MARGIN=0 HOLD_MARGIN=10
$(TOP)/5_1_grt.hash: FORCE
	$(call stamp,flow/open.tcl flow/stage_report.tcl flow/global_route.tcl constraints/sqrd_top_func.sdc,$(TOP_ROUTE_SETTINGS) $(COMMON_SETTINGS))

$(TOP)/5_1_grt.odb: $(TOP)/4_cts.odb $(TOP)/5_1_grt.hash
	$(call openroad_stage,$(TOP),5_1_grt,global_route.tcl,$<,$(TOP_ENV) $(TOP_ROUTE_SETTINGS))

$(TOP)/5_2_route.hash: FORCE
	$(call stamp,flow/open.tcl flow/stage_report.tcl flow/detail_route.tcl constraints/sqrd_top_func.sdc,$(TOP_ROUTE_SETTINGS) $(COMMON_SETTINGS))

$(TOP)/5_2_route.odb: $(TOP)/5_1_grt.odb $(TOP)/5_2_route.hash
	$(call openroad_stage,$(TOP),5_2_route,detail_route.tcl,$<,$(TOP_ENV) $(TOP_ROUTE_SETTINGS))

$(TOP)/5_2_route.spef: $(TOP)/5_2_route.odb

top-route: $(TOP)/5_2_route.odb

# Repairs on the routed database, as at the tile: no stage routes every net
# again, and each stage that adds cells routes only the nets that it
# touched. rst_n gets its hold check back in every repair, since the shift
# mode times it into the reset synchronizer's first stage.
TOP_REPAIR_SETTINGS := HOLD_PORTS=rst_n

# Last setup and hold misses by threshold swap, with no routing.
# CLOCK_TRIM_SKEW (ps, SS, derated) is the spread that the swap stage leaves
# at the tile clock pins, against the 20 ps that the clock budget allows
# them at nominal delay.
TOP_SWAP_SETTINGS := SWAP_SETUP_MARGIN=3 SWAP_HOLD_MARGIN=2 SWAP_HOLD_STEPS=200 CLOCK_TRIM_PINS=sqrd_tile/clk CLOCK_TRIM_SKEW=15
$(TOP)/5_5_swap.hash: FORCE
	$(call stamp,flow/open.tcl flow/stage_report.tcl flow/eco_common.tcl flow/eco_swap.tcl constraints/sqrd_top_func.sdc,$(TOP_REPAIR_SETTINGS) $(TOP_SWAP_SETTINGS) $(COMMON_SETTINGS))

$(TOP)/5_5_swap.odb: $(TOP)/5_2_route.odb $(TOP)/5_2_route.spef $(TOP)/5_5_swap.hash
	$(call openroad_stage,$(TOP),5_5_swap,eco_swap.tcl,$<,$(TOP_ENV) $(TOP_REPAIR_SETTINGS) $(TOP_SWAP_SETTINGS) STAGE_SPEF=$(TOP)/5_2_route.spef)

top-swap: $(TOP)/5_5_swap.odb

# Last slew misses by buffering, with the tile's margin under 320 ps. The
# buffer stands midway between each net's driver and its loads over the
# limit, since the top's long result and chain wires often have one load.
TOP_SLEW_SETTINGS := $(TOP_REPAIR_SETTINGS) ECO_MAX_SLEW=300 ECO_SLEW_BUFFER=BUFx6f_ASAP7_75t_L ECO_SLEW_PLACE=midway
$(TOP)/5_6_slew.hash: FORCE
	$(call stamp,flow/open.tcl flow/stage_report.tcl flow/eco_common.tcl flow/eco_slew.tcl flow/eco_route.tcl constraints/sqrd_top_func.sdc,$(TOP_ROUTE_SETTINGS) $(TOP_SLEW_SETTINGS) $(COMMON_SETTINGS))

$(TOP)/5_6_slew.odb: $(TOP)/5_5_swap.odb $(TOP)/5_2_route.spef $(TOP)/5_6_slew.hash
	$(call openroad_stage,$(TOP),5_6_slew,eco_slew.tcl,$<,$(TOP_ENV) $(TOP_ROUTE_SETTINGS) $(TOP_SLEW_SETTINGS) ECO_NAME=5_6_slew STAGE_SPEF=$(TOP)/5_2_route.spef)
	$(call eco_route_stage,$(TOP),5_6_slew,$<,$(TOP_ENV) $(TOP_ROUTE_SETTINGS) $(TOP_SLEW_SETTINGS))

$(TOP)/5_6_slew.spef: $(TOP)/5_6_slew.odb

# Last hold misses at FF by delay buffers at their endpoints, with only the
# touched nets routed again. In top-route-k the swap stage left -0.7 ps on
# the SRAM write data, whose paths were at R throughout. Without the timing
# ECO passes the rst_n input reaches the reset synchronizer 46.8 ps early at
# FF (top-plan-e), which takes up to eight buffers in a row.
TOP_HOLD_SETTINGS := $(TOP_REPAIR_SETTINGS) ECO_HOLD_MARGIN=3 ECO_HOLD_BUFFER=BUFx2_ASAP7_75t_R ECO_HOLD_LIMIT=128 ECO_HOLD_ROUNDS=8
$(TOP)/5_7_hold.hash: FORCE
	$(call stamp,flow/open.tcl flow/stage_report.tcl flow/eco_common.tcl flow/eco_hold.tcl flow/eco_route.tcl constraints/sqrd_top_func.sdc,$(TOP_ROUTE_SETTINGS) $(TOP_HOLD_SETTINGS) $(COMMON_SETTINGS))

$(TOP)/5_7_hold.odb: $(TOP)/5_6_slew.odb $(TOP)/5_6_slew.spef $(TOP)/5_7_hold.hash
	$(call openroad_stage,$(TOP),5_7_hold,eco_hold.tcl,$<,$(TOP_ENV) $(TOP_ROUTE_SETTINGS) $(TOP_HOLD_SETTINGS) ECO_NAME=5_7_hold STAGE_SPEF=$(TOP)/5_6_slew.spef)
	$(call eco_route_stage,$(TOP),5_7_hold,$<,$(TOP_ENV) $(TOP_ROUTE_SETTINGS) $(TOP_HOLD_SETTINGS))

$(TOP)/5_7_hold.spef: $(TOP)/5_7_hold.odb

# second slew pass, as at the tile
$(TOP)/5_8_slew.hash: FORCE
	$(call stamp,flow/open.tcl flow/stage_report.tcl flow/eco_common.tcl flow/eco_slew.tcl flow/eco_route.tcl constraints/sqrd_top_func.sdc,$(TOP_ROUTE_SETTINGS) $(TOP_SLEW_SETTINGS) $(COMMON_SETTINGS))

$(TOP)/5_8_slew.odb: $(TOP)/5_7_hold.odb $(TOP)/5_7_hold.spef $(TOP)/5_8_slew.hash
	$(call openroad_stage,$(TOP),5_8_slew,eco_slew.tcl,$<,$(TOP_ENV) $(TOP_ROUTE_SETTINGS) $(TOP_SLEW_SETTINGS) ECO_NAME=5_8_slew STAGE_SPEF=$(TOP)/5_7_hold.spef)
	$(call eco_route_stage,$(TOP),5_8_slew,$<,$(TOP_ENV) $(TOP_ROUTE_SETTINGS) $(TOP_SLEW_SETTINGS))

$(TOP)/5_8_slew.spef: $(TOP)/5_8_slew.odb

# Second swap stage on the extracted result of the slew and hold repairs.
# The first slew pass of top-route-l put a buffer on the long wire from
# u_tile6/res_last to credit_return[6] and took that path from +12.1 to
# -10.6 ps at SS, which only a threshold swap after it can win back without
# routing.
$(TOP)/5_9_swap.hash: FORCE
	$(call stamp,flow/open.tcl flow/stage_report.tcl flow/eco_common.tcl flow/eco_swap.tcl constraints/sqrd_top_func.sdc,$(TOP_REPAIR_SETTINGS) $(TOP_SWAP_SETTINGS) $(COMMON_SETTINGS))

# eco_swap.tcl writes 5_5_swap.odb into RESULTS, so the second swap works in
# a folder of its own and leaves the first stage's database as it was.
$(TOP)/5_9_swap.odb: $(TOP)/5_8_slew.odb $(TOP)/5_8_slew.spef $(TOP)/5_9_swap.hash
	@mkdir -p $(TOP)/5_9_swap/reports
	$(call openroad_stage,$(TOP),5_9_swap,eco_swap.tcl,$<,$(TOP_ENV) RESULTS=$(TOP)/5_9_swap $(TOP_REPAIR_SETTINGS) $(TOP_SWAP_SETTINGS) STAGE_SPEF=$(TOP)/5_8_slew.spef)
	mv $(TOP)/5_9_swap/5_5_swap.odb $@

# Last register clock slew misses by a clock buffer at the centre of each
# net's pins over ECO_CLOCK_SLEW (ps, SS), with only the touched nets routed
# again. The sign-off of top-route-k read 123.8 ps at TT where the flow's SS
# read 126.5 ps, against the 60 ps limit at TT. The tree's leaves stand at up
# to 53.6 ps at SS and are left alone: buffered from 50 ps on, 133 pins on
# nine nets, the estimate fell to -3.7 ps of hold at FF.
TOP_CLOCK_SLEW_SETTINGS := $(TOP_REPAIR_SETTINGS) ECO_CLOCK_SLEW=58 ECO_CLOCK_BUFFER=BUFx8_ASAP7_75t_L
$(TOP)/5_10_clock.hash: FORCE
	$(call stamp,flow/open.tcl flow/stage_report.tcl flow/eco_common.tcl flow/eco_clock_slew.tcl flow/eco_route.tcl constraints/sqrd_top_func.sdc,$(TOP_ROUTE_SETTINGS) $(TOP_CLOCK_SLEW_SETTINGS) $(COMMON_SETTINGS))

$(TOP)/5_10_clock.odb: $(TOP)/5_9_swap.odb $(TOP)/5_8_slew.spef $(TOP)/5_10_clock.hash
	$(call openroad_stage,$(TOP),5_10_clock,eco_clock_slew.tcl,$<,$(TOP_ENV) $(TOP_ROUTE_SETTINGS) $(TOP_CLOCK_SLEW_SETTINGS) ECO_NAME=5_10_clock STAGE_SPEF=$(TOP)/5_8_slew.spef)
	$(call eco_route_stage,$(TOP),5_10_clock,$<,$(TOP_ENV) $(TOP_ROUTE_SETTINGS) $(TOP_CLOCK_SLEW_SETTINGS))

$(TOP)/6_final.hash: FORCE
	$(call stamp,flow/open.tcl flow/stage_report.tcl flow/final.tcl constraints/sqrd_top_func.sdc,$(FILL_SETTINGS) $(COMMON_SETTINGS))

$(TOP)/5_10_clock.spef: $(TOP)/5_10_clock.odb

# Hold misses that the clock slew buffers make, as in the hold stage; with
# none, the stage copies its input and routes nothing. In top-route-l the
# clock slew stage judged hold at FF at +3.4 ps with its new clock net
# unwired, and read -3.4 ps once routed, at chain_data[121]/SI behind
# clock_slew_buffer_0.
$(TOP)/5_11_hold.hash: FORCE
	$(call stamp,flow/open.tcl flow/stage_report.tcl flow/eco_common.tcl flow/eco_hold.tcl flow/eco_route.tcl constraints/sqrd_top_func.sdc,$(TOP_ROUTE_SETTINGS) $(TOP_HOLD_SETTINGS) $(COMMON_SETTINGS))

$(TOP)/5_11_hold.odb: $(TOP)/5_10_clock.odb $(TOP)/5_10_clock.spef $(TOP)/5_11_hold.hash
	$(call openroad_stage,$(TOP),5_11_hold,eco_hold.tcl,$<,$(TOP_ENV) $(TOP_ROUTE_SETTINGS) $(TOP_HOLD_SETTINGS) ECO_NAME=5_11_hold STAGE_SPEF=$(TOP)/5_10_clock.spef)
	$(call eco_route_stage,$(TOP),5_11_hold,$<,$(TOP_ENV) $(TOP_ROUTE_SETTINGS) $(TOP_HOLD_SETTINGS))

$(TOP)/5_11_hold.spef: $(TOP)/5_11_hold.odb

# Chain ends: no scan chain may end on a synchronizer's first stage, which
# the stitch allows where synthesis names a stage other than sync_stage[N].
# The stitch of top-route-m ended chain 4 on u_reset_sync.u_sync.sync_stage[0]
# (design review C36), since synthesis named the second stage
# u_reset_sync.synced_n. With no such end, the stage copies its input and
# routes nothing.
TOP_SCAN_SETTINGS := $(TOP_REPAIR_SETTINGS) SCAN_DOMAINS="4 clk 5 HCLK"
$(TOP)/5_12_scan.hash: FORCE
	$(call stamp,flow/open.tcl flow/stage_report.tcl flow/eco_common.tcl flow/eco_scan.tcl flow/eco_route.tcl constraints/sqrd_top_func.sdc,$(TOP_ROUTE_SETTINGS) $(TOP_SCAN_SETTINGS) $(COMMON_SETTINGS))

$(TOP)/5_12_scan.odb: $(TOP)/5_11_hold.odb $(TOP)/5_11_hold.spef $(TOP)/5_12_scan.hash
	$(call openroad_stage,$(TOP),5_12_scan,eco_scan.tcl,$<,$(TOP_ENV) $(TOP_ROUTE_SETTINGS) $(TOP_SCAN_SETTINGS) ECO_NAME=5_12_scan STAGE_SPEF=$(TOP)/5_11_hold.spef)
	$(call eco_route_stage,$(TOP),5_12_scan,$<,$(TOP_ENV) $(TOP_ROUTE_SETTINGS) $(TOP_SCAN_SETTINGS))

$(TOP)/6_final.odb: $(TOP)/5_12_scan.odb $(TOP)/6_final.hash
	$(call openroad_stage,$(TOP),6_final,final.tcl,$<,$(TOP_ENV) $(FILL_SETTINGS))

$(TOP)/6_final.def $(TOP)/6_final.v $(TOP)/6_final.spef: $(TOP)/6_final.odb

top-final: $(TOP)/6_final.odb

# GDS with the tile's own GDS in each tile. The SRAMs have no layout in the
# kit and stay empty.
$(TOP)/6_gds.hash: FORCE
	$(call stamp,flow/gds.py,$(CELL_GDS) $(GDS_TECH))

$(TOP)/6_final.gds: $(TOP)/6_final.def $(TOP)/6_final.odb $(TILE)/6_final.gds $(TOP)/6_gds.hash
	$(PYTHON) flow/gds.py --def $< --design sqrd_top --tech $(GDS_TECH) \
		--lef $(TECH_LEF) $(CELL_LEFS) $(TILE)/sqrd_tile.lef $(RAM_LEF) --gds $(CELL_GDS) \
		--block sqrd_tile=$(TILE)/6_final.gds --allow-empty 'fakeram_256x128' --out $@ > $(TOP)/logs/6_gds.log
	tail -1 $(TOP)/logs/6_gds.log

top-gds: $(TOP)/6_final.gds

# ---------------------------------------------------------------- hand-off views

# Views for the chip that places sqrd_top, copied from the final databases of
# both levels. The tile's abstract and models get a header that names their
# generator, because their copies under views/ are committed.
VIEWS := $(BUILD)/views
VIEW_MODELS := $(patsubst $(TILE)/%,$(VIEWS)/%,$(TILE_VIEWS))
VIEW_TILE_FILES := $(addprefix $(VIEWS)/sqrd_tile.,gds v spef)
VIEW_TOP_FILES := $(addprefix $(VIEWS)/sqrd_top.,gds v spef)
VIEW_SDCS := $(foreach level,sqrd_tile sqrd_top,$(foreach mode,func shift,$(VIEWS)/$(level)_$(mode).sdc))
SPARE_MAPS := $(VIEWS)/sqrd_tile_spares.csv $(VIEWS)/sqrd_top_spares.csv
.PHONY: views views-commit spare-maps spare-maps-commit

# Refuse hand-off views from a placed tile. TILE_VIEW_SOURCE can name one for
# an early top, and its models would then replace the final ones.
ifneq ($(filter views views-commit signoff,$(MAKECMDGOALS)),)
ifneq ($(strip $(TILE_VIEW_SOURCE) $(TILE_VIEW_SPEF)),$(TILE)/6_final.odb $(TILE)/6_final.spef)
$(error views: the hand-off views come from $(TILE)/6_final.odb and its SPEF, not from "$(TILE_VIEW_SOURCE)" and "$(TILE_VIEW_SPEF)")
endif
endif

views: $(VIEW_MODELS) $(VIEW_TILE_FILES) $(VIEW_TOP_FILES) $(VIEW_SDCS) $(SPARE_MAPS)
	@echo "views: $(words $^) files in $(VIEWS)"

# tile abstract and models with their generator named
$(filter %.lef,$(VIEW_MODELS)): $(VIEWS)/%.lef: $(TILE)/%.lef
	@mkdir -p $(@D)
	{ echo "# $* abstract, written by flow/tile_views.tcl through make views"; cat $<; } > $@

$(filter %.lib,$(VIEW_MODELS)): $(VIEWS)/%.lib: $(TILE)/%.lib
	@mkdir -p $(@D)
	{ echo "/* $* timing model, written by flow/tile_views.tcl through make views */"; cat $<; } > $@

# final GDS, netlist and SPEF of each level
$(VIEW_TILE_FILES): $(VIEWS)/sqrd_tile.%: $(TILE)/6_final.%
	@mkdir -p $(@D)
	cp $< $@

$(VIEW_TOP_FILES): $(VIEWS)/sqrd_top.%: $(TOP)/6_final.%
	@mkdir -p $(@D)
	cp $< $@

# constraints of both modes at both levels, read as they stand by the flow
# and by sign-off
$(VIEW_SDCS): $(VIEWS)/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

# spare cell map of each level's final database
$(SPARE_MAPS): $(VIEWS)/%_spares.csv: $(BUILD)/%/6_final.odb scripts/spare_map.tcl
	@mkdir -p $(@D)
	env SPARE_DB=$< SPARE_MAP=$@ $(OPENROAD) -no_init -no_splash -threads 1 -exit scripts/spare_map.tcl | grep "^spare map:"

spare-maps: $(SPARE_MAPS)

# Copy the tile's abstract and models into views/ for a commit. The tile's
# sign-off compares them with a fresh build, so make signoff builds them.
views-commit: $(VIEW_MODELS)
	@mkdir -p views
	cp $(VIEW_MODELS) views/
	echo "views-commit: $(notdir $(VIEW_MODELS)) copied into views/"

# the same for the spare maps, once both levels are final
spare-maps-commit: $(SPARE_MAPS)
	@mkdir -p views
	cp $(SPARE_MAPS) views/
	echo "spare-maps-commit: $(notdir $(SPARE_MAPS)) copied into views/"

signoff: $(VIEW_MODELS) $(SPARE_MAPS)

# Unit pictures of the final databases with their ten worst setup paths at
# SS. They go through query, so that no stage is rebuilt, and are made again
# on every call.
.PHONY: pictures
pictures: runs/sqrd_tile_units.png runs/sqrd_top_units.png

runs/sqrd_tile_units.png: FORCE
	@test -f $(TILE)/6_final.odb -a -f $(TILE)/6_final.spef || { echo "pictures: no final tile database"; exit 1; }
	mkdir -p $(BUILD)/pictures
	CORNERS=ss PICTURE_SPEF=$(TILE)/6_final.spef PICTURE=$(BUILD)/pictures/sqrd_tile_units.png \
		$(MAKE) --no-print-directory query LEVEL=tile DB=$(TILE)/6_final.odb SCRIPT=flow/picture_units.tcl | grep -E "^picture:|ERROR|Error"
	convert $(BUILD)/pictures/sqrd_tile_units.png -resize 900x -colors 64 $@

runs/sqrd_top_units.png: FORCE
	@test -f $(TOP)/6_final.odb -a -f $(TOP)/6_final.spef || { echo "pictures: no final top database"; exit 1; }
	mkdir -p $(BUILD)/pictures
	CORNERS=ss PICTURE_SPEF=$(TOP)/6_final.spef PICTURE=$(BUILD)/pictures/sqrd_top_units.png \
		$(MAKE) --no-print-directory query LEVEL=top DB=$(TOP)/6_final.odb SCRIPT=flow/picture_units.tcl | grep -E "^picture:|ERROR|Error"
	convert $(BUILD)/pictures/sqrd_top_units.png -resize 1800x -colors 64 $@

# ---------------------------------------------------------------- checks

# constraints and taps before routing, at each level
TILE_EARLY ?= $(TILE)/3_place.odb
TOP_EARLY ?= $(TOP)/1_synth.v
early: $(TILE_EARLY) $(TOP_EARLY)
	@echo "early: sqrd_tile on $(TILE_EARLY)"
	$(SIGNOFF) run signoff/sqrd_tile.toml --early $(TILE_EARLY) -j $(THREADS)
	echo "early: sqrd_top on $(TOP_EARLY)"
	$(SIGNOFF) run signoff/sqrd_top.toml --early $(TOP_EARLY) -j $(THREADS)

# floorplan and scan targets on the placed tile
PLACED ?= $(TILE)/3_place.odb
check-floorplan: $(PLACED) $(TILE)/2_floorplan.odb
	@echo "check-floorplan: sqrd_tile on $(PLACED)"
	env $(TILE_ENV) $(TILE_FLOORPLAN_SETTINGS) $(TILE_GLOBAL_SETTINGS) LEVEL=sqrd_tile \
		FLOORPLAN_DB=$(TILE)/2_floorplan.odb PLACED_DB=$(PLACED) \
		$(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl > $(TILE)/logs/check_floorplan.log 2>&1 \
		|| { grep "^check-floorplan:" $(TILE)/logs/check_floorplan.log; tail -5 $(TILE)/logs/check_floorplan.log; exit 1; }
	grep "^check-floorplan:" $(TILE)/logs/check_floorplan.log
	env $(TILE_SPARE_SETTINGS) $(TILE_SPARE_SHARE) SPARE_DB=$(PLACED) $(OPENROAD) -no_init -no_splash -exit scripts/check_spares.tcl | grep "^spares:"

# the same targets on the placed top
PLACED_TOP ?= $(TOP)/3_place.odb
check-floorplan-top: $(PLACED_TOP)
	@echo "check-floorplan: sqrd_top on $(PLACED_TOP)"
	env $(TOP_ENV) $(TOP_FLOORPLAN_SETTINGS) $(TOP_GLOBAL_SETTINGS) LEVEL=sqrd_top \
		PLACED_DB=$(PLACED_TOP) $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl | grep "^check-floorplan:"

# ---------------------------------------------------------------- own checks

# Checks of the targets that sign-off does not measure, on the final views by
# default. Each can be pointed at a later or earlier database, netlist or
# SPEF through its variable.
OWN := $(BUILD)/own-checks
CHECK_TILE_LEF ?= $(VIEWS)/sqrd_tile.lef
CHECK_TILE_FLOORPLAN ?= $(TILE)/2_floorplan.odb
CHECK_TILE_DB ?= $(TILE)/6_final.odb
CHECK_TOP_DB ?= $(TOP)/6_final.odb
CHECK_TILE_NETLIST ?= $(TILE)/6_final.v
CHECK_TOP_NETLIST ?= $(TOP)/6_final.v
CHECK_TILE_SPEF ?= $(TILE)/6_final.spef
CHECK_TOP_SPEF ?= $(TOP)/6_final.spef
CHECK_TILE_VIEWS ?= $(TILE)
CHECK_ENV := TILE_NETLIST=$(CHECK_TILE_NETLIST) TOP_NETLIST=$(CHECK_TOP_NETLIST) \
	TILE_SPEF=$(CHECK_TILE_SPEF) TOP_SPEF=$(CHECK_TOP_SPEF) TILE_VIEWS=$(CHECK_TILE_VIEWS) RAM_LIB=$(RAM_LIB) \
	SS_LIBS="$(SS_LIBS)" FF_LIBS="$(FF_LIBS)" TT_LIBS="$(TT_LIBS)" FLOW_HOME=$(FLOW_HOME) JOBS=$(THREADS)
OWN_CHECKS := check-tile-pins check-utilization check-spares check-slvt check-clock-tree check-scan-shift check-flat-timing check-xprop
.PHONY: own-checks $(OWN_CHECKS)

# chain pins of the tile abstract, west against east
check-tile-pins: $(CHECK_TILE_LEF)
	@$(PYTHON) scripts/check_tile_pins.py $(CHECK_TILE_LEF)

# starting and final utilization
check-utilization: $(CHECK_TILE_FLOORPLAN) $(CHECK_TILE_DB) $(CHECK_TOP_DB)
	@env TILE_FLOORPLAN_DB=$(CHECK_TILE_FLOORPLAN) TILE_DB=$(CHECK_TILE_DB) TOP_DB=$(CHECK_TOP_DB) \
		$(OPENROAD) -no_init -no_splash -threads 1 -exit scripts/check_utilization.tcl | grep "^utilization:"

# Spare groups of each final database: mix, place, reach and share. The
# share may be 0.9% to 2%, since the final tile's repair and clock buffers
# dilute the 1.1% that its placement starts with. Above 2% it passes only if
# every group is the one group within reach of some logic cell, since the
# specification allows more only where the distance needs it.
check-spares: $(CHECK_TILE_DB) $(CHECK_TOP_DB)
	@status=0
	env $(TILE_SPARE_SETTINGS) $(TILE_SPARE_SHARE) SPARE_DB=$(CHECK_TILE_DB) \
		$(OPENROAD) -no_init -no_splash -threads 1 -exit scripts/check_spares.tcl | grep "^spares:" || status=1
	env $(TOP_SPARE_SETTINGS) $(TOP_SPARE_SHARE) SPARE_DB=$(CHECK_TOP_DB) \
		$(OPENROAD) -no_init -no_splash -threads 1 -exit scripts/check_spares.tcl | grep "^spares:" || status=1
	exit $$status

# SLVT share at each level and over the whole design
check-slvt: $(CHECK_TILE_NETLIST) $(CHECK_TOP_NETLIST)
	@env $(CHECK_ENV) $(PYTHON) scripts/check_slvt.py

# clock insertion and skew in the tile, through the hierarchy and to the tiles
CHECK_VIEWS := $(foreach corner,ss tt ff,$(CHECK_TILE_VIEWS)/sqrd_tile_$(corner).lib $(CHECK_TILE_VIEWS)/sqrd_tile_$(corner)_early.lib)
check-clock-tree: $(CHECK_TILE_NETLIST) $(CHECK_TOP_NETLIST) $(CHECK_TILE_SPEF) $(CHECK_TOP_SPEF) $(CHECK_VIEWS) | $(SS_LIBS) $(FF_LIBS) $(TT_LIBS)
	@env $(CHECK_ENV) scripts/check_clock_tree.sh $(OWN)/clock-tree

# Scan shift through every chain of the tile and of the top, both runs at
# once. SCAN_TILES=netlist simulates the top with its tile netlists.
check-scan-shift: $(CHECK_TILE_NETLIST) $(CHECK_TOP_NETLIST)
	@status=0
	mkdir -p $(OWN)
	env $(CHECK_ENV) $(PYTHON) scripts/scan_shift.py sqrd_tile --work $(OWN)/scan-tile > $(OWN)/scan-tile.log 2>&1 &
	tile=$$!
	env $(CHECK_ENV) $(PYTHON) scripts/scan_shift.py sqrd_top --work $(OWN)/scan-top > $(OWN)/scan-top.log 2>&1 &
	top=$$!
	wait $$tile || status=1
	wait $$top || status=1
	grep "^scan-shift:" $(OWN)/scan-tile.log $(OWN)/scan-top.log | grep -v "cycle [0-9]* of" | sed 's/^[^:]*log://'
	exit $$status

# top on the tile models against the flat top, at every tile pin
check-flat-timing: $(CHECK_TILE_NETLIST) $(CHECK_TOP_NETLIST) $(CHECK_TILE_SPEF) $(CHECK_TOP_SPEF) $(CHECK_VIEWS) | $(SS_LIBS) $(FF_LIBS) $(TT_LIBS)
	@env $(CHECK_ENV) scripts/check_flat_timing.sh $(OWN)/flat-timing

# no control output of the top unknown after reset, in four-state simulation
check-xprop:
	scripts/xprop_sim.sh

# every own check, each run whatever the others give
own-checks:
	@status=0
	mkdir -p $(OWN)
	for check in $(OWN_CHECKS); do
		echo "own-checks: $$check"
		$(MAKE) --no-print-directory $$check || { status=1; echo "own-checks: $$check failed"; }
	done
	exit $$status

# what CI runs: the model and case checks, both benches with their coverage
# and mutants, and beside them the tile through detailed placement with its
# gate, early checks at both levels and the floorplan check
VERIFY_THREADS ?= 6
ci-verify: model-check cases-check check-xprop
	$(MAKE) --no-print-directory mutants THREADS=$(VERIFY_THREADS)

ci-flow:
	$(MAKE) --no-print-directory tile-place top-synth
	$(MAKE) --no-print-directory early TILE_EARLY=$(TILE)/3_place.odb TOP_EARLY=$(TOP)/1_synth.v
	$(MAKE) --no-print-directory check-floorplan PLACED=$(TILE)/3_place.odb

ci:
	@$(MAKE) --no-print-directory -j2 --output-sync=line ci-verify ci-flow
	echo "ci: pass"

# The whole flow to GDS at both levels and the tile's hand-off views, then
# the release sign-off of the tile and of the top, and the own checks. Each
# goes ahead whatever the others give, and the target fails if any fails. The
# top's check of levels reads the tile's run from its default folder. A
# release run compares its figures with runs/signoff.csv and cannot write it
# (the sign-off command stops with SIGNOFF ERROR on --release --record), so
# the record is written beforehand by `make record` on a build of the same
# flow at the same THREADS. SIGNOFF_JOBS sets the sign-off runs' jobs apart
# from the flow's threads, since the jobs do not change the layouts.
SIGNOFF_JOBS ?= $(THREADS)
signoff: $(TILE)/6_final.gds $(TOP)/6_final.gds
	@status=0
	echo "signoff: sqrd_tile"
	$(SIGNOFF) run signoff/sqrd_tile.toml --release -j $(SIGNOFF_JOBS) || status=1
	echo "signoff: sqrd_top"
	$(SIGNOFF) run signoff/sqrd_top.toml --release -j $(SIGNOFF_JOBS) || status=1
	echo "signoff: own checks"
	$(MAKE) --no-print-directory own-checks || status=1
	exit $$status

# the sign-off of both levels with their figures written to runs/signoff.csv
record: $(TILE)/6_final.gds $(TOP)/6_final.gds $(VIEW_MODELS) $(SPARE_MAPS)
	@status=0
	$(SIGNOFF) run signoff/sqrd_tile.toml --record -j $(SIGNOFF_JOBS) || status=1
	$(SIGNOFF) run signoff/sqrd_top.toml --record -j $(SIGNOFF_JOBS) || status=1
	exit $$status

FORCE:

# Run a Tcl script of one's own on a stage database, for example
#   make query LEVEL=tile DB=build/sqrd_tile/4_cts.odb SCRIPT=path/to/query.tcl
query:
	env $(if $(filter top,$(LEVEL)),$(TOP_ENV),$(TILE_ENV)) STAGE_INPUT=$(DB) $(OPENROAD) -no_init -no_splash \
		-threads $(THREADS) -exit $(SCRIPT)
