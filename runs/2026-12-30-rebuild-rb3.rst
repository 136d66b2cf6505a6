Run rb3: both levels started again, the FF slew net read on the tree, and a stage for the tiles' clock chains
=============================================================================================================

This session started on a machine with an empty build folder, which ran every
stage at about rb1's speed, half rb2's. It lost about three hours to interruptions between steps, so the top was placed but not given a
clock tree in the flow: run rb2 (``2026-12-30-rebuild-g1.rst``) stays the
source of every top figure in the README. Times are wall clock.

Run rb3: the tile
-----------------

``make tile-views`` at 2389284 (8 threads on cores 0 to 7) took 86 minutes:
clock tree 116 s, global route 273 s, detailed route 2,735 s, the tile's ECO
stage 1,481 s, views 30 to 35 s each. ``signoff run signoff/tsc_tile.toml -j
1`` on core 14 (6,401 s): SIGNOFF PASS, 28 checks passed, with setup +11.3 ps
at SS, hold +10.3 ps at FF, 3,671.9 um2 of cells and 1.7317e+05 um of wire
(``excerpts/rb3.tile.signoff.txt``). These are the figures of runs tile-r2 and
tile-s1, not those of rb1 and rb2 (+10.2, +10.1, 3,672.1 um2): the tile's
files have not changed since rb1, so the same inputs gave one of two layouts
on machines of this kind. The cause was not looked for.

The tile's mean clock latency, from the new report of its routed database
(``flow/tsc_top/tile_clock.tcl``: SS, extracted wires, the constraints without
the driving cell, as the views are written): 2,850 registers, 198.0 to 226.8
ps, mean 209.3 ps. The slow view's shortest and longest clock tree paths are
189.9 and 233.5 ps, whose middle (211.7 ps), which the top's clock tree and
balance stages take for the tile's insertion, is 2.4 ps from that mean. So the
18.1 ps by which rb2's tiles' registers came after the top's in flat timing is
not that figure's error; it came after the balance stage, on the routes.

Run rb3: the top, to placement
------------------------------

``make top-place`` at 2389284 (14 threads on cores 0 to 13), after the tile's
views: synthesis 76 s, bumps 151 s, global placement 622 s, legal placement
and repair 270 s, the placed report 842 s, corridor 22 s, floorplan check
passed. Nothing after placement ran in the flow.

The net over the slew limit, read on the tree (trial t1)
--------------------------------------------------------

rb2 left two loads of ``clknet_3_5_0_clk`` 0.2 and 1.6 ps over the 320 ps
slew limit at FF. Both are copies that the leaf split of the clock tree stage
hangs on the net above the leaf, so the first idea was to split such branch
nets as the leaves are, by a radius. Before writing it into the flow, the tree
stage ran in scratch on rb3's placement with a listing of every clock net that
a buffer drives and that feeds only buffers (``trials/cts-branch-listing.patch``,
``TREE_ONLY=1``, 14 threads, about 10 minutes), whose loads' distance from their
driver it printed (``excerpts/rb3.branch-nets.txt``). Of 409 such nets,
``clknet_3_5_0_clk`` has 5 loads, the farthest 114.7 um from its BUFx16f; six
nets reach farther, up to 142.1 um with 19 loads (``clknet_4_11_0_clk_regs``),
and none of them was over the limit on rb2. So its placement does not set this
net apart, and a radius that split it would split ten others that pass; the
320 ps comes from its routed wire (its path or its layers), which only a
routed database shows. The split was not put into the flow, and the pending
row stays as it is. Next: read the net's route on the routed top (its layers,
its length against the 115 um of its loads, any detour), then decide between a
route rule for it and a change to the tree.

A stage for the tiles' clock chains (commit bd5c93b)
----------------------------------------------------

Flat timing on rb2 failed setup at SS by 7.8 ps at the tower input
registers: the port budgets count from the mean clock arrival of all
registers, and with the tiles' 22,800 registers 18.1 ps after the top's 12,208
on average (tile 3: 49 ps), that mean lay 12 ps later than the top's own
timing puts it (its mean leaves the tiles out). The new stage ``5_2_tiles``
runs on the routed, extracted top ahead of the threshold swaps: it places each
tile's registers at the arrival at its clock pin plus the tile's mean latency,
and swaps the tile branch's buffers one flavour faster, one at a time, while
they are more than 2 ps after the top's registers' mean (or slower while more
than 2 ps before it): first the branch's shared root and the delay buffers
ahead of it, while even the earliest tile is late, then each tile's own chain
from its head down. A flavour swap keeps the layout, so the extraction stands;
the threshold-swap stage after it repairs the paths into and out of the
tiles.

Trial t2 (``trials/tile-chains-t2.tcl``) ran the stage on rb3's tree database
of trial t1, with the placement estimate in place of the extraction
(``excerpts/rb3.tile-chains-scratch.txt``). On its first run the stage's own
check that the top's mean does not move stopped it: the mean moved from 335.84
to 336.26 ps, since the branch's root shares the clock port's net with the
register tree's root and its faster flavour changed that net's load. The
stage now measures the mean again after the shared part, and the check holds
for the tiles' own chains, which share no net with the register tree. On the
second run: the shared root's swap took the earliest tile from +9.3 to +4.0 ps, and the tiles'
own chains then took 42 swaps, about 2.8 ps each (tile 2: +22.3 to +5.4 ps
in six). Tiles with short chains stop short: tile 0 went from +58.6 to +36.3
ps with all eight buffers swapped. These are tree-stage figures before repair
and balance, so they say what one swap is worth, not where a routed top's
tiles will end. Taken at that worth, rb2's offsets (+4.4 to +49.4 ps, each tile's mean in
its flat timing less the top's) would, by an estimate worked by hand from
those offsets and chain lengths, come down enough to move the mean of all
registers by about 8 ps, about the 7.8 ps that flat timing
missed by: the stage may close it, or leave it within a few picoseconds. It
has not run on a routed top. Its two swap loops were then made one
procedure, and a third run gave the same report to the byte.

``duplicates --change`` found two repeats of older files in the new ones: the
stage's slack summary repeats ``vt_summary`` of ``flow/common/vt_eco.tcl``, and
the tile clock report's copy of the constraints without the driving cell
repeats ``flow/common/views.tcl``. Both older files are inputs of the tile's
built stages, which a change would make stale, so the repeats are listed in
the README rather than removed.

Run rb3: the top's clock tree and global route, after the landing
-----------------------------------------------------------------

Once the session had landed (CI passed at 95afef8), ``make top-views`` went on
from rb3's placement at that commit (14 threads on cores 0 to 13): clock tree
666 s, balance 635 s, global route stage 2,278 s, ``5_1_fix`` 1,051 s. Its
detailed route was running when the session's time ran out, so nothing after
``5_1_fix`` exists. Stage reports (hold at FF):

=============================  ===============  ===============  ===============
Stage report                   Clock tree       Global route     ``5_1_fix``
=============================  ===============  ===============  ===============
Setup, SS (WNS / TNS ps)       +10.0 / 0        +24.6 / 0        -20.3 / -231.2
Hold, FF (WNS / TNS ps)        +0.9 / 0         -31.3 / -118.9   -19.6 / -20.6
Cell area (um2)                77,943.6         78,371.4         78,454.8
=============================  ===============  ===============  ===============

The global route had no overflow on any layer. These are not rb2's figures
(clock tree -0.3 ps, +1.7 ps, 78,054.6 um2; ``5_1_fix`` -17.0 / -99.1 ps and
+1.2 ps): the top is built on rb3's tile views, which differ from rb2's as the
tile's layouts do. The balance stage found 590 branches from 470.3 to 584.9 ps
at SS, median 500.5, and added 23 buffers and removed 143. ``5_1_fix`` leaves
19.6 ps of hold at FF and 20.3 ps of setup at SS for the detailed route and
the threshold swaps, more hold than rb2 left them; whether the swaps close it
is not known.

What the next session does
--------------------------

``make top-views`` from rb3's ``5_1_fix`` if the build folder is still there,
else from its placement (the CTS stage onward, about five and a half hours on
this machine), with ``5_2_tiles`` in it for the first time;
read the route of whichever clock net is over the slew limit on the routed
database (rb3's top is not rb2's layout, so it may not be
``clknet_3_5_0_clk``, or there may be none); the top's sign-off,
flat timing and scan flush on the result.
