#!/bin/bash
# Trial: one held-route round with the held nets within 1 um of round 7's violations released as well
# Not part of the flow (run top-h5, by hand); record: runs/2026-12-27-top-held-wire-eco.rst.
cd /work/main
W=/var/cache/mendipite-tsc/scratch/held/win
M="/opt/orfs/flow/platforms/asap7/lef/fakeram7_64x256.lef /opt/orfs/flow/platforms/asap7/lef/fakeregfile_128x64.lef build/tsc_tile/tsc_tile.lef"
s=$(date +%s)
env LEVEL=tsc_top BUILD_DIR=$W/bd THREADS=7 TOP_LAYER=M7 OUT_DIR=$W/out MACRO_LEFS="$M" HELD_ROUTE_ITERS=20 taskset -c 0-6 openroad -python -no_splash -exit flow/common/held_route.py > $W/route8.log 2>&1
echo "exit $? after $(( $(date +%s) - s )) s"
