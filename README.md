# Mendipite-TSC

Mendipite-TSC is the calorimeter tower-sum capture unit of the scouting board's
ASIC, hardened on ASAP7 at 1.122 GHz (891 ps). Each unit takes 1,792 towers on
every 40.08 MHz crossing, 64 a cycle on eight streams, calibrates them, sums
them into 112 regions, keeps the passing towers and the leading 16, and sends
one 28-word record of 256 bits per crossing. It is eight copies of one
logic-only tile (`tsc_tile`) under a top level (`tsc_top`) that holds twelve
SRAM macros: eight calibration banks and four FIFO register files.

![Routed top](doc/images/tsc_top_routed.png)

*The routed top, 344.7 x 507.1 um, drawn by `scripts/clock_tree_picture.py`
from run rb2's final database: the SRAM banks (dark grey) beside the tiles
(light grey) in two legs, the FIFO macros by the south edge, the top's standard
cells (blue-grey), the clock port and tile branch (red), the register tree
(black), clock gate copies (blue), leaf buffers (green) and balance buffers
(orange); tree lines run straight from driver to load. The northeast quarter
is left out.*

## Results

Both levels were built from an empty build folder at commit `3f97a19` (run
rb2, `runs/2026-12-30-rebuild-g1.rst`). The tile is signed off (SIGNOFF PASS).
**The top is not signed off.** Its sign-off run at `3f97a19` passed every
check but electrical, which failed on two pins 0.2 and 1.6 ps over the 320 ps
slew limit at FF, both on one clock net, and on the pending row of the slew at
SS, under which nothing failed any more (SIGNOFF FAIL). That row is now
replaced by one keyed to the two FF items alone, with their figures and cause
(`signoff/pending`). A full sign-off run with it (`-j 5`, 87 minutes) reads
SIGNOFF OPEN: 29 checks passed, electrical open
(`runs/excerpts/rb2.top.signoff-open.txt`).
Flat timing across the levels fails setup at SS by 7.8 ps. Excerpts:
`runs/excerpts/rb2.top.signoff-record.txt`, `runs/excerpts/rb2.flat_timing.txt`.

The session of run rb3 (`runs/2026-12-30-rebuild-rb3.rst`) rebuilt the tile
at `2389284` on a new machine: SIGNOFF PASS again, with setup +11.3 ps, hold
+10.3 ps and 3,671.9 um2 (`runs/excerpts/rb3.tile.signoff.txt`), the figures of
runs tile-r2 and tile-s1 rather than rb2's, from unchanged files. Its top,
built on those tile views and so not rb2's layout, reached the global route
stage's repair (`5_1_fix`: setup -20.3 ps at SS, hold -19.6 ps at FF) before
the session's time ran out, so every top figure here is still rb2's at
`3f97a19`.
Since then the top's flow has a new stage, `5_2_tiles` (commit `bd5c93b`),
that sets the tiles' clock chains by threshold flavour after the detailed
route, aimed at the flat timing miss; it has run only in scratch on a clock
tree database, never on a routed top here.

`make signoff` from a clean checkout of `62496cc` (the flow as it stands),
as reported on two machines outside this project's runs, fails the top's
hold at FF in both modes: -4.7 ps from the port `tower2_et[18]` to
`u_tower_input.tile_et[210]_reg/D`, 2 of 30,438 endpoints, 6.3 ps in all.
That miss is now a row of `signoff/pending`, with those figures. It has not
been repeated here. Run rb4 (`runs/2026-12-31-rb4.rst`) is building both
levels from an empty folder with the same flow: its tile reads SIGNOFF PASS
with rb2's figures (`runs/excerpts/rb4.tile.signoff.txt`), and on its top's
global routes the reported register and one other tower input register are
the two worst hold endpoints at FF (+5.2 and +3.4 ps, with +89 ps of setup at
SS; `runs/excerpts/rb4.5_1_fix.port-hold.txt`). The threshold-swap stage now
aims the endpoints that the input ports reach at 10 ps of hold, as the tiles'
pins, instead of 5 (`TOP_PORT_HOLD_MARGIN_PS`). The next session found the
build folder empty, so run rb5 (`runs/2026-12-31-rb5.rst`) built both levels
again from an empty folder with that flow (611669e): the tile reads SIGNOFF
PASS with rb3's figures (`runs/excerpts/rb5.tile.signoff.txt`), and trial v1
ran the threshold-swap stage's script, unchanged, on rb5's top after the
global route stage, with the global routes' parasitics in place of the
detailed route's extraction: hold +9.8 ps at FF, setup +11.8 ps at SS, one
port endpoint 0.15 ps short of its 10 ps aim
(`runs/excerpts/rb5.vt-port-margin-v1.txt`). That is an estimate: the stage
has not yet run on a routed top with the port margin, and the top has not been
signed off with it.

| Target | Required | Measured | Run |
|---|---|---|---|
| Clock, tile | 891 ps at SS, setup and hold >= 0 | setup +10.2 ps SS, hold +10.1 ps FF (signoff); rebuilt: +11.3 and +10.3 ps | rb2 and rb4; rb3 and rb5 |
| Clock, top | 891 ps at SS, setup and hold >= 0 | setup +5.1 ps SS, hold +3.6 ps, worst corner (signoff); at `62496cc`: hold -4.7 ps FF, 2 endpoints (signoff, reported from two machines) | rb2; `make signoff` at `62496cc` |
| Slew, top | at most 320 ps | 2 pins at FF: 321.6 ps (`clkbuf_split_92/A`), 320.2 ps (`clkbuf_split_88/A`); none at SS and TT (signoff) | rb2 |
| Flat timing | slack >= 0 across the levels | setup -7.8 ps SS (TNS -93.2), hold +5.9 ps FF (`make flat-timing`) | rb2 |
| Throughput | 64 towers a cycle | 64.00 | bench `workload` |
| Header latency | at most 40 cycles | 36 cycles worst | bench `workload` |
| Outline | tile at most 6,810 um2, top at most 180,000 um2 | tile 6,802 um2, top 174,800 um2 | rb2 |
| Top LEF | the L outline, quarter free | obstructions cut to the L; the check passed in the view stage and in `make handoff` on the final database | rb2 |
| SLVT share | at most 35% at each level | tile 14.3%, top 9.9% | rb2 |
| Static IR drop | 1% tile, 2% top | tile 0.44% VDD and 0.38% VSS, top 1.07% VDD and 1.25% VSS (signoff ir) | rb2 |
| Clock pins | slew at TT at most 60 ps, port registers within 44.55 ps | tile pass; top pass (signoff clocks) | rb2 |
| Mutants | 85% of 30, 70% of 20 in control | tile 30 of 30 and 20 of 20; top 27 of 30 and 19 of 20, the rest proved equivalent or unreachable (`formal/README.rst`) | w2, scratch run at `7e83410` |
| Coverage | 90% lines and branches | 100% at both levels (signoff) | rb2 |
| Scan | every chain flushed | tile 4 chains; top 36 of 36 (`make scan-flush-*`, flop outputs delayed 10 ps in the simulation) | rb2 |

## Closed and open

- Closed: the tile (rb2); the bench's test of the copy's hold on packet
  headers (`swap` run; it fails with `copy_busy = copy_start & copy_running`,
  `runs/excerpts/m1.copy-busy-bench.txt`); on rb2's top, setup and hold at every corner and
  mode, the clock checks, DRC, LVS, routing, IR, and every other check of the
  command but electrical; its scan flush (36 of 36 chains); the top LEF cut to the L and checked at hand-off;
  the reference model's output timing; the mutant survivors; the interface
  and specification statements of the unit's latency, counts, marker, window,
  FIFO and tile outputs.
- Open: the top's hold at FF (-4.7 ps, two endpoints, reported from
  `make signoff` at `62496cc`; `signoff/pending`), whose change in the
  threshold-swap stage has run only on the global routes (trial v1 on rb5,
  +9.8 ps), not yet on a routed top; the top's electrical check (two pins at FF, `signoff/pending`); its
  cause lies in the net's route, not its placement (trial t1 on rb3's tree:
  the net's farthest load is 114.7 um away, and six nets that reach farther
  pass), so a split by distance was not put in the flow, and the route has
  yet to be read on a routed top; flat timing (setup at SS, -7.8 ps), for
  which the stage `5_2_tiles` is in the flow but has not run on a routed
  top; the top rebuilt here with the flow at HEAD; `make signoff` in one
  command from an empty folder, which has not run as one command here (rb2
  and rb3 ran their steps by hand; the run reported at `62496cc` fails on the
  hold above); release 1.0, which follows the closure.
- Known weaknesses: the copy select register drives every bank's write data
  (91 loads) through one buffer tree in the channel west of the tiles; the
  threshold-swap stage leaves clock-network cells alone, so a clock net over
  the slew limit is not mended by the flow; a chip placer that keeps macros
  apart by their LEF size alone still sees the top's whole box
  (`doc/integration.rst`, Outline); no bench run drives the case of the
  interface's latency rule in which `out_ready` is low across the end of a
  gap (the checks follow the rule; it is not exercised); the global route
  stage and `flow/tsc_top/grt_fix.tcl` repeat the same 14 lines that write
  out and read back the routes' parasitics (found by `duplicates`); the
  tile's flow gave two layouts from the same files on machines of this kind
  (rb1 and rb2 against tile-s1 and rb3), with 1.1 ps of setup between them,
  and the cause was not looked for; the stage `5_2_tiles` can only speed a
  tile's chain by its buffers' flavours, about 3 ps a buffer on the tree of
  trial t2, so a tile with a short chain can stay late; `duplicates` finds
  the new stage's slack summary repeating `vt_summary` of
  `flow/common/vt_eco.tcl`, and the tile clock report's copy of the
  constraints without the driving cell repeating `flow/common/views.tcl`: both
  older files are inputs of the tile's built stages, so they were not changed
  to share the code; `duplicates` also finds the walk from the ports in
  `flow/common/vt_swap.tcl` repeating `flow/common/stage_report.tcl`, which
  every top stage after placement reads, so it was left as it is.

The open sign-off items have their figures in `signoff/pending`, with the
electrical item's cause; flat
timing, an own check, has its figures in `runs/excerpts/rb2.flat_timing.txt`.
Every run that decided something has a row in `runs/README.rst` and a record
beside it. Scripts of ECO and clock tree trials that the layout no longer uses
stay in `runs/trials`, outside the flow and CI; `runs/trials/README.rst` names
the commit at which each runs.

## Build

`make signoff` rebuilds both levels from the sources to GDS, signs each off
with the installed `signoff` command (only its SIGNOFF PASS counts), runs the
project's own checks (scan flush, flat timing, four-state reset, the tile at
three sizes, columns, SLVT share) and collects the hand-off views in
`build/handoff` (see `doc/integration.rst`). The top's stages run on 14
threads pinned to cores 0 to 13 (`TOP_THREADS`, `TOP_CPUS`); its detailed
route needs about 35 GB of the machine's 47, so nothing large should run
beside it. Its steps have not run in one command from an empty folder here
(a run of it at `62496cc`, reported from two machines, fails the top's hold;
see Results). On run
rb2 they ran by hand on this machine: the tile's views in 37 minutes (8
threads), its sign-off in 10 beside the top's first stages, the top's views in
2 hours 57 minutes (global route stage 28 minutes, detailed route 96), the
top's sign-off in 53 minutes (`-j 8`), flat timing in 21 minutes and the top's
scan flush in 67 minutes on one core. The machine of run rb3 ran at half
that speed (the tile's views in 86 minutes), about rb1's.

## Test

```
bash .ci/run
```

It installs what it needs and runs `make ci`: the reference model's tests and
generated cases, the threshold-swap stage's own checks on good and bad inputs,
the top LEF's L-outline check on good and bad
inputs, sign-off's lock, design, bench and mutant checks of both levels, and `signoff
run --early` on the placed tile and the top's netlist (about 20 minutes).
`make mutant-proofs`, outside CI, runs the formal proofs of `formal/README.rst`;
it fails by design on the three survivors that can change their module's
outputs, two of which the bench now catches.

## Tools

The installed `signoff` command, which is the project's sign-off, Yosys with
`read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, SBY
with Yices, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and
Python 3 with pytest.
