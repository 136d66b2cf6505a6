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

*The routed top after the first ECO round (run top-e12), 344.7 x 507.1 um, cell outlines only: the eight tiles in two legs of four, each with its calibration bank to the west, the four FIFO macros by the south edge, and the top's own cells (with fill) in the corridor and the corner. The northeast quarter is left out.*

## Status

The tile is signed off: `signoff run signoff/tsc_tile.toml` gave SIGNOFF PASS
in run tile-s1 (all 26 checks that apply). The top is not signed off. The
third pass (commit `6edf77f`: M7 every 10.8 um, M8 every 5.4 um, M9 and bump
columns every 25 um, M7 every 2.16 um over the FIFO macros) is routed with no
router violation (run top-r3), and its final database now comes from the
ECO stage's first round on it (run top-e12, flow of `1217701`): the clock
steps (17 slow leaves split, 57 clock buffers to SLVT), the repair on the
extracted wires, and a reroute of the whole top, globally from scratch (no
overflow) and then in detail (no violation). Its full `signoff run` (run
top-s4, flow of `26df83d`, with `--record`) passed 26 checks, DRC, LVS and
IR among them, and the port registers' clock skew now passes; slack,
clocks (clock pin slew) and electrical stay open under their pending rows, with setup -161.0 ps
at SS (121 endpoints, against 720 and -207.8 ps without the ECO), hold
-38.3 ps at FF (109 endpoints) and 309 pins over the slew limit at SS
(against 539). Its verdict line read SIGNOFF FAIL, for one item of our own
making: the run wrote the top's figures to `runs/signoff.csv`, which left
nothing failing under the pending row `tsc_top:record`, and signoff asks for
such a row to be removed. With that row gone, a full run on the same
database (run top-s5, commit `8754214`) read `SIGNOFF OPEN tsc_top (not
signed off): 27 passed; open: slack, clocks, electrical`, with the same
figures (`runs/excerpts/top-s5.signoff.txt`). A second ECO round on top-e12, tried twice, read -193.2 and
-186.3 ps on its new global routes and stopped before detailed routing (runs
top-e14 and top-e15, `runs/2026-12-27-top-second-round.rst`), so top-e12
stays the top's final database. The figures below come from the runs named,
recorded in `runs/` with their commits.

| Target | Required | Measured | Run |
|---|---|---|---|
| Clock, tile | 891 ps at SS, setup and hold slack >= 0 | setup +11.3 ps SS, hold +10.3 ps FF (signoff) | tile-s1 |
| Clock, top | 891 ps at SS, setup and hold slack >= 0 | setup -161.0 ps SS (121 endpoints; TT passes), hold -38.3 ps FF (109 endpoints) (signoff, first ECO round); without ECO -207.8 and -56.0 | top-s4, top-s5, top-s3 |
| Flat timing across levels | slack >= 0 | setup -191.4 ps SS, hold -38.3 ps FF (`make flat-timing`, first ECO round); without ECO -235.0 and -43.0 | top-s4, top-s3 |
| Throughput | 64 towers a cycle | 64.00 | bench `workload` |
| Header latency | at most 40 cycles | 36 cycles worst | bench `workload` |
| Tile outline | 2:1 at 52% | 116.64 x 58.32 um, 52.0% at floorplan, 56.0% routed | tile-r1 |
| Top outline | L, NE quarter left out, channels at most 12 um | 344.7 x 507.1 um L, channels 5.4 um, routed with no violation | top-r3, top-e12 |
| Column registers | within 1 um of their slots | 1,148 registers, worst 0.000 um | tile-r2 |
| SLVT share | at most 35% at each level | tile 14.3%; top 8.8% after the first ECO round | tile-r2, top-e12 |
| Cells | tile 27,000, top own 18,000 | tile 27,071, top own 50,992 synthesized (signoff's size check passes); top 67,690 routed after the ECO (66,805 before) | tile-p2, top-e12 |
| Static IR drop | 3% per rail (1% tile, 2% top) | tile 0.44%; top passes at 2% (signoff, 95 VDD and 100 VSS bumps as sources; 1.06% VDD and 1.23% VSS on top-s3) | tile-s1, top-s3, top-s4 |
| Clock pins | slew at TT at most 60 ps; port registers within 44.6 ps of the mean | tile pass; top 106.4 ps (26 pins over) and port registers within the limit at every corner (signoff, first ECO round); without ECO 173.1 ps and 62.2 ps | tile-s1, top-s4, top-s5, top-s3 |
| Mutants | 85% of 30, 70% of 20 in control | pass at both levels (signoff); with the `orbits` run and the 37-cycle latency check, top 26 of 30 and 19 of 20 (CI of 8754214); with the tile's own bench as an extra bench, tile 29 of 30 and 20 of 20 (CI of 9953c89) | tile-s1, top-s2 |
| Coverage | 90% lines and branches | 100% at both levels (signoff) | tile-s1, top-s2 |
| Scan | every chain flushed | tile: 4 chains pass (`make scan-flush-tile`); top: 36 chains pass on the final netlist from the first ECO round (`make scan-flush-top`) | tile-r2, top-s4 |

RTL freeze was declared at commit `0cf62d4` (see the specification's RTL freeze
section).

Open, in `signoff/pending` and the runs records:

- Top timing and slew (run top-s4). The first ECO round's reroute made some
  nets long that its repair had seen short: the worst setup path runs from
  the copy register through a NOR2x1 that drives 24.8 fF at 400 ps of slew
  into the write data of banks 4 to 6 (-161.0 ps at SS); hold misses by up to
  38.3 ps at FF at bank 0's write data and register scan inputs; 309 pins are
  over the slew limit at SS, worst 460 ps, many on the scan enable's branches
  at the leader merge registers. A second ECO round (stage `5_4_eco`)
  repaired to +0.6 ps on the old wires, and its global route from scratch
  then read -193.2 ps, and -186.3 ps with every buffer kept and 20% slew
  margin, all on the write data of banks 4 and 5 (runs top-e14, top-e15):
  whole-reroute rounds do not converge on these paths. A copy select
  register for each bank was tried a second time (run top-g4, commit
  `b7fddeb`), with the same result as the first trial: two cells a bit at
  the banks, 30 extra global route iterations and -1,347.8 ps before repair.
  It was reverted, and the RTL is as frozen. Hold misses at the FIFO macros'
  read enables and the banks' write data share their pins with setup paths,
  so no delay cell fits there.
- Top clock pins' slew (run top-s4): 26 register clock pins over 60 ps at
  TT, worst 106.4 ps (64 pins up to 173.1 ps without the ECO). The split step
  works on the wires before the reroute, so leaves that the reroute makes
  slow are left as they come. The port registers now pass sign-off's skew
  limit at every corner.
- Flat timing on the ECO'd top (`make flat-timing`, run top-s4): FLAT FAIL,
  setup -191.4 ps at SS and hold -38.3 ps at FF. Flat, the port budgets
  count from a register inside a tile, since the mean arrival then takes the
  tiles' registers in (their mean lies 58.7 ps after the top's at SS).
- `make signoff` from a clean checkout has not been run to its end. A run on
  a fresh clone of `97be9c2` was started in the build cache (tile first); it
  had not finished when this landed, and it takes longer than a working
  session (about 1 hour for the tile, 4.5 hours for the top to its ECO, and
  sign-off and own checks after).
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
sign-off command's lock, design, bench and mutant checks of both levels, the
tile's flow through global placement with its constraint, macro and supply
checks and the floorplan check, and `signoff run --early` on both levels.

## Full build

`make signoff` rebuilds both levels from the sources to GDS, ECO included
(tile first, then the top on the tile's views), runs `signoff run` on each
level into `build/signoff/NAME`, then the project's own checks (scan flush
of both levels, flat timing, four-state reset, the tile at three sizes) and
collects the hand-off views in `build/handoff`: GDS, LEF, Liberty at the slow,
typical and fast corners, netlist, SPEF and SDC of each level. It takes
several hours on 15 cores. The top's stages run on 14 threads, pinned to
cores 0 to 13 (`TOP_THREADS`, `TOP_CPUS`), as every stage of the current top build did; the
tile's on 8.
