# Mendipite-TSC: top-level make file. `make help` lists the main targets.
SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD ?= build
export BUILD
SIGNOFF_CORES ?= 4

include flow/tile.mk
include flow/top.mk
include flow/flat.mk
include flow/signoff.mk
include tb/bench.mk
include tb/scan.mk
include formal/formal.mk

.PHONY: help ci model-test vt-checks lef-checks function early

help:
	@echo "bench bench-tile sim-x    testbench runs (Verilator, Icarus)"
	@echo "model-test                reference model tests and the generated cases"
	@echo "vt-checks                 the threshold-swap stage's own checks on bad inputs"
	@echo "lef-checks                the top LEF's L-outline check on good and bad inputs"
	@echo "tile-place top-place      flow of each level through placement"
	@echo "function                  signoff's function checks of both levels"
	@echo "early                     signoff --early of both levels"
	@echo "ci                        what CI runs on every landing"

# Reference model and its generated cases
model-test:
	python3 -m pytest -q model
	python3 tests/cases/generate.py --check

# The threshold-swap stage's own checks, on good and bad inputs
vt-checks:
	tclsh tests/vt_checks.tcl

# The top LEF's L-outline check, on good and bad inputs
lef-checks:
	python3 tests/lef_outline_checks.py

# Sign-off function checks on the sources: lock, design, bench and mutants
function:
	signoff run signoff/tsc_top.toml --only lock,design,bench,mutants -j $(SIGNOFF_CORES) \
	  --out $(BUILD)/signoff/tsc_top.function
	signoff run signoff/tsc_tile.toml --only lock,design,bench,mutants -j $(SIGNOFF_CORES) \
	  --out $(BUILD)/signoff/tsc_tile.function

# Constraints and taps before routing: the tile's placed database and the top's netlist
early: tile-gpl top-synth
	signoff run signoff/tsc_tile.toml --early $(BUILD)/tsc_tile/3_3_chains.odb -j $(SIGNOFF_CORES) \
	  --out $(BUILD)/signoff/tsc_tile.early
	signoff run signoff/tsc_top.toml --early $(BUILD)/tsc_top/1_synth.v -j $(SIGNOFF_CORES) \
	  --out $(BUILD)/signoff/tsc_top.early

ci: model-test vt-checks lef-checks function early
