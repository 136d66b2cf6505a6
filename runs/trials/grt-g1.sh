#!/bin/bash
# Trial g1 (not part of the flow): the global route stage of runs/trials/grt-g1-global_route.tcl, then the
# committed 5_1_fix stage, on run rb1's 4_2_balance.odb, 6 threads on cores 9 to 14; at 5b66d02.
# Record: runs/2026-12-29-rebuild.rst. Its output folder G is outside the repository.
G=/var/cache/mendipite-tsc/scratch/g1
cd /work/main
COMMON='LEVEL=tsc_top TOP_LAYER=M7 PLATFORM_DIR=/opt/orfs/flow/platforms/asap7 TOP_SUMMARY=build/tsc_top/floorplan.json'
export LEVEL=tsc_top TOP_LAYER=M7 PLATFORM_DIR=/opt/orfs/flow/platforms/asap7 TOP_SUMMARY=build/tsc_top/floorplan.json
export BUILD_DIR=$G THREADS=6
export TOP_MACRO_LEFS="/opt/orfs/flow/platforms/asap7/lef/fakeram7_64x256.lef /opt/orfs/flow/platforms/asap7/lef/fakeregfile_128x64.lef build/tsc_tile/tsc_tile.lef"
export TOP_MACRO_LIBS="/opt/orfs/flow/platforms/asap7/lib/NLDM/fakeram7_64x256.lib /opt/orfs/flow/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib build/tsc_tile/tsc_tile_slow.lib"
export EXTRA_LIBS="/opt/orfs/flow/platforms/asap7/lib/NLDM/fakeram7_64x256.lib /opt/orfs/flow/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib"
export EXTRA_LIBS_slow=build/tsc_tile/tsc_tile_slow.lib EXTRA_LIBS_fast=build/tsc_tile/tsc_tile_fast.lib SDC=constraints/tsc_top.func.sdc
export GRT_ELECTRICAL_MARGIN=25 GRT_SETUP_MARGIN=30 GRT_HOLD_MARGIN=15 ECO_DELAY_CELLS_BESIDE=1
s=$(date +%s)
GRT_SETUP_AFTER_HOLD=1 GRT_ENDPOINT_HOLD=1 INPUT=build/tsc_top/4_2_balance.odb OUTPUT=$G/5_1_grt.odb REPORT=$G/reports/5_1_grt.rpt \
  taskset -c 9-14 openroad -threads 6 -no_init -no_splash -exit runs/trials/grt-g1-global_route.tcl > $G/5_1_grt.log 2>&1 || { echo "grt failed" ; exit 1; }
echo "g1 5_1_grt: $(( $(date +%s) - s )) s"
s=$(date +%s)
ECO_DELAY_CELLS="HB3xp67 HB2xp67 HB1xp67" INPUT=$G/5_1_grt.odb OUTPUT=$G/5_1_fix.odb REPORT=$G/reports/5_1_fix.rpt \
  taskset -c 9-14 openroad -threads 6 -no_init -no_splash -exit flow/tsc_top/grt_fix.tcl > $G/5_1_fix.log 2>&1 || { echo "fix failed"; exit 1; }
echo "g1 5_1_fix: $(( $(date +%s) - s )) s"
