Top, ECO rounds with a whole global route from scratch
======================================================

What run top-e10 left open: the ECO's repair met setup on its estimate, but
its incremental global route, left congested, detoured changed nets and
clock nets, and the routed result was broken (-1,861 ps). This record covers
the ECO runs on the third pass's routed top (top-r3) that followed. Times are
wall clock on this machine, 14 threads on cores 0 to 13; slacks at SS unless
marked FF, from the flow's own extraction (the same figures as sign-off's on
top-r3: -207.8 ps).

Whole reroute from scratch (runs top-e11 and top-e12)
-----------------------------------------------------

In ``ECO_REROUTE=all`` the ECO now destroys every signal and clock wire after
the repair and the legal placement of new and resized cells, and routes the
whole top globally from scratch with the global route stage's settings (layer
adjustments, 30 iterations, no overflow allowed), then in detail. Timing on
the new global routes is logged before the detailed route.

top-e11 (flow of 4e4931a): its new delay-cell
step put HB3xp67 cells ahead of every register data and scan input still
short of hold after the repair, where the pin's setup slack was at least
80 ps. 18 went in, and setup on the estimate went from the +0.4 ps of top-e10
to -40.3 ps. Its global route from scratch took 9 minutes with no overflow,
and read -76.6 ps setup and -19.9 ps hold on the new routes. It was stopped
before its detailed route, since the repair's estimate already missed.

top-e12 (flow of 1217701): delay cells at macro inputs only, as before, and
the port registers' margin lowered from 32 to 4 ps, since top-e11's remaining
hold misses were all at the tower input registers (up to -16.1 ps FF), whose
setup slack was under 80 ps. Log of the stage:

- Clock: 17 slow leaves split; 57 clock buffers to SLVT in the first round
  of the port register step, none in the second (no buffer left with late
  registers as half of its port registers); port registers from 60.7 to
  18.5 ps after the mean, which itself moved from 547.8 to 520.2 ps.
- Repair on top-r3's extracted wires: setup -166.3 to -5.2 ps (the FIFO
  macros' read enables, behind the 4 delay cells at macro inputs), hold
  -56.2 to -14.9 ps FF (the tower input registers, RSZ-0064).
- 1,960 changed nets; global route from scratch of all 70,180 nets in 7.7
  minutes, no overflow (16.2% of the derated resource used); -57.5 ps setup
  and -38.8 ps hold on the new global routes.
- Detailed route: 26,927 violations after the first pass, none after the
  13th; about 87 minutes, 38 GB at its peak. The stage took 6,445 s.

Result on the extracted wires (``runs/excerpts/top-e12.eco.txt``): setup
-161.0 ps (TNS -2,571 ps, against -41,630 on top-r3), hold -38.3 ps FF (TNS
-991 against -8,648), port registers up to 34.4 ps (SS) and 41.7 ps (FF)
after the mean, worst clock pin slew 110.2 ps at SS (175.7 on top-r3).
The worst setup path (read again in an own STA session on the stage's
database and SPEF) runs from the copy register through a NOR2x1 that drives
24.8 fF at 400 ps of slew (303 ps of delay): a net that the reroute made
long, which the repair had seen short. The worst slews are on the scan
enable's branches at the leader merge registers (435 ps against 320).

The scan flush of the top on top-r3's netlist was started beside this
round's detailed route and stopped by hand after an hour: the router's 38 GB
and the two simulators' 7 GB left 3 GB of the 47 free. Such a flush runs
beside sign-off (16 GB) or alone.

A second round that did not run (run top-e13)
---------------------------------------------

A second round of the same ECO on top-e12's routed database and SPEF was
written as stage ``5_4_eco`` (flow of cc8fc65 and c188cd0), with delay cells
at register inputs too: each cell goes beside its pin (``insert_buffer
-location``), and one that leaves the pin less than 5 ps of setup at SS is
taken out again at once (``remove_buffers`` on the cell found as the driver
of the pin's new net, since ``insert_buffer`` appends a number to the name
given). That step was tried alone in an own session on top-e12's database
and SPEF, with the registers' inputs taken in: 374 delay cells in two rounds
(96 taken out again after a try), hold from -38.3 to -2.9 ps FF on the
estimate, worst setup unchanged (-161.0 ps).

The second round never started: the ECO script had been edited after the
first round's database was made, so make ran the first round again (from
top-r3) with the new script, ahead of the second. That run, top-e13, is on
record because it shows the step at the macros with the cells beside their
pins: all 4 cells at the FIFO macros' read enables were taken out again (the
read enables have too little setup for one), and the repair's estimate read
+0.1 ps setup and -18.8 ps hold FF, against top-e12's -5.2 and -14.9. Its
global route from scratch read the same as top-e12's (-57.5 and -38.8 ps,
8.5 minutes, no overflow). Its detailed route had two violations left from
its 15th pass and one from its 22nd (the router's stubborn-tile passes), and
was stopped 2 hours 13 minutes after the stage began, for lack of time in the
session. The log went to
``5_3_eco.log``, not to the stage that make was asked for, which is how the
mistake was found. top-e12's database had not been overwritten (it is
written at the end of the stage), and the final database comes from it.

Not known: whether a second round in this mode converges. Each global route
from scratch followed by a detailed route makes some nets long that the
repair saw short (top-e12's worst path), so a round both mends and makes
misses.

Sign-off of the first round (run top-s4)
----------------------------------------

Final database and GDS from top-e12 (``TOP_FINAL_FROM=5_3_eco``, flow of
26df83d; the final report read the same slacks as the ECO stage's), then
``signoff run signoff/tsc_top.toml -j 13 --record`` on it, with the top's scan
flush beside it on two cores, and the views and flat timing after the timing
checks. Excerpt: ``runs/excerpts/top-s4.signoff.txt``.

- slack: setup -161.0 ps at SS (121 of 30,156 endpoints, 2.36 ns in all;
  720 and -207.8 ps on top-s3), and setup at TT now passes; hold -38.3 ps at
  FF (109 endpoints, 0.98 ns in all; 622 and -56.0 ps on top-s3), -5.8 ps at
  SS on one register scan input.
- clocks: the port registers' skew passes at every corner (62.2 ps against
  44.55 on top-s3); 26 clock pins over 60 ps of slew at TT, worst 106.4 ps
  (64, worst 173.1, on top-s3).
- electrical: 309 pins over the slew limit at SS, worst 460 ps (539 and
  628 ps on top-s3).
- DRC, LVS, IR (the grid unchanged) and the other checks pass.
- record: the run wrote the top's 17 figures to ``runs/signoff.csv``; that
  left nothing failing under the pending row ``tsc_top:record``, which signoff
  fails ("remove the row"), so the verdict line read SIGNOFF FAIL. The row is
  removed; no full run has read the verdict since. ``--only record`` alone
  cannot judge (it has no figures: "the checks that ran gave no figure").
- The run took 3,204 s at -j 13, with the scan flush, the views and, from
  its 41st minute, flat timing and CI beside it.

Scan flush (``make scan-flush-top``, cores 13 and 14, beside sign-off): all
36 chains pass on the final netlist, 2,648 s in the simulator
(``runs/excerpts/top-s4.scan_flush.txt``). The views (abstract and a timing
model for each corner, each in a session of its own) were made on one core:
17, 110, 116 and 119 s.

Flat timing (``make flat-timing``, one core, after the timing checks):
FLAT FAIL, setup -191.4 ps at SS (TNS -16.5 ns), hold -38.3 ps at FF, -13.1
at TT and -5.8 at SS; the worst clock pin slew at TT 106.4 ps, as sign-off's.
Flat, the port budgets count from a register inside tile 4, since the mean
arrival takes the tiles' registers in (their mean 58.7 ps after the top's
at SS). Excerpt: ``runs/excerpts/top-s4.flat_timing.txt``.

CI (``.ci/run`` under ``env -i`` with an empty HOME, fresh clone of 26df83d,
cores 9 to 12 beside sign-off): exit 0.

Reproduction. The final database of this record was made by the ECO script
of 1217701; the script now committed differs in the delay-cell step (cells
beside their pins, taken out again where setup would fall under 5 ps), so a
rebuild from a clean checkout makes the first round as top-e13 began it, not
top-e12's database bit for bit. In this build folder the tile's ECO and later
stages are older than the ECO script; the tile's path through the script is
unchanged (it has no macros and leaves the register step off), and they were
not run again. One own slip in process handling: the make process of the
first start of top-e13 was ended with ``pkill -P 1 -f`` on its command line
rather than by its id; it matched only that process.
