#!/bin/bash
# Held-wire ECO, second step in rounds: flow/common/held_route.py until its
# detailed route leaves no violation (exit 0), for at most HELD_ROUNDS rounds
# (default 3). Exit 3 from a round means that it released held nets for the next.
# Run by openroad -python; arguments: the command that runs OpenROAD's Python.
rounds=${HELD_ROUNDS:-3}
rm -f "$OUT_DIR/released.txt"
for round in $(seq 1 "$rounds"); do
  echo "held route round $round"
  "$@" flow/common/held_route.py
  status=$?
  [ $status -eq 0 ] && exit 0
  [ $status -eq 3 ] || exit $status
done
echo "held route: violations left after $rounds rounds"
exit 1
