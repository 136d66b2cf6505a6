# Full sign-off of both levels from the sources, the project's own checks, and the hand-off views

SIGNOFF_FULL_CORES ?= 8
HANDOFF_DIR := $(BUILD)/handoff

.PHONY: signoff signoff-tile signoff-top own-checks handoff

# Every level to GDS and its views, tile first, then the command on each level and our own checks.
# A level's run goes to build/signoff/NAME, where the top's levels check finds the tile's.
# The top's targets pick the tile's views when make reads flow/top.mk: the hardened
# tile's LEF and Liberty if they exist then, else the outline's. In one make from a
# clean checkout they did not exist yet, so the whole top was built on the outline's
# views, which sign-off's macros check found (12 differences from the tile's LEF;
# clean rebuild of f4388b6). So each step after the tile runs in a make of its own,
# started once the tile's views are there, and the top's stops unless they are.
# Each step runs even if one before it failed (a level that is not signed off still
# gets its own checks and its views), and make signoff fails at the end if any did:
# run clean-3's flat timing failed, as listed, and make stopped there, before the
# four-state check, the tile at other sizes and the hand-off.
signoff:
	@failed=""; \
	for step in signoff-tile signoff-top own-checks handoff; do \
	  $(MAKE) $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi

signoff-tile: tile-views
	signoff run signoff/tsc_tile.toml -j $(SIGNOFF_FULL_CORES) --out $(BUILD)/signoff/tsc_tile

signoff-top: top-tile-views top-views
	signoff run signoff/tsc_top.toml -j $(SIGNOFF_FULL_CORES) --out $(BUILD)/signoff/tsc_top

# The top's build needs the hardened tile's views at the time make reads its files
.PHONY: top-tile-views
top-tile-views:
	@test "$(TOP_TILE_LEF)" = "$(TILE_DIR)/tsc_tile.lef" -a "$(TOP_TILE_LIB)" = "$(TILE_DIR)/tsc_tile_slow.lib" \
	  || { echo "the top would be built on the tile's outline views: build the tile's views first (make tile-views)"; exit 1; }

# Checks that the command does not make: chains flushed through the netlists, timing
# flat across the hierarchy, four-state reset, the tile at other sizes
# Every check runs (make -k), and the target fails at the end if one failed.
own-checks: top-tile-views tile-views top-views
	@status=0; \
	$(MAKE) -k scan-flush-tile scan-flush-top flat-timing sim-x bench-tile || status=1; \
	{ cat $(TILE_BUILD)/reports/vt_share.5_3_eco.txt $(TOP_BUILD)/reports/vt_share.$(TOP_FINAL_FROM).txt && \
	  tail -n 5 $(TILE_BUILD)/reports/columns.6_final.txt && \
	  grep -E "^(cells|cell area|utilization)" $(TILE_BUILD)/reports/6_final.rpt; } || status=1; \
	if [ $$status -ne 0 ]; then echo "own checks: at least one failed or could not run"; fi; \
	exit $$status

# Views for chip integration, one folder a level; a missing or empty view fails it, and
# so does a top LEF that does not describe the floorplan's L (scripts/lef_outline.py)
handoff: top-tile-views tile-views top-views
	@set -e; for level in tsc_tile tsc_top; do \
	  source=$(BUILD)/$$level; target=$(HANDOFF_DIR)/$$level; \
	  rm -rf $$target; mkdir -p $$target; \
	  cp $$source/6_final.gds $$target/$$level.gds; \
	  cp $$source/$$level.lef $$target/$$level.lef; \
	  for role in slow typical fast; do cp $$source/$${level}_$$role.lib $$target/; done; \
	  cp $$source/6_final.v $$target/$$level.v; \
	  cp $$source/6_final.spef $$target/$$level.spef; \
	  cp constraints/$$level.func.sdc constraints/$$level.shift.sdc $$target/; \
	  if [ $$level = tsc_tile ]; then cp $$source/reports/columns.6_final.txt $$target/tsc_tile.columns.txt; fi; \
	  if [ $$level = tsc_top ]; then python3 scripts/lef_outline.py check $$target/tsc_top.lef $$source/floorplan.json; fi; \
	  for file in $$target/*; do test -s $$file || { echo "handoff: $$file is empty"; exit 1; }; done; \
	  echo "$$target: $$(ls $$target | tr '\n' ' ')"; \
	done
