Top, third pass: denser upper grid, clock steps in the ECO, whole reroute
=========================================================================

What run top-s2 left open (slack, electrical, clocks, IR drop), and what was
done against it. Times are wall clock on this machine; slacks at SS unless
marked FF.

Drop estimates for the grid (run top-i1)
----------------------------------------

Sign-off's IR check on top-s2 read 5.34% on VDD and 4.84% on VSS, against the
top's 2%, worst at the FIFO macros; the tiles read 2.1 to 2.2%. Its current
report put the largest currents in the M8 straps next to the bumps (7.6 mA
over 8 um of a 1.6 um strap) and in the M7 straps at 21.6 um: sign-off reads
M7, M8 and M9 at 0.4 ohm a square, so the upper mesh is as thin as M7.

To choose a grid without a full run each time, a scratch script (not kept in
the repository) took top-r2's final database, removed its routing and supply
wiring, built the grid again from a variant of ``pdn.tcl``, drew the bumps as
``bumps.py`` does, and ran OpenROAD's static drop analysis with sign-off's
instance powers of run top-s2 and the extraction rules' sheet resistances.
About 6 minutes and 4 GB a variant on four threads. Its base case read 5.29%
and 4.80%, against sign-off's 5.34% and 4.84%.

=======  ====================================================  =====  =====
Variant  Grid (pitch of each rail's straps; bump columns)      VDD %  VSS %
=======  ====================================================  =====  =====
base     M7 21.6, M8 10.8, M9 and bumps 50 um (top-s2's)       5.29   4.80
v1       M8 5.4, M9 and bumps 25                               3.44   3.24
v2       M7 10.8, M8 5.4, M9 and bumps 25                      1.93   1.58
v3       M7 10.8, M8 5.4, M9 and bumps 50                      2.95   2.25
v4       v3 with M7 every 2.16 um over the FIFO macros         2.18   1.95
v5       v2 with M7 every 2.16 um over the FIFO macros         1.05   1.22
=======  ====================================================  =====  =====

In v2 everything but the FIFO macros read under 1%; the four macros (14.5 mA
each at sign-off's powers) fed from M6 straps that ran sideways up to 5.4 um
to the nearest M7 strap. v5 is the grid of this pass (``pdn.tcl``): 95 VDD
and 100 VSS bumps in place of 45 and 55. The denser M7 took 7% of M7's
global-routing resource (1,750,214 to 1,628,761), and the first global route
of this pass had no overflow.

Clock steps for the ECO, tried on top-r2 (run top-k1)
-----------------------------------------------------

Two new steps at the head of the ECO stage, tried on a copy of top-r2's routed
database with its extracted SPEF, one thread, with no repair after them and
nothing written:

- Port registers. Traced from the ports through the logic, 1,103 registers
  (sign-off counts 1,101), the worst 51.4 ps after the mean clock arrival of
  543.5 ps at SS, as sign-off's figure. Every clock buffer above a port
  register later than mean + 32 ps, under which such late registers are at
  least half of the port registers, took the SLVT flavour of its cell (same
  layout): 17 buffers in one round brought the worst to 28.8 ps.
- Clock pin slew. Sign-off's typical-corner slew at the worst pin (87.5 ps)
  was within 3 ps of our slow-corner figure on the same extracted wires, since
  the wires set it. Each leaf net with a pin over 55 ps at SS is split in two
  across the longer side of its pins' box, with a copy of its driver fed from
  the same net for the far half, so that no pin goes a level deeper. 147 pins
  over 55 ps fell to 27, 11 and 7 after three rounds (16, 6 and 3 splits). Of
  the 7 left, 5 were SRAM clock pins (bank 7's at 115 ps), which sign-off's
  clock slew check appears not to count (its worst pin on top-s2 was a
  register at 87.5 ps while this estimate put bank 7's pin at 114 ps), and 2
  were registers on leaf nets of fewer than four pins, which the step skipped
  then and splits now (two pins or more).

Both steps moved hold: the worst hold on the estimate went from -47.4 ps to
-65.8 ps FF, for the ECO's hold repair after them.

Third pass: tree, global and detailed route (runs top-c3, top-g3, top-r3)
-------------------------------------------------------------------------

The flow of ``6edf77f`` from the power grid on (synthesis, scan and the macro
and pin placement as before), 14 threads: grid and bumps 3 minutes, global
placement 9, placement 4, tree 10, global route 22, detailed route 78 (0
violations after 17 passes). The placement and the tree came out with the same
figures as top-c2, since the grid changed only above M6. Global routing had no
overflow. Routed and extracted (top-r3): setup -207.8 ps (TNS -41,630 ps),
hold -52.1 ps SS and -56.8 ps FF, port registers up to 60.4 ps after the mean,
and a worst register clock pin slew of 175.7 ps at SS.

ECO on top-r3 (run top-e10)
---------------------------

Four starts of the ECO stage on top-r3 (14 threads):

1. The splits (17 leaf nets in the first round) and the port registers' swaps
   (29 clock buffers; worst port register from 60.7 to 23.4 ps after the mean)
   ran, and then ``repair_design`` stopped on EST-0104 (inconsistent
   parasitics): edits made in the database before the repair leave it with
   parasitics that it does not accept, as with the moved clock pins of run
   top-e5.
2. With the parasitics set again after the splits (a copy of the extraction
   without the split nets, read over a new placement estimate), the second
   round found no pin over 55 ps; the swaps that followed stopped the repair on
   EST-0104 again.
3. With the parasitics set again after the swaps too, the repair ran: 286
   slew misses (134 buffers, 61 resized), setup from -158.2 ps on the new
   clocks to +5.7 ps (15 buffers removed, 101 resized, 94 of them threshold
   swaps), hold from -56.2 ps to -23.6 ps FF with one hold buffer (RSZ-0064),
   and 4 delay cells ahead of FIFO and bank inputs; +0.4 ps setup and -16.1 ps
   hold on its estimate. 2,062 nets changed (959 new, 949 with other pins,
   154 with a resized or moved cell). The incremental global route ended with
   congestion left (GRT-0115, allowed), after dropping the non-default rule of
   four clock nets (GRT-0273), and all 70,138 routed nets lost their wires.
   The stage then stopped on STA-0341 (incomplete command at end of file): its
   script had been edited (comments only) while it ran, and OpenROAD reads a
   sourced script as it goes. Nothing was written.
4. The same script again, unedited while it ran: the same repair and
   incremental global route (23 minutes, congestion left), then the detailed
   route of the whole top along its global routes, 80 minutes on 14 threads,
   ended with no violation left (21,917 after the first pass, 5,160 after the
   third, where the main detailed route had 494; 0 after the seventh). It then
   could not write its violation report (ODB-0269, ``Unable to open
   $build_dir/reports/5_3_eco_drc.rpt``): the stage ran the router through
   ``tee``, which evaluates the command in its own scope, so the path reached
   the router unread. The error ended the stage before ``write_db``, and the
   routed database was lost. This path was in the script from ``b666b52``, and
   no earlier run had reached the end of its detailed route. The stage now
   catches the router's log with ``utl::teeStringBegin`` and
   ``utl::teeStringEnd`` in its own scope (``e2c3dd5``).
5. ``e2c3dd5``: the same repair (+0.4 ps setup, -16.1 ps hold on its
   estimate), incremental global route with congestion left (GRT-0115), and
   detailed route of the whole top, 0 violations after ten passes; the stage
   took 101 minutes and wrote ``5_3_eco.odb``, and the final database and GDS
   followed. On its extracted wires the top is broken: setup -1,861.2 ps,
   hold -768.3 ps SS and -726.1 ps FF, a register clock arrival of 1,370.6 ps
   against a mean of 553.8 ps, slews of 2 to 3.4 ns. The nets behind the worst
   slews were routed far from their pins: 823.9 um of wire and 244 guide boxes
   for a net of 5 pins in a 42 x 58 um box, 801.7 um for a clock leaf net of
   14 pins (one of the split ones), 401.7 um for 3 pins in an 18 um span. The
   incremental global route, left congested with ``-allow_congestion`` after 5
   iterations, gave the changed nets long detours, which the detailed route
   then followed. The main global route of the same pass, from scratch with 30
   iterations, had no overflow. Excerpt: ``excerpts/top-e10.eco.txt``.

   Since every wire is destroyed in this mode anyway, the next try is a whole
   global route from scratch after the repair, with the global route stage's
   settings, in place of the incremental one; it has not been run. Until the
   stage gives a sound top, the final database comes from detailed routing
   again (``TOP_FINAL_FROM`` defaults to ``5_2_route``), and the ECO'd
   database was moved out of the build.

Sign-off's IR check on the third pass (run top-s3i)
---------------------------------------------------

``signoff run signoff/tsc_top.toml --only ir`` on the final database made from
top-r3's detailed route without the ECO (``TOP_FINAL_FROM=5_2_route``), two
cores, 15 minutes with the checks it needs first: VDD 1.06% at FIFO macro 1,
VSS 1.23% at FIFO macro 2, against 2%; both pass, as the estimate of the
chosen grid said (1.05% and 1.22%). Sign-off then asked for the ``tsc_top:ir``
row of ``signoff/pending`` to be removed, and it is. Excerpt:
``excerpts/top-s3i.signoff.txt``. The ECO adds cells but no supply wiring, so
the drop of an ECO'd top should stay close to this; that is to be confirmed by
its own run.

Full sign-off and own checks on the third pass without ECO (run top-s3)
-----------------------------------------------------------------------

With ``TOP_FINAL_FROM`` back at ``5_2_route`` (``8ab2bf7``), the final database
and GDS were made again from top-r3's detailed route, and ``signoff run`` went
over them on 13 cores with ``make flat-timing`` and ``make scan-flush-top``
beside it. In 59 minutes it ended SIGNOFF OPEN: 26 checks pass, and slack,
clocks, electrical and record are open under their pending rows. Among the
passes: DRC (the denser grid's first; 357 of the die's 1,785 windows, as the
deck draws them), LVS, IR drop (1.06% and 1.23%, without the pending row now),
grid, placement, power, macros, equivalence, gate simulation, coverage,
mutants and the rest. Slack: setup -207.8 ps SS and -37.1 ps TT, hold -51.4 ps
SS and -56.0 ps FF (720 setup endpoints miss at SS); 539 pins over the slew
limit at SS, up to 628 ps against 320 ps. Clocks: port registers up to 62.2 ps
after the mean (97 to 244 of 1,101 over), 64 register clock pins over 60 ps at
TT, up to 173.1 ps. Excerpt: ``excerpts/top-s3.signoff.txt``.

Flat timing (both levels' final netlists and SPEF, five ``sta`` sessions of
about 5.5 minutes each) ended FLAT FAIL: setup -235.0 ps SS and -37.1 ps TT,
hold -29.8 ps SS and -43.0 ps FF (-101.8 ps FF on the first routed top), every
driver annotated. The top's register clock pins see up to 175.7 ps of slew at
SS there, the tiles' 58.9 ps. Excerpt: ``excerpts/top-s3.flat_timing.txt``.
The top's scan flush (Icarus, about 40 minutes on the first routed top) was
still running.
