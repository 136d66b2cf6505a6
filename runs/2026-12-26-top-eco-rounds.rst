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

Second round (run top-e13)
--------------------------

The same ECO on top-e12's routed database and SPEF (stage ``5_4_eco``, flow
of cc8fc65), with delay cells at register inputs too: each cell now goes
beside its pin (``insert_buffer -location``), and one that leaves the pin
less than 5 ps of setup at SS is taken out again at once (it needs 20 ps to
be tried).
