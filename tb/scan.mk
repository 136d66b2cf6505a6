# Scan shift simulation of both levels' netlists, and its check on a tile netlist with two chains crossed

SCAN_DIR := $(BUILD)/scan
SCAN_TILE_NETLIST ?= $(BUILD)/tsc_tile/6_final.v
SCAN_TOP_NETLIST ?= $(BUILD)/tsc_top/6_final.v
SCAN_TILE_REPORT ?= $(BUILD)/tsc_tile/reports/scan_chains.txt
SCAN_TOP_REPORT ?= $(BUILD)/tsc_top/reports/scan_chains.txt
SCAN_TOP_OUT ?= $(SCAN_DIR)/top
SCAN_TIMEOUT_S ?= 7200
SCAN_FLUSH := python3 scripts/scan_flush.py --timeout $(SCAN_TIMEOUT_S)

.PHONY: scan-flush-tile scan-flush-top scan-flush-selftest

scan-flush-tile:
	$(SCAN_FLUSH) tile --netlist $(SCAN_TILE_NETLIST) --chains-report $(SCAN_TILE_REPORT) --out $(SCAN_DIR)/tile

# An empty SCAN_TOP_REPORT skips the comparison with the stitching report, for a
# netlist whose report is not kept
scan-flush-top:
	$(SCAN_FLUSH) top --netlist $(SCAN_TOP_NETLIST) --tile-netlist $(SCAN_TILE_NETLIST) \
	  $(if $(SCAN_TOP_REPORT),--chains-report $(SCAN_TOP_REPORT)) \
	  --first-stage u_reset_sync.rst_n_meta_reg --out $(SCAN_TOP_OUT)

scan-flush-selftest:
	$(SCAN_FLUSH) selftest --netlist $(SCAN_TILE_NETLIST) --chains-report $(SCAN_TILE_REPORT) \
	  --out $(SCAN_DIR)/selftest
