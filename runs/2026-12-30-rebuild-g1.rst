Both levels built again with the top's hold repair of trial g1 in the flow
==========================================================================

This session started again on a machine with an empty build folder: run
rb1's databases were gone. Both levels were built from the committed files
(run rb2), in steps by hand rather than by ``make signoff`` in one command, so
that the tile's sign-off and own checks could run beside the top's build.
Times are wall clock on this machine, which ran every stage about twice as
fast as rb1's.

Run rb2: the tile
-----------------

``make tile-views`` at 3f97a19 (8 threads on cores 0 to 7) took 37 minutes:
clock tree 53 s, global route 103 s. ``signoff run signoff/tsc_tile.toml -j
7`` on cores 8 to 14 (576 s, beside the top's first stages): SIGNOFF PASS, 28
checks passed, with rb1's figures to the last digit: setup +10.2 ps at SS,
hold +10.1 ps at FF, 3,672.1 um2 of cells, 1.7319e+05 um of wire (sign-off's
figures line). The global route stage's file changed between rb1 and
rb2 (the top's option ``GRT_HOLD_ON_ROUTES``, off for the tile), and the
tile's layout is rb1's again. Its own checks on core 14 passed: 4 of 4 chains
flushed (111 s), the four-state bench, and the tile bench at ``LEADERS_K`` 4,
15 and 16. Excerpts: ``excerpts/rb2.tile.signoff.txt``,
``excerpts/rb2.tile.own-checks.txt``.

Run rb2: the top
----------------

``make top-views`` at 3f97a19 (14 threads on cores 0 to 13), started once the
tile's views were written, took 2 hours 57 minutes: synthesis 59 s,
floorplan 114 s, global placement 450 s, legal placement and repair 143 s,
the placed report and corridor 478 s, clock tree 427 s, balance 334 s, global
route stage 1,709 s, ``5_1_fix`` 557 s, detailed route 5,747 s (31,079
violations after the first pass, none after the ninth), threshold swaps 171 s
and their report 79 s, final database 155 s, GDS 19 s, abstract 12 s, the
three timing views 49, 46 and 48 s. Up to the balance stage every figure is
rb1's (clock tree: setup -0.3 ps, hold +1.7 ps at FF, 78,054.6 um2).

The global route stage now does its hold repair as trial g1 did (commit
3f97a19, ``GRT_HOLD_ON_ROUTES=1`` for the top): 28 minutes on 14 threads,
against 3 hours 35 minutes for rb1's stage on the same balanced top. It
inserted 211 hold buffers. Stage reports (hold at FF; slow-corner hold above
+3 ps throughout):

=============================  ===============  ===============  ===============  ===============
Stage report                   Global route     ``5_1_fix``      Detailed route   Swaps
=============================  ===============  ===============  ===============  ===============
Parasitics                     global routes    global routes    extracted        extracted
Setup, SS (WNS / TNS ps)       +15.5 / 0        -17.0 / -99.1    -75.5 / -3,901   +5.1 / 0
Hold, FF (WNS / TNS ps)        -35.1 / -149.6   +1.2 / 0         -5.7 / -8.0      +3.4 / 0
Cell area (um2)                78,516.0         78,589.4         78,589.4         78,589.4
=============================  ===============  ===============  ===============  ===============

``duplicates --change`` found the new branch's 14 lines that write out the
global routes' parasitics and read them back at each corner
(``flow/common/global_route.tcl``) repeating ``flow/tsc_top/grt_fix.tcl``. They
are not yet one procedure: both files are inputs of stages that rb2 has
built, and the change is left for the next time those stages run.

rb1 read -18.7 ps of setup (TNS -152.9) and -4.9 ps of hold at ``5_1_fix``;
trial g1, on 6 threads, -14.7 and +7.2 ps. The threshold swaps then closed
setup and hold on the extracted wires without moving a cell or a wire. SLVT
share 9.9% of 68,819 cells.

Sign-off. ``signoff run signoff/tsc_top.toml -j 8 --out build/signoff/tsc_top
--record`` on cores 0 to 7 (3,174 s): SIGNOFF FAIL, 28 checks passed. Every check but
electrical passed, slack among them (36 of 36 items). Electrical failed on
three items: ``slew/func/FF`` and ``slew/shift/FF``, two pins 1.6 and 0.2 ps
over the 320 ps limit (``clkbuf_split_92/A`` 321.6 ps, ``clkbuf_split_88/A``
320.2 ps), and the pending row ``tsc_top:electrical:slew/*/SS``, under which
nothing failed any more: run w6's pin at SS belonged to w6's layout, which
rb2 does not repeat. Excerpt: ``excerpts/rb2.top.signoff-record.txt``.

Both pins are loads of one clock net, ``clknet_3_5_0_clk`` (driver
``clkbuf_3_5_0_clk``, a BUFx16f in LVT), at about 317 to 322 ps at every
corner, so the net's wire sets it; the flow's own extracted timing reads the
same 321.6 ps. The threshold-swap stage leaves clock-network cells alone. Trial
e1 (``trials/clock-slew-e1.tcl``, on rb2's final database with the flow's
extracted parasitics, 4 threads) tried flavour swaps on that net one after
another: the driver in SLVT left ``clkbuf_split_92/A`` at 320.6 ps (setup
+5.2, hold +3.4 ps); each load one flavour slower then mended the slew but
took setup to -20.4 ps and hold to -1.7 ps. No swap closes it; the pending row
is now keyed to the two FF items, with these figures. With it, ``signoff run
... --only electrical`` (its own output folder, 533 s) read the check as open,
11 of 13 items passed and the two FF items under the row
(``excerpts/rb2.top.signoff-electrical.txt``): with the full run's other 28
checks passing, the top stands at SIGNOFF OPEN on electrical alone. A full
run with the new row (``-j 5`` on cores 10 to 14, 5,206 s, own output folder)
confirmed it: SIGNOFF OPEN, 29 checks passed (record among them), electrical
open (``excerpts/rb2.top.signoff-open.txt``).

Hand-off. ``make handoff`` passed: both levels' views collected, and the
top's LEF, cut to the L in the view stage, passed ``scripts/lef_outline.py
check`` there and again on the handed-off copy ("describes the L of
build/tsc_top/floorplan.json").

Flat timing (``make flat-timing``, one core, 21 minutes) failed on setup at
SS only: -7.8 ps (TNS -93.2 ps), against -17.6 ps on run w6; hold is met in
every session (+5.9 ps at FF, where w6 read -0.6 ps inside tile 3). The
clock arrives at the tiles' registers 18.1 ps later on average than at the
top's (34.0 on w6), with 90.3 ps of skew across both levels at SS (170.2 on
w6); tile 3's registers are the latest, 528.9 ps on average. Excerpt:
``excerpts/rb2.flat_timing.txt``.

The top's scan flush (``make scan-flush-top``, one core, 4,022 s) passed: all
36 chains flushed, 12,208 of the top's own scan flops and the tiles' 2,850
each. Excerpt: ``excerpts/rb2.scan_flush.txt``.

The header-latency checks of the bench on a bad input
-----------------------------------------------------

The bench's header-latency assertion and the scoreboard's late-header check
now restart their bound at crossing 0 only after a gap that ran to crossing
3563 with ``out_ready`` high since the start of crossing 3444 (the
interface's Output stream section, Latency). ``make bench`` passed all nine
runs with them. Scratch copies, built with the bench's Verilator command
(``excerpts/rb2.latency-assertion.txt``):

* the assertion with a bound of 30 cycles in place of 40 failed in
  ``stalls`` and ``workload`` (no header 31 cycles after its crossing);
* the same, with "ready since reset" no longer counted, so that only the
  restart after a gap holds crossings to the bound, failed in ``stalls``,
  ``workload`` and ``swap`` after their first gap, and passed in ``orbits``;
* the scoreboard with a bound of 30 failed in ``workload`` (crossing 0 of
  orbit 0) and in ``stalls`` (crossing 0 of orbit 1, after the first gap).

No run of the bench puts the case of the interface's sentence (``out_ready``
low from crossing 3436 into the next orbit) to either check; the checks were
read against it, not run on it.
