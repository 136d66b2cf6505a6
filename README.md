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

*The routed top (run top-r2), 344.7 x 507.1 um, cell outlines only: the eight tiles in two legs of four, each with its calibration bank to the west, the four FIFO macros by the south edge, and the top's own cells (with fill) in the corridor and the corner. The northeast quarter is left out.*

## Status

The tile is signed off: `signoff run signoff/tsc_tile.toml` gave SIGNOFF PASS
in run tile-s1 (all 26 checks that apply). The top is not signed off. Its
second pass (commits `dfc12a5` and `1209b62`: a chain of clock buffers to each
tile, denser M5 over the FIFO macros, bump rows nearer the south edge) is
routed to GDS with no router violation (run top-r2), and its full `signoff run`
on the database straight from detailed routing (run top-s2) passes 24 checks,
DRC among them now, and fails slack, electrical, clocks and IR drop; the top's
figures are not recorded. Each miss has a row in `signoff/pending`. The ECO
stage's repair on the routed top's extracted wires reached -4.4 ps setup and
-13.3 ps hold on its own estimate, but its detailed route of the changed nets
stopped twice on pins without access points (DRT-1231) and has not finished
on the top (see `runs/2026-12-26-top-second-pass.rst`). The figures below come from
the runs named, recorded in `runs/` with their commits.

| Target | Required | Measured | Run |
|---|---|---|---|
| Clock, tile | 891 ps at SS, setup and hold slack >= 0 | setup +11.3 ps SS, hold +10.3 ps FF (signoff) | tile-s1 |
| Clock, top | 891 ps at SS, setup and hold slack >= 0 | setup -232.6 ps SS, hold -45.7 ps FF (signoff, routed without ECO) | top-s2 |
| Flat timing across levels | slack >= 0 | setup -176.2 ps SS, hold -101.8 ps FF (`make flat-timing`, first routed top; not run on top-r2) | top-s1 |
| Throughput | 64 towers a cycle | 64.00 | bench `workload` |
| Header latency | at most 40 cycles | 36 cycles worst | bench `workload` |
| Tile outline | 2:1 at 52% | 116.64 x 58.32 um, 52.0% at floorplan, 56.0% routed | tile-r1 |
| Top outline | L, NE quarter left out, channels at most 12 um | 344.7 x 507.1 um L, channels 5.4 um, routed with no violation | top-r2 |
| Column registers | within 1 um of their slots | 1,148 registers, worst 0.000 um | tile-r2 |
| SLVT share | at most 35% at each level | tile 14.3%; top 8.7% routed | tile-r2, top-r2 |
| Cells | tile 27,000, top own 18,000 | tile 27,071, top own 50,992 synthesized (signoff's size check passes); top 66,730 routed, 11,397 of them hold cells | tile-p2, top-r2 |
| Static IR drop | 3% per rail (1% tile, 2% top) | tile 0.44%; top 5.34% VDD, 4.84% VSS at the FIFO macros (signoff, bumps as sources) | tile-s1, top-s2 |
| Clock pins | slew at TT at most 60 ps; port registers within 44.6 ps of the mean | tile pass; top 87.5 ps and 53.2 ps | tile-s1, top-s2 |
| Mutants | 85% of 30, 70% of 20 in control | pass at both levels (signoff) | tile-s1, top-s2 |
| Coverage | 90% lines and branches | 100% at both levels (signoff) | tile-s1, top-s2 |
| Scan | every chain flushed | tile: 4 chains pass (`make scan-flush-tile`); top: 36 chains pass on the first routed top, not run on top-r2 | tile-r2, top-s1 |

RTL freeze was declared at commit `0cf62d4` (see the specification's RTL freeze
section).

Open, in `signoff/pending` and the runs records:

- Top timing and slew. Routed without ECO, setup misses by 232.6 ps at SS on
  the write data of banks 4 to 7, whose multiplexer selects all come from one
  copy register, hold by 45.7 ps at FF, and 452 pins break the slew limit. The
  ECO's repair meets setup within 5 ps and hold within 14 ps on its estimate;
  its detailed route of some 2,500 to 6,100 changed nets stopped on pins
  without access points (DRT-1231) in both runs and takes about as long as
  routing the top.
  Giving each bank a copy register of its own doubled the multiplexer cells in
  the northwest hop and made global routing detour (reverted; RTL stays as
  frozen).
- Top clock tree. The tiles' chains keep their pins within 13 ps on the
  estimate, but the register tree is about 540 ps deep at SS with 7 delay
  buffers ahead of it, the tower input registers sit up to 53.2 ps after the
  mean (limit 44.6 ps), and 52 clock pins exceed 60 ps of slew at TT. Two
  tries at moving late port registers up the tree made it worse.
- Top IR drop at the FIFO macros: 5.34% VDD and 4.84% VSS against 2%; the
  core's M7 straps miss some of the macros.
- The top's sign-off figures are not recorded in `runs/signoff.csv` until these
  close; flat timing and the top's scan flush have not been run again on the
  second routed top (their figures are run top-s1's).
- `make signoff` from a clean checkout has not been run.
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
several hours on 15 cores.
