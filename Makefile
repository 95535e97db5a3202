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

.PHONY: all cases model-check cases-check bench tile-synth tile-floorplan tile-global tile-place tile-views \
	top-synth top-floorplan top-global top-place early check-floorplan check-floorplan-top ci signoff FORCE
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
	diff -r tests/cases $(BUILD)/cases
	echo "cases-check: tests/cases matches the generator"

bench:
	@echo "bench: sqrd_tile"
	$(SIGNOFF) run signoff/sqrd_tile.toml --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff-tile-bench
	echo "bench: sqrd_top"
	$(SIGNOFF) run signoff/sqrd_top.toml --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff-top-bench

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
		scripts/unit_cells.sh $(TILE)/units $(TILE)/unit_cells.txt

# floorplan: scan swap, outline, pins, taps, grid
TILE_FLOORPLAN_SETTINGS := CORE_UTILIZATION=0.58 CORE_MARGIN=1.08 CHAIN_PIN_STEP=6 NORTH_PIN_STEP=8 \
	STRAP_WIDTH=0.12 STRAP_PITCH=5.4 STRAP_OFFSET=0.3
$(TILE)/2_floorplan.hash: FORCE
	$(call stamp,flow/open.tcl flow/scan_swap.tcl flow/tile_floorplan.tcl flow/tile_pins.tcl flow/pin_rows.tcl flow/tile_pdn.tcl \
		constraints/sqrd_tile_func.sdc,$(TILE_FLOORPLAN_SETTINGS) $(COMMON_SETTINGS))

$(TILE)/2_floorplan.odb: $(TILE)/1_synth.v $(TILE)/2_floorplan.hash | $(SS_LIBS) $(FF_LIBS)
	$(call openroad_stage,$(TILE),2_floorplan,tile_floorplan.tcl,$<,$(TILE_ENV) $(TILE_FLOORPLAN_SETTINGS))

tile-floorplan: $(TILE)/2_floorplan.odb

# global placement, scan stitching and the gate
TILE_GLOBAL_SETTINGS := PLACE_DENSITY=0.64 SCAN_CHAINS=4 SCAN_DOMAINS="0 clk 1 clk 2 clk 3 clk"
$(TILE)/3_1_global.hash: FORCE
	$(call stamp,flow/open.tcl flow/global_place.tcl flow/scan_stitch.tcl flow/gate.tcl \
		constraints/sqrd_tile_func.sdc,$(TILE_GLOBAL_SETTINGS) $(COMMON_SETTINGS))

$(TILE)/3_1_global.odb: $(TILE)/2_floorplan.odb $(TILE)/3_1_global.hash
	$(call openroad_stage,$(TILE),3_1_global,global_place.tcl,$<,$(TILE_ENV) $(TILE_GLOBAL_SETTINGS))

tile-global: $(TILE)/3_1_global.odb

# repair and detailed placement
$(TILE)/3_place.hash: FORCE
	$(call stamp,flow/open.tcl flow/detail_place.tcl constraints/sqrd_tile_func.sdc,$(COMMON_SETTINGS))

$(TILE)/3_place.odb: $(TILE)/3_1_global.odb $(TILE)/3_place.hash
	$(call openroad_stage,$(TILE),3_place,detail_place.tcl,$<,$(TILE_ENV))

tile-place: $(TILE)/3_place.odb

# Timing views and abstract for the top, from the latest tile database.
# Each corner is written in a session of its own.
TILE_VIEW_SOURCE ?= $(TILE)/3_place.odb
$(TILE)/views.hash: FORCE
	$(call stamp,flow/open.tcl flow/tile_views.tcl constraints/sqrd_tile_func.sdc,$(TILE_VIEW_SOURCE) $(COMMON_SETTINGS))

$(TILE)/sqrd_tile_%.lib: $(TILE_VIEW_SOURCE) $(TILE)/views.hash | $(SS_LIBS) $(FF_LIBS) $(TT_LIBS)
	$(call openroad_stage,$(TILE),views_$*,tile_views.tcl,$<,$(TILE_ENV) CORNERS=$*)

$(TILE)/sqrd_tile.lef: $(TILE)/sqrd_tile_ss.lib

tile-views: $(TILE)/sqrd_tile_ss.lib $(TILE)/sqrd_tile_tt.lib $(TILE)/sqrd_tile_ff.lib $(TILE)/sqrd_tile.lef

# ---------------------------------------------------------------- top

TILE_VIEWS := $(TILE)/sqrd_tile.lef $(TILE)/sqrd_tile_ss.lib $(TILE)/sqrd_tile_tt.lib $(TILE)/sqrd_tile_ff.lib
TOP_ENV := DESIGN=sqrd_top RESULTS=$(TOP) FLOW_SDC=constraints/sqrd_top_func.sdc \
	MACRO_LEFS="$(TILE)/sqrd_tile.lef $(RAM_LEF)" MAX_ROUTING_LAYER=M7 MACRO_ORIENTATIONS="R0 MY" \
	SS_LIBS="$(SS_LIBS) $(TILE)/sqrd_tile_ss.lib $(RAM_LIB)" FF_LIBS="$(FF_LIBS) $(TILE)/sqrd_tile_ff.lib $(RAM_LIB)" \
	TT_LIBS="$(TT_LIBS) $(TILE)/sqrd_tile_tt.lib $(RAM_LIB)"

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

# floorplan: scan swap, tiles and SRAMs, pins, taps, grid
TOP_FLOORPLAN_SETTINGS := CORE_MARGIN=2.16 TILE_CHANNEL=2.0 FEED_CHANNEL=30 \
	PAIR_GAP=4.32 SRAM_GAP=4.32 NORTH_STRIP=35 MACRO_HALO=2.16 PIN_STEP=4
$(TOP)/2_floorplan.hash: FORCE
	$(call stamp,flow/open.tcl flow/scan_swap.tcl flow/top_floorplan.tcl flow/top_pins.tcl flow/pin_rows.tcl flow/top_pdn.tcl \
		constraints/sqrd_top_func.sdc,$(TOP_FLOORPLAN_SETTINGS) $(COMMON_SETTINGS))

$(TOP)/2_floorplan.odb: $(TOP)/1_synth.v $(TOP)/2_floorplan.hash $(TILE_VIEWS) | $(SS_LIBS) $(FF_LIBS)
	$(call openroad_stage,$(TOP),2_floorplan,top_floorplan.tcl,$<,$(TOP_ENV) $(TOP_FLOORPLAN_SETTINGS))

top-floorplan: $(TOP)/2_floorplan.odb

# global placement, scan stitching and the gate
TOP_GLOBAL_SETTINGS := PLACE_DENSITY=0.60 SCAN_CHAINS=6 SCAN_DOMAINS="4 clk 5 HCLK"
$(TOP)/3_1_global.hash: FORCE
	$(call stamp,flow/open.tcl flow/global_place.tcl flow/scan_stitch.tcl flow/gate.tcl \
		constraints/sqrd_top_func.sdc,$(TOP_GLOBAL_SETTINGS) $(COMMON_SETTINGS))

$(TOP)/3_1_global.odb: $(TOP)/2_floorplan.odb $(TOP)/3_1_global.hash
	$(call openroad_stage,$(TOP),3_1_global,global_place.tcl,$<,$(TOP_ENV) $(TOP_GLOBAL_SETTINGS))

top-global: $(TOP)/3_1_global.odb

# repair and detailed placement
$(TOP)/3_place.hash: FORCE
	$(call stamp,flow/open.tcl flow/detail_place.tcl constraints/sqrd_top_func.sdc,$(COMMON_SETTINGS))

$(TOP)/3_place.odb: $(TOP)/3_1_global.odb $(TOP)/3_place.hash
	$(call openroad_stage,$(TOP),3_place,detail_place.tcl,$<,$(TOP_ENV))

top-place: $(TOP)/3_place.odb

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
		$(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl | grep "^check-floorplan:"

# the same targets on the placed top
PLACED_TOP ?= $(TOP)/3_place.odb
check-floorplan-top: $(PLACED_TOP)
	@echo "check-floorplan: sqrd_top on $(PLACED_TOP)"
	env $(TOP_ENV) $(TOP_FLOORPLAN_SETTINGS) $(TOP_GLOBAL_SETTINGS) LEVEL=sqrd_top \
		PLACED_DB=$(PLACED_TOP) $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl | grep "^check-floorplan:"

# what CI runs: benches, the tile through global placement with its gate,
# early checks at both levels and the floorplan check
ci:
	@$(MAKE) --no-print-directory model-check cases-check
	$(MAKE) --no-print-directory bench
	$(MAKE) --no-print-directory tile-global top-synth
	$(MAKE) --no-print-directory early TILE_EARLY=$(TILE)/3_1_global.odb TOP_EARLY=$(TOP)/1_synth.v
	$(MAKE) --no-print-directory check-floorplan PLACED=$(TILE)/3_1_global.odb

# The whole flow to GDS at both levels, then sign-off. The flow stops at
# placement so far, so this target fails.
signoff:
	@echo "signoff: clock tree, routing and the final views are not in the flow yet"
	exit 1

FORCE:
