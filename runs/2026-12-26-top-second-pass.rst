Top, second pass: clock branch, FIFO grid, bumps and the routed ECO
====================================================================

What run top-s1 left open, and what was tried against it. Times are wall clock
on this machine; slacks at SS unless marked FF.

ECO on the routed database, on the top-r1 database
--------------------------------------------------

Four tries on a copy of run top-r1's ``5_2_route.odb`` with its extracted
SPEF, six threads each (runs top-e1 to top-e4, none kept):

- top-e1: ``estimate_parasitics -placement`` first, then the SPEF read over
  it. The worst slacks read -176.2 ps and -101.6 ps FF, as sign-off's, so the
  extracted wires win over the estimate. ``repair_design`` then mended 234
  slew misses (114 buffers, 55 resized). ``repair_timing`` inside
  ``global_route -start_incremental`` stopped at its first move with GRT-0703
  (no segment of the route reaches the pin): the repair asks the router for a
  net's route while its incremental mode is on.
- top-e2: the repair outside the router's incremental mode. Setup reached
  +5.1 ps on its estimate (16 buffers removed, 67 cells resized, most of them
  threshold swaps); hold repair left -95.9 ps FF at tile 0's settings inputs
  (RSZ-0064 in both modes, 5 hold buffers). The whole design's global route
  afterwards ended in congestion (GRT-0116), with none of the global route
  stage's layer adjustments set.
- top-e3: the router started after the repair, each of the 2,794 changed
  nets disconnected from a pin and connected again so that the router routes
  it. ``global_route -end_incremental`` had not ended after 20 minutes
  (maze routing, one thread), and was stopped.
- top-e4: as top-e3 with the global route stage's layer adjustments; stopped
  after 15 minutes in the same maze routing, when its design was no longer
  the one going forward.

- top-e5: with threshold swaps no longer counted as changes (ASAP7's L, R and
  SL cells share one layout), 2,646 nets still changed: 1,286 new, 1,230 with
  other pins, 130 with a resized or moved cell. A try that moved late port
  registers' clock pins up the tree inside the ECO stopped at EST-0104
  (inconsistent parasitics): the moved pins had no place in the extracted
  networks.
- top-e6: the whole design's global route after the repair, with the stage's
  layer adjustments, ended in congestion again (GRT-0116) within minutes, with
  every routed wire of the unchanged nets kept.
- top-e7: the incremental global route with 5 congestion iterations and the
  congestion allowed ended in 8 minutes. The detailed route that followed used
  32 GB and took 23 minutes to reach 80% of its first pass (8,507 violations);
  it was stopped to leave the memory to the main detailed route.

- top-e8: the repair alone (no reroute), with a new step for hold at the
  macros' inputs: the hold repair had inserted no buffer ahead of a tile's or
  an SRAM's input pin (RSZ-0064), so each such pin with less than 10 ps of hold
  slack gets an HB3xp67 delay cell ahead of it, a round at a time, while its
  setup slack keeps 80 ps. Twelve cells in three rounds took the worst hold
  from -95.9 ps to -11.2 ps FF (tower input registers, which the hold repair
  left); three pins lacked the setup slack for one. Setup ended at -25.6 ps
  (bank 4's write data) on the repair's estimate.

So on this top, an ECO of some 2,600 nets costs about as much as routing the
design again. The ECO stage keeps the incremental route (top-e7's settings)
for small changes; the main flow has to come out of detailed routing nearly
clean.

Per-bank copy registers (reverted)
-----------------------------------

Run top-s1's setup misses all start at ``u_bank_control.bank_copy_reg``,
which drives the 2,048 write-data multiplexer selects of the eight banks. A
trial gave each bank a copy register of its own (kept apart in synthesis).
Synthesis then mapped each bank's multiplexers to about 1.8 cells a bit
(OA21x2 and NAND2x1) in place of one AO21x1: 53,279 cells against 50,992.
These cells stand at the banks' write-data pins, in the 8 um hop between the
northwest banks and their tiles, and the placement report's global route
overflowed in 597 gcells (x 40 to 60 um, y 275 to 350 um) against 131 for the
RTL at freeze. The stage's own global route needed all 30 extra iterations
and then read -1,116.8 ps on a net from tile 3 that it had detoured to
104.7 fF; ``repair_design`` had not left its first iteration after 30
minutes. The RTL change was reverted: the RTL stays as frozen at ``0cf62d4``,
and the copy select's buffer tree is left to the repair.
