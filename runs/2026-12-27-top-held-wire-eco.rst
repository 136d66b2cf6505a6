The clean rebuild's end, and a held-wire ECO on the top
=======================================================

What ``2026-12-27-top-threshold-swaps.rst`` left open: the clean rebuild
(``make signoff`` in a fresh clone at f4388b6, in the build cache) had reached
the top's final database and slow view; the top's hold at FF (bank 0), slew and
clock pin slew each needed a routing change, and a detailed route on this flow
reroutes every net. Times are wall clock on this machine. Slacks are at SS
unless marked FF.

The clean rebuild's end (run clean-1)
-------------------------------------

The rebuild was resumed with the same command (``make signoff TOP_CPUS=0-13
TOP_THREADS=14 SIGNOFF_FULL_CORES=13``, still at f4388b6, no pull). It ran the
top's typical and fast views, the tile's sign-off again (SIGNOFF PASS, 27
checks, as run tile-s2) and the top's sign-off, which read SIGNOFF FAIL
(``excerpts/clean-1.top.signoff.txt``):

- failed: ``macros`` (12 differences from the tile's LEF that the layout was
  made with: the obstructions on the six threshold implant layers and on M1 to
  M6), ``lvs`` (16 shorts between top nets into the tiles, such as
  ``u_tower_input.tile_et[238]`` to ``[251]``), ``drc`` (M2.S.6 once and
  V2.S.2 three times, at x = 54.7 um, the west tiles' edge), and ``record``
  (setup +5.4 ps against -161.0 recorded, hold -61.6 ps against -38.3);
- open: ``slack`` (hold -48.5 ps at SS, -57.5 at TT, -61.6 at FF, 84
  endpoints at FF, at register scan inputs in the record merge), ``clocks``
  (21 clock pins over 60 ps at TT, worst 158.4 ps), ``electrical`` (303 pins
  over the slew limit at SS);
- 23 passed, among them ``equiv``, ``bench``, ``mutants``, ``ir``,
  ``routing``, ``constrained`` and ``sdc``. make stopped there, so the own
  checks and the hand-off views of the clean rebuild did not run.

The cause, read from ``flow/top.mk`` and the two LEFs: the top's targets pick
the tile's views when make reads the file (``TOP_TILE_LEF := $(if
$(wildcard ...))``), the hardened tile's if they exist then, else the
outline's that the top builds from the tile's floorplan. In one ``make
signoff`` from a clean checkout they did not exist when make started, so every
stage of the top, from synthesis on, was built on the outline's LEF and
Liberty. The outline's obstructions on M1 to M6 stop 0.47 um short of the
tile's top and bottom edges (y from 0.517 to 57.803 um, against 0.043 to
58.307 in the hardened tile's LEF); the pins are the same. The top's router
used those strips, where the tile's own layout has metal: hence the shorts and
the spacing markers at the tiles' edges. The build folder's top was made in
later make runs, with the hardened tile's views (its sign-off, run top-s6,
passes ``macros``, ``lvs`` and ``drc``). The earlier record put the clean top's
difference down to the tile's views differing by hundredths of a picosecond;
that missed the outline views, and whether the views' difference counts as well
is taken up below (run clean-2).

Fix (``flow/signoff.mk``): ``make signoff`` runs the tile's sign-off, the top's,
the own checks and the hand-off each in a make of its own, started after the
step before, and the top's steps stop at once (target ``top-tile-views``)
unless make picked the hardened tile's LEF and Liberty. Not yet run in full
from a clean checkout: the top takes about six hours from synthesis, more than
this session had left. In the clean rebuild's folder, at e575b87, with its
top moved aside: ``make top-tile-views top-place TOP_CPUS=14 TOP_THREADS=1``
(run clean-2) built the top's synthesis, floorplan and placement on the
hardened tile's views (the blackbox netlist from ``build/tsc_tile/tsc_tile.lef``)
and its floorplan check passed. Its netlist and floorplan database are the
build folder's, byte for byte; its placement is not (15,734 of 63,611 cells
placed elsewhere, by 0.16 um at the median). Placed again on 14 threads, as the
build folder's was, it came out byte for byte as on one thread, so the thread
count is not the cause. The build folder's placement was made on 2026-12-26
(flow of 6edf77f) with the tile's views of then, which an older tile ECO script
made; the clean tile's views differ from them by hundredths of a picosecond
(``2026-12-27-top-threshold-swaps.rst``). That is the one input known to
differ; it was not proven to be the cause. So the build folder's top is not
what the committed flow makes from a clean checkout, even with the fix. The
clean-1 top's netlist was also the build folder's: synthesis reads the tile as
a black box.

The held-wire ECO (stage ``5_5_held``)
--------------------------------------

The idea from the kit's notes on ECOs: route only the changed nets, in a
session read from a DEF, with every other net held as fixed special wiring,
and splice their routes back into the DEF, so that every other net keeps its
wires byte for byte and its extraction. The stage, in four sessions:

1. ``flow/common/held_eco.tcl`` on the threshold swaps' database and
   extraction: delay cells (HB3xp67) at each macro or register data input short
   of 5 ps of hold at FF with 60 ps of setup to spare, placed at the pin, for
   up to four rounds; then the ECO round's leaf split at 52 ps of clock slew at
   SS; then ``repair_design`` with no margin and the scan enable released; new
   and resized cells legalised with every other cell locked (the stage stops if
   any other cell moved); the changed nets' wires destroyed; the DEF written.
2. ``flow/common/held_route.sh`` and ``held_route.py``: the DEF read into a new
   session, every net global-routed, every routed net then made special with its
   segments, vias and patches as special wires, and the changed nets routed in
   detail.
3. ``flow/common/splice_def.py``: the changed nets' entries from the routed
   DEF put into the patched one (vias and non-default rules must match).
4. ``held_load.tcl`` and ``held_report.tcl``: the spliced DEF read into a new
   database, extracted and reported.

The DEF text steps (``flow/common/def_text.py``) are checked on good and bad
inputs by ``tests/held_checks.py`` (``make held-checks``, in ``make ci``).

The tile first (scratch, one core)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

On the routed tile (5_3_eco's database), with the leaf split at 40 ps so that
it had something to do: one leaf split, one delay cell, 5 changed nets. The
held route made 28,949 nets special (617,994 shapes, 50,442 of them patches),
and the detailed route went from 49 violations to none in six passes (570 s).
Extracted afterwards: setup +11.3 ps, hold +10.3 ps at FF, as before the edit,
where the placement estimate after the split had read +4.3 and -2.8 ps. Made
again with the scripts as refactored, the spliced DEF was the same, byte for
byte. The patch reader first missed the 141 patches written with ``TAPER``;
it now stops on any patch line that it cannot read.

The top
^^^^^^^

The edit session (897 s on one core; runs top-h1 to top-h3 route its output) on
top-v5's database and extraction, which read setup +1.3 ps and hold -31.0 ps at FF (TNS -342.2):

- 30 delay cells in the first round, none in the second (no pin left short
  of hold had 60 ps of setup): hold -33.6 ps (TNS -256.3) on the estimate;
- 18 leaves split: setup -35.4 ps, hold -44.1 ps on the estimate, which reads
  the changed clock nets from placement;
- ``repair_design``: slew misses at both corners 236 to 67;
- no cell of the input moved; 175 changed nets.

The route, on 10 and then 14 threads:

=======  ==========================================================  ============================
Run      Route                                                       Result
=======  ==========================================================  ============================
top-h1   the held nets made special first, then global route         stopped after 10 passes:
                                                                     4,483 violations to 622
top-h2   global route of every net first, then the held nets made    stopped after 16 passes:
         special                                                     1,260 to 41, 4 minutes a
                                                                     pass at the end
top-h3   rounds: 8 passes, then the held nets that the violations    round 1: 1,260 to 73 (811 s),
         name released and the changed and released nets routed      60 held nets released; round
         again; one failure of the script itself                     2 misread (see below)
top-h4   the same rounds, with the script's errors caught (three     73, then 21 (17 released),
         rounds)                                                     then 18 (12 released):
                                                                     stopped by the stage
top-h5   no leaf splits: 130 changed nets; four rounds of 8          8 (7 released), 9 (8), 7
         passes, then a fifth of 20 by hand (see below)              (7), 4 (4); fifth: 5
=======  ==========================================================  ============================

In top-h1 the global router read the top as empty (0.08% of its resource
used): it does not see a signal net's special wires, so its guides for the
changed nets crossed full tracks. In top-h2 it counted the routed nets' wires
(resource 9.4 million, against 11.5 million in the flow's own global route
with the same layer adjustments), and the detailed route came down fast,
then held at about 41 violations (spacing and shorts on M2 to M6) while the
passes grew to four minutes each.

In top-h3, round 2 (235 nets) ended its global route with congestion
(GRT-0116, 5 overflows) and the detailed router then refused the congested
guides (DRT-0352). ``evalTclString`` prints an OpenROAD error and returns, so
the script went on, read round 1's violation report again, found no held net
in it and stopped with "none on a held net". The script now runs every Tcl
command under ``catch`` and stops on any error, removes the report before each
detailed route, and lets the global route end with congestion (the detailed
route may still find room).

Run top-h4 repeated round 1 exactly (the same counts pass by pass, 832 s),
then came down to 21 and 18 violations. 17 of the last 18 touch one of the
gated clocks' root nets ``clknet_0__53032_`` to ``clknet_0__53036_`` (and one of
them bank 0's SRAM), around bank 0 at x = 42 to 49 um, y = 277 to 320 um; the
other is a changed net against VDD. Those roots are changed nets because the
leaf splits hang their copies on the split leaf's parent net, and the roots
carry the tree's non-default rule (double spacing), which the held wires leave
no room for. So the next run leaves the leaf splits out (``HELD_SPLIT_LEAVES=0``
for the top): the clock pin slew stays open, and the held route has only the
delay cells' and the electrical repair's nets to route. The rounds' limit
went from three to four.

Run top-h5: the edit session without the leaf splits (7 minutes on 14
threads) put in the same 30 delay cells; ``repair_design`` again took the slew
misses from 236 to 67; 130 changed nets, and on the placement estimate setup
+1.3 ps and hold -49.5 ps at FF (TNS -492.7). The route's four rounds, 8
passes each, left 8, 9, 7 and 4 violations (432, 404, 457 and 431 s), each
round on other held nets, which the next round released (26 in all), and the
stage stopped after its fourth round. Since each round lands on new held nets,
the stage now runs five rounds and gives its last one 20 passes
(``HELD_ROUNDS``, ``HELD_LAST_ITERS``), and the recipe pins 8 passes for the
others. Round 5 was run by hand, with the committed script's settings for that
round, on the 26 nets that rounds 1 to 4 had released
(``trials/top-h5-round5.sh``; the commands are the recipe's), followed by
the recipe's splice, load and report steps. The make target itself was not run
again with five rounds.

Round 5 (20 passes, 575 s) left 5 violations: two shorts between a changed
and a released net on M3, and three M3 spacing markers between the released
net ``_17938_`` and the VDD and VSS rails at x = 50.2 um, y = 354 to 356 um,
which no release can clear. A sixth round by hand, beyond the stage's five
(28 released nets, 20 passes, 463 s), left 7. The counts after each round, 8,
9, 7, 4, 5 and 7, show no convergence: each round moves the conflict to other
nets. So the stage is not the final database's source; its timing on
extracted wires has not been measured on a clean route.

For a look only, a seventh round by hand (31 released nets, 700 s) kept its
routes with their 12 violations; spliced, read and extracted in a scratch
folder (``held_report.tcl``'s report), the top read setup +0.2 ps at SS, hold
+8.2 ps at SS (-0.9 on top-v5) and -30.0 ps at FF, TNS -227.2 (-31.0 and
-342.2 on top-v5), and 71 slew misses over both corners (236). The worst hold
endpoint, bank 0's ``wd_in[15]``, got no delay cell; the next is at -17.8 ps.
(This record first gave too little setup as the reason. That was wrong: the
pin has +400.4 ps of setup at SS. The edit session's pin selection kept only
the D and SI pins of any master that counts as sequential, and the macros count
as sequential, so every macro pin was skipped. See
``2026-12-28-clean-rebuild.rst``.) These are the figures of a layout with
routing violations, not sign-off's. The database read from the spliced DEF also
lost its core area (the report's utilization read 90.6%, against 45.3%: the
core's x extent came out as 172.4 um, the die's west half, where the input
database has 343.7 um). The loading step now sets it from the edit session's
database and stops if it does not take (read again on the same spliced DEF:
1080 1080 343656 505980, the input's).

A window instead of the named nets (trial, by hand): the held nets with a
wire within 1 um of any of round 7's 12 violations, 489 of them
(``trials/top-h5-window.py``), were released as well, and one round routed
the 130 changed and 526 released nets (``trials/top-h5-round8.sh``, 7 threads
beside CI, 20 passes allowed). It came down from 3,918 to 148 violations in 12
passes, far slower than the rounds with named nets, and was stopped there.

Left open
---------

- The held-wire route's convergence. The changed nets sit in the crowded
  corridor by the west banks (the violations lie at x = 42 to 51 um); a
  window of released nets did worse than the named ones, so the next thing to
  try is to place the delay cells and buffers where the held wires leave room.
- ``make signoff`` from a clean checkout with the new order (the top from
  synthesis on the hardened tile's views), and the top it makes, whose
  placement already differs from the build folder's.
- Everything that ``2026-12-27-top-threshold-swaps.rst`` left open on the
  top: hold at FF at bank 0, slew, clock pin slew, and the flat setup miss into
  the tiles' settings inputs.
