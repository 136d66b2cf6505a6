# Testbench targets: top-level runs, the tile at three sizes, four-state check

BENCH_DIR := $(BUILD)/bench
BENCH_RUNS := workload datapath leaders swap stalls phases resets cases orbits
BENCH_PERIOD_NS := 0.891
BENCH_TIMEOUT_S := 300
TILE_SIZES := 4 15 16

BENCH_RTL = $(sort $(wildcard rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_MODELS := macros/fakeram7_64x256.v macros/fakeregfile_128x64.v tb/cells/ICGx1_ASAP7_75t_R.v
BENCH_TOP := tb/tsc_top_scoreboard.sv tb/tsc_top_assertions.sv tb/tsc_top_tb.sv
# Verilator closes a run with its own report lines, which begin with "- "
BENCH_BODY := grep -v -E '^(- |FIGURE |[[:space:]]*$$)'

# Registers and memories start at random values, as on silicon, so that nothing is
# judged on state that reset has not set.
VERILATOR_BENCH := verilator --binary --timing -j 4 --threads 1 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique --x-assign unique
BENCH_RANDOM := +verilator+rand+reset+2 +verilator+seed+1

.PHONY: bench bench-tile sim-x

# A run passes only when its log ends with BENCH PASS; every run is tried
# before the target fails, so one log shows all failing runs.
bench:
	@mkdir -p $(BENCH_DIR)
	$(VERILATOR_BENCH) --top-module tsc_top_tb -Mdir $(BENCH_DIR)/top -o tsc_top_tb \
	  $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_TOP) > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -n 30 $(BENCH_DIR)/build.log; exit 1; }
	@failed=""; \
	for run in $(BENCH_RUNS); do \
	  start=$$(date +%s.%N); \
	  timeout $(BENCH_TIMEOUT_S) $(BENCH_DIR)/top/tsc_top_tb +test=$$run +period_ns=$(BENCH_PERIOD_NS) $(BENCH_RANDOM) \
	    > $(BENCH_DIR)/$$run.log 2>&1; \
	  status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if [ $$status -eq 0 ] && [ "$$($(BENCH_BODY) $(BENCH_DIR)/$$run.log | tail -n 1)" = "BENCH PASS" ] \
	     && ! grep -q -E "BENCH FAIL|%Error|%Fatal" $(BENCH_DIR)/$$run.log; then \
	    printf "%-10s pass %6.2f s\n" $$run $$seconds; \
	  else \
	    printf "%-10s FAIL %6.2f s (exit %s)\n" $$run $$seconds $$status; failed="$$failed $$run"; \
	  fi; \
	done; \
	grep -h "^FIGURE" $(BENCH_DIR)/workload.log || true; \
	if [ -n "$$failed" ]; then echo "failed runs:$$failed (logs in $(BENCH_DIR))"; exit 1; fi

bench-tile:
	@mkdir -p $(BENCH_DIR)
	@failed=""; \
	for size in $(TILE_SIZES); do \
	  $(VERILATOR_BENCH) --top-module tsc_tile_tb -DTILE_LEADERS_K=$$size -Mdir $(BENCH_DIR)/tile_$$size -o tsc_tile_tb \
	    $(BENCH_MODELS) $(BENCH_RTL) tb/tsc_tile_tb.sv > $(BENCH_DIR)/tile_$$size.build.log 2>&1 \
	    || { tail -n 30 $(BENCH_DIR)/tile_$$size.build.log; exit 1; }; \
	  timeout $(BENCH_TIMEOUT_S) $(BENCH_DIR)/tile_$$size/tsc_tile_tb +test=all +period_ns=$(BENCH_PERIOD_NS) $(BENCH_RANDOM) \
	    > $(BENCH_DIR)/tile_$$size.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && [ "$$($(BENCH_BODY) $(BENCH_DIR)/tile_$$size.log | tail -n 1)" = "BENCH PASS" ] \
	     && ! grep -q -E "BENCH FAIL|%Error|%Fatal" $(BENCH_DIR)/tile_$$size.log; then \
	    echo "tile LEADERS_K=$$size pass"; \
	  else \
	    echo "tile LEADERS_K=$$size FAIL (exit $$status)"; failed="$$failed $$size"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "failed sizes:$$failed (logs in $(BENCH_DIR))"; exit 1; fi

sim-x:
	@mkdir -p $(BENCH_DIR)
	iverilog -g2012 -gsupported-assertions -o $(BENCH_DIR)/xcheck.vvp -s tsc_top_xcheck_tb \
	  $(BENCH_MODELS) $(BENCH_RTL) tb/tsc_top_xcheck_tb.sv > $(BENCH_DIR)/xcheck.build.log 2>&1 \
	  || { tail -n 30 $(BENCH_DIR)/xcheck.build.log; exit 1; }
	timeout $(BENCH_TIMEOUT_S) vvp -n $(BENCH_DIR)/xcheck.vvp > $(BENCH_DIR)/xcheck.log 2>&1; \
	  status=$$?; tail -n 3 $(BENCH_DIR)/xcheck.log; \
	  [ $$status -eq 0 ] && [ "$$(grep -v -F '$$finish called at' $(BENCH_DIR)/xcheck.log | tail -n 1)" = "BENCH PASS" ]
