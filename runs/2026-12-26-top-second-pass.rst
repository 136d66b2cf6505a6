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

Second pass of the top's back end (runs top-c2, top-g2, top-r2)
---------------------------------------------------------------

From the RTL as frozen, with the FIFO macros' M5 straps every 1.08 um, the
bump rows moved (VSS from 12.5 um, VDD from 37.5 um above the south edge) and
the tiles' clock branch built as one chain of buffers to each tile (commit
``dfc12a5``). Placement came out as before (+21.6 ps at SS on the placement
estimate, same cell count).

The chains have 3 to 7 buffers 80 um apart at most; with a buffer every 40 um
the longest chain had 13 buffers and reached 455 ps at SS, since a BUFx16f
takes about 25 ps on its own. Levelling against a fixed target (the latest
bare chain, 369.5 ps) put 2 to 9 delay buffers at the heads of the shorter
chains, and the tile pins ended between 363.1 and 375.5 ps. A target that
followed the latest pin had chased the pins upward. The tiles' registers then
lay 142 ps after the top's mean, so 7 delay buffers went ahead of the
register tree again.

Two tries at the port registers, both dropped: moving late port registers'
clock pins onto the net that drives their leaf buffer (24, then 40 registers)
loaded those nets with long wires, and the tree stage read 214 ps of slew at
a clock pin and the port registers 85 ps after the mean; moving the leaf
buffers one level up instead left 174 of 179 late registers late, since the
upper nets' drivers stand far from the leaves.

==============================  ===========  ===========  ===========
Figure                          top-c2       top-g2       top-r2
==============================  ===========  ===========  ===========
Setup WNS / TNS at SS, ps       -8.4 / -19   -124.6 /     -232.6 /
                                             -5,647       -25,566
Hold WNS at FF, ps              -42.8        -61.9        -47.4
Hold WNS at SS, ps              +12.9        +2.9         -42.7
Mean register clock at SS, ps   580.7        599.4        543.5
Port registers from the mean    +54.3 ps     +52.5 ps     +53.2 ps (FF)
Worst register clock slew, SS   129.6 ps     115.2 ps     114.0 ps
Router violations               n/a          0 overflow   0
==============================  ===========  ===========  ===========

The global route needed all 30 of its extra iterations (twice, the second
after the hold repair) and ended with no overflow; detailed routing on 14
threads took 60 minutes (25,925 violations after the first pass, 0 after the
sixth). The setup misses are again the write data of banks 4 to 7, whose
selects come from the one copy register. The slacks are the flow's own, on
its extraction of the routed wires.

Sign-off of the second routed top, without ECO (run top-s2)
------------------------------------------------------------

``signoff run signoff/tsc_top.toml -j 10`` on the final database taken
straight from detailed routing (``make top-final TOP_FINAL_FROM=5_2_route``),
about 46 minutes. Excerpt: ``excerpts/top-s2.signoff.txt``.

==============  ======  ===================================================
Check           Result  Figure (top-s1 before it)
==============  ======  ===================================================
slack           fail    setup -232.6 ps SS (-176.2), 546 endpoints; hold
                        -45.7 ps FF (-101.6), -39.9 ps SS (-34.4), worst at
                        tower 4's start input
electrical      fail    452 slew pins at SS (416)
clocks          fail    port registers +53.2 ps FF (+50.4), 87 to 122 of
                        1,101 over 44.6 ps; clock pin slew 87.5 ps TT
                        (88.7), 52 pins
ir              fail    VDD 5.34% (5.49%), VSS 4.84% (8.40%), both at the
                        FIFO macros
drc             pass    no marker judged (52 M9.W.5 before); only the
                        pending row, which nothing fails under, is flagged
record          open    not recorded
others          pass    lock, size, design, bench, equiv, structure,
                        crossings, coverage, gatesim, rtl, mutants, lvs,
                        placement, grid, parasitics, corners, power,
                        exceptions, constrained, sdc, macros, routing,
                        levels, goals
==============  ======  ===================================================

The denser M5 over the FIFO macros and the VSS bump row at 12.5 um halved the
VSS drop; VDD, whose first row moved from 25 to 37.5 um, barely moved. Both
still peak at the FIFO macros, so the path from their M4 pins up to M7 is the
next thing to widen: the core's M7 straps, 21.6 um apart for each rail, miss
some of the macros altogether.

ECO on the second routed top
----------------------------

The ECO stage on top-r2's routed database (14 threads): the repair took setup
from -232.6 to -4.4 ps and hold from -47.4 to -13.3 ps on its estimate
(217 slew misses mended with 94 buffers, 102 cells resized, 87 of them
threshold swaps, 10 hold and delay cells), and 2,450 nets lost their wires
(1,155 new, 1,141 with other pins, 154 with a resized or moved cell). The
incremental global route ended in minutes. Its detailed route stopped in the
third pass on a pin of an untouched scan net beside the new cells with no
access point (DRT-1231, ``u_output.u_leader_merge.position[2]_reg/SI``),
after 40 minutes, and nothing was written. The stage now takes the wires off
the nets of the cells that abut a new or resized cell in its row (3,677 more
nets; within 3 um all round it had been 43,655), and on DRT-1231 takes the
named pin's net's wires off too and routes again, twice at most. A run of it
alongside the sign-off run was stopped when the two together left 1 GB of
memory free; it was started again after the sign-off run (run top-e9, commit
``b666b52``, 14 threads): 6,127 nets lost their wires, the first pass of the
detailed route left 21,772 violations (against 25,925 for the whole design),
the second 5,949, and 45 minutes in, the third pass stopped on DRT-1231 again,
now on the scan enable pin of ``u_output.u_record_merge.data_in[791]_reg``
(net ``net29241``, a branch of the scan enable's buffer tree, neither new nor
beside a new cell). The retry took that net's wires off and started the
detailed route again from its first pass, and the run was stopped at the end
of the session's work with nothing written. At this size an ECO reroute costs
about what routing the whole top does.
