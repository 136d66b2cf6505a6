#!/bin/bash
# Held-wire ECO, second step in rounds: flow/common/held_route.py until its
# detailed route leaves no violation (exit 0), for at most HELD_ROUNDS rounds
# (default 5). Exit 3 from a round means that it released held nets for the next.
# Each round's detailed route runs HELD_ROUTE_ITERS passes, the last round's
# HELD_LAST_ITERS (default 20): on the top the rounds left 8, 9, 7 and 4
# violations after 8 passes each, every round on other held nets (run top-h5).
# Arguments: the command that runs OpenROAD's Python.
rounds=${HELD_ROUNDS:-5}
rm -f "$OUT_DIR/released.txt"
for round in $(seq 1 "$rounds"); do
  echo "held route round $round"
  if [ "$round" -eq "$rounds" ]; then
    HELD_ROUTE_ITERS=${HELD_LAST_ITERS:-20} "$@" flow/common/held_route.py
  else
    "$@" flow/common/held_route.py
  fi
  status=$?
  [ $status -eq 0 ] && exit 0
  [ $status -eq 3 ] || exit $status
done
echo "held route: violations left after $rounds rounds"
exit 1
