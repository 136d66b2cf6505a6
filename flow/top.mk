# Top flow (tsc_top): synthesis, floorplan, placement, clock tree, routing and views

TOP_BUILD := $(BUILD)/tsc_top
TOP_CPUS ?= 0-13
TOP_THREADS ?= 14
TOP_PLACE_DENSITY ?= 0.55
TOP_SDC_FUNC ?= constraints/tsc_top.func.sdc
TOP_SDC_SHIFT ?= constraints/tsc_top.shift.sdc
# The database that the final one is made from (see the final stage below). Set
# here, ahead of the targets that name it: set after them, it was empty there,
# and top-route asked for build/tsc_top/.odb unless it was given on the command line.
TOP_FINAL_FROM ?= 5_3_vt
TOP_PLATFORM := $(FLOW_HOME)/platforms/asap7
TILE_DIR := $(BUILD)/tsc_tile

# RTL from the design file less the tile's own modules, which the top sees as a black box
TOP_RTL := $(if $(wildcard design.json),\
  $(filter-out rtl/tsc_tile%,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')),\
  $(filter-out $(wildcard rtl/tsc_tile*.sv),$(wildcard rtl/*.sv)))

# Tile views: the hardened tile's own once they exist, else the outline built here
TOP_TILE_LEF := $(if $(wildcard $(TILE_DIR)/tsc_tile.lef),$(TILE_DIR)/tsc_tile.lef,$(TOP_BUILD)/outline/tsc_tile.lef)
TOP_TILE_LIB := $(if $(wildcard $(TILE_DIR)/tsc_tile_slow.lib),$(TILE_DIR)/tsc_tile_slow.lib,$(TOP_BUILD)/outline/tsc_tile_slow.lib)
TOP_TILE_DB := $(if $(wildcard $(TILE_DIR)/3_4_place.odb),$(TILE_DIR)/3_4_place.odb,$(TOP_BUILD)/outline/2_floorplan.odb)
TOP_MACRO_LEFS := $(TOP_PLATFORM)/lef/fakeram7_64x256.lef $(TOP_PLATFORM)/lef/fakeregfile_128x64.lef $(TOP_TILE_LEF)
TOP_MACRO_LIBS := $(TOP_PLATFORM)/lib/NLDM/fakeram7_64x256.lib $(TOP_PLATFORM)/lib/NLDM/fakeregfile_128x64.lib \
                  $(TOP_TILE_LIB)

TOP_ENV = LEVEL=tsc_top BUILD_DIR=$(TOP_BUILD) THREADS=$(TOP_THREADS) TOP_LAYER=M7 PLATFORM_DIR=$(TOP_PLATFORM) \
  TOP_MACRO_LEFS="$(TOP_MACRO_LEFS)" TOP_MACRO_LIBS="$(TOP_MACRO_LIBS)" TOP_SUMMARY=$(TOP_BUILD)/floorplan.json
TOP_OPENROAD = taskset -c $(TOP_CPUS) openroad -threads $(TOP_THREADS) -no_init -no_splash -exit
TOP_PYTHON = taskset -c $(TOP_CPUS) openroad -python -no_splash -exit
TOP_COMMON := flow/common/asap7.tcl flow/common/open.tcl flow/tsc_top/views.tcl

# The tile's files belong to the tile flow, so they are never prerequisites here: make
# would run the tile's own stages from this file. A target that reads one of them is
# forced instead when that file is newer (or the target is missing).
top_newer = $(if $(wildcard $(1)),$(shell [ $(1) -nt $(2) ] && echo top-force))
.PHONY: top-force
top-force:

# Runs a stage with its log in the build folder and prints its time; the log's
# tail is shown when the stage fails.
define top_stage
	@mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	@start=$$(date +%s); \
	$(TOP_ENV) $(2) > $(TOP_BUILD)/logs/$(1).log 2>&1 \
	  || { tail -n 40 $(TOP_BUILD)/logs/$(1).log; echo "top stage $(1) failed"; exit 1; }; \
	echo "top stage $(1): $$(( $$(date +%s) - start )) s"
endef

.PHONY: top-outline top-synth top-floorplan top-place top-check top-cts top-route top-final top-views top-clean

top-outline: $(TOP_TILE_LEF)
top-synth: $(TOP_BUILD)/1_synth.v
top-floorplan: $(TOP_BUILD)/2_floorplan.odb
top-place: $(TOP_BUILD)/3_place.odb $(TOP_BUILD)/reports/checks.func.txt $(TOP_BUILD)/reports/checks.shift.txt \
           $(TOP_BUILD)/reports/3_place.rpt $(TOP_BUILD)/reports/corridor.txt $(TOP_BUILD)/reports/floorplan.txt
top-check: $(TOP_BUILD)/reports/floorplan.txt
top-cts: top-place $(TOP_BUILD)/4_cts.odb
top-route: top-cts $(TOP_BUILD)/4_2_balance.odb $(TOP_BUILD)/5_1_grt.odb $(TOP_BUILD)/5_1_fix.odb $(TOP_BUILD)/5_2_route.odb \
           $(TOP_BUILD)/5_2_tiles.odb $(TOP_BUILD)/$(TOP_FINAL_FROM).odb
top-final: top-route $(TOP_BUILD)/6_final.gds $(TOP_BUILD)/reports/vt_share.$(TOP_FINAL_FROM).txt
top-views: top-final $(TOP_BUILD)/tsc_top.lef $(foreach role,slow typical fast,$(TOP_BUILD)/tsc_top_$(role).lib)

.NOTPARALLEL: top-place top-cts top-route top-final top-views

top-clean:
	rm -rf $(TOP_BUILD)/*

# Tile outline
# Until the tile is hardened, the top is planned on a floorplan-only copy of it, built
# here from the tile's netlist with the tile's own floorplan scripts.
TOP_OUTLINE = $(TOP_BUILD)/outline
TOP_OUTLINE_ENV = LEVEL=tsc_tile BUILD_DIR=$(TOP_OUTLINE) THREADS=$(TOP_THREADS) TOP_LAYER=M6

$(TOP_OUTLINE)/2_floorplan.odb $(TOP_OUTLINE)/tsc_tile.lef &: flow/tsc_tile/floorplan.py flow/tsc_tile/power.tcl \
    flow/tsc_tile/pins.py flow/tsc_top/tile_abstract.tcl $(call top_newer,$(TILE_DIR)/1_synth.v,$(TOP_OUTLINE)/tsc_tile.lef)
	@mkdir -p $(TOP_OUTLINE)
	@test -f $(TILE_DIR)/1_synth.v || { echo "$(TILE_DIR)/1_synth.v is missing: run make tile-synth"; exit 1; }
	$(call top_stage,outline_scan,$(TOP_OUTLINE_ENV) INPUT=$(TILE_DIR)/1_synth.v OUTPUT=$(TOP_OUTLINE)/2_1_scan.odb \
	  $(TOP_PYTHON) flow/common/scan_swap.py)
	$(call top_stage,outline_floorplan,$(TOP_OUTLINE_ENV) INPUT=$(TOP_OUTLINE)/2_1_scan.odb \
	  OUTPUT=$(TOP_OUTLINE)/2_2_outline.odb $(TOP_PYTHON) flow/tsc_tile/floorplan.py)
	$(call top_stage,outline_power,$(TOP_OUTLINE_ENV) INPUT=$(TOP_OUTLINE)/2_2_outline.odb \
	  OUTPUT=$(TOP_OUTLINE)/2_3_power.odb $(TOP_OPENROAD) flow/tsc_tile/power.tcl)
	$(call top_stage,outline_pins,$(TOP_OUTLINE_ENV) INPUT=$(TOP_OUTLINE)/2_3_power.odb \
	  OUTPUT=$(TOP_OUTLINE)/2_floorplan.odb $(TOP_PYTHON) flow/tsc_tile/pins.py)
	$(call top_stage,outline_abstract,INPUT=$(TOP_OUTLINE)/2_floorplan.odb OUTPUT=$@ \
	  $(TOP_OPENROAD) flow/tsc_top/tile_abstract.tcl)

# Synthesis, with the tile and the SRAMs as black boxes
$(TOP_BUILD)/blackboxes.v: $(filter-out $(TILE_DIR)/%,$(TOP_MACRO_LEFS)) flow/tsc_top/blackboxes.py \
    $(call top_newer,$(TOP_TILE_LEF),$(TOP_BUILD)/blackboxes.v)
	@mkdir -p $(TOP_BUILD)
	python3 flow/tsc_top/blackboxes.py $@ fakeram7_64x256=$(word 1,$(TOP_MACRO_LEFS)) \
	  fakeregfile_128x64=$(word 2,$(TOP_MACRO_LEFS)) tsc_tile=$(TOP_TILE_LEF)

$(TOP_BUILD)/1_synth.v: $(TOP_BUILD)/blackboxes.v $(TOP_RTL) flow/common/synth.tcl flow/common/abc_delay.script \
                        flow/common/asap7.tcl
	$(call top_stage,1_synth,RTL_FILES="$< $(TOP_RTL)" FLATTEN=1 CLOCK_PERIOD=891 \
	  taskset -c $(TOP_CPUS) yosys -c flow/common/synth.tcl)

# Tile timing model at the slow corner, from the placed tile once it exists
$(TOP_OUTLINE)/tsc_tile_slow.lib: constraints/tsc_tile.func.sdc flow/tsc_top/tile_model.tcl \
    $(if $(findstring $(TOP_OUTLINE),$(TOP_TILE_DB)),$(TOP_TILE_DB),$(call top_newer,$(TOP_TILE_DB),$(TOP_OUTLINE)/tsc_tile_slow.lib))
	$(call top_stage,outline_model,BUILD_DIR=$(TOP_OUTLINE) TOP_LAYER=M6 INPUT=$(TOP_TILE_DB) SDC=constraints/tsc_tile.func.sdc \
	  OUTPUT=$@ $(TOP_OPENROAD) flow/tsc_top/tile_model.tcl)

# Floorplan: scan flops, outline and macros, pins, taps and grid, bumps
$(TOP_BUILD)/2_1_scan.odb: $(TOP_BUILD)/1_synth.v flow/common/scan_swap.py flow/tsc_top/with_macros.py
	$(call top_stage,2_1_scan,INPUT=$< OUTPUT=$@ COMMON_STAGE=flow/common/scan_swap.py \
	  $(TOP_PYTHON) flow/tsc_top/with_macros.py)

$(TOP_BUILD)/2_2_macros.odb: $(TOP_BUILD)/2_1_scan.odb flow/tsc_top/floorplan.py
	$(call top_stage,2_2_macros,INPUT=$< OUTPUT=$@ $(TOP_PYTHON) flow/tsc_top/floorplan.py)

$(TOP_BUILD)/2_3_pins.odb: $(TOP_BUILD)/2_2_macros.odb flow/tsc_top/pins.py
	$(call top_stage,2_3_pins,INPUT=$< OUTPUT=$@ $(TOP_PYTHON) flow/tsc_top/pins.py)

$(TOP_BUILD)/2_4_power.odb: $(TOP_BUILD)/2_3_pins.odb flow/tsc_top/pdn.tcl flow/common/asap7.tcl
	$(call top_stage,2_4_power,INPUT=$< OUTPUT=$@ $(TOP_OPENROAD) flow/tsc_top/pdn.tcl)

$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/2_4_power.odb flow/tsc_top/bumps.py
	$(call top_stage,2_5_bumps,INPUT=$< OUTPUT=$@ TOP_BUMPS=$(TOP_BUILD)/reports/bumps.json \
	  $(TOP_PYTHON) flow/tsc_top/bumps.py)

# Placement: global placement, the top's own scan chains, then repair and legal placement
$(TOP_BUILD)/3_1_gpl.odb: $(TOP_BUILD)/2_floorplan.odb flow/common/global_place.tcl flow/tsc_top/common_stage.tcl \
                          $(TOP_COMMON) $(TOP_SDC_FUNC) $(filter-out $(TILE_DIR)/%,$(TOP_TILE_LIB))
	$(call top_stage,3_1_gpl,INPUT=$< OUTPUT=$@ SDC=$(TOP_SDC_FUNC) PLACE_DENSITY=$(TOP_PLACE_DENSITY) \
	  COMMON_STAGE=flow/common/global_place.tcl $(TOP_OPENROAD) flow/tsc_top/common_stage.tcl)

# The chains must not end on the reset synchronizer's first flop.
$(TOP_BUILD)/3_2_chains.odb: $(TOP_BUILD)/3_1_gpl.odb flow/common/scan_stitch.py
	$(call top_stage,3_2_chains,INPUT=$< OUTPUT=$@ SCAN_CHAINS=4 SCAN_NOT_LAST='rst_n_meta' \
	  $(TOP_PYTHON) flow/common/scan_stitch.py)

$(TOP_BUILD)/3_place.odb: $(TOP_BUILD)/3_2_chains.odb flow/common/detail_place.tcl flow/tsc_top/common_stage.tcl \
                          $(TOP_COMMON) $(TOP_SDC_FUNC)
	$(call top_stage,3_3_place,INPUT=$< OUTPUT=$@ SDC=$(TOP_SDC_FUNC) \
	  COMMON_STAGE=flow/common/detail_place.tcl $(TOP_OPENROAD) flow/tsc_top/common_stage.tcl)

# Checks in both modes: constraints, macros and supplies
$(TOP_BUILD)/reports/checks.%.txt: $(TOP_BUILD)/3_place.odb flow/common/checks.tcl flow/tsc_top/common_stage.tcl \
                                   $(TOP_COMMON) $(TOP_SDC_FUNC) $(TOP_SDC_SHIFT)
	$(call top_stage,checks_$*,INPUT=$< REPORT=$@ SDC=constraints/tsc_top.$*.sdc \
	  COMMON_STAGE=flow/common/checks.tcl $(TOP_OPENROAD) flow/tsc_top/common_stage.tcl)

# Reports of the placed top: timing at the slow corner, then a global route for the corridor
$(TOP_BUILD)/reports/3_place.rpt $(TOP_BUILD)/3_groute.odb &: $(TOP_BUILD)/3_place.odb flow/tsc_top/report.tcl \
    $(TOP_COMMON) $(TOP_SDC_FUNC)
	$(call top_stage,3_report,INPUT=$< OUTPUT=$(TOP_BUILD)/3_groute.odb SDC=$(TOP_SDC_FUNC) \
	  REPORT=$(TOP_BUILD)/reports/3_place.rpt CONGESTION=$(TOP_BUILD)/reports/3_congestion.rpt \
	  $(TOP_OPENROAD) flow/tsc_top/report.tcl)

$(TOP_BUILD)/reports/corridor.txt: $(TOP_BUILD)/3_groute.odb flow/tsc_top/corridor.py
	$(call top_stage,corridor,INPUT=$< REPORT=$@ CONGESTION=$(TOP_BUILD)/reports/3_congestion.rpt \
	  $(TOP_PYTHON) flow/tsc_top/corridor.py)

$(TOP_BUILD)/reports/floorplan.txt: $(TOP_BUILD)/3_place.odb scripts/check_floorplan_top.py flow/top.mk
	$(call top_stage,floorplan_check,INPUT=$< REPORT=$@ FLOW_SETTINGS=flow/top.mk \
	  $(TOP_PYTHON) scripts/check_floorplan_top.py)

# Stages after placement, with the slow and fast corners loaded
# The SRAMs have only a typical view, read at both corners; each tile view goes to its own corner.
TOP_SRAM_LIBS := $(wordlist 1,2,$(TOP_MACRO_LIBS))
TOP_CORNER_ENV = EXTRA_LIBS="$(TOP_SRAM_LIBS)" EXTRA_LIBS_slow=$(TILE_DIR)/tsc_tile_slow.lib \
  EXTRA_LIBS_fast=$(TILE_DIR)/tsc_tile_fast.lib
TOP_CORNERS := flow/common/asap7.tcl flow/common/open_corners.tcl flow/common/stage_report.tcl $(TOP_SDC_FUNC)

# Clock tree, with the SRAMs on the register tree and the tiles balanced by their views
$(TOP_BUILD)/4_cts.odb: $(TOP_BUILD)/3_place.odb flow/tsc_top/cts.tcl flow/common/endpoint_hold.tcl $(TOP_CORNERS) \
    $(call top_newer,$(TILE_DIR)/tsc_tile_slow.lib,$(TOP_BUILD)/4_cts.odb)
	$(call top_stage,4_cts,$(TOP_CORNER_ENV) INPUT=$< OUTPUT=$@ SDC=$(TOP_SDC_FUNC) TILE_LIB=$(TILE_DIR)/tsc_tile_slow.lib \
	  CTS_GATE_REGISTERS=32 CTS_LEAF_RADIUS=20 CTS_BALANCE_PS=15 ECO_DELAY_CELLS_BESIDE=1 SCAN_NOT_LAST='rst_n_meta' \
	  REPORT=$(TOP_BUILD)/reports/4_cts.rpt $(TOP_OPENROAD) flow/tsc_top/cts.tcl)

# Routing, with the last repair on the global routes
# The margins cover the difference between the global routes' estimate and the
# extracted wires (runs/excerpts/rc-calibration.txt, on run clean-3). With the
# fitted layer figures, nine nets in ten of 20 um or more extracted with at most
# 26% more capacitance than estimated, and setup read 37 ps worse extracted than
# at global route.
TOP_GRT_ELECTRICAL_MARGIN ?= 25
TOP_GRT_SETUP_MARGIN ?= 30
TOP_GRT_HOLD_MARGIN ?= 15
$(TOP_BUILD)/4_2_balance.odb: $(TOP_BUILD)/4_cts.odb flow/tsc_top/grt_balance.tcl $(TOP_CORNERS)
	$(call top_stage,4_2_balance,$(TOP_CORNER_ENV) INPUT=$< OUTPUT=$@ SDC=$(TOP_SDC_FUNC) \
	  TILE_LIB=$(TILE_DIR)/tsc_tile_slow.lib $(TOP_OPENROAD) flow/tsc_top/grt_balance.tcl)

$(TOP_BUILD)/5_1_grt.odb: $(TOP_BUILD)/4_2_balance.odb flow/common/global_route.tcl flow/common/endpoint_hold.tcl \
    $(TOP_CORNERS)
	$(call top_stage,5_1_grt,$(TOP_CORNER_ENV) INPUT=$< OUTPUT=$@ SDC=$(TOP_SDC_FUNC) GRT_SETUP_AFTER_HOLD=1 \
	  GRT_ELECTRICAL_MARGIN=$(TOP_GRT_ELECTRICAL_MARGIN) GRT_SETUP_MARGIN=$(TOP_GRT_SETUP_MARGIN) \
	  GRT_HOLD_MARGIN=$(TOP_GRT_HOLD_MARGIN) GRT_ENDPOINT_HOLD=1 GRT_HOLD_ON_ROUTES=1 ECO_DELAY_CELLS_BESIDE=1 \
	  REPORT=$(TOP_BUILD)/reports/5_1_grt.rpt $(TOP_OPENROAD) flow/common/global_route.tcl)

# Tie cells for each tile, hold again after the global route stage's last setup
# repair, and smaller delay cells at macro pins (flow/tsc_top/grt_fix.tcl)
$(TOP_BUILD)/5_1_fix.odb: $(TOP_BUILD)/5_1_grt.odb flow/tsc_top/grt_fix.tcl flow/common/endpoint_hold.tcl $(TOP_CORNERS)
	$(call top_stage,5_1_fix,$(TOP_CORNER_ENV) INPUT=$< OUTPUT=$@ SDC=$(TOP_SDC_FUNC) \
	  GRT_ELECTRICAL_MARGIN=$(TOP_GRT_ELECTRICAL_MARGIN) GRT_SETUP_MARGIN=$(TOP_GRT_SETUP_MARGIN) \
	  GRT_HOLD_MARGIN=$(TOP_GRT_HOLD_MARGIN) ECO_DELAY_CELLS_BESIDE=1 ECO_DELAY_CELLS="HB3xp67 HB2xp67 HB1xp67" \
	  REPORT=$(TOP_BUILD)/reports/5_1_fix.rpt $(TOP_OPENROAD) flow/tsc_top/grt_fix.tcl)

$(TOP_BUILD)/5_2_route.odb: $(TOP_BUILD)/5_1_fix.odb flow/common/detail_route.tcl flow/common/extract.tcl $(TOP_CORNERS)
	$(call top_stage,5_2_route,$(TOP_CORNER_ENV) INPUT=$< OUTPUT=$@ SDC=$(TOP_SDC_FUNC) \
	  REPORT=$(TOP_BUILD)/reports/5_2_route.rpt $(TOP_OPENROAD) flow/common/detail_route.tcl)

# Threshold swaps on the detailed route's extracted result: cells on failing
# paths one flavour faster (setup) or slower (hold), clock buffers ahead of the
# capturing and the launching registers of failing paths, drivers of nets over
# the slew limit one flavour faster and their loads one flavour slower. No cell
# moves and no wire changes, so the slacks read here on the extracted wires are
# the final layout's. The whole-reroute ECO rounds that once stood between the
# route and this stage made hold and slew worse and left the flow (run clean-3).
TOP_VT_INPUTS := flow/common/vt_eco.tcl flow/common/vt_swap.tcl flow/common/routed_report.tcl $(TOP_CORNERS)
# The tiles' input pins aim for TOP_TILE_HOLD_MARGIN_PS of hold: flat timing
# reads hold inside a tile about 8 ps worse than the top reads it at the tile's
# pin (run w5: -1.3 ps inside tile 3 where the top read +6.6 ps).
TOP_TILE_HOLD_MARGIN_PS ?= 10
# The endpoints that the input ports reach aim for TOP_PORT_HOLD_MARGIN_PS: their
# hold counts from the register that sign-off picks for the port budgets on its
# own extraction, and sign-off read -4.7 ps at a tower input register of the
# layout of 62496cc, where this stage aims for 5 ps elsewhere (runs/2026-12-31-rb4.rst).
TOP_PORT_HOLD_MARGIN_PS ?= 10
define top_vt_stage
	$(call top_stage,$(1),$(TOP_CORNER_ENV) INPUT=$< OUTPUT=$@ SDC=$(TOP_SDC_FUNC) \
	  VT_MARGIN_BLOCKS=tsc_tile VT_BLOCK_HOLD_MARGIN_PS=$(TOP_TILE_HOLD_MARGIN_PS) \
	  VT_PORT_HOLD_MARGIN_PS=$(TOP_PORT_HOLD_MARGIN_PS) \
	  REPORT=$(TOP_BUILD)/reports/$(1).rpt $(TOP_OPENROAD) flow/common/vt_eco.tcl)
	$(call top_stage,$(1)_report,$(TOP_CORNER_ENV) OUTPUT=$@ SDC=$(TOP_SDC_FUNC) \
	  REPORT=$(TOP_BUILD)/reports/$(1).rpt $(TOP_OPENROAD) flow/common/routed_report.tcl)
endef
$(TOP_BUILD)/5_3_vt.odb: $(TOP_BUILD)/5_2_tiles.odb $(TOP_VT_INPUTS)
	$(call top_vt_stage,5_3_vt)

# Tiles' clock chains by threshold flavour on the routed top, ahead of the threshold
# swaps: each tile's registers are brought within 2 ps of the top's registers' mean
# arrival at SS, with the tile's mean clock latency read from its routed database
# (flow/tsc_top/tile_clock_vt.tcl says why).
$(TOP_BUILD)/reports/tile_clock.txt: flow/tsc_top/tile_clock.tcl flow/common/asap7.tcl constraints/tsc_tile.func.sdc \
    $(call top_newer,$(TILE_DIR)/6_final.odb,$(TOP_BUILD)/reports/tile_clock.txt)
	@test -f $(TILE_DIR)/6_final.odb || { echo "$(TILE_DIR)/6_final.odb is missing: run make tile-views"; exit 1; }
	$(call top_stage,tile_clock,LEVEL=tsc_tile TOP_LAYER=M6 INPUT=$(TILE_DIR)/6_final.odb \
	  SDC=constraints/tsc_tile.func.sdc REPORT=$@ $(TOP_OPENROAD) flow/tsc_top/tile_clock.tcl)

$(TOP_BUILD)/5_2_tiles.odb: $(TOP_BUILD)/5_2_route.odb $(TOP_BUILD)/reports/tile_clock.txt flow/tsc_top/tile_clock_vt.tcl \
    flow/common/vt_swap.tcl $(TOP_CORNERS)
	$(call top_stage,5_2_tiles,$(TOP_CORNER_ENV) INPUT=$< OUTPUT=$@ SDC=$(TOP_SDC_FUNC) \
	  TILE_CLOCK=$(TOP_BUILD)/reports/tile_clock.txt REPORT=$(TOP_BUILD)/reports/5_2_tiles.txt \
	  $(TOP_OPENROAD) flow/tsc_top/tile_clock_vt.tcl)

# Final database, fill and stream, with the tile's own GDS; the SRAMs have no layout.
# The final database comes from the threshold swaps (5_3_vt). A held-wire ECO
# after them, for the last slew pin and delay cells at tile 3's inputs, did not
# route clean in five rounds (run w5h; scripts under runs/trials/held-wire).
# TOP_FINAL_FROM is set at the head of this file, since top-route and top-final
# name it.
$(TOP_BUILD)/6_final.odb: $(TOP_BUILD)/$(TOP_FINAL_FROM).odb flow/common/finish.tcl flow/common/extract.tcl $(TOP_CORNERS)
	$(call top_stage,6_final,$(TOP_CORNER_ENV) INPUT=$< OUTPUT=$@ SDC=$(TOP_SDC_FUNC) \
	  REPORT=$(TOP_BUILD)/reports/6_final.rpt $(TOP_OPENROAD) flow/common/finish.tcl)

$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/6_final.odb flow/common/stream.py \
    $(call top_newer,$(TILE_DIR)/6_final.gds,$(TOP_BUILD)/6_final.gds)
	$(call top_stage,6_gds,INPUT=$(TOP_BUILD)/6_final.def OUTPUT=$@ EXTRA_GDS=$(TILE_DIR)/6_final.gds \
	  EXTRA_LEFS="$(TOP_MACRO_LEFS)" EMPTY_CELLS="fakeram7_64x256 fakeregfile_128x64" $(PYTHON_EXE) flow/common/stream.py)

$(TOP_BUILD)/reports/vt_share.%.txt: $(TOP_BUILD)/%.odb scripts/vt_share.py
	$(call top_stage,vt_share_$*,INPUT=$< REPORT=$@ $(TOP_PYTHON) scripts/vt_share.py)

# Views for chip integration: abstract, and a timing model for each corner in a session of its own
# The abstract as OpenROAD writes it has an obstruction over the whole box, the
# northeast quarter included; each obstruction is cut to the floorplan's L, and
# the result must describe the L (scripts/lef_outline.py).
$(TOP_BUILD)/tsc_top.lef: $(TOP_BUILD)/6_final.odb flow/common/abstract.tcl scripts/lef_outline.py
	$(call top_stage,abstract,INPUT=$< OUTPUT=$(TOP_BUILD)/tsc_top.box.lef $(TOP_OPENROAD) flow/common/abstract.tcl)
	python3 scripts/lef_outline.py cut $(TOP_BUILD)/tsc_top.box.lef $(TOP_BUILD)/floorplan.json $@.tmp
	python3 scripts/lef_outline.py check $@.tmp $(TOP_BUILD)/floorplan.json
	mv $@.tmp $@

TOP_CORNER_slow := SS
TOP_CORNER_typical := TT
TOP_CORNER_fast := FF
$(TOP_BUILD)/tsc_top_%.lib: $(TOP_BUILD)/6_final.odb flow/common/views.tcl flow/common/asap7.tcl $(TOP_SDC_FUNC)
	$(call top_stage,views_$*,INPUT=$< OUTPUT=$@ SDC=$(TOP_SDC_FUNC) CORNER=$(TOP_CORNER_$*) ROLE=$* \
	  EXTRA_LIBS="$(TOP_SRAM_LIBS) $(TILE_DIR)/tsc_tile_$*.lib" $(TOP_OPENROAD) flow/common/views.tcl)
