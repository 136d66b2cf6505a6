#!/bin/bash
# Round 5 of the held route by hand (the committed held_route.sh's last round: 20 passes),
# on the released nets of rounds 1 to 4, then the recipe's splice, load and report steps.
# Not part of the flow (run top-h5); record: runs/2026-12-27-top-held-wire-eco.rst.
# Its route left 5 violations, so held_route.py exited with 3 and set -e stopped it there.
set -e
cd /work/main
M="/opt/orfs/flow/platforms/asap7/lef/fakeram7_64x256.lef /opt/orfs/flow/platforms/asap7/lef/fakeregfile_128x64.lef build/tsc_tile/tsc_tile.lef"
L="/opt/orfs/flow/platforms/asap7/lib/NLDM/fakeram7_64x256.lib /opt/orfs/flow/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib build/tsc_tile/tsc_tile_slow.lib"
E="LEVEL=tsc_top BUILD_DIR=build/tsc_top THREADS=14 TOP_LAYER=M7 PLATFORM_DIR=/opt/orfs/flow/platforms/asap7 TOP_SUMMARY=build/tsc_top/floorplan.json"
H=build/tsc_top/5_5_held
s=$(date +%s)
env $E TOP_MACRO_LEFS="$M" TOP_MACRO_LIBS="$L" OUT_DIR=$H MACRO_LEFS="$M" HELD_ROUTE_ITERS=20 taskset -c 0-13 openroad -python -no_splash -exit flow/common/held_route.py > build/tsc_top/logs/5_5_held_route5.log 2>&1
echo "round 5: $(( $(date +%s) - s )) s"
env OUT_DIR=$H python3 flow/common/splice_def.py > build/tsc_top/logs/5_5_held_splice.log 2>&1
s=$(date +%s)
env $E TOP_MACRO_LEFS="$M" TOP_MACRO_LIBS="$L" OUT_DIR=$H OUTPUT=$H/loaded.odb MACRO_LEFS="$M" taskset -c 0-13 openroad -threads 14 -no_init -no_splash -exit flow/common/held_load.tcl > build/tsc_top/logs/5_5_held_load.log 2>&1
echo "load: $(( $(date +%s) - s )) s"
s=$(date +%s)
env $E TOP_MACRO_LEFS="$M" TOP_MACRO_LIBS="$L" EXTRA_LIBS="/opt/orfs/flow/platforms/asap7/lib/NLDM/fakeram7_64x256.lib /opt/orfs/flow/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" EXTRA_LIBS_slow=build/tsc_tile/tsc_tile_slow.lib EXTRA_LIBS_fast=build/tsc_tile/tsc_tile_fast.lib INPUT=$H/loaded.odb OUTPUT=build/tsc_top/5_5_held.odb SDC=constraints/tsc_top.func.sdc REPORT=build/tsc_top/reports/5_5_held_extracted.rpt taskset -c 0-13 openroad -threads 14 -no_init -no_splash -exit flow/common/held_report.tcl > build/tsc_top/logs/5_5_held_report.log 2>&1
echo "report: $(( $(date +%s) - s )) s"
echo ROUND5 CHAIN DONE
