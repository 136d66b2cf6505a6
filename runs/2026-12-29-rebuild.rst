Both levels rebuilt on a new machine, and the top's LEF cut to the L
====================================================================

This session started on a machine with an empty build folder: no database of
an earlier run was left, run w6's among them. Both levels were built again
from the committed files (run rb1), in steps by hand rather than by ``make
signoff`` in one command, so that the tile's sign-off could run beside the
top's build. Times are wall clock on this machine.

Run rb1: the tile
-----------------

``make tile-views`` at 5b66d02 (8 threads) took 85 minutes: synthesis 67 s,
clock tree 112 s, global route 218 s, detailed route 2,564 s, the tile's ECO
stage 1,588 s. ``signoff run signoff/tsc_tile.toml -j 8`` (20 minutes, beside
the top's first stages): SIGNOFF PASS, 28 checks passed. Figures against run
tile-s1's (``runs/signoff.csv``):

=====================  ==========  ==========
Figure                 tile-s1     rb1
=====================  ==========  ==========
Setup, SS              +11.3 ps    +10.2 ps
Hold, FF               +10.3 ps    +10.1 ps
Cell area              3,671.9     3,672.1
Wire length            173,169 um  173,187 um
=====================  ==========  ==========

The committed flow does not give tile-s1's layout again: the tile's ECO
stage and the stages that it shares with the top (the global route stage, the
stage report, the endpoint hold repair) changed after tile-s1 was built
(``git log bcd428b..5b66d02`` on those files). Its own checks on one
core (``make -k scan-flush-tile sim-x bench-tile``, 5 minutes) passed: 4 of
4 chains flushed, the four-state bench, and the tile bench at three sizes.
Excerpts: ``excerpts/rb1.tile.signoff.txt``,
``excerpts/rb1.tile.own-checks.txt``.

Run rb1: the top, to the detailed route
---------------------------------------

``make top-views`` at 5b66d02 (14 threads on cores 0 to 13), started once the
tile's views were written. Stage times: synthesis 124 s, floorplan 202 s,
global placement 1,042 s, legal placement and repair 265 s, the placed report
and corridor 795 s, clock tree 679 s, balance 495 s, global route stage
12,914 s (3 hours 35 minutes), ``5_1_fix`` 974 s. The detailed route started
at 00:42 and had not ended when this session landed, so rb1's top has no
detailed route, no final database, no sign-off, no flat timing and no scan
flush yet; the same holds for the hand-off views. The top figures in the
README stay run w6's (previous machine, flow of b5fc60f), whose database is
gone.

Rb1's top is not run w6's again: after the clock tree it read setup -0.3 ps
and hold +1.7 ps at FF on the placement estimate, with 78,054.6 um2 of cells,
where run w3, the run whose placement and tree w4 and w6 inherit, read +10.0
ps, +0.9 ps and 77,943.6 um2. The tile's views, which the top's placement and
tree read, differ from those that w3 used (above).

==============================  ===============  ===============  ===============  ===============
Stage report (global routes)    rb1 GRT          g1 GRT           rb1 fix          g1 fix
==============================  ===============  ===============  ===============  ===============
Setup, SS (WNS / TNS)           -14.1 / -33.1    +25.6 / 0        -18.7 / -152.9   -14.7 / -53.9
Hold, FF (WNS / TNS)            -35.3 / -151.6   -35.0 / -148.1   -4.9 / -5.9      +7.2 / 0
Hold, SS                        +14.8            +14.8            +18.0            +18.0
Cell area (um2)                 78,483.0         78,491.9         78,583.7         78,588.2
Stage time                      12,914 s         2,651 s          974 s            1,415 s
Threads                         14               6                14               6
==============================  ===============  ===============  ===============  ===============

Trial g1: the global route stage's hold repair as ``5_1_fix`` does it
----------------------------------------------------------------------

The global route stage took 3 hours 35 minutes, most of it in its hold
repair, where each pass legalises the whole top and routes it again
incrementally. Stage ``5_1_fix`` already repairs hold another way: the nets
that the repair does not change keep the global routes' parasitics, written
out and read back, and the nets that it changes are estimated from their
placement, inside one incremental route. Trial g1 (``runs/trials/grt-g1.sh``
and ``grt-g1-global_route.tcl``) ran the global route stage with its hold
repair (and the delay cells at macro pins) done that way, on rb1's
``4_2_balance.odb``, 6 threads on cores 9 to 14 beside rb1's own stage, then
the committed ``5_1_fix`` on its result.

The stage took 44 minutes on 6 threads against 215 on 14, and at ``5_1_fix``
g1 reads better than rb1 on every figure of the table: setup -14.7 against
-18.7 ps (TNS -53.9 against -152.9), hold at FF +7.2 against -4.9 ps. Its
hold repair inserted 141 hold buffers and left 7 endpoints short of the 15 ps
margin; the delay-cell step at macro pins left 4 pins that had no setup slack
for one. Neither g1 nor rb1 was taken through the detailed route in this
session (rb1's started at 00:42), so the comparison stops at the global
routes. g1 is the next change to the flow: it would cut the top's one-command
build by about 2.8 hours. It is not in the flow yet, since the stage file is
shared with the tile, whose layout it would change too.

The top's LEF cut to the L
--------------------------

``write_abstract_lef -bloat_occupied_layers`` writes one obstruction over the
top's whole box on every layer, the northeast quarter included, since the
floorplan's routing obstruction there counts as occupied (seen on rb1's
``2_floorplan.odb``: one rectangle 0 0 344.736 507.06 on each of 16 layers).
``scripts/lef_outline.py cut`` now cuts each obstruction to the floorplan's L,
and ``scripts/lef_outline.py check`` fails the view stage and ``make handoff``
unless the LEF's size is the floorplan's box, no pin or obstruction lies in
the quarter and the obstructions cover at least 98% of the L on M1 to M9. On
the abstract of rb1's floorplan database the check failed on the abstract as
written ("16 shapes inside the northeast quarter") and passed on the cut one;
OpenROAD read the cut LEF with the kit's technology LEF as one macro of 1,121
pins and 32 obstructions, two for each layer. ``make lef-checks`` (in ``make
ci``) runs the check on 13 good and bad inputs.

An ``OVERLAP`` layer was tried first: the kit's technology LEF has none, and
OpenROAD, reading a LEF whose macro names one (defined in the macro's own LEF
or not), warned "undefined layer (OVERLAP) referenced" and kept none of the
macro's obstructions. So the L is carried by the obstructions alone.

The final database's LEF has not been written on this machine (rb1 has no
final database yet), so the hand-off target has not run with the check.

The pending electrical row narrowed
-----------------------------------

The top's electrical row in ``signoff/pending`` was keyed to the whole check.
It is now ``tsc_top:electrical:slew/*/SS``, the items that its reason names,
so a capacitance or fanout miss, or a slew miss at another corner, fails
sign-off. Its figure is still run w6's; no sign-off of the top ran in this
session.
