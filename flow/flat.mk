# Flat timing: the top with every tile read as its routed netlist and parasitics

FLAT_BUILD := $(BUILD)/flat
FLAT_TILE_NETLIST ?= $(BUILD)/tsc_tile/6_final.v
FLAT_TILE_SPEF ?= $(BUILD)/tsc_tile/6_final.spef
FLAT_TILES ?= $(foreach index,0 1 2 3 4 5 6 7,u_tile$(index))
FLAT_SESSIONS ?= slow.func slow.shift fast.func fast.shift typical.func
FLAT_TILE_SESSIONS ?= slow.func fast.func typical.func
FLAT_CPUS ?= 14
FLAT_THREADS ?= 1
FLAT_TIMEOUT ?= 3600
DRY_RUN ?= 0

# Until the top is routed, a dry run times its placed netlist without parasitics.
# Its verdict is never a pass.
FLAT_PLACED_DB ?= $(BUILD)/tsc_top/3_place.odb
ifeq ($(DRY_RUN),1)
FLAT_TOP_NETLIST ?= $(FLAT_BUILD)/tsc_top_place.v
FLAT_TOP_SPEF ?=
else
FLAT_TOP_NETLIST ?= $(BUILD)/tsc_top/6_final.v
FLAT_TOP_SPEF ?= $(BUILD)/tsc_top/6_final.spef
endif

# The levels' files are read, never made, so none of them is a prerequisite: make
# would otherwise run their flows from here. The sessions check that they exist.
.PHONY: flat-timing flat-tile flat-place-netlist

flat-timing: $(if $(filter 1,$(DRY_RUN)),flat-place-netlist)
	$(call flat_run,$(FLAT_BUILD),$(FLAT_SESSIONS),tsc_top,$(FLAT_TOP_NETLIST),$(FLAT_TOP_SPEF),$(FLAT_TILES))

# The tile on its own, as a check against the tile flow's final report
flat-tile:
	$(call flat_run,$(FLAT_BUILD)/tile,$(FLAT_TILE_SESSIONS),tsc_tile,$(FLAT_TILE_NETLIST),$(FLAT_TILE_SPEF),)

flat-place-netlist:
	@mkdir -p $(FLAT_BUILD)
	@test -f $(FLAT_PLACED_DB) || { echo "$(FLAT_PLACED_DB) is missing"; exit 1; }
	printf 'read_db %s\nwrite_verilog %s\n' $(FLAT_PLACED_DB) $(FLAT_BUILD)/tsc_top_place.v > $(FLAT_BUILD)/place_netlist.tcl
	taskset -c $(FLAT_CPUS) openroad -threads 1 -no_init -no_splash -exit $(FLAT_BUILD)/place_netlist.tcl \
	  > $(FLAT_BUILD)/place_netlist.log 2>&1 || { tail -n 20 $(FLAT_BUILD)/place_netlist.log; exit 1; }

# Sessions one after another, each on its own corner and mode, then the summary.
# Arguments: folder, sessions, top cell, top netlist, top SPEF, tile instances.
FLAT_ENV = BUILD_DIR=$(FLAT_BUILD) TOP_LAYER=M7 THREADS=$(FLAT_THREADS) DRY_RUN=$(DRY_RUN) TILE_CELL=tsc_tile \
  TILE_NETLIST=$(FLAT_TILE_NETLIST) TILE_SPEF=$(FLAT_TILE_SPEF)

define flat_run
	@mkdir -p $(1)
	@rm -f $(1)/flat_timing.txt $(foreach session,$(2),$(1)/$(session).*)
	@for session in $(2); do \
	  start=$$(date +%s); \
	  $(FLAT_ENV) OUT_DIR=$(1) TOP_CELL=$(3) TOP_NETLIST=$(4) TOP_SPEF="$(5)" TILES="$(6)" \
	    CORNER=$${session%.*} MODE=$${session#*.} SDC=constraints/$(3).$${session#*.}.sdc STEP=session \
	    timeout $(FLAT_TIMEOUT) taskset -c $(FLAT_CPUS) sta -no_init -no_splash -exit scripts/flat_timing.tcl \
	    > $(1)/$$session.log 2>&1; \
	  echo $$? > $(1)/$$session.rc; \
	  echo "flat $$session: $$(( $$(date +%s) - start )) s, exit code $$(cat $(1)/$$session.rc)"; \
	done
	@$(FLAT_ENV) OUT_DIR=$(1) TOP_CELL=$(3) TOP_NETLIST=$(4) TOP_SPEF="$(5)" TILES="$(6)" SESSIONS="$(2)" \
	  STEP=summary tclsh scripts/flat_timing.tcl
endef
