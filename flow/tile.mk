# Tile flow (tsc_tile): synthesis, floorplan, placement, clock tree, routing and views

TILE_BUILD := $(BUILD)/tsc_tile
TILE_THREADS := 8
TILE_SDC_func ?= constraints/tsc_tile.func.sdc
TILE_SDC_shift ?= constraints/tsc_tile.shift.sdc
TILE_PLACE_DENSITY ?= 0.62

# RTL from the design file, or the tile's own modules until that exists
TILE_RTL := $(if $(wildcard designs/tsc_tile.json),\
  $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/tsc_tile.json"))["files"]))'),\
  rtl/tsc_clock_gate.sv $(sort $(wildcard rtl/tsc_tile*.sv)))

TILE_ENV = LEVEL=tsc_tile BUILD_DIR=$(TILE_BUILD) THREADS=$(TILE_THREADS) TOP_LAYER=M6
TILE_OPENROAD = openroad -threads $(TILE_THREADS) -no_splash -exit
TILE_PYTHON = openroad -python -no_splash -exit
TILE_COMMON := flow/common/asap7.tcl flow/common/open.tcl
TILE_CORNERS := flow/common/asap7.tcl flow/common/open_corners.tcl flow/common/stage_report.tcl

# Runs a stage with its log in the build folder and prints its time; the log's
# tail is shown when the stage fails.
define tile_stage
	@mkdir -p $(TILE_BUILD)/logs $(TILE_BUILD)/reports
	@start=$$(date +%s); \
	$(TILE_ENV) $(2) > $(TILE_BUILD)/logs/$(1).log 2>&1 \
	  || { tail -n 40 $(TILE_BUILD)/logs/$(1).log; echo "tile stage $(1) failed"; exit 1; }; \
	echo "tile stage $(1): $$(( $$(date +%s) - start )) s"
endef

.PHONY: tile-synth tile-floorplan tile-gpl tile-place tile-cts tile-route tile-final tile-views tile-clean

# One stage at a time, each within the thread limit
.NOTPARALLEL: tile-gpl tile-place tile-cts tile-route tile-final tile-views

tile-synth: $(TILE_BUILD)/1_synth.v
tile-floorplan: $(TILE_BUILD)/2_floorplan.odb
tile-gpl: $(TILE_BUILD)/reports/checks.func.txt $(TILE_BUILD)/reports/checks.shift.txt \
          $(TILE_BUILD)/reports/floorplan.gpl.txt
tile-place: tile-gpl $(TILE_BUILD)/reports/3_place.rpt $(TILE_BUILD)/reports/vt_share.txt \
            $(TILE_BUILD)/reports/columns.txt $(TILE_BUILD)/reports/floorplan.place.txt
tile-cts: tile-place $(TILE_BUILD)/4_cts.odb $(TILE_BUILD)/reports/columns.4_cts.txt
tile-route: tile-cts $(TILE_BUILD)/5_1_grt.odb $(TILE_BUILD)/5_2_route.odb $(TILE_BUILD)/5_3_eco.odb
tile-final: tile-route $(TILE_BUILD)/6_final.gds $(TILE_BUILD)/reports/columns.6_final.txt \
            $(TILE_BUILD)/reports/vt_share.5_3_eco.txt
tile-views: tile-final $(TILE_BUILD)/tsc_tile.lef $(foreach role,slow typical fast,$(TILE_BUILD)/tsc_tile_$(role).lib)

tile-clean:
	rm -rf $(TILE_BUILD)/*

# Synthesis
$(TILE_BUILD)/1_synth.v: $(TILE_RTL) flow/common/synth.tcl flow/common/abc_delay.script flow/common/asap7.tcl
	$(call tile_stage,1_synth,RTL_FILES="$(TILE_RTL)" FLATTEN=1 CLOCK_PERIOD=891 yosys -c flow/common/synth.tcl)

# Floorplan: scan flops, outline, taps and grid, pins
$(TILE_BUILD)/2_1_scan.odb: $(TILE_BUILD)/1_synth.v flow/common/scan_swap.py flow/common/asap7.tcl
	$(call tile_stage,2_1_scan,INPUT=$< OUTPUT=$@ $(TILE_PYTHON) flow/common/scan_swap.py)

$(TILE_BUILD)/2_2_outline.odb: $(TILE_BUILD)/2_1_scan.odb flow/tsc_tile/floorplan.py flow/common/asap7.tcl
	$(call tile_stage,2_2_outline,INPUT=$< OUTPUT=$@ $(TILE_PYTHON) flow/tsc_tile/floorplan.py)

$(TILE_BUILD)/2_3_power.odb: $(TILE_BUILD)/2_2_outline.odb flow/tsc_tile/power.tcl flow/common/asap7.tcl
	$(call tile_stage,2_3_power,INPUT=$< OUTPUT=$@ $(TILE_OPENROAD) flow/tsc_tile/power.tcl)

$(TILE_BUILD)/2_floorplan.odb: $(TILE_BUILD)/2_3_power.odb flow/tsc_tile/pins.py
	$(call tile_stage,2_4_pins,INPUT=$< OUTPUT=$@ $(TILE_PYTHON) flow/tsc_tile/pins.py)

# Placement: fixed columns, global placement, scan chains, then legal placement
$(TILE_BUILD)/3_1_columns.odb: $(TILE_BUILD)/2_floorplan.odb flow/tsc_tile/columns.py
	$(call tile_stage,3_1_columns,INPUT=$< OUTPUT=$@ $(TILE_PYTHON) flow/tsc_tile/columns.py)

$(TILE_BUILD)/3_2_gpl.odb: $(TILE_BUILD)/3_1_columns.odb flow/common/global_place.tcl $(TILE_COMMON) $(TILE_SDC_func)
	$(call tile_stage,3_2_gpl,INPUT=$< OUTPUT=$@ SDC=$(TILE_SDC_func) PLACE_DENSITY=$(TILE_PLACE_DENSITY) \
	  $(TILE_OPENROAD) flow/common/global_place.tcl)

$(TILE_BUILD)/3_3_chains.odb: $(TILE_BUILD)/3_2_gpl.odb flow/common/scan_stitch.py
	$(call tile_stage,3_3_chains,INPUT=$< OUTPUT=$@ SCAN_CHAINS=4 $(TILE_PYTHON) flow/common/scan_stitch.py)

$(TILE_BUILD)/3_4_place.odb: $(TILE_BUILD)/3_3_chains.odb flow/common/detail_place.tcl $(TILE_COMMON) $(TILE_SDC_func)
	$(call tile_stage,3_4_place,INPUT=$< OUTPUT=$@ SDC=$(TILE_SDC_func) $(TILE_OPENROAD) flow/common/detail_place.tcl)

# Checks after global placement, in both modes
$(TILE_BUILD)/reports/checks.%.txt: $(TILE_BUILD)/3_3_chains.odb flow/common/checks.tcl $(TILE_COMMON) \
                                    $(TILE_SDC_func) $(TILE_SDC_shift)
	$(call tile_stage,checks_$*,INPUT=$< REPORT=$@ SDC=$(TILE_SDC_$*) \
	  $(TILE_OPENROAD) flow/common/checks.tcl)

$(TILE_BUILD)/reports/floorplan.gpl.txt: $(TILE_BUILD)/3_3_chains.odb scripts/check_floorplan.py
	$(call tile_stage,floorplan_gpl,INPUT=$< REPORT=$@ $(TILE_PYTHON) scripts/check_floorplan.py)

# Reports of the placed tile
$(TILE_BUILD)/reports/3_place.rpt: $(TILE_BUILD)/3_4_place.odb flow/common/report.tcl $(TILE_COMMON)
	$(call tile_stage,3_report,INPUT=$< REPORT=$@ SDC=$(TILE_SDC_func) $(TILE_OPENROAD) flow/common/report.tcl)

$(TILE_BUILD)/reports/vt_share.txt: $(TILE_BUILD)/3_4_place.odb scripts/vt_share.py
	$(call tile_stage,vt_share,INPUT=$< REPORT=$@ $(TILE_PYTHON) scripts/vt_share.py)

$(TILE_BUILD)/reports/columns.txt: $(TILE_BUILD)/3_4_place.odb scripts/column_report.py flow/tsc_tile/columns.py
	$(call tile_stage,columns,INPUT=$< REPORT=$@ $(TILE_PYTHON) scripts/column_report.py)

$(TILE_BUILD)/reports/floorplan.place.txt: $(TILE_BUILD)/3_4_place.odb scripts/check_floorplan.py
	$(call tile_stage,floorplan_place,INPUT=$< REPORT=$@ $(TILE_PYTHON) scripts/check_floorplan.py)

# Clock tree and the repair against it, at the slow and fast corners
$(TILE_BUILD)/4_cts.odb: $(TILE_BUILD)/3_4_place.odb flow/common/cts.tcl $(TILE_CORNERS) $(TILE_SDC_func)
	$(call tile_stage,4_cts,INPUT=$< OUTPUT=$@ SDC=$(TILE_SDC_func) REPORT=$(TILE_BUILD)/reports/4_cts.rpt \
	  $(TILE_OPENROAD) flow/common/cts.tcl)

# Routing
$(TILE_BUILD)/5_1_grt.odb: $(TILE_BUILD)/4_cts.odb flow/common/global_route.tcl $(TILE_CORNERS) $(TILE_SDC_func)
	$(call tile_stage,5_1_grt,INPUT=$< OUTPUT=$@ SDC=$(TILE_SDC_func) REPORT=$(TILE_BUILD)/reports/5_1_grt.rpt \
	  $(TILE_OPENROAD) flow/common/global_route.tcl)

$(TILE_BUILD)/5_2_route.odb: $(TILE_BUILD)/5_1_grt.odb flow/common/detail_route.tcl flow/common/extract.tcl $(TILE_CORNERS) \
                             $(TILE_SDC_func)
	$(call tile_stage,5_2_route,INPUT=$< OUTPUT=$@ SDC=$(TILE_SDC_func) REPORT=$(TILE_BUILD)/reports/5_2_route.rpt \
	  $(TILE_OPENROAD) flow/common/detail_route.tcl)

# Last repair on the extracted wires, and a reroute of the nets that it changed
# The incremental global route starts before the repair, and the repair keeps
# every buffer: in the clean rebuild of 94a3042, with the router not started,
# the repair's buffer removal and then its first threshold swap stopped on
# signal 11 in the global router (getPinGridPositions, addDirtyNet). Started
# first, the repair made the one threshold swap and 24 hold buffers that made
# tile-s1's database; that repair had removed no buffer either.
$(TILE_BUILD)/5_3_eco.odb: $(TILE_BUILD)/5_2_route.odb flow/common/eco.tcl flow/common/endpoint_hold.tcl flow/common/extract.tcl $(TILE_CORNERS) \
                           $(TILE_SDC_func)
	$(call tile_stage,5_3_eco,INPUT=$< OUTPUT=$@ SDC=$(TILE_SDC_func) REPORT=$(TILE_BUILD)/reports/5_3_eco.rpt \
	  ECO_GRT_BEFORE_REPAIR=1 ECO_KEEP_BUFFERS=1 $(TILE_OPENROAD) flow/common/eco.tcl)

# Final database, fill and stream
$(TILE_BUILD)/6_final.odb: $(TILE_BUILD)/5_3_eco.odb flow/common/finish.tcl flow/common/extract.tcl $(TILE_CORNERS) \
                           $(TILE_SDC_func)
	$(call tile_stage,6_final,INPUT=$< OUTPUT=$@ SDC=$(TILE_SDC_func) REPORT=$(TILE_BUILD)/reports/6_final.rpt \
	  $(TILE_OPENROAD) flow/common/finish.tcl)

$(TILE_BUILD)/6_final.gds: $(TILE_BUILD)/6_final.odb flow/common/stream.py
	$(call tile_stage,6_gds,INPUT=$(TILE_BUILD)/6_final.def OUTPUT=$@ $(PYTHON_EXE) flow/common/stream.py)

# Views for the top: abstract, and a timing model for each corner in a session of its own
$(TILE_BUILD)/tsc_tile.lef: $(TILE_BUILD)/6_final.odb flow/common/abstract.tcl
	$(call tile_stage,abstract,INPUT=$< OUTPUT=$@ $(TILE_OPENROAD) flow/common/abstract.tcl)

TILE_CORNER_slow := SS
TILE_CORNER_typical := TT
TILE_CORNER_fast := FF
$(TILE_BUILD)/tsc_tile_%.lib: $(TILE_BUILD)/6_final.odb flow/common/views.tcl flow/common/asap7.tcl $(TILE_SDC_func)
	$(call tile_stage,views_$*,INPUT=$< OUTPUT=$@ SDC=$(TILE_SDC_func) CORNER=$(TILE_CORNER_$*) ROLE=$* \
	  $(TILE_OPENROAD) flow/common/views.tcl)

# Column registers after each detailed placement, threshold flavours of the routed cells
$(TILE_BUILD)/reports/columns.%.txt: $(TILE_BUILD)/%.odb scripts/column_report.py flow/tsc_tile/columns.py
	$(call tile_stage,columns_$*,INPUT=$< REPORT=$@ $(TILE_PYTHON) scripts/column_report.py)

$(TILE_BUILD)/reports/vt_share.%.txt: $(TILE_BUILD)/%.odb scripts/vt_share.py
	$(call tile_stage,vt_share_$*,INPUT=$< REPORT=$@ $(TILE_PYTHON) scripts/vt_share.py)
