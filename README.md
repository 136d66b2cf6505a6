# Mendipite-TSC

Mendipite-TSC is the calorimeter tower-sum capture unit of the scouting board's
ASIC, hardened on ASAP7 at 1.122 GHz (891 ps). Each unit takes 1,792 towers on
every 40.08 MHz crossing, 64 a cycle on eight streams, calibrates them, sums
them into 112 regions, keeps the passing towers and the leading 16, and sends
one 28-word record of 256 bits per crossing. It is built as eight copies of one
logic-only tile (`tsc_tile`) under a top level (`tsc_top`) that holds twelve SRAM
macros: eight calibration banks and four FIFO register files.

![Placed tile](doc/images/tsc_tile_placed.png)

*The tile after detailed placement (run tile-p2), 116.6 x 58.3 um, cell outlines only: port registers along the west edge, then the register columns of the eight lanes.*

![Routed top](doc/images/tsc_top_routed.png)

*The routed top of the clean rebuild (run clean-3: `make signoff`'s top from a fresh clone, its first ECO round and the threshold swaps after it), 344.7 x 507.1 um, cell outlines only: the eight tiles in two legs of four, each with its calibration bank to the west, the four FIFO macros by the south edge, and the top's own cells (with fill) in the corridor and the corner. The northeast quarter is left out.*

## Status

The tile is signed off: `signoff run signoff/tsc_tile.toml` gave SIGNOFF PASS
in run tile-s1 (all 26 checks that apply), in run tile-s2 on a tile rebuilt
by `make signoff` in a fresh clone, and again in run clean-3 on that tile at
`dbb7663` (27 checks, the same slacks; `runs/excerpts/clean-3.tile.signoff.txt`).

The top is not signed off. Its figures below come from the clean rebuild
(run clean-3, `runs/2026-12-28-clean-rebuild.rst`): `make signoff`'s steps in
a fresh clone in the build cache, the tile and its sign-off by run clean-1,
the top's synthesis, floorplan and placement by run clean-2 (`e575b87`), and
the top's clock tree, route, ECO round, threshold swaps, final database,
views, sign-off, own checks and hand-off at `dbb7663`; between those
commits no input of a stage that ran changed (`git diff`: new files of
stages outside the chain, a make rule rewritten to the same command, and
pending reasons). Its `signoff run` reads 26 checks passed
(DRC, LVS, IR, macros, levels among them), with hold, slew and clock pin
slew open under their pending rows: hold misses by 57.5 ps at FF (60
endpoints, a record merge register's scan input and FIFO macro 3's inputs),
53.2 ps at TT and 43.9 ps at SS; setup passes at every corner (+5.8 ps at
SS); 298 pins are over the slew limit at SS and 36 register clock pins over
60 ps at TT (worst 150.0 ps). Its first run failed the record check only
(hold against the -31.0 ps recorded from the build folder's top); the
recorded figures were then renewed from this top (`signoff run --only slack
--record`, then a full run with `--record`), which read SIGNOFF OPEN: 26
passed, open slack, clocks and electrical
(`runs/excerpts/clean-3.top.signoff-record.txt`).

The build folder's earlier top (run top-s6: first ECO round top-e12 and the
threshold swaps of run top-v5) read better on all three (hold -31.0 ps at FF,
122 slew pins, 26 clock pins, worst 105.4 ps), but it was built in steps
over several commits (placed with the tile's views of 2026-12-26), and a
clean rebuild does not make it: from the same netlist and floorplan it
places differently (run clean-2). So it is no longer the top's result. Each of the three misses needs a routing change, and a detailed
route on this flow reroutes every net however small the change
(`runs/2026-12-27-top-threshold-swaps.rst`); the held-wire stage, which
routes only the changed nets, did not route clean on the build folder's top
(runs top-h5, top-h6, `runs/2026-12-27-top-held-wire-eco.rst`,
`runs/2026-12-28-clean-rebuild.rst`). The figures below come from the runs
named, recorded in `runs/` with their commits.

| Target | Required | Measured | Run |
|---|---|---|---|
| Clock, tile | 891 ps at SS, setup and hold slack >= 0 | setup +11.3 ps SS, hold +10.3 ps FF (signoff) | tile-s1 |
| Clock, top | 891 ps at SS, setup and hold slack >= 0 | setup +5.8 ps SS (passes at every corner), hold -57.5 ps FF (60 endpoints), -53.2 ps TT, -43.9 ps SS (signoff, clean rebuild); the build folder's earlier top +1.3 and -31.0 | clean-3, top-s6 |
| Flat timing across levels | slack >= 0 | setup -97.7 ps SS inside tiles 4 and 5 (from the top's settings registers), -37.5 ps at the top's tower input registers; hold -57.5 ps FF (`make flat-timing`); build folder's earlier top -199.5 and -31.0 | clean-3, top-s6 |
| Throughput | 64 towers a cycle | 64.00 | bench `workload` |
| Header latency | at most 40 cycles | 36 cycles worst | bench `workload` |
| Tile outline | 2:1 at 52% | 116.64 x 58.32 um, 52.0% at floorplan, 56.0% routed | tile-r1 |
| Top outline | L, NE quarter left out, channels at most 12 um | 344.7 x 507.1 um L, channels 5.4 um, routed with no violation | top-r3, clean-3 |
| Column registers | within 1 um of their slots | 1,148 registers, worst 0.000 um | tile-r2 |
| SLVT share | at most 35% at each level | tile 14.3%; top 9.5% after the threshold swaps | tile-r2, clean-3 |
| Cells | tile 27,000, top own 18,000 | tile 27,071, top own 50,992 synthesized (signoff's size check passes: 47,289 logic cells, at most 54,000); top 67,818 routed after the ECO | tile-p2, clean-3 |
| Static IR drop | 3% per rail (1% tile, 2% top) | tile 0.44%; top 1.17% VDD and 1.23% VSS (signoff, 95 VDD and 100 VSS bumps as sources) | tile-s1, clean-3 |
| Clock pins | slew at TT at most 60 ps; port registers within 44.6 ps of the mean | tile pass; top 150.0 ps (36 pins over), port registers within 42.4 ps at SS (signoff, clean rebuild); build folder's earlier top 105.4 ps (26 pins) | tile-s1, clean-3, top-s6 |
| Mutants | 85% of 30, 70% of 20 in control | pass at both levels (signoff); with the `orbits` run and the 37-cycle latency check, top 26 of 30 and 19 of 20 (CI of 8754214); with the tile's own bench as an extra bench, tile 29 of 30 and 20 of 20 (CI of 9953c89) | tile-s1, top-s2 |
| Coverage | 90% lines and branches | 100% at both levels (signoff) | tile-s1, top-s2 |
| Scan | every chain flushed | tile: 4 chains pass (`make scan-flush-tile`); top: 36 chains pass on the clean rebuild's final netlist (`make scan-flush-top`) | clean-3 |

RTL freeze was declared at commit `0cf62d4` (see the specification's RTL freeze
section).

Open, in `signoff/pending` and the runs records:

- Top hold, slew and clock pin slew (run clean-3). Hold misses by 57.5 ps at
  FF (60 endpoints, 0.516 ns in all), worst from `data_in[341]` to
  `data_in[272]`'s scan input in the record merge, then FIFO macro 3's read
  enable (-37.6 ps), write data and read address; 298 pins are over the slew
  limit at SS (worst 486.9 ps at `place14134/A`) and 36 register clock pins
  over 60 ps at TT (worst 150.0 ps). The ECO round's repair read hold -15.0
  ps and setup +0.9 ps on the routed wires before its reroute, and the whole
  reroute made it -57.5 and -99.8 (the threshold swaps then took setup to
  +5.1). On this flow a detailed route reroutes every net even for five new
  buffers (a scratch test on the tile: every net of a sample of 572 came out
  with a new length), and the rounds that rerouted the build folder's top
  did not converge (runs top-e12 to top-e15). The router's incremental mode
  on that top detoured 35 of 226 changed nets by up to 30 times their length
  (run top-x1). The held-wire stage `5_5_held` (edit, then route only the
  changed nets with every other net's wires held byte for byte) did not
  reach zero violations there: 5 left after five rounds without macro pins
  (run top-h5); with bank 0's 54 delay cells, which a bug in its pin
  selection had left out before, 161 after two rounds, all the cells having
  landed in the 8 um channel between bank 0 and tile 0 (run top-h6,
  stopped). A clock tree trial that moved each SRAM clock pin to the leaf
  with the best slacks in reach read worse at the clock tree (run top-c4).
  So the stage is not in the default chain, and the final database is the
  threshold swaps' (`5_4_vt`). The held-wire stage was not tried on the
  clean rebuild's top. A copy select register for each bank was tried twice
  and reverted (runs top-g4 and an earlier one); the RTL is as frozen.
- Flat timing (`make flat-timing`, run clean-3): FLAT FAIL, setup -97.7 ps
  at SS inside tiles 4 and 5 (`u_input.edge1[0]`, `edge2[8]`, `threshold[7]`),
  on paths from the top's settings registers into the tiles' inputs, -37.5
  ps at the top's tower input registers, and the same hold misses as
  sign-off (`runs/excerpts/clean-3.flat_timing.txt`; -199.5 ps on the build
  folder's top, run top-s6). Sign-off's top-level check, on the tile's
  timing views, passes these paths. On top-s6 the top drove those settings
  inputs with slews up to 755 ps at SS; the tile's views carry a single
  setup and hold value for each input pin and no slew limit of their own,
  OpenSTA takes no slew limit on a pin (STA-0100), so the top's repair
  leaves those nets alone, and sign-off's slew check does not list those
  pins.
  The flat port budgets count from a register inside a tile (their mean lies
  43.5 ps after the top's at SS).
- The threshold-swap stage's clock step may reach the root of the register
  tree: it took `wire17597` from SL to R for 1.4 ps of hold, and the register
  tree's mean arrival moved 15 ps later at SS. The port registers stay within
  sign-off's limit; a bound on how high the step reaches was not added.
- `make signoff` from a clean checkout: its steps ran to their end only as
  a resumed rebuild (runs clean-1, clean-2, clean-3 in one fresh clone, at
  three commits with the same stage inputs), never in one command from an
  empty folder (about eight hours on this machine). In run clean-3 the
  first detailed route was killed for memory while two trial sessions ran
  beside it, and restarted; the own checks then ran before the top's
  sign-off, in a make of their own. The flat timing's failure stopped that
  make before the four-state check and the tile at three sizes, which were
  then run by hand (`make -k sim-x bench-tile`: BENCH PASS, and the three
  sizes pass). `make signoff` and `make own-checks` now run every step and
  fail at the end if one failed (`flow/signoff.mk`); that change has not
  run from a clean checkout.
- `duplicates` lists two pairs that the threshold-swap stage adds: its
  port-register search and its clock-path walk repeat code of
  `flow/common/stage_report.tcl` and `flow/common/eco.tcl`. Sharing them would
  change those two files, which every routed stage of both levels depends on,
  and would make the clean rebuild start again from the tile's clock tree.
  It also lists the trial script of run top-x1 (`runs/trials/top-x1.tcl`),
  whose legalisation of new cells repeats nine lines of the ECO script, and
  the window trial of run top-h5 (`runs/trials/top-h5-window.py`), whose LEF
  reading repeats seven lines of `flow/common/held_route.py`.
- Mutants that survive sign-off's mutant check, which passes at both levels.
  The `orbits` run (orbit numbers up to 2^14) and the bench's check of the
  RTL's 37-cycle header latency now catch the orbit count's bit 14 and the
  packer's inverted leader flag. Five survive at the top: the packer's
  leader flag reset (the flag is always set again before a leader word is
  read), the sum collector's slot (the wrong slot reaches only a discard
  compare whose slot is rewritten before it is read), tile 4's leader queue
  bit (the tile number's bit 0, tied to 0 for tile 4), a FIFO macro's write
  enable stuck at 1 (it rewrites the last word or a free slot) and tile 7's
  leader count (read only by an RTL assertion). Four survive at the tile:
  the compactor's record count reset, a position bit and its record valid,
  and the leader output's count. None of them changes the top's pins: for
  all but tile 4's queue bit, simulations with the mutant applied by hand
  gave the same outputs in every cycle over all nine runs and 60,000 cycles
  of cut and restarted crossings. The tile's own bench now runs at the tile's
  own size with no parameter given, as an extra bench in the tile's sign-off
  configuration, and catches three of the four (a position bit, the record
  valid and the leader count). The compactor's record count reset still
  survives: it changes `rec_count` only while no record word is sent, where
  the interface gives the port no value. Sign-off counts an extra bench for
  the mutant check but not at a release, and its design check lists only the
  main bench's runs, so the extra bench's rules (no parameter given, no reach
  into the design) were checked by reading it. The RTL's own assertions catch some of these
  mutants, but sign-off's mutant netlist leaves assertions out.
- The top's own-logic cell count, almost three times its estimate (see the
  specification's Size section); signoff's size check, at 1.5 times the
  locked ceiling, passes.
- The model keeps no FIFO timing and does not model the copy's hold of packet
  headers; the reference documents are cut short, and some assertion comments
  cite sections that rest on their table of contents.

## Layout of the repository

| Path | Contents |
|---|---|
| `doc/` | Specification, interface, floorplan, design review, integration notes (reStructuredText) |
| `rtl/` | SystemVerilog RTL, one module per file |
| `macros/` | Behavioural models of the kit's SRAM macros |
| `tb/` | Self-checking testbench, tile bench, four-state check, scan shift bench |
| `model/` | Python reference model and its tests |
| `tests/cases/` | Generated cases with their generator |
| `constraints/` | SDC by level and mode |
| `flow/` | OpenROAD and Yosys stages under make |
| `signoff/` | Sign-off configuration, locked limits, pending items |
| `scripts/` | The project's own checks (floorplan, columns, SLVT share, scan flush, flat timing, pictures) |
| `runs/` | Table of runs and records of the runs that decided something |

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only `SIGNOFF PASS` from it is signed off. It also uses Yosys (with
`read_slang`), OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout and the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, as installed, and
Python 3 with pytest.

## Test command

```
bash .ci/run
```

It installs pytest and runs `make ci`: the reference model's tests, the
threshold-swap stage's own checks on good and bad inputs (`make vt-checks`), the
held-wire stage's DEF checks on good and bad inputs (`make held-checks`), the
sign-off command's lock, design, bench and mutant checks of both levels, the
tile's flow through global placement with its constraint, macro and supply
checks and the floorplan check, and `signoff run --early` on both levels.

## Full build

`make signoff` rebuilds both levels from the sources to GDS, ECO included
(tile first, then the top on the tile's views; the top's final database comes
from its ECO round and the threshold swaps after it), runs `signoff run` on each
level into `build/signoff/NAME`, then the project's own checks (scan flush
of both levels, flat timing, four-state reset, the tile at three sizes) and
collects the hand-off views in `build/handoff`: GDS, LEF, Liberty at the slow,
typical and fast corners, netlist, SPEF and SDC of each level. Each of those
four steps runs in a make of its own, so that the top's targets see the
hardened tile's views (`make top-tile-views` stops the top's steps otherwise);
each step runs even if one before it failed, and `make signoff` fails at the
end if any did. It takes several hours on 15 cores (the top's steps alone
about six). Its steps ran to their end in one fresh clone only as a resumed
rebuild (runs clean-1 to clean-3; see Status), and the order of its last
steps changed after it. The top's detailed routes take about 35 GB of
memory: nothing large can run beside them on this machine (47 GB). The
held-wire stage (`5_5_held`, then `5_6_vt`) is not in it:
`TOP_FINAL_FROM=5_6_vt` would take it. The top's stages run on 14 threads,
pinned to cores 0 to 13 (`TOP_THREADS`, `TOP_CPUS`), as every stage of run
clean-3 did; the tile's on 8.
