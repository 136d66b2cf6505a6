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

*The routed top after the first ECO round (run top-e12; the threshold swaps of run top-v5 move no cell and change no outline), 344.7 x 507.1 um, cell outlines only: the eight tiles in two legs of four, each with its calibration bank to the west, the four FIFO macros by the south edge, and the top's own cells (with fill) in the corridor and the corner. The northeast quarter is left out.*

## Status

The tile is signed off: `signoff run signoff/tsc_tile.toml` gave SIGNOFF PASS
in run tile-s1 (all 26 checks that apply), and again in run tile-s2 on a
tile rebuilt by `make signoff` in a fresh clone (27 checks, the same slacks,
the record check within 2% of the recorded figures;
`runs/excerpts/tile-s2.signoff.txt`). The top is not signed off. Its routed
database comes from the ECO stage's first round (run top-e12, flow of
`1217701`: clock steps, repair on the extracted wires, a reroute of the whole
top with no router violation), and its final database from the threshold
swaps on it (stage `5_4_vt`, run top-v5, flow of `f4388b6`; made again with
the same bytes by run top-v6 at `682fd1a`): cells, clock
buffers and slew drivers moved between the R, L and SL flavours of the same
layout, with no cell moved and no wire changed, so the slacks that the stage
read on top-e12's extraction are those of the final layout. Its full
`signoff run` with `--record` (run top-s6, `runs/excerpts/top-s6.signoff.txt`)
reads SIGNOFF OPEN: setup now passes at every corner (+1.3 ps at SS, against
-161.0 ps on top-e12); hold misses by 31.0 ps at FF at bank 0's write data (53
endpoints, against 109 and -38.3 ps), by 9.2 ps at TT and 0.9 ps at SS at
register scan inputs; 122 pins are over the slew limit at SS (against 309) and
26 register clock pins over 60 ps at TT (worst 105.4 ps). Those three stay
open under their pending rows: each needs a routing change (delay cells at
bank 0's pins, buffers, clock leaf splits), and a detailed route on this flow
reroutes every net however small the change
(`runs/2026-12-27-top-threshold-swaps.rst`); a new stage that routes only the
changed nets, with every other net's wires held, did not route clean (run
top-h5, `runs/2026-12-27-top-held-wire-eco.rst`).
DRC, LVS, IR and the other checks pass. The figures below come from the runs
named, recorded in `runs/` with their commits.

| Target | Required | Measured | Run |
|---|---|---|---|
| Clock, tile | 891 ps at SS, setup and hold slack >= 0 | setup +11.3 ps SS, hold +10.3 ps FF (signoff) | tile-s1 |
| Clock, top | 891 ps at SS, setup and hold slack >= 0 | setup +1.3 ps SS (passes at every corner), hold -31.0 ps FF (53 endpoints), -9.2 ps TT, -0.9 ps SS (signoff, threshold swaps on the first ECO round); first ECO round alone -161.0 and -38.3; without ECO -207.8 and -56.0 | top-s6, top-s4, top-s3 |
| Flat timing across levels | slack >= 0 | setup -199.5 ps SS inside tiles 4 and 5 (from the top's settings registers), hold -31.0 ps FF (`make flat-timing`, threshold swaps); first ECO round -191.4 and -38.3 | top-s6, top-s4 |
| Throughput | 64 towers a cycle | 64.00 | bench `workload` |
| Header latency | at most 40 cycles | 36 cycles worst | bench `workload` |
| Tile outline | 2:1 at 52% | 116.64 x 58.32 um, 52.0% at floorplan, 56.0% routed | tile-r1 |
| Top outline | L, NE quarter left out, channels at most 12 um | 344.7 x 507.1 um L, channels 5.4 um, routed with no violation | top-r3, top-e12 |
| Column registers | within 1 um of their slots | 1,148 registers, worst 0.000 um | tile-r2 |
| SLVT share | at most 35% at each level | tile 14.3%; top 9.4% after the threshold swaps (8.8% after the first ECO round) | tile-r2, top-v5 |
| Cells | tile 27,000, top own 18,000 | tile 27,071, top own 50,992 synthesized (signoff's size check passes); top 67,690 routed after the ECO (66,805 before) | tile-p2, top-e12 |
| Static IR drop | 3% per rail (1% tile, 2% top) | tile 0.44%; top passes at 2% (signoff, 95 VDD and 100 VSS bumps as sources; 1.06% VDD and 1.23% VSS on top-s3) | tile-s1, top-s3, top-s4 |
| Clock pins | slew at TT at most 60 ps; port registers within 44.6 ps of the mean | tile pass; top 105.4 ps (26 pins over) and port registers within the limit at every corner (signoff, threshold swaps); first ECO round 106.4 ps; without ECO 173.1 ps and 62.2 ps | tile-s1, top-s6, top-s4, top-s3 |
| Mutants | 85% of 30, 70% of 20 in control | pass at both levels (signoff); with the `orbits` run and the 37-cycle latency check, top 26 of 30 and 19 of 20 (CI of 8754214); with the tile's own bench as an extra bench, tile 29 of 30 and 20 of 20 (CI of 9953c89) | tile-s1, top-s2 |
| Coverage | 90% lines and branches | 100% at both levels (signoff) | tile-s1, top-s2 |
| Scan | every chain flushed | tile: 4 chains pass (`make scan-flush-tile`); top: 36 chains pass on the final netlist from the first ECO round (`make scan-flush-top`) | tile-r2, top-s4 |

RTL freeze was declared at commit `0cf62d4` (see the specification's RTL freeze
section).

Open, in `signoff/pending` and the runs records:

- Top hold, slew and clock pin slew (run top-s6). Hold misses by 31.0 ps at
  FF at bank 0's write data: bank 0's clock leaf reaches it about 130 ps after
  the launching registers, its AO21 and NOR2 cells are already at the slowest
  flavour, and the buffer ahead of them also carries banks 4 to 6's setup
  paths (+1.3 ps), so only delay cells at bank 0's pins can close it. 122 pins
  are over the slew limit at SS, worst 448 ps, many on the scan enable's
  branches at the leader merge registers, and 26 clock pins over 60 ps at TT,
  on leaves that the first ECO's reroute made slow. All three need routing
  changes. On this flow a detailed route reroutes every net even for five
  new buffers (a scratch test on the tile: every net of a sample of 572 came
  out with a new length), and the rounds that rerouted the top did not
  converge on the copy select's paths (runs top-e12 to top-e15). A targeted
  round on the swapped top (56 delay cells at macro pins, 35 slew buffers, 18
  leaf splits; run top-x1, judged at global route) took hold at FF to -21.9
  ps before routing, but the router's incremental mode found the routed top
  congested and detoured 35 of its 226 changed nets by up to 30 times their
  length. Routing only the changed nets with every other net held as fixed
  wiring is the new stage `5_5_held` (`runs/2026-12-27-top-held-wire-eco.rst`):
  30 delay cells at hold misses and `repair_design`'s buffers (slew misses 236
  to 67 on the estimate), 130 changed nets, routed with the other 72,000 nets'
  wires kept byte for byte. Its detailed route does not reach zero violations:
  after five rounds, each releasing the held nets that the last violations
  named, 5 were left (run top-h5; 3 of them against the power rails at
  x = 50.2 um), a sixth round by hand left 7, and a trial round that also
  released every held net within 1 um of the violations (489 nets) was
  stopped at 148. With the leaf splits in (run top-h4), the gated clocks' root
  nets had to be rerouted and blocked it. So the stage is not the source of
  the final database, which stays top-v5's, and its timing after extraction
  was never measured. A copy
  select register for each bank was tried twice and reverted (runs top-g4
  and an earlier one); the RTL is as frozen.
- Flat timing (`make flat-timing`, run top-s6): FLAT FAIL, setup -199.5 ps at
  SS inside tiles 4 and 5, on paths from the top's `active_settings`
  registers through long top nets into the hold cells at the tiles' inputs,
  and the same hold misses as sign-off. Sign-off's top-level check, on the
  tile's timing views, passes these paths (+16.7 ps at tile 4's
  `cfg_threshold[2]`). The top drives those settings inputs with slews up to
  755 ps at SS, and the tile's views carry a single setup and hold value for
  each input pin and no slew limit of their own. The top's repair left
  those nets alone, and sign-off's slew check (worst 448 ps, at a standard
  cell's pin) does not list those pins.
  The flat port budgets count from a register inside a tile (their mean lies
  43.5 ps after the top's at SS).
- The threshold-swap stage's clock step may reach the root of the register
  tree: it took `wire17597` from SL to R for 1.4 ps of hold, and the register
  tree's mean arrival moved 15 ps later at SS. The port registers stay within
  sign-off's limit; a bound on how high the step reaches was not added.
- `make signoff` from a clean checkout ran to the top's sign-off (run
  clean-1, a fresh clone at `f4388b6` in the build cache): the tile signed off
  (SIGNOFF PASS, run tile-s2), the top read SIGNOFF FAIL (`macros`, `lvs`
  with 16 shorts, `drc`, `record`; `runs/excerpts/clean-1.top.signoff.txt`),
  and make stopped before the own checks. The cause was the make file, not the
  design: the top's targets pick the tile's views when make reads
  `flow/top.mk`, and in one make from a clean checkout the hardened tile's did
  not exist yet, so the whole top was built on the outline's LEF, whose
  obstructions stop 0.47 um short of the tile's top and bottom edges. The
  build folder's top was built later on the hardened tile's views (run top-s6
  passes those checks). `make signoff` now runs each level's steps in a make of
  its own and stops the top's unless the hardened tile's views were picked;
  that has not yet run from a clean checkout to its end (about six hours for
  the top alone). Run to the top's placement in the clean folder (run
  clean-2), it made the build folder's netlist and floorplan byte for byte,
  but another placement (the same on 1 and 14 threads; the build folder's was
  placed on the tile's views of 2026-12-26, which differ slightly from the
  clean tile's). So the top's figures below are the build folder's, and a
  clean rebuild will not reproduce them. See
  `runs/2026-12-27-top-held-wire-eco.rst`.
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
hardened tile's views (`make top-tile-views` stops the top's steps otherwise).
It takes several hours on 15 cores; with this order it has not yet run from a
clean checkout to its end (run clean-1 ran before it, clean-2 only to the top's
placement). The held-wire stage (`5_5_held`, then `5_6_vt`) is not in it:
`TOP_FINAL_FROM=5_6_vt` would take it. The top's stages run on 14 threads, pinned to
cores 0 to 13 (`TOP_THREADS`, `TOP_CPUS`), as every stage of the current top
build up to its ECO round did (the threshold swaps, the final stage and the
views of run top-v5 ran on 5 threads, on cores 10 to 14); the tile's on 8.
