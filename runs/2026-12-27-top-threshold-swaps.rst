Threshold swaps on the routed top, and the clean rebuild
=========================================================

What the records of 2026-12-26 and 2026-12-27 left open: top-e12 (the first
ECO round, with a whole reroute) was the top's final database, at -161.0 ps of
setup at SS and -38.3 ps of hold at FF, and rounds that reroute the whole top
did not converge. ``make signoff`` had not run from a clean checkout to its
end. Times are wall clock on this machine. Slacks are at SS unless marked FF.

A detailed route always reroutes every net (scratch test)
---------------------------------------------------------

On the routed tile (5 buffers put in by hand, their nets' wires destroyed,
``global_route -start_incremental`` and ``-end_incremental`` around the edit),
the incremental global route kept the guides of every other net, but the
detailed route then took 1,495 s on 4 threads, as long as a route from nothing,
and every net of a sample of 572 untouched ones came out with a new length. So
an ECO on this flow that changes even a few cells reroutes the whole level in
detail. That is why each reroute of the top moves the copy select's nets.

Threshold swaps only (stage ``5_4_vt``)
---------------------------------------

A swap between a cell's threshold flavours (R, L, SL) keeps its layout, pins and
place, so no wire moves, and the extraction of top-e12 stays valid: the slacks
read after the swaps are those of the final layout. The stage
(``flow/common/vt_eco.tcl`` with ``flow/common/vt_swap.tcl``):

- setup: every standard cell on the data part of each path under 5 ps, worst
  path first, one flavour faster, kept if the setup slack through the cell
  grows and its hold slack stays at least as it was or 5 ps;
- hold: the same one flavour slower, kept if the hold slack through the cell
  grows and its setup slack stays at least as it was or 5 ps;
- clock buffers: those ahead of the capture of each hold miss one flavour
  faster, ahead of the launch of a hold miss and the capture of a setup miss
  one flavour slower, each kept only if the whole top's total negative slack
  that it aims at improves, both worst slacks and the other total stay, and no
  port register comes later than 43 ps after the mean clock arrival (sign-off
  allows 44.55);
- slew: the driver of each net with a pin over its slew limit one flavour
  faster, kept if the net's worst slew falls and the slacks through the cell
  hold as above;
- a last pass of setup and hold, and a check that no cell changed its layout,
  place or orientation.

Scratch runs on top-e12's database and extraction (4 threads on cores 11 to 14,
beside the clean rebuild), each with the stage script as it then stood, before
its commit; the figures are the script's own summary at the end of the run:

=========  ==========================================  ===========  ==================
Run        What                                        Setup        Hold FF (TNS)
=========  ==========================================  ===========  ==================
(start)    top-e12                                     -161.0       -38.3 (-990.7)
top-v1     setup and hold rounds, one clock step       -10.7        -31.2 (-399.0)
top-v2     clock steps for setup too (port registers   +1.3         -38.3 (-733.5)
           held under 40 ps: no hold swap passed)
top-v3     port registers held under 43 ps; stopped    n/a          n/a
           to add the launch side
top-v4     port registers held under 43 ps, launch     +1.3         -31.0 (-341.8)
           side as well (the committed stage)
=========  ==========================================  ===========  ==================

The first setup round alone took 848 cells one flavour faster and setup from
-161.0 to -46.3 ps; bank 4's worst write data path then had every cell SL but
one buffer with 39 loads, whose swap cost hold elsewhere. The last -10.7 ps
went with bank 4's clock leaf buffer one flavour slower (L to R). Bank 0's
write data misses hold because its clock leaf reaches it 135 ps after the
launching registers' at FF; two buffers of that leaf and its parent to SL
took hold from -38.3 to -31.2 ps there. The AO21 and NOR2 cells ahead of bank
0's pins are already R, and the buffer that they share with banks 4 to 6
carries those banks' setup paths (+1.3 ps), so no data cell can slow down
further without a routing change.

Two things found on the way:

- In a session that had made the swaps, extracted again and reread the
  constraints, the stage report read bank 0's clock as before its buffers'
  swaps (hold -38.3 ps FF, TNS -733.5), where a new session on the written
  database read -31.0 ps with the old extraction and with the new one. The
  stage now writes its report in a session of its own
  (``flow/common/routed_report.tcl``), and the final stage agrees with it.
  Right after a swap, the incremental worst slack can also be stale (it read
  -1,284 ps where each path's own report read -10.7); the stage finds the
  required times again in full before each summary.
- The launch-side clock step took the root-level buffer ``wire17597`` from SL
  to R for 1.4 ps of hold TNS: the register tree's mean arrival moved 15 ps
  later at SS (519.9 to 535.1 ps). The port registers stay at +34.1 ps (SS)
  and +41.7 ps (FF) of the mean. A limit on how high the clock step may reach
  would have left it out; it was not added before sign-off.

The stage's two own checks (no cell may change its layout, place or
orientation; the slew report's lines must all be read) are procedures in
``flow/common/vt_swap.tcl`` since ``682fd1a``, and ``tests/vt_checks.tcl``
(``make vt-checks``, part of ``make ci``) runs them on one good and six bad
layout pairs and one good and three bad slew reports: each bad input stops
them. The harness itself reported a failure on its first run, from its own
comparison of a list with a bracketed pin name, and exited 1.

Run top-v5 is the committed stage under make in the build folder (flow of
``f4388b6``, 5 threads on cores 10 to 14): 730 s, the same swaps as top-v4; its
report in a session of its own, the final stage, GDS and views after it
(``runs/excerpts/top-v5.report.txt``). The final report reads setup +1.3 ps
(TNS 0) and hold -0.9 ps at SS, hold -31.0 ps at FF (TNS -342.2), the
worst register clock pin slew 108.4 ps at SS, and 9.4% SLVT (6,388 of 67,670
cells, limit 35%).

After the checks became procedures (``682fd1a``), make ran the stage and
everything after it again in the build folder (run top-v6, 5 threads on cores
10 to 14, beside the clean rebuild's ECO and CI): 926 s. The stage's database,
the final DEF and netlist, the final report and the slow timing view came out
with the same checksums or text as top-v5's; the GDS's checksum differs (the
stream carries the time it was written; its bytes were not compared further).
Sign-off was not run again.

The clean rebuild (run clean-1)
-------------------------------

``make signoff`` in a fresh clone under the build cache, 14 threads on cores 0
to 13 for the top, 8 for the tile:

- The tile's ECO stage stopped on signal 11 twice: in the repair's buffer
  removal (``GlobalRouter::getPinGridPositions``), and with buffers kept in its
  first threshold swap (``GlobalRouter::addDirtyNet``). Scratch tests on the
  clean rebuild's routed tile: with the incremental global route started
  before the repair, it made the one threshold swap and the 24 hold buffers of
  tile-s1 (setup +11.9 ps, hold +10.2 ps on the flow's estimate); without it,
  signal 11 again. The tile's ECO now starts it first
  (``ECO_GRT_BEFORE_REPAIR=1``, commit ``6325e60``), and keeps its buffers.
  The crash had not shown in the build folder, whose tile ECO was made by an
  older script.
- ``top-route`` and ``top-final`` name ``TOP_FINAL_FROM``, which was set further
  down ``flow/top.mk``: without it on the command line, make would have asked
  for ``build/tsc_top/.odb`` once the top was routed. Found by ``make -n`` on
  the build folder; the variable is now set at the head of the file
  (``f4388b6``).
- The first ECO round's delay cells went where the second round put them
  (beside the pin, taken out where setup fell under 5 ps): a clean rebuild
  would have made top-e13, not top-e12. The first round's placement is the
  default again and the second round's is ``ECO_DELAY_CELLS_BESIDE=1``
  (``2037db4``).
- Tile: stages, views and ``signoff run`` passed on the clean checkout:
  SIGNOFF PASS, 27 checks, setup +11.3 ps and hold +10.3 ps, the record check
  within 2% of the recorded figures (run tile-s2,
  ``runs/excerpts/tile-s2.signoff.txt``). The databases differ from the build
  folder's in their bytes (the ECO's detailed route ran again), not in the
  figures.
- Top: synthesis, floorplan, global placement and placement ran; the run was
  stopped (SIGSTOP) during the placement report for the top's sign-off below,
  about 45 minutes, and started again after it.
- Against the build folder: the tile's synthesis, placement, clock tree,
  global and detailed route are the same bytes; its ECO'd and final
  databases differ, and its timing views differ by hundredths of a
  picosecond (the build folder's tile ECO was made by the ECO script of
  ``cb4e59b``). The top's synthesis netlist is the same; its databases differ
  from the first one on, which bytes alone do not explain (the top reads the
  tile's files from the checkout's own folder), and its placement report read
  +13.7 ps of setup against +21.6 ps. The clean top will have figures of its
  own.

Sign-off of the threshold-swapped top (run top-s6)
--------------------------------------------------

``signoff run signoff/tsc_top.toml -j 13 --record`` on the final database from
5_4_vt (flow of ``f4388b6``), with the clean rebuild stopped and ``make
flat-timing`` on core 14; 3,225 s. Excerpt: ``excerpts/top-s6.signoff.txt``.

- Verdict: ``SIGNOFF OPEN tsc_top (not signed off): 26 passed; open: slack,
  clocks, electrical``; the record check is not applicable in a run that
  records, and the top's figures in ``runs/signoff.csv`` are this run's.
- slack: setup passes at every corner (+1.3 ps at SS, against -161.0 on
  top-e12). Hold: -31.0 ps at FF (53 endpoints, 0.343 ns in all, against 109
  and -38.3), -9.2 ps at TT (2 endpoints, register scan inputs of the packet
  decoder), -0.9 ps at SS (1 endpoint, a settings register's scan input).
- electrical: 122 pins over the slew limit at SS (309 on top-e12), 126 at
  TT, 205 at FF; worst 448 ps at ``place17365/A``.
- clocks: 26 register clock pins over 60 ps at TT, worst 105.35 ps (106.4);
  the port registers' skew passes at every corner.
- DRC, LVS, IR (the grid unchanged), gate-level simulation, the mutant check
  (the same five survivors as top-s5) and the other checks pass. The swaps
  mix flavours more finely in the rows, and DRC passes with the fill that
  the final stage places to match them.

Flat timing (``make flat-timing``, core 14, five sessions of 307 to 355 s):
FLAT FAIL, setup -199.5 ps at SS (TNS -6,099 ps, against -191.4 and -16,502
on top-e12), hold -0.9 ps SS, -31.0 ps FF, -9.2 ps TT, the same as sign-off's.
The worst setup paths end inside tiles 4 and 5 (``u_input.threshold`` and
``u_input.edge2`` registers) and start at the top's ``active_settings``
registers; the worst runs through a BUFx5 that drives 82.1 fF and then a
hold cell at the tile's input, 514 ps from the buffer's output to the hold
cell's. The tile's timing views hold one setup and one hold value for each
input pin (``cfg_threshold[11]``: setup -27.2 and -1.5 ps, rise and fall), with
no table over the slew at the pin, so sign-off's top-level check, which reads
those views, cannot see a slow edge there. An own STA session on the final
top (its netlist and extraction, the tiles' slow views) read the slew at the
four tile pins on that net: 358, 624, 746 and 755 ps at SS, tile 4's
``cfg_threshold[2]`` last, where the top-level check reads +16.7 ps of setup.
The tiles' views set no slew limit on their pins. The top's repair left these
nets alone, and sign-off's slew check (320 ps; worst 448 ps, at a standard
cell's pin) does not list these pins; why it does not was not looked into. Excerpt: ``excerpts/top-s6.flat_timing.txt``.

Not run again on the new final database: the top's scan flush (last on
top-e12's netlist, run top-s4). The swaps change no connection and no cell
function, only flavours, and sign-off's gate-level simulation passed on the
new netlist.

A targeted round with the other nets' global routes kept (run top-x1)
---------------------------------------------------------------------

A scratch script (not part of the flow) on the final database of top-v5 and
its extraction, 4 threads, judged at global route, with no detailed route:
the incremental global route started first, then delay cells (HB3xp67, placed
at the pin) ahead of every macro input short of 5 ps of hold with more than
60 ps of setup, ``repair_design`` with no margin, and the ECO's leaf split at
52 ps of slew at SS; new cells legalised with every other cell locked, the
changed nets' wires destroyed, and the incremental global route ended with 30
iterations and congestion allowed.

- 56 delay cells: hold -31.0 to -21.9 ps at FF (TNS -342.2 to -129.9), setup
  unchanged (+1.3 ps). ``repair_design``: 35 buffers on 60 nets, slew misses
  (both corners) 236 to 67. 18 leaves split: hold -65.3 ps, setup -0.8 ps,
  with no repair after them.
- 226 changed nets. The incremental global route ended with congestion
  (GRT-0115) after dropping the non-default rule of four gated clock roots
  (GRT-0273), in 315 s; 35 changed nets got guides more than three times
  their pins' box plus 20 um (a net of 13.9 um to 446.9 um, a clock root of
  66.0 um to 917.1 um). On the global routes of every net: setup -2,450.8 ps,
  hold -1,549.4 ps.

So the router's incremental mode, started on a routed top, finds it
congested where its own route from scratch found no overflow (runs top-e12 to
top-e15), with 226 changed nets as with 2,062 (run top-e10). A round that
keeps the other nets' wires has to route the changed nets with the others held
as fixed wiring, and not through the incremental global route; that was not
tried.

Left open
---------

- Hold at bank 0's write data (-31.0 ps FF), slew (122 pins at SS) and clock
  pin slew (26 pins): each needs a routing change, and a detailed route here
  reroutes every net. Delay cells at the macros' pins, ``repair_design`` and
  leaf splits mend much of it before routing (run top-x1), but the
  incremental global route detours the changed nets; routing them with every
  other net held as fixed wiring is the next thing to try.
- The flat setup miss into the tiles' settings inputs, driven with slews up
  to 755 ps at SS, and the tiles' views, which carry constant input
  constraints and no slew limit on their pins. A slew limit on the views'
  input pins would let the top's repair and sign-off see these nets; it needs
  the top to run again from its clock tree.
- The clean rebuild's top, which was in its clock tree stage when this was
  written.
